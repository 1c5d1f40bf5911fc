# Static IR drop maps at 1.25 times full load

IR_DIR ?= build/ir$(GRADE_SUFFIX)
IR_POWER_JSON ?= $(wildcard $(POWER_DIR)/power.json)
IR_ACTIVITY ?= 0.1
IR_LOAD_SCALE ?= 1.25
IR_SUPPLY ?= 0.7
IR_SRAM_MW ?= 2.0
IR_TAP_PITCH ?= 5.4
IR_UPPER_LAYER_RC ?= M8 8.4e-3 M9 8.9e-3
IR_PYTHON ?= python3
IR_THREADS ?= 2
IR_PICTURES ?= $(IR_DIR) runs
IR_FAULT_CASE ?= tests/cases/ir_few_bumps.tcl

.PHONY: ir-maps ir-maps-fault

# ir_levels: work folder, fault case (or empty)
# The partition runs first, because its taps carry its load onto its pins at the top.
define ir_levels
mkdir -p $(1) && \
for level in rve_slice rve_top; do \
  $(IR_PYTHON) scripts/ir_maps.py load --level $$level --activity $(IR_ACTIVITY) --out $(1)/$$level.load \
    $(if $(IR_POWER_JSON),--power-json $(IR_POWER_JSON)) || exit 1; \
done && \
export IR_OUT=$(1) IR_THREADS=$(IR_THREADS) IR_SUPPLY=$(IR_SUPPLY) IR_PARTITION=rve_slice IR_LOAD_SCALE=$(IR_LOAD_SCALE) IR_SRAM_MW=$(IR_SRAM_MW) \
  IR_TAP_PITCH=$(IR_TAP_PITCH) IR_UPPER_LAYER_RC="$(IR_UPPER_LAYER_RC)" && \
echo "ir: rve_slice from $(SLICE_DIR)/$(SLICE_STAGE).def" && \
IR_LEVEL=rve_slice IR_DEF=$(SLICE_DIR)/$(SLICE_STAGE).def IR_SDC=$(SLICE_SDC) IR_EXTRA_LEFS= \
  IR_EXTRA_LIBS= IR_TAPS_OUT=$(1)/rve_slice.taps IR_TAPS_IN= IR_SOURCES=pins IR_FAULT= \
  $(call pnr_run,scripts/ir_maps.tcl,$(1)/rve_slice.log) && \
echo "ir: rve_top from $(TOP_DIR)/$(TOP_STAGE).def$(if $(2), with $(2))" && \
IR_LEVEL=rve_top IR_DEF=$(TOP_DIR)/$(TOP_STAGE).def IR_SDC=$(TOP_SDC) \
  IR_EXTRA_LEFS=$(SLICE_DIR)/views/rve_slice.lef IR_EXTRA_LIBS=$(SLICE_DIR)/views/rve_slice_typical.lib \
  IR_TAPS_OUT= IR_TAPS_IN=$(1)/rve_slice.taps IR_SOURCES=bumps IR_FAULT=$(2) \
  $(call pnr_run,scripts/ir_maps.tcl,$(1)/rve_top.log)
endef

# ir_report: work folder, picture folders
define ir_report
$(IR_PYTHON) scripts/ir_maps.py report --work $(1) --top rve_top --partition rve_slice \
  --top-limits signoff/$(TOP_LEVEL).limits.toml --partition-limits signoff/$(SLICE_LEVEL).limits.toml \
  --supply $(IR_SUPPLY) --load-scale $(IR_LOAD_SCALE) --logs $(1)/rve_slice.log $(1)/rve_top.log --pictures $(2) --picture-suffix '$(GRADE_SUFFIX)'
endef

# Maps of both levels, judged against each level's share and their sum
ir-maps:
	@$(call ir_levels,$(IR_DIR),)
	@set -o pipefail; $(call ir_report,$(IR_DIR),$(IR_PICTURES)) | tee $(IR_DIR)/ir_maps.txt

# The top fed from every eighth bump must fail on its drop
ir-maps-fault:
	@$(call ir_levels,$(IR_DIR)/fault,$(IR_FAULT_CASE))
	@set -o pipefail; if $(call ir_report,$(IR_DIR)/fault,$(IR_DIR)/fault) > $(IR_DIR)/fault/ir_maps.txt; then \
	  cat $(IR_DIR)/fault/ir_maps.txt; echo "FAIL ir-maps-fault: the weak grid passed"; exit 1; fi; \
	grep -E "^(VDD|VSS) |^FAIL" $(IR_DIR)/fault/ir_maps.txt; \
	if grep -q "^FAIL ir: rve_top VDD drop" $(IR_DIR)/fault/ir_maps.txt && grep -q "^FAIL ir: rve_top VSS drop" $(IR_DIR)/fault/ir_maps.txt; \
	then echo "PASS ir-maps-fault: the weak grid fails on its drop"; \
	else echo "FAIL ir-maps-fault: the weak grid failed for another reason"; exit 1; fi
