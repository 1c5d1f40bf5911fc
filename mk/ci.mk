# Continuous integration

include tools/equiv.mk

CI_DIR ?= build/ci
SIGNOFF ?= signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := lock function-slice function-top place-slice placed-slice equiv-slice early-slice floorplan-slice \
  place-top placed-top equiv-top early-top floorplan-top grade-slice banks
CI_SLICE_NETLIST := $(CI_DIR)/equiv/rve_slice/rve_slice.v
CI_TOP_NETLIST := $(CI_DIR)/equiv/rve_top/rve_top.v
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci ci-faults $(addprefix ci-,$(CI_STEPS))

# Share out the cores
# The layout steps keep THREADS and ROUTE_THREADS on every machine, because a layout repeats only at the thread
# count that made it. The other steps share what is left of CI_CORES. Four steps can run at once, and the
# largest set that the dependency lines below allow is both function checks, place-top while it routes the
# partition, and one check of a placed level. The 1.2 GHz grade's placement waits for place-top, so that it runs
# beside the checks of the placed levels. The top's function checks, the longest step, get four sevenths of
# the rest, the partition's two sevenths and each check one seventh, at least one thread each, so that no check
# outgrows a function share. With fewer than three cores to spare, the steps run one at a time.
CI_CORES ?= $(shell nproc)
CI_LAYOUT_THREADS := $(shell echo $$(( $(THREADS) > $(ROUTE_THREADS) ? $(THREADS) : $(ROUTE_THREADS) )))
ci_spare := $(shell echo $$(( $(CI_CORES) - $(CI_LAYOUT_THREADS) )))
ci_share = $(shell echo $$(( $(1) * $(ci_spare) / 7 > 1 ? $(1) * $(ci_spare) / 7 : 1 )))

ifeq ($(shell test $(ci_spare) -ge 3 && echo yes),yes)
CI_JOBS ?= 4
CI_CHECK_THREADS ?= $(call ci_share,1)
CI_SLICE_FUNCTION_THREADS ?= $(call ci_share,2)
CI_TOP_FUNCTION_THREADS ?= $(shell echo $$(( $(ci_spare) - $(CI_CHECK_THREADS) - $(CI_SLICE_FUNCTION_THREADS) )))
else
CI_JOBS ?= 1
CI_CHECK_THREADS ?= $(CI_CORES)
CI_SLICE_FUNCTION_THREADS ?= $(CI_CORES)
CI_TOP_FUNCTION_THREADS ?= $(CI_CORES)
endif

# Thread counts of the sets of steps that the dependency lines let run at once: the function checks with
# place-slice, with the partition's checks and place-top, and with the checks of both placed levels and the grade's
# placement; the 6-bank bench may run beside any of them
ci_function_threads := $(CI_TOP_FUNCTION_THREADS) $(CI_SLICE_FUNCTION_THREADS)
ci_step_sets := "$(ci_function_threads) $(THREADS) $(CI_CHECK_THREADS)" \
  "$(ci_function_threads) $(CI_LAYOUT_THREADS) $(foreach step,1 2 3 4 5,$(CI_CHECK_THREADS))" \
  "$(ci_function_threads) $(THREADS) $(foreach step,1 2 3 4 5 6 7 8 9,$(CI_CHECK_THREADS))"

# A step's own targets run one at a time, so that it asks for no more threads than its largest tool run
ifdef CI_STEP
.NOTPARALLEL:
endif

# Run the steps side by side, each as soon as the steps that it reads have passed
# Each step is a target of its own, so that one can be run again alone, and its output is shown when it ends.
# A step that fails stops CI once the running ones end. passed.txt lists each step that passed with its own
# time, and then the wall time of the whole run.
CI_TIMED := $(addprefix ci-timed-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)/logs
	@: > $(CI_DIR)/passed.txt
	@for command in $(SIGNOFF) $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do \
	  command -v $$command > /dev/null || { echo "ci: $$command is not installed"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "ci: no platform in $(PLATFORM_DIR)"; exit 1; }
# Stop before any step starts if the shares can overrun the cores
	@peak=$$(for set in $(ci_step_sets); do \
	  echo $$set | tr ' ' '\n' | sort -rn | head -n $(CI_JOBS) | awk '{total += $$1} END {print total}'; \
	done | sort -rn | head -n 1); \
	echo "ci: CI_JOBS=$(CI_JOBS), at most $$peak threads on $(CI_CORES) cores (function checks $(CI_TOP_FUNCTION_THREADS) and $(CI_SLICE_FUNCTION_THREADS), layout $(CI_LAYOUT_THREADS), checks $(CI_CHECK_THREADS))"; \
	test $$peak -le $(CI_CORES) || { \
	  echo "ci: the steps can ask for $$peak threads at once, more than CI_CORES=$(CI_CORES)"; \
	  test $(CI_LAYOUT_THREADS) -le $(CI_CORES) || echo "ci: the layout steps alone take $(CI_LAYOUT_THREADS), since THREADS and ROUTE_THREADS fix the layout"; \
	  exit 1; }
	@start=$$(date +%s); \
	if ! $(CI_MAKE) -j $(CI_JOBS) $(CI_TIMED); then \
	  echo "ci: failed after $$(($$(date +%s) - start)) s, $$(wc -l < $(CI_DIR)/passed.txt) steps passed"; \
	  exit 1; \
	fi; \
	seconds=$$(($$(date +%s) - start)); \
	steps=$$(wc -l < $(CI_DIR)/passed.txt); \
	total=$$(awk '{total += $$2} END {print total}' $(CI_DIR)/passed.txt); \
	echo "wall $$seconds" >> $(CI_DIR)/passed.txt; \
	echo "ci: $$steps steps passed in $$seconds s, $$total s of steps"

# Steps that read what others build
ci-timed-function-slice ci-timed-function-top ci-timed-place-slice ci-timed-banks: ci-timed-lock
ci-timed-placed-slice ci-timed-equiv-slice ci-timed-early-slice ci-timed-floorplan-slice ci-timed-place-top: ci-timed-place-slice
ci-timed-placed-top ci-timed-equiv-top ci-timed-early-top ci-timed-floorplan-top ci-timed-grade-slice: ci-timed-place-top

.PHONY: $(CI_TIMED)
$(CI_TIMED): ci-timed-%:
	@echo "ci: $* started"
	@start=$$(date +%s); status=0; \
	$(CI_MAKE) ci-$* CI_STEP=$* > $(CI_DIR)/logs/$*.log 2>&1 || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	cat $(CI_DIR)/logs/$*.log; \
	if [ $$status -ne 0 ]; then \
	  echo "ci: $* failed after $$seconds s"; \
	  exit 1; \
	fi; \
	echo "$* $$seconds" >> $(CI_DIR)/passed.txt; \
	echo "ci: $* passed in $$seconds s"

# Compare the project with the locked files
ci-lock:
	$(SIGNOFF) lock

# Check the design description and run the testbench on the RTL of each level
ci-function-slice:
	$(SIGNOFF) run signoff/rve_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SLICE_FUNCTION_THREADS) --out $(CI_DIR)/signoff/rve_slice

ci-function-top:
	$(SIGNOFF) run signoff/rve_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_TOP_FUNCTION_THREADS) --out $(CI_DIR)/signoff/rve_top

# Synthesize, floorplan and place the partition
ci-place-slice: $(SLICE_DIR)/place.odb

# Check constraints, placement, macros and supplies of a placed level in each mode
# ci_placed_check: level, placed database
define ci_placed_check
mkdir -p $(CI_DIR)/placed; \
for sdc in $(SDC_DIR)/$(1).func.sdc constraints/$(1).shift.sdc; do \
  mode=$$(basename $$sdc .sdc); mode=$${mode#*.}; \
  export CHECK_BLOCK=$(1) CHECK_LAYOUT=$(2) CHECK_SDC=$$sdc SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
    FLOW_THREADS=$(CI_CHECK_THREADS); \
  $(call pnr_report,flow/check_placed.tcl,$(CI_DIR)/placed/$(1).$$mode.log) || exit 1; \
done
endef

ci-placed-slice: $(SLICE_DIR)/place.odb $(SLICE_SDC)
	@$(call ci_placed_check,rve_slice,$<)

# Prove the placed partition's netlist equal to its RTL, in functional mode with the scan outputs left out
$(CI_SLICE_NETLIST): $(SLICE_DIR)/place.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the placed rve_slice"
	@NETLIST_BLOCK=rve_slice NETLIST_LAYOUT=$< NETLIST_OUT=$@ NETLIST_DROP_PORTS='scan_out*' FLOW_THREADS=$(CI_CHECK_THREADS) \
	  $(call pnr_run,flow/write_netlist.tcl,$(@D)/netlist.log)

# ci_slice_equiv: netlist, work folder
ci_slice_equiv = $(call equiv_run,rve_slice,$(RTL_FILES),fakeram_256x64,scan_out,scan_en=0,core_clk,$(1),$(SLICE_DIR)/synth/stages,$(2),$(LIBS_SLOW))

ci-equiv-slice ci-equiv-top: private EQUIV_THREADS = $(CI_CHECK_THREADS)

ci-equiv-slice: $(CI_SLICE_NETLIST)
	@$(call ci_slice_equiv,$<,$(CI_DIR)/equiv/rve_slice/work)

# Prove the placed top's netlist equal to its RTL, with the partitions and SRAMs as black boxes
$(CI_TOP_NETLIST): $(TOP_DIR)/place.odb $(SLICE_VIEWS) flow/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the placed rve_top"
	@NETLIST_BLOCK=rve_top NETLIST_LAYOUT=$< NETLIST_OUT=$@ NETLIST_DROP_PORTS='scan_out*' SLICE_VIEWS_DIR=$(SLICE_DIR)/views \
	  FLOW_THREADS=$(CI_CHECK_THREADS) $(call pnr_run,flow/write_netlist.tcl,$(@D)/netlist.log)

# ci_top_equiv: netlist, work folder
ci_top_equiv = $(call equiv_run,rve_top,$(RTL_FILES),fakeram_256x64 rve_slice,scan_out,scan_en=0,core_clk,$(1),$(TOP_DIR)/synth/stages,$(2),$(LIBS_SLOW))

ci-equiv-top: $(CI_TOP_NETLIST)
	@$(call ci_top_equiv,$<,$(CI_DIR)/equiv/rve_top/work)

# Hold the partition's constraints and taps to its limits, and its placement to the floorplan and scan targets
ci-early-slice: $(SLICE_DIR)/place.odb
	$(SIGNOFF) run signoff/rve_slice.toml --early $(SLICE_DIR)/place.def -j $(CI_CHECK_THREADS) --out $(CI_DIR)/signoff/rve_slice.early

ci-floorplan-slice ci-floorplan-top: CHECK_THREADS = $(CI_CHECK_THREADS)

ci-floorplan-slice: check-floorplan-slice

# Place the top on the partition's views, which come from its routed database
ci-place-top: $(SLICE_VIEWS) $(TOP_DIR)/place.odb

ci-placed-top: $(TOP_DIR)/place.odb $(TOP_SDC)
	@$(call ci_placed_check,rve_top,$<)

# Hold the top's constraints and taps to its limits on the DEF that CI placed on the partition's views
ci-early-top: $(TOP_DIR)/place.odb
	$(SIGNOFF) run signoff/rve_top.toml --early $(TOP_DIR)/place.def -j $(CI_CHECK_THREADS) --out $(CI_DIR)/signoff/rve_top.early

ci-floorplan-top: check-floorplan-top

# Read both configurations of the 1.2 GHz grade, and place its partition with the released pins and run its early
# sign-off
GRADE_SLICE_PLACED := build/flow_1200/rve_slice/place.def

ci-grade-slice:
	$(SIGNOFF) validate signoff/rve_slice_1200.toml
	$(SIGNOFF) validate signoff/rve_top_1200.toml
	$(CI_MAKE) GRADE=1200 place-slice
	$(SIGNOFF) run signoff/rve_slice_1200.toml --early $(GRADE_SLICE_PLACED) -j $(CI_CHECK_THREADS) \
	  --out $(CI_DIR)/signoff/rve_slice_1200.early

# Run the testbench's banks and workload tests on the top built with 6 banks, which the sign-off bench cannot build
ci-banks: THREADS = $(CI_CHECK_THREADS)
ci-banks: bench-banks

# Each fault must make its check fail
# A placed-design fault is NAME:CHECK, where CHECK is the line of the check that must fail. A netlist fault is
# LEVEL:NAME and edits a copy of the level's placed database before its netlist is written. It must end the
# proof with a difference. The budget case gives the clean netlist one second, so that the proof ends with no
# answer, which must not pass either.
CI_SDC_FAULTS := sdc_unmatched:constraints_match sdc_unconstrained:constrained
CI_PLACED_FAULTS := macro_overlap:macros macro_unfixed:macros supply_open:supplies
CI_NETLIST_FAULTS := rve_slice:gate_swap rve_slice:sram_address rve_slice:budget rve_top:hash_index
CI_FAULT_DIR := $(CI_DIR)/faults

ci-faults: $(SLICE_DIR)/place.odb $(CI_SLICE_NETLIST) $(TOP_DIR)/place.odb $(CI_TOP_NETLIST)
	@mkdir -p $(CI_FAULT_DIR)
	@echo "clean inputs first"
	@$(CI_MAKE) ci-placed-slice ci-equiv-slice ci-equiv-top
	@passed=0; failed=0; \
	for item in $(CI_SDC_FAULTS) $(CI_PLACED_FAULTS); do \
	  fault=$${item%%:*}; expected=$${item#*:}; \
	  echo "fault $$fault"; \
	  if [ -f tests/cases/$$fault.sdc ]; then \
	    export CHECK_LAYOUT=$< CHECK_SDC=tests/cases/$$fault.sdc; \
	  else \
	    export FAULT=$$fault FAULT_LAYOUT=$< FAULT_OUT=$(CI_FAULT_DIR)/$$fault.odb; \
	    $(call pnr_run,tests/cases/placed_faults.tcl,$(CI_FAULT_DIR)/$$fault.log) || exit 1; \
	    export CHECK_LAYOUT=$(CI_FAULT_DIR)/$$fault.odb CHECK_SDC=$(SLICE_SDC); \
	  fi; \
	  export CHECK_BLOCK=rve_slice; \
	  if ( $(call pnr_report,flow/check_placed.tcl,$(CI_FAULT_DIR)/$$fault.check.log) ); then \
	    echo "missed $$fault: the check passed"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL $$expected:" $(CI_FAULT_DIR)/$$fault.check.log; then \
	    echo "caught $$fault"; passed=$$((passed + 1)); \
	  else \
	    echo "missed $$fault: the check failed, but not at $$expected"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	export SLICE_VIEWS_DIR=$(SLICE_DIR)/views; \
	for item in $(CI_NETLIST_FAULTS); do \
	  level=$${item%%:*}; fault=$${item#*:}; \
	  echo "fault $$fault in $$level"; \
	  netlist=$(CI_DIR)/equiv/$$level/$$level.v; budget=$(EQUIV_BUDGET); expected="the designs differ"; \
	  if [ $$fault = budget ]; then \
	    budget=1; expected="no answer"; \
	  else \
	    export FAULT=$$fault FAULT_LAYOUT=$(BUILD_DIR)/$$level/place.odb FAULT_OUT=$(CI_FAULT_DIR)/$$fault.odb; \
	    $(call pnr_run,tests/cases/netlist_faults.tcl,$(CI_FAULT_DIR)/$$fault.log) || exit 1; \
	    netlist=$(CI_FAULT_DIR)/$$fault.v; \
	    export NETLIST_BLOCK=$$level NETLIST_LAYOUT=$(CI_FAULT_DIR)/$$fault.odb NETLIST_OUT=$$netlist NETLIST_DROP_PORTS='scan_out*'; \
	    $(call pnr_run,flow/write_netlist.tcl,$(CI_FAULT_DIR)/$$fault.netlist.log) || exit 1; \
	  fi; \
	  if $(CI_MAKE) ci-equiv-fault FAULT_LEVEL=$$level FAULT_NETLIST=$$netlist FAULT_NAME=$$fault EQUIV_BUDGET=$$budget \
	      > $(CI_FAULT_DIR)/$$fault.equiv.log 2>&1; then \
	    echo "missed $$fault: the proof passed"; failed=$$((failed + 1)); \
	  elif grep "not proved, $$expected" $(CI_FAULT_DIR)/$$fault.equiv.log; then \
	    echo "caught $$fault"; passed=$$((passed + 1)); \
	  else \
	    tail -5 $(CI_FAULT_DIR)/$$fault.equiv.log; \
	    echo "missed $$fault: the proof did not end with $$expected"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "faults: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-equiv-fault
ci-equiv-fault:
	@$(call $(if $(filter rve_top,$(FAULT_LEVEL)),ci_top_equiv,ci_slice_equiv),$(FAULT_NETLIST),$(CI_FAULT_DIR)/$(FAULT_NAME))
