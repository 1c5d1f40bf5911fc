# Project checks of the targets that sign-off does not measure

include tools/checks.mk

CHECKS_DIR ?= build/checks$(GRADE_SUFFIX)
CHECK_PYTHON ?= python3
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The kit has simulation models of its RVT cells only, so the scan run maps the other thresholds onto them.
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SEQ_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS := $(SEQ_MODEL) $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v) sim/fakeram_256x64.v

SLICE_PLACED := $(CHECKS_DIR)/netlist/rve_slice.place.v
TOP_PLACED := $(CHECKS_DIR)/netlist/rve_top.place.v
SLICE_FINAL := $(CHECKS_DIR)/netlist/rve_slice.$(SLICE_STAGE).v
TOP_FINAL := $(CHECKS_DIR)/netlist/rve_top.$(TOP_STAGE).v
SLICE_CHAINS := u_slice0=4 u_slice1=8 u_slice2=12 u_slice3=16
BENCH_SOURCES := sim/fakeram_256x64.v model/rve_model.sv tb/rve_sram_check.sv tb/rve_tb.sv
SRAM_TESTS ?= workload epoch reset drain replay bank
SRAM_COUNT ?= 34
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x
CHECKS := outline clock-gating slvt sram-enables reset-x scan-slice scan-top

.PHONY: checks checks-faults checks-faults-rtl check-scan $(addprefix check-,$(CHECKS))

# Run every check, and list the ones that failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "checks: $$check"; \
	  $(CHECKS_MAKE) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

# Netlists written from the placed databases and from the databases that are handed on
$(CHECKS_DIR)/netlist/%.place.v: $(BUILD_DIR)/%/place.odb scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the placed $*"
	@CHECK_LAYOUT=$< CHECK_NETLIST=$@ $(call pnr_run,scripts/placed_netlist.tcl,$(@D)/$*.place.log)

$(SLICE_FINAL): $(SLICE_DIR)/$(SLICE_STAGE).odb scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of rve_slice at $(SLICE_STAGE)"
	@CHECK_LAYOUT=$< CHECK_NETLIST=$@ $(call pnr_run,scripts/placed_netlist.tcl,$(@D)/rve_slice.$(SLICE_STAGE).log)

$(TOP_FINAL): $(TOP_DIR)/$(TOP_STAGE).odb scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of rve_top at $(TOP_STAGE)"
	@CHECK_LAYOUT=$< CHECK_NETLIST=$@ $(call pnr_run,scripts/placed_netlist.tcl,$(@D)/rve_top.$(TOP_STAGE).log)

# Partition outline at the database that is handed on: cells with taps, tree and repair (fill aside) and SRAMs
# over the core, against the planned utilization and aspect
OUTLINE_STAGES := floorplan place cts grt final $(filter eco,$(SLICE_STAGE))
check-outline: $(foreach stage,$(OUTLINE_STAGES),$(SLICE_DIR)/$(stage).def) $(SLICE_DIR)/synth/rve_slice.v
	@$(CHECK_PYTHON) scripts/area_growth.py --name rve_slice --lef $(LEFS) --synth $(SLICE_DIR)/synth/rve_slice.v \
	  --stage $(foreach stage,$(OUTLINE_STAGES),$(stage)=$(SLICE_DIR)/$(stage).def) --target 53 --tolerance 2 --aspect 1.5

# Share of flops behind a clock gate, and a gate per partition
check-clock-gating: $(SLICE_DIR)/synth/rve_slice.v $(TOP_DIR)/synth/rve_top.v $(SLICE_FINAL) $(TOP_FINAL)
	@$(CHECK_PYTHON) scripts/clock_gating.py --lef $(LEFS) \
	  --netlist rve_slice.synth=$(SLICE_DIR)/synth/rve_slice.v --netlist rve_slice.$(SLICE_STAGE)=$(SLICE_FINAL) \
	  --netlist rve_top.synth=$(TOP_DIR)/synth/rve_top.v --netlist rve_top.$(TOP_STAGE)=$(TOP_FINAL)

# SLVT share of each placed level and of the whole design
check-slvt: $(SLICE_FINAL) $(TOP_FINAL)
	@$(CHECK_PYTHON) scripts/slvt_share.py --lef $(LEFS) \
	  --netlist rve_slice=$(SLICE_FINAL) --copies rve_slice=4 --netlist rve_top=$(TOP_FINAL)

# SRAM enables under the testbench's traffic, with a monitor bound into the RTL
check-sram-enables:
	@$(CHECK_PYTHON) scripts/sram_enables.py --sources $(RTL_FILES) $(BENCH_SOURCES) tests/sram_enable/sram_enable_monitor.sv \
	  --library $(SEQ_MODEL) --tests $(SRAM_TESTS) --srams $(SRAM_COUNT) --threads $(THREADS) --work $(CHECKS_DIR)/sram_enables

# Four-state run from an unknown start through reset, init and one response
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset x: four-state run of reset_x_tb, log in $(RESET_X_DIR)/run.log"
	@$(call four_state_run,$(RESET_X_RTL) sim/fakeram_256x64.v tests/reset_x/reset_x_tb.sv,$(SEQ_MODEL),reset_x_tb,$(RESET_X_DIR)/run.log,^reset x:); \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^PASS reset x' $(RESET_X_DIR)/run.log; then echo "PASS reset x"; \
	else grep -h '^FAIL reset x' $(RESET_X_DIR)/run.log; echo "FAIL reset x (exit $$status)"; exit 1; fi

# Scan shift through every chain of the placed netlists, partition first
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(SLICE_FINAL)
	@$(CHECK_PYTHON) scripts/scan_shift.py --name rve_slice --netlist $(SLICE_FINAL) --chains $(SLICE_DIR)/scan_chains.tsv \
	  --models $(CELL_MODELS) --threads $(THREADS) --work $(CHECKS_DIR)/scan/rve_slice

check-scan-top: $(TOP_FINAL) $(SLICE_FINAL)
	@$(CHECK_PYTHON) scripts/scan_shift.py --name rve_top --netlist $(TOP_FINAL) --chains $(TOP_DIR)/scan_chains.tsv \
	  $(addprefix --partition ,$(SLICE_CHAINS)) --partition-netlist $(SLICE_FINAL) --partition-chains $(SLICE_DIR)/scan_chains.tsv \
	  --models $(CELL_MODELS) --threads $(THREADS) --work $(CHECKS_DIR)/scan/rve_top

# Each check must fail on its bad input in tests/cases
# A fault is caught when its check exits non-zero, its last verdict line is FAIL and its log holds the expected words.
FAULT_DIR := $(CHECKS_DIR)/faults

# expect_fail NAME WORDS COMMAND...: a shell function that runs one fault and counts it in passed or failed
define expect_fail_function
passed=0; failed=0; \
expect_fail() { \
  name=$$1; words=$$2; shift 2; echo "fault $$name"; \
  if "$$@" > $(FAULT_DIR)/$$name.log 2>&1; then echo "missed $$name: the check passed"; failed=$$((failed + 1)); \
  elif grep -E '^(PASS|FAIL)' $(FAULT_DIR)/$$name.log | tail -n 1 | grep -q '^FAIL' && grep -q "$$words" $(FAULT_DIR)/$$name.log; then \
    echo "caught $$name: $$(grep '^FAIL' $(FAULT_DIR)/$$name.log | tail -n 1)"; passed=$$((passed + 1)); \
  else tail -n 5 $(FAULT_DIR)/$$name.log; echo "missed $$name: no '$$words' in its log"; failed=$$((failed + 1)); fi; \
}
endef

# Faults that need only the sources
# The testbench's SRAM check runs on the short idle test, in which every cycle of an always-enabled SRAM is a stray read.
# Each rule of the check then fails on its own planted fault, in the shortest run that reaches it. The insert
# issue, retry push and STATUS count rules take test=gaps, whose six-record bursts reach them on every bank.
# The cases named sram_ take test=reset, whose keys recorded twice at line rate give inserts of one word on
# consecutive edges. A name joined with + also applies the second patch, here a bench change that makes the
# mid-traffic reset a one-cycle pulse.
checks-faults-rtl:
	@mkdir -p $(FAULT_DIR)
	@$(expect_fail_function); \
	expect_fail sram_enables "wasted enabled cycles" \
	  $(CHECK_PYTHON) scripts/sram_enables.py --sources $(filter-out rtl/rve_sram.v,$(RTL_FILES)) tests/cases/rve_sram_always_enabled.v \
	  $(BENCH_SOURCES) tests/sram_enable/sram_enable_monitor.sv --library $(SEQ_MODEL) --tests config --srams $(SRAM_COUNT) \
	  --threads $(THREADS) --work $(FAULT_DIR)/sram_enables; \
	expect_fail sram_bench "that no probe, insert or sweep asked for" \
	  $(CHECK_PYTHON) scripts/bench_run.py --sources $(filter-out rtl/rve_sram.v,$(RTL_FILES)) tests/cases/rve_sram_always_enabled.v \
	  $(BENCH_SOURCES) --library $(SEQ_MODEL) --tests idle --threads $(THREADS) --work $(FAULT_DIR)/sram_bench; \
	expect_fail sram_bench_test_mode "in test mode" \
	  $(CHECK_PYTHON) scripts/bench_run.py --sources $(filter-out rtl/rve_sram.v,$(RTL_FILES)) tests/cases/rve_sram_test_mode_ignored.v \
	  $(BENCH_SOURCES) --library $(SEQ_MODEL) --tests shift --threads $(THREADS) --work $(FAULT_DIR)/sram_bench_test_mode; \
	for case in slice_bypass_reads_sram:hash:"which a bypassed probe takes" bank_reads_pending_word:replay:"which the pending writes hold" \
	  epoch_early_sweep:idle:"no rotation allows sweep" sched_fresh_refused:gaps:"which must be issued fresh" \
	  retry_push_stored:gaps:"so the push goes straight into the window" status_queue_high:gaps:"where the issue rule leaves at most" \
	  slice_busy_held:idle:"where its gate must be closed" sched_hole_doubled:holes:"flood-rule holes fewer than" \
	  retry_push_issued:gaps:"which every partition issued at its claim"; do \
	  name=$${case%%:*}; test=$${case#*:}; words=$${test#*:}; test=$${test%%:*}; \
	  rm -rf $(FAULT_DIR)/$$name; mkdir -p $(FAULT_DIR)/$$name; cp -r rtl $(FAULT_DIR)/$$name/; \
	  patch -s -p1 -d $(FAULT_DIR)/$$name < tests/cases/$$name.patch || exit 1; \
	  expect_fail $$name "$$words" \
	    $(CHECK_PYTHON) scripts/bench_run.py --sources $(addprefix $(FAULT_DIR)/$$name/,$(RTL_FILES)) $(BENCH_SOURCES) \
	    --library $(SEQ_MODEL) --tests $$test --threads $(THREADS) --work $(FAULT_DIR)/$$name/bench; \
	done; \
	for case in sram_twin_refused:reset:"which must be issued fresh" \
	  sram_reset_probe_kept+sram_reset_pulse_traffic:reset:"where only requests claimed before the pin"; do \
	  patches=$${case%%:*}; name=$${patches%%+*}; test=$${case#*:}; words=$${test#*:}; test=$${test%%:*}; \
	  rm -rf $(FAULT_DIR)/$$name; mkdir -p $(FAULT_DIR)/$$name; cp -r rtl tb $(FAULT_DIR)/$$name/; \
	  for patch in $$(echo $$patches | tr + ' '); do patch -s -p1 -d $(FAULT_DIR)/$$name < tests/cases/$$patch.patch || exit 1; done; \
	  expect_fail $$name "$$words" \
	    $(CHECK_PYTHON) scripts/bench_run.py --sources $(addprefix $(FAULT_DIR)/$$name/,$(RTL_FILES)) \
	    $(filter-out tb/rve_tb.sv,$(BENCH_SOURCES)) $(FAULT_DIR)/$$name/tb/rve_tb.sv --library $(SEQ_MODEL) --tests $$test \
	    --threads $(THREADS) --work $(FAULT_DIR)/$$name/bench; \
	done; \
	rm -rf $(FAULT_DIR)/tb_seed_write_first; mkdir -p $(FAULT_DIR)/tb_seed_write_first; cp -r tb $(FAULT_DIR)/tb_seed_write_first/; \
	patch -s -p1 -d $(FAULT_DIR)/tb_seed_write_first < tests/cases/tb_seed_write_first.patch || exit 1; \
	expect_fail tb_seed_write_first "passed, but the model has no live counter" \
	  $(CHECK_PYTHON) scripts/bench_run.py --sources $(RTL_FILES) $(filter-out tb/rve_tb.sv,$(BENCH_SOURCES)) \
	  $(FAULT_DIR)/tb_seed_write_first/tb/rve_tb.sv --library $(SEQ_MODEL) --tests config --threads $(THREADS) \
	  --work $(FAULT_DIR)/tb_seed_write_first/bench; \
	rm -rf $(FAULT_DIR)/reset_x; mkdir -p $(FAULT_DIR)/reset_x; cp -r rtl $(FAULT_DIR)/reset_x/; \
	patch -s -p1 -d $(FAULT_DIR)/reset_x < tests/cases/reset_x_verdict_unreset.patch || exit 1; \
	expect_fail reset_x "unknown control outputs" \
	  $(CHECKS_MAKE) check-reset-x RESET_X_DIR=$(FAULT_DIR)/reset_x RESET_X_RTL="$(addprefix $(FAULT_DIR)/reset_x/,$(RTL_FILES))"; \
	$(CHECKS_MAKE) checks-faults-reach || failed=$$((failed + 1)); \
	echo "faults: $$passed caught, $$failed missed (the reach faults count as one)"; \
	if [ $$failed -ne 0 ]; then echo "FAIL checks-faults-rtl"; exit 1; fi; \
	echo "PASS checks-faults-rtl"

# Short sequences for the reach counts
# Each patch shortens one case sequence of the bench, so that its count ("met in N of M") or its own failed case
# must fail the run. All are planted in one copy of the bench, which is built once; each fault then runs the test
# that holds its sequence. A + in a test name stands for a space: drain+then=flood runs 'drain +then=flood'.
REACH_DIR := $(FAULT_DIR)/reach
REACH_FAULTS := reach_sweep_offsets:epoch:"met the sweep's read of its word" \
  reach_combined_insert:epoch:"combined cases of slots" \
  reach_pending_reads:epoch:"read the word from the pending writes on" \
  reach_heavy_words:epoch:"met the sweep on a heavy word" \
  reach_insert_stages:replay:"inserts met stages 7 to 11" \
  reach_three_copies:replay:"three bypassed copies at their spacings" \
  reach_bypass_inserts:replay:"inserts read their word in a bypassed probe's slot" \
  reach_pending_joins:bank:"pending entry joins met in" \
  reach_entry_reads:bank:"pending entry reads met in" \
  reach_full_resets:reset:"resets with five or more pending writes" \
  reach_idle_inserts:gaps:"claim offsets from the last drain" \
  cases_flip_fillers_short:bank:"decrement beside bit" \
  cases_idle_burst_short:gaps:"flood after an idle gap on bank" \
  cases_pair_spacing_wide:replay:"edges apart on bank" \
  cases_window_queue_short:drain+then=flood:"as the partition's only work" \
  cases_gapped_run_closed:gaps:"with a free edge before the last: the case was not met"

.PHONY: checks-faults-reach
checks-faults-reach:
	@rm -rf $(REACH_DIR); mkdir -p $(REACH_DIR); cp -r tb $(REACH_DIR)/
	@for case in $(REACH_FAULTS); do patch -s -p1 -d $(REACH_DIR) < tests/cases/$${case%%:*}.patch || exit 1; done
	@echo "reach faults: one bench with every short sequence, log in $(REACH_DIR).log"
	@$(CHECK_PYTHON) scripts/bench_run.py --build-only --sources $(RTL_FILES) $(filter-out tb/rve_tb.sv,$(BENCH_SOURCES)) \
	  $(REACH_DIR)/tb/rve_tb.sv --library $(SEQ_MODEL) --threads $(THREADS) --work $(REACH_DIR)/bench > $(REACH_DIR).log 2>&1 \
	  || { tail -n 20 $(REACH_DIR).log; echo "FAIL checks-faults-reach: the bench did not build"; exit 1; }
	@$(expect_fail_function); \
	for case in $(REACH_FAULTS); do \
	  name=$${case%%:*}; test=$${case#*:}; words=$${test#*:}; test=$${test%%:*}; \
	  expect_fail $$name "$$words" \
	    $(CHECK_PYTHON) scripts/bench_run.py --binary $(REACH_DIR)/bench/obj/bench --tests "$$(echo $$test | sed 's/+/ +/g')" \
	    --work $(REACH_DIR)/$$name; \
	done; \
	echo "reach faults: $$passed caught, $$failed missed"; \
	if [ $$failed -ne 0 ]; then echo "FAIL checks-faults-reach"; exit 1; fi; \
	echo "PASS checks-faults-reach"

checks-faults: $(SLICE_PLACED)
	@mkdir -p $(FAULT_DIR)
	@$(expect_fail_function); \
	$(CHECKS_MAKE) checks-faults-rtl || failed=$$((failed + 1)); \
	expect_fail outline "utilization 80" \
	  $(CHECK_PYTHON) scripts/area_growth.py --name case --lef $(LEFS) --synth tests/cases/outline_crowded.v \
	  --stage final=tests/cases/outline_crowded.def --target 53 --tolerance 2 --aspect 1.5; \
	expect_fail clock_gating "not through a clock gate" \
	  $(CHECK_PYTHON) scripts/clock_gating.py --lef $(LEFS) --netlist case=tests/cases/clock_gating_ungated.v; \
	expect_fail slvt "SLVT share 66" \
	  $(CHECK_PYTHON) scripts/slvt_share.py --lef $(LEFS) --netlist case=tests/cases/slvt_heavy.v; \
	for fault in swap cut; do \
	  $(CHECK_PYTHON) tests/cases/scan_chain_faults.py --fault $$fault --netlist $(SLICE_PLACED) --chains $(SLICE_DIR)/scan_chains.tsv \
	    --out $(FAULT_DIR)/scan_$$fault/rve_slice.v || exit 1; \
	done; \
	expect_fail scan_swap "flop at position" \
	  $(CHECK_PYTHON) scripts/scan_shift.py --name rve_slice.swap --netlist $(FAULT_DIR)/scan_swap/rve_slice.v \
	  --chains $(SLICE_DIR)/scan_chains.tsv --models $(CELL_MODELS) --threads $(THREADS) --work $(FAULT_DIR)/scan_swap; \
	expect_fail scan_cut ": output" \
	  $(CHECK_PYTHON) scripts/scan_shift.py --name rve_slice.cut --netlist $(FAULT_DIR)/scan_cut/rve_slice.v \
	  --chains $(SLICE_DIR)/scan_chains.tsv --models $(CELL_MODELS) --threads $(THREADS) --work $(FAULT_DIR)/scan_cut; \
	echo "faults: $$passed caught, $$failed missed"; \
	if [ $$failed -ne 0 ]; then echo "FAIL checks-faults"; exit 1; fi; \
	echo "PASS checks-faults"
