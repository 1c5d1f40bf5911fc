# Sustained workload over a longer window, and the cost of a flood on one bank

SUSTAINED_DIR ?= build/sustained
SUSTAINED_CYCLES ?= 120000
SUSTAINED_SEEDS ?= 1 2 3 4
SUSTAINED_BENCH := $(SUSTAINED_DIR)/obj/bench
SUSTAINED_TEST := workload +workload_cycles=$(SUSTAINED_CYCLES)
SUSTAINED_LOG := run.workload_workload_cycles-$(SUSTAINED_CYCLES).log
SUSTAINED_RUNS := $(addprefix bench-sustained-seed-,$(SUSTAINED_SEEDS))
SUSTAINED_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The same runs on the top built with BANKS_COUNT banks (mk/bench.mk)
SUSTAINED_BANKS_DIR ?= build/sustained_banks$(BANKS_COUNT)
SUSTAINED_BANKS_LOG := run.workload_workload_cycles-$(SUSTAINED_CYCLES)_banks-$(BANKS_COUNT).log
SUSTAINED_BANKS_RUNS := $(addprefix bench-sustained-banks-seed-,$(SUSTAINED_SEEDS))

.PHONY: bench-sustained bench-sustained-banks bench-flood $(SUSTAINED_RUNS) $(SUSTAINED_BANKS_RUNS)

# Run the workload for each seed, up to THREADS at once, and fail if any run fails
bench-sustained:
	@echo "bench-sustained: workload over $(SUSTAINED_CYCLES) cycles, seeds $(SUSTAINED_SEEDS)"
	@$(SUSTAINED_MAKE) -k -j $(THREADS) $(SUSTAINED_RUNS) || { echo "FAIL bench-sustained"; exit 1; }
	@echo "PASS bench-sustained"

bench-sustained-banks: $(BANKS_BENCH)
	@echo "bench-sustained-banks: workload over $(SUSTAINED_CYCLES) cycles at $(BANKS_COUNT) banks, seeds $(SUSTAINED_SEEDS)"
	@$(SUSTAINED_MAKE) -k -j $(THREADS) $(SUSTAINED_BANKS_RUNS) || { echo "FAIL bench-sustained-banks"; exit 1; }
	@echo "PASS bench-sustained-banks"

$(SUSTAINED_DIR)/bench.stamp: $(RTL_FILES) $(BENCH_SOURCES) $(SEQ_MODEL) FORCE
	$(call stamp,)

$(SUSTAINED_BENCH): $(SUSTAINED_DIR)/bench.stamp
	@$(CHECK_PYTHON) scripts/bench_run.py --build-only --sources $(RTL_FILES) $(BENCH_SOURCES) --library $(SEQ_MODEL) \
	  --threads $(THREADS) --work $(SUSTAINED_DIR)
	@touch $@

# One seed: its figures and each r_ready fall, printed when the run ends
# sustained_run: bench, plusargs, seed, folder, log name, target name
define sustained_run
	@echo "$(6): seed $(3) running"
	@status=0; \
	$(CHECK_PYTHON) scripts/bench_run.py --binary $(1) --tests "$(2)" --seed $(3) \
	  --work $(4)/seed$(3) > $(4)/seed$(3).log 2>&1 || status=1; \
	log=$(4)/seed$(3)/$(5); \
	grep -h "r_ready low\|responses checked so far\|never recorded\|^FIGURE\|^BENCH" $$log 2>/dev/null | sed "s/^/seed $(3): /"; \
	grep -q "^FIGURE probes_per_kcycle" $$log 2>/dev/null || { echo "seed $(3): no figures in $$log"; status=1; }; \
	if [ $$status -ne 0 ]; then tail -3 $(4)/seed$(3).log; echo "FAIL $(6): seed $(3)"; exit 1; fi
endef

$(SUSTAINED_RUNS): bench-sustained-seed-%: $(SUSTAINED_BENCH)
	@mkdir -p $(SUSTAINED_DIR)
	$(call sustained_run,$(SUSTAINED_BENCH),$(SUSTAINED_TEST),$*,$(SUSTAINED_DIR),$(SUSTAINED_LOG),bench-sustained)

$(SUSTAINED_BANKS_RUNS): bench-sustained-banks-seed-%: $(BANKS_BENCH)
	@mkdir -p $(SUSTAINED_BANKS_DIR)
	$(call sustained_run,$(BANKS_BENCH),$(SUSTAINED_TEST) +banks=$(BANKS_COUNT),$*,$(SUSTAINED_BANKS_DIR),$(SUSTAINED_BANKS_LOG),bench-sustained-banks)

# Cost of a flood on one bank (test=flood_cost), one run for each spacing of the queries on that bank
FLOOD_DIR ?= build/flood_cost
FLOOD_PERIODS ?= 32 16 8 6 5 4 2
FLOOD_SEED ?= 1

bench-flood: $(SUSTAINED_BENCH)
	@$(CHECK_PYTHON) scripts/bench_run.py --binary $(SUSTAINED_BENCH) \
	  --tests $(foreach period,$(FLOOD_PERIODS),"flood_cost +period=$(period)") --seed $(FLOOD_SEED) --work $(FLOOD_DIR) \
	  || { echo "FAIL bench-flood"; exit 1; }
	@grep -h "flood cost\|single cycles\|single-cycle lows" $(FLOOD_DIR)/run.flood_cost_period-*.log
