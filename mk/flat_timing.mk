# Flat timing across the hierarchy

FLAT_DIR ?= build/flat_timing$(GRADE_SUFFIX)
FLAT_THREADS ?= 2
FLAT_MODES ?= func shift
FLAT_NETLISTS := $(FLAT_DIR)/netlist/rve_slice.v $(FLAT_DIR)/netlist/rve_top.v
FLAT_SLICE_PX := $(FLAT_DIR)/px_slice/parasitics
FLAT_TOP_PX := $(FLAT_DIR)/px_top/parasitics
FLAT_PARASITICS := $(FLAT_SLICE_PX)/SS.spef $(FLAT_SLICE_PX)/FF.spef $(FLAT_TOP_PX)/SS.spef $(FLAT_TOP_PX)/FF.spef

.PHONY: flat-timing flat-timing-fault

# Netlists of the handed-on stages
$(FLAT_DIR)/netlist/rve_slice.v: $(SLICE_DIR)/$(SLICE_STAGE).odb scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	@echo "flat timing: netlist of rve_slice from $(SLICE_STAGE)"
	@FLAT_LAYOUT=$< FLAT_NETLIST=$@ $(call pnr_run,scripts/flat_netlist.tcl,$(@D)/rve_slice.log)

$(FLAT_DIR)/netlist/rve_top.v: $(TOP_DIR)/$(TOP_STAGE).odb scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	@echo "flat timing: netlist of rve_top from $(TOP_STAGE)"
	@FLAT_LAYOUT=$< FLAT_NETLIST=$@ $(call pnr_run,scripts/flat_netlist.tcl,$(@D)/rve_top.log)

# Sign-off's extraction of each level, one file a corner
$(FLAT_SLICE_PX)/SS.spef $(FLAT_SLICE_PX)/FF.spef &: $(SLICE_DIR)/$(SLICE_STAGE).def
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: sign-off extraction of rve_slice $(SLICE_STAGE)"
	@$(SIGNOFF) run $(SLICE_CONFIG) -D flow=$(SLICE_DIR) -D stage=$(SLICE_STAGE) --only parasitics -j $(FLAT_THREADS) --out $(FLAT_DIR)/px_slice \
	  > $(FLAT_DIR)/px_slice.log 2>&1 || { tail -20 $(FLAT_DIR)/px_slice.log; exit 1; }

$(FLAT_TOP_PX)/SS.spef $(FLAT_TOP_PX)/FF.spef &: $(TOP_DIR)/$(TOP_STAGE).def
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: sign-off extraction of rve_top $(TOP_STAGE)"
	@$(SIGNOFF) run $(TOP_CONFIG) -D flow=$(BUILD_DIR) -D top_stage=$(TOP_STAGE) -D slice_stage=$(SLICE_STAGE) --only parasitics -j $(FLAT_THREADS) --out $(FLAT_DIR)/px_top \
	  > $(FLAT_DIR)/px_top.log 2>&1 || { tail -20 $(FLAT_DIR)/px_top.log; exit 1; }

# flat_session: mode, corner, reports folder, log; FLAT_SDC and FLAT_SLICE_SPEF, where set, replace the usual files
define flat_session
export FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_THREADS=$(FLAT_THREADS) FLAT_GRADE_SDC=constraints/grade_$(GRADE).sdc \
FLAT_SDC=$${FLAT_SDC:-$$(if [ $(1) = func ]; then echo $(TOP_SDC); else echo constraints/rve_top.$(1).sdc; fi)} FLAT_LEFS="$(LEFS)" \
FLAT_LIBS="$$(if [ $(2) = SS ]; then echo $(LIBS_SLOW); else echo $(LIBS_FAST); fi)" \
FLAT_SLICE_NETLIST=$(FLAT_DIR)/netlist/rve_slice.v FLAT_TOP_NETLIST=$(FLAT_DIR)/netlist/rve_top.v \
FLAT_SLICE_SPEF=$${FLAT_SLICE_SPEF:-$(FLAT_SLICE_PX)/$(2).spef} FLAT_TOP_SPEF=$(FLAT_TOP_PX)/$(2).spef; \
$(call pnr_report,scripts/flat_timing.tcl,$(4))
endef

# Refuse parasitics that were extracted from another layout than the one whose netlist is timed
define flat_same_layout
for level in "$(SLICE_DIR)/$(SLICE_STAGE).def px_slice" "$(TOP_DIR)/$(TOP_STAGE).def px_top"; do \
  set -- $$level; \
  grep -q "$$(sha256sum < $$1 | cut -d ' ' -f 1)" $(FLAT_DIR)/$$2/report.json \
    || { echo "FAIL flat timing: $(FLAT_DIR)/$$2 was not extracted from $$1"; exit 1; }; \
done
endef

# Time every mode at both corners, one session each, and pass only if all pass
flat-timing: $(FLAT_NETLISTS) $(FLAT_PARASITICS) $(TOP_SDC)
	@$(call flat_same_layout)
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in SS FF; do \
	    mkdir -p $(FLAT_DIR)/$$mode/$$corner; \
	    status=0; \
	    ( $(call flat_session,$$mode,$$corner,$(FLAT_DIR)/$$mode/$$corner,$(FLAT_DIR)/$$mode/$$corner/session.log) ) || status=1; \
	    if ! grep -q "^PASS flat timing\|^FAIL flat timing" $(FLAT_DIR)/$$mode/$$corner/session.log; then \
	      echo "FAIL flat timing $$mode $$corner: the session stopped early, see $(FLAT_DIR)/$$mode/$$corner/session.log"; \
	      status=1; \
	    fi; \
	    if [ $$status -ne 0 ]; then failed="$$failed $$mode/$$corner"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat timing:$$failed"; exit 1; fi; \
	echo "PASS flat timing"

# Each planted fault must make flat timing fail with the expected words
# The tightened period and the net filter are in tests/cases. The other two faults give the partition a missing
# file and the top's own file.
FLAT_FAULT_DIR := $(FLAT_DIR)/faults

$(FLAT_FAULT_DIR)/partial/SS.spef: $(FLAT_SLICE_PX)/SS.spef tests/cases/flat_timing_drop_nets.awk
	@mkdir -p $(@D)
	@awk -f tests/cases/flat_timing_drop_nets.awk $< > $@

flat-timing-fault: $(FLAT_NETLISTS) $(FLAT_PARASITICS) $(TOP_SDC) $(FLAT_FAULT_DIR)/partial/SS.spef
	@passed=0; failed=0; \
	expect_fail() { \
	  name=$$1; words=$$2; log=$(FLAT_FAULT_DIR)/$$name/session.log; mkdir -p $(FLAT_FAULT_DIR)/$$name; \
	  echo "fault $$name"; \
	  if ( $(call flat_session,func,SS,$(FLAT_FAULT_DIR)/$$name,$$log) ) > /dev/null; then \
	    echo "missed $$name: flat timing passed"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL flat timing" $$log && grep -q "$$words" $$log; then \
	    echo "caught $$name: $$(grep -A1 '^FAIL flat timing' $$log | tail -n 1 | sed 's/^ *//')"; passed=$$((passed + 1)); \
	  else tail -n 5 $$log; echo "missed $$name: no '$$words' in its log"; failed=$$((failed + 1)); fi; \
	}; \
	FLAT_SDC=tests/cases/flat_timing_tight.sdc expect_fail tight_period "setup slack -"; \
	FLAT_SLICE_SPEF=$(FLAT_FAULT_DIR)/absent/SS.spef expect_fail missing_partition_spef "FLAT_SLICE_SPEF .* cannot be read"; \
	FLAT_SLICE_SPEF=$(FLAT_TOP_PX)/SS.spef expect_fail top_spef_in_partition "reading the parasitics stopped"; \
	FLAT_SLICE_SPEF=$(FLAT_FAULT_DIR)/partial/SS.spef expect_fail partial_partition_spef "loaded drivers without parasitics"; \
	echo "faults: $$passed caught, $$failed missed"; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat-timing-fault"; exit 1; fi; \
	echo "PASS flat-timing-fault"
