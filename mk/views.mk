# Hand-off views of both levels for chip integration
#
# build/views/LEVEL/ (the grade's sign-off level) gets the GDS, the abstract LEF, Liberty for SS, TT and FF (each written in a session with that
# corner alone), the final netlist, sign-off's extraction for each corner, and the SDC of each mode. Nothing here is
# committed.

VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
SLICE_HANDOFF := $(VIEWS_DIR)/$(SLICE_LEVEL)
TOP_HANDOFF := $(VIEWS_DIR)/$(TOP_LEVEL)
TOP_VIEWS := $(TOP_DIR)/views/rve_top.lef $(foreach corner,slow fast typical,$(TOP_DIR)/views/rve_top_$(corner).lib)

.PHONY: views views-top

views: $(SLICE_HANDOFF)/MANIFEST $(TOP_HANDOFF)/MANIFEST
	@cat $^

views-top: $(TOP_VIEWS)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/$(TOP_STAGE).odb $(TOP_DIR)/$(TOP_STAGE).spef $(SLICE_VIEWS) $(TOP_SDC) \
  $(TOP_FLOW) flow/views.tcl flow/rve_top/views.tcl FORCE
	$(call stamp,$(VTS) $(DONT_USE_CELLS))

$(TOP_VIEWS) &: $(TOP_DIR)/views.stamp
	@echo "views of rve_top from $(TOP_STAGE)"
	@mkdir -p $(TOP_DIR)/views
	@for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_STAGE=$(TOP_STAGE) VIEW_DIR=$(TOP_DIR)/views SDC=$(TOP_SDC) \
	    STAGE_DIR=$(TOP_DIR) SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	    $(call pnr_run,flow/rve_top/views.tcl,$(TOP_DIR)/views/$$corner.log) || exit 1; \
	done

# handoff: module, folder, GDS, view folder, netlist, parasitics folder, functional SDC
define handoff
	@rm -rf $(2) && mkdir -p $(2)
	@cp $(3) $(2)/$(1).gds
	@cp $(4)/$(1).lef $(2)/$(1).lef
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in SS) name=slow;; TT) name=typical;; FF) name=fast;; esac; \
	  cp $(4)/$(1)_$$name.lib $(2)/$(1)_$$corner.lib && cp $(6)/$$corner.spef $(2)/$(1)_$$corner.spef || exit 1; \
	done
	@cp $(5) $(2)/$(1).v
	@cp $(7) $(2)/$(1)_func.sdc
	@cp constraints/$(1).shift.sdc $(2)/$(1)_shift.sdc
	@commit=$$(git describe --always --dirty 2>/dev/null || echo unknown); \
	cd $(2) && { echo "# $(1) hand-off views of the $(GRADE) grade, written by make views from commit $$commit"; \
	  sha256sum $$(ls | grep -v MANIFEST); } > MANIFEST.next && mv MANIFEST.next MANIFEST
	@echo "views: wrote $(2)"
endef

$(SLICE_HANDOFF)/MANIFEST: $(SLICE_DIR)/$(SLICE_STAGE).gds $(SLICE_VIEWS) $(FLAT_DIR)/netlist/rve_slice.v $(FLAT_PARASITICS) \
  $(SLICE_SDC) constraints/rve_slice.shift.sdc mk/views.mk
	$(call handoff,rve_slice,$(SLICE_HANDOFF),$(SLICE_DIR)/$(SLICE_STAGE).gds,$(SLICE_DIR)/views,$(FLAT_DIR)/netlist/rve_slice.v,$(FLAT_SLICE_PX),$(SLICE_SDC))

$(TOP_HANDOFF)/MANIFEST: $(TOP_DIR)/$(TOP_STAGE).gds $(TOP_VIEWS) $(FLAT_DIR)/netlist/rve_top.v $(FLAT_PARASITICS) \
  $(TOP_SDC) constraints/rve_top.shift.sdc mk/views.mk
	$(call handoff,rve_top,$(TOP_HANDOFF),$(TOP_DIR)/$(TOP_STAGE).gds,$(TOP_DIR)/views,$(FLAT_DIR)/netlist/rve_top.v,$(FLAT_TOP_PX),$(TOP_SDC))
