# Maipu-RVE build

THREADS ?= 4
ROUTE_THREADS ?= 8

# Speed grade: 1125 is the released 1.125 GHz grade (889 ps), 1200 the 1.2 GHz grade (833 ps)
# A grade has its own constraints (constraints/grade_GRADE.sdc), sign-off levels and build folders; the released
# grade keeps the names and folders that it was released with.
GRADE ?= 1125
GRADES := 1125 1200
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE); the grades are $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter 1125,$(GRADE)),,_$(GRADE))
GRADE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" {printf "%.3f", $$3 / 1000}' constraints/grade_$(GRADE).sdc)
ifeq ($(GRADE_PERIOD_NS),)
$(error constraints/grade_$(GRADE).sdc sets no core_period)
endif
BUILD_DIR ?= build/flow$(GRADE_SUFFIX)
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
VTS ?= LVT RVT SLVT

# Cells kept out of synthesis and repair: flops without a scan twin (DFFHQx4 has only Q), latches, and the
# smallest cells, which crowd the pins
DONT_USE_CELLS ?= DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*

SHELL := /bin/bash

include tools/tools.mk
include model/model.mk

SIGNOFF ?= signoff
SLICE_DIR := $(BUILD_DIR)/rve_slice
TOP_DIR := $(BUILD_DIR)/rve_top

# Sign-off levels and configurations of the grade
SLICE_LEVEL := rve_slice$(GRADE_SUFFIX)
TOP_LEVEL := rve_top$(GRADE_SUFFIX)
SLICE_CONFIG := signoff/$(SLICE_LEVEL).toml
TOP_CONFIG := signoff/$(TOP_LEVEL).toml

# Functional constraints of the grade: its period and port budgets ahead of each level's mode file
SDC_DIR := $(BUILD_DIR)/constraints
SLICE_SDC := $(SDC_DIR)/rve_slice.func.sdc
TOP_SDC := $(SDC_DIR)/rve_top.func.sdc

# Stage whose layout is signed off and handed on (final, or eco after an ECO round), and sign-off's parasitics
# for the ECO
SLICE_STAGE ?= eco
TOP_STAGE ?= eco
ECO_PARASITICS ?= build/signoff_slice_layout$(GRADE_SUFFIX)/parasitics
TOP_ECO_PARASITICS ?= build/signoff_top_layout$(GRADE_SUFFIX)/parasitics

# Platform files
corner_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LIBS_SLOW := $(call corner_libs,SS)
LIBS_FAST := $(call corner_libs,FF)
LIBS_TYPICAL := $(call corner_libs,TT)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(subst VT,,$(VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,$(subst VT,,$(VTS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_VIEWS := $(SLICE_DIR)/views/rve_slice.lef $(foreach corner,slow fast typical,$(SLICE_DIR)/views/rve_slice_$(corner).lib \
  $(SLICE_DIR)/views/rve_slice.$(corner).clock)

export PLATFORM_DIR
export FLOW_THREADS := $(THREADS)
export FLOW_ROUTE_THREADS := $(ROUTE_THREADS)
export FLOW_DONT_USE := $(DONT_USE_CELLS)
export FLOW_LEFS := $(LEFS)
export FLOW_LIBS_SLOW := $(LIBS_SLOW)
export FLOW_LIBS_FAST := $(LIBS_FAST)
export FLOW_LIBS_TYPICAL := $(LIBS_TYPICAL)
export FLOW_GRADE := $(GRADE)

.PHONY: synth-slice floorplan-slice place-slice views-slice synth-top floorplan-top place-top check-floorplan
.PHONY: cts-top grt-top route-top final-top eco-top gds-top picture-top cts-slice grt-slice route-slice final-slice eco-slice gds-slice picture-slice check-floorplan-slice check-floorplan-top check-floorplan-faults FORCE
.DELETE_ON_ERROR:

synth-slice: $(SLICE_DIR)/synth/rve_slice.v
floorplan-slice: $(SLICE_DIR)/floorplan.odb
place-slice: $(SLICE_DIR)/place.odb
views-slice: $(SLICE_VIEWS)
cts-slice: $(SLICE_DIR)/cts.odb
grt-slice: $(SLICE_DIR)/grt.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.def
eco-slice: $(SLICE_DIR)/eco.def
gds-slice: $(SLICE_DIR)/$(SLICE_STAGE).gds
picture-slice: runs/$(SLICE_LEVEL)_routed.png
synth-top: $(TOP_DIR)/synth/rve_top.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
grt-top: $(TOP_DIR)/grt.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.def
eco-top: $(TOP_DIR)/eco.def
gds-top: $(TOP_DIR)/$(TOP_STAGE).gds
picture-top: runs/$(TOP_LEVEL)_routed.png

# A stage runs again only when the content of its inputs or settings changes: its stamp holds their digest and is
# rewritten only when that differs.
# Each make writes the digest to a file of its own, because CI's parallel steps check the same stamps at once.
define stamp
@mkdir -p $(@D); next=$$(mktemp $@.XXXXXX); \
{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $$next; \
if cmp -s $$next $@; then rm -f $$next; else mv $$next $@; echo "$(@D): inputs of $(basename $(@F)) changed"; fi
endef

# Write a grade's constraints only when their content changes, so that nothing after them runs again for a date
$(SDC_DIR)/%.func.sdc: constraints/grade_$(GRADE).sdc constraints/%.func.sdc
	@mkdir -p $(@D)
	@cat $^ > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

# Pins of the released grade's floorplans, which every other grade keeps
ifneq ($(GRADE),1125)
RELEASED_DIR := build/flow
SLICE_PINS_FROM := $(RELEASED_DIR)/rve_slice/floorplan.def
TOP_PINS_FROM := $(RELEASED_DIR)/rve_top/floorplan.def

$(SLICE_PINS_FROM): FORCE
	@$(MAKE) --no-print-directory GRADE=1125 floorplan-slice

$(TOP_PINS_FROM): FORCE
	@$(MAKE) --no-print-directory GRADE=1125 floorplan-top
endif

SLICE_FLOW := flow/common.tcl flow/scan.tcl flow/rve_slice/setup.tcl
TOP_FLOW := flow/common.tcl flow/scan.tcl flow/rve_top/setup.tcl

# Partition
$(SLICE_DIR)/synth.stamp: $(RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(VTS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE) $(DONT_USE_CELLS))

$(SLICE_DIR)/synth/rve_slice.v: $(SLICE_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of rve_slice"
	@$(call synth_run,rve_slice,$(SLICE_SDC),$(@D),$(RTL_FILES),fakeram_256x64,$(LIBS_SLOW),$(LEFS))
	@$(call synth_summary,$(@D)/synth.log)

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth/rve_slice.v $(SLICE_SDC) $(SLICE_FLOW) flow/rve_slice/floorplan.tcl flow/rve_slice/pdn.tcl \
  $(SLICE_PINS_FROM) FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	@echo "floorplan of rve_slice"
	@NETLIST=$(SLICE_DIR)/synth/rve_slice.v SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) $(if $(SLICE_PINS_FROM),PINS_FROM=$(SLICE_PINS_FROM)) \
	  $(call pnr_run,flow/rve_slice/floorplan.tcl,$(SLICE_DIR)/floorplan.log)

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/floorplan.odb $(SLICE_SDC) $(SLICE_FLOW) flow/rve_slice/place.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.stamp
	@echo "placement of rve_slice"
	@SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) \
	  $(call pnr_run,flow/rve_slice/place.tcl,$(SLICE_DIR)/place.log)
	@grep -h "^timing of" $(SLICE_DIR)/place.log

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/place.odb $(SLICE_SDC) $(SLICE_FLOW) flow/rve_slice/cts.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.stamp
	@echo "clock tree of rve_slice"
	@SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) \
	  $(call pnr_run,flow/rve_slice/cts.tcl,$(SLICE_DIR)/cts.log)
	@grep -h "^timing of" $(SLICE_DIR)/cts.log

$(SLICE_DIR)/grt.stamp: $(SLICE_DIR)/cts.odb $(SLICE_SDC) $(SLICE_FLOW) flow/rve_slice/grt.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/grt.stamp
	@echo "global route of rve_slice"
	@SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) \
	  $(call pnr_run,flow/rve_slice/grt.tcl,$(SLICE_DIR)/grt.log)
	@grep -h "^timing of" $(SLICE_DIR)/grt.log

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/grt.odb $(SLICE_SDC) $(SLICE_FLOW) flow/fill.tcl flow/rve_slice/route.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS) $(ROUTE_THREADS))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.stamp
	@echo "detailed route of rve_slice"
	@SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) \
	  $(call pnr_run,flow/rve_slice/route.tcl,$(SLICE_DIR)/route.log)
	@grep -h "^route:" $(SLICE_DIR)/route.log

$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/route.odb $(SLICE_SDC) $(SLICE_FLOW) flow/rve_slice/final.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.spef &: $(SLICE_DIR)/final.stamp
	@echo "final database of rve_slice"
	@SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) \
	  $(call pnr_run,flow/rve_slice/final.tcl,$(SLICE_DIR)/final.log)
	@grep -h "^final:\|^timing of" $(SLICE_DIR)/final.log

# ECO round on the final database, timed on sign-off's parasitics
# The round stops unless that sign-off run read this very layout, since a stale file matches most net names and
# misleads the repair.
$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(SLICE_SDC) \
  $(SLICE_FLOW) flow/fill.tcl flow/eco.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS) $(ROUTE_THREADS))

$(SLICE_DIR)/eco.odb $(SLICE_DIR)/eco.def $(SLICE_DIR)/eco.spef &: $(SLICE_DIR)/eco.stamp
	@echo "ECO of rve_slice"
	@grep -q "$$(sha256sum < $(SLICE_DIR)/final.def | cut -d ' ' -f 1)" $(ECO_PARASITICS)/../report.json \
	  || { echo "eco: $(ECO_PARASITICS) was not extracted from $(SLICE_DIR)/final.def"; exit 1; }
	@ECO_BLOCK=rve_slice SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) ECO_PARASITICS=$(ECO_PARASITICS) \
	  $(call pnr_run,flow/eco.tcl,$(SLICE_DIR)/eco.log)
	@grep -h "^eco:\|^timing of" $(SLICE_DIR)/eco.log

# Sign-off's own extraction of the final layout, which the ECO times on
$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef &: $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds
	@echo "sign-off extraction of rve_slice final"
	@$(SIGNOFF) run $(SLICE_CONFIG) -D flow=$(SLICE_DIR) -D stage=final --only parasitics -j $(THREADS) --out $(dir $(ECO_PARASITICS)) \
	  > $(SLICE_DIR)/eco_parasitics.log 2>&1 || { tail -20 $(SLICE_DIR)/eco_parasitics.log; exit 1; }

# GDS, views and picture of the signed-off stage
$(SLICE_DIR)/%.gds.stamp: $(SLICE_DIR)/%.def flow/merge_gds.py FORCE
	$(call stamp,$(LEFS) $(CELL_GDS))

$(SLICE_DIR)/%.gds: $(SLICE_DIR)/%.gds.stamp
	@echo "GDS of rve_slice from $*"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(SLICE_DIR)/$*.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(SLICE_DIR)/$*.gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/$*.gds.log; exit 1; }
	@grep -h "^merge: wrote" $(SLICE_DIR)/$*.gds.log

.PRECIOUS: $(SLICE_DIR)/%.gds.stamp $(SLICE_DIR)/%.gds

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_STAGE).odb $(SLICE_DIR)/$(SLICE_STAGE).spef $(SLICE_SDC) \
  $(SLICE_FLOW) flow/views.tcl flow/rve_slice/views.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

# Write the partition's views one corner a session, because several loaded corners give every view the slow
# clock-to-output.
$(SLICE_VIEWS) &: $(SLICE_DIR)/views.stamp
	@echo "views of rve_slice from $(SLICE_STAGE)"
	@mkdir -p $(SLICE_DIR)/views
	@for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_STAGE=$(SLICE_STAGE) SDC=$(SLICE_SDC) STAGE_DIR=$(SLICE_DIR) \
	    $(call pnr_run,flow/rve_slice/views.tcl,$(SLICE_DIR)/views/$$corner.log) || exit 1; \
	done

runs/$(SLICE_LEVEL)_routed.png: $(SLICE_DIR)/$(SLICE_STAGE).def flow/picture.tcl
	@echo "picture of rve_slice"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  openroad -exit -no_init flow/picture.tcl > $(SLICE_DIR)/picture.log 2>&1 || { tail -20 $(SLICE_DIR)/picture.log; exit 1; }

# Top
$(TOP_DIR)/synth.stamp: $(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(VTS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE) $(DONT_USE_CELLS))

$(TOP_DIR)/synth/rve_top.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of rve_top"
	@$(call synth_run,rve_top,$(TOP_SDC),$(@D),$(RTL_FILES),fakeram_256x64 rve_slice,$(LIBS_SLOW),$(LEFS))
	@$(call synth_summary,$(@D)/synth.log)

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/rve_top.v $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/rve_top/floorplan.tcl flow/rve_top/pdn.tcl \
  flow/rve_top/south_pins.txt \
  $(TOP_PINS_FROM) FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@echo "floorplan of rve_top"
	@NETLIST=$(TOP_DIR)/synth/rve_top.v SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  $(if $(TOP_PINS_FROM),PINS_FROM=$(TOP_PINS_FROM)) \
	  $(call pnr_run,flow/rve_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/rve_top/place.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	@echo "placement of rve_top"
	@SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  $(call pnr_run,flow/rve_top/place.tcl,$(TOP_DIR)/place.log)
	@grep -h "^timing of" $(TOP_DIR)/place.log

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/rve_top/cts.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	@echo "clock tree of rve_top"
	@SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  $(call pnr_run,flow/rve_top/cts.tcl,$(TOP_DIR)/cts.log)
	@grep -h "^timing of" $(TOP_DIR)/cts.log

$(TOP_DIR)/grt.stamp: $(TOP_DIR)/cts.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/rve_top/grt.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.stamp
	@echo "global route of rve_top"
	@SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  $(call pnr_run,flow/rve_top/grt.tcl,$(TOP_DIR)/grt.log)
	@grep -h "^timing of" $(TOP_DIR)/grt.log

$(TOP_DIR)/route.stamp: $(TOP_DIR)/grt.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/fill.tcl flow/rve_top/route.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS) $(ROUTE_THREADS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	@echo "detailed route of rve_top"
	@SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  $(call pnr_run,flow/rve_top/route.tcl,$(TOP_DIR)/route.log)
	@grep -h "^route:" $(TOP_DIR)/route.log

$(TOP_DIR)/final.stamp: $(TOP_DIR)/route.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/rve_top/final.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.stamp
	@echo "final database of rve_top"
	@SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  $(call pnr_run,flow/rve_top/final.tcl,$(TOP_DIR)/final.log)
	@grep -h "^final:\|^timing of" $(TOP_DIR)/final.log

# ECO round on the top's final database, timed on sign-off's parasitics, as for the partition
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/final.odb $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef $(SLICE_VIEWS) \
  $(TOP_SDC) $(TOP_FLOW) flow/fill.tcl flow/eco.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS) $(ROUTE_THREADS))

$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def $(TOP_DIR)/eco.spef &: $(TOP_DIR)/eco.stamp
	@echo "ECO of rve_top"
	@grep -q "$$(sha256sum < $(TOP_DIR)/final.def | cut -d ' ' -f 1)" $(TOP_ECO_PARASITICS)/../report.json \
	  || { echo "eco: $(TOP_ECO_PARASITICS) was not extracted from $(TOP_DIR)/final.def"; exit 1; }
	@ECO_BLOCK=rve_top SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  ECO_PARASITICS=$(TOP_ECO_PARASITICS) $(call pnr_run,flow/eco.tcl,$(TOP_DIR)/eco.log)
	@grep -h "^eco:\|^timing of" $(TOP_DIR)/eco.log

$(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef &: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	@echo "sign-off extraction of rve_top final"
	@$(SIGNOFF) run $(TOP_CONFIG) -D flow=$(BUILD_DIR) -D top_stage=final -D slice_stage=$(SLICE_STAGE) --only parasitics \
	  -j $(THREADS) --out $(dir $(TOP_ECO_PARASITICS)) > $(TOP_DIR)/eco_parasitics.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_parasitics.log; exit 1; }

# The top's GDS of a stage takes in the partition's
$(TOP_DIR)/%.gds.stamp: $(TOP_DIR)/%.def $(SLICE_DIR)/$(SLICE_STAGE).gds flow/merge_gds.py FORCE
	$(call stamp,$(LEFS) $(CELL_GDS))

$(TOP_DIR)/%.gds: $(TOP_DIR)/%.gds.stamp
	@echo "GDS of rve_top from $*"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(TOP_DIR)/$*.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEFS) $(SLICE_DIR)/views/rve_slice.lef --gds $(CELL_GDS) $(SLICE_DIR)/$(SLICE_STAGE).gds \
	  --allow-empty 'fakeram_.*' --out $@ > $(TOP_DIR)/$*.gds.log 2>&1 || { tail -20 $(TOP_DIR)/$*.gds.log; exit 1; }
	@grep -h "^merge: wrote" $(TOP_DIR)/$*.gds.log

.PRECIOUS: $(TOP_DIR)/%.gds.stamp $(TOP_DIR)/%.gds

runs/$(TOP_LEVEL)_routed.png: $(TOP_DIR)/$(TOP_STAGE).def flow/picture.tcl
	@echo "picture of rve_top"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  PICTURE_LEFS="$(SLICE_DIR)/views/rve_slice.lef" \
	  openroad -exit -no_init flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# Floorplan and scan checks on the placed databases
CHECK_THREADS ?= $(THREADS)

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_DIR)/place.odb
	@export CHECK_BLOCK=rve_slice CHECK_LAYOUT=$< FLOW_THREADS=$(CHECK_THREADS); \
	  $(call pnr_report,flow/check_floorplan.tcl,$(SLICE_DIR)/check_floorplan.log)

check-floorplan-top: $(TOP_DIR)/place.odb
	@export CHECK_BLOCK=rve_top CHECK_LAYOUT=$< SLICE_VIEWS_DIR=$(SLICE_DIR)/views FLOW_THREADS=$(CHECK_THREADS); \
	  $(call pnr_report,flow/check_floorplan.tcl,$(TOP_DIR)/check_floorplan.log)

# Each fault must make the check fail
SLICE_FAULTS := macro_orient pin_edge chain_break routing_layer
TOP_FAULTS := keepout_cell north_layer macro_orient chain_break

define fault_loop
passed=0; failed=0; mkdir -p $(2)/faults; \
for fault in $(3); do \
  echo "fault $$fault in $(1)"; \
  export FAULT=$$fault FAULT_LAYOUT=$(2)/place.odb FAULT_OUT=$(2)/faults/$$fault.odb; \
  $(call pnr_run,tests/cases/floorplan_faults.tcl,$(2)/faults/$$fault.log) || exit 1; \
  export CHECK_BLOCK=$(1) CHECK_LAYOUT=$(2)/faults/$$fault.odb; \
  $(call pnr_report,flow/check_floorplan.tcl,$(2)/faults/$$fault.check.log) | grep '^FAIL'; \
  if [ $${PIPESTATUS[0]} -ne 0 ] && grep -q '^FAIL' $(2)/faults/$$fault.check.log; then \
    echo "caught $$fault"; passed=$$((passed + 1)); else echo "missed $$fault"; failed=$$((failed + 1)); fi; \
done; echo "faults: $$passed passed, $$failed failed"; test $$failed -eq 0
endef

check-floorplan-faults: $(SLICE_DIR)/place.odb $(TOP_DIR)/place.odb
	@$(call fault_loop,rve_slice,$(SLICE_DIR),$(SLICE_FAULTS))
	@export SLICE_VIEWS_DIR=$(SLICE_DIR)/views; $(call fault_loop,rve_top,$(TOP_DIR),$(TOP_FAULTS))

include mk/checks.mk
include mk/bench.mk
include mk/workload.mk
include mk/ci.mk
include mk/flat_timing.mk
include mk/ir.mk
include mk/signoff.mk
include mk/power.mk
include mk/views.mk
include mk/mutants.mk
