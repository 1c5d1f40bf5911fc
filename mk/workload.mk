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

# Full load with every response passing: a preload of PASSING_KEYS queries that land before the window, and
# responses only of recorded keys, at EPOCH_LEN = PASSING_EPOCH_LEN so that none expires
PASSING_DIR ?= build/passing
PASSING_BANKS_DIR ?= build/passing_banks$(BANKS_COUNT)
PASSING_CYCLES ?= 24000
PASSING_KEYS ?= 12000
PASSING_EPOCH_LEN ?= 8192
PASSING_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
PASSING_TEST := workload +workload_cycles=$(PASSING_CYCLES) +preload_keys=$(PASSING_KEYS) +epoch_len=$(PASSING_EPOCH_LEN)
PASSING_LOG := run.workload_workload_cycles-$(PASSING_CYCLES)_preload_keys-$(PASSING_KEYS)_epoch_len-$(PASSING_EPOCH_LEN).log
PASSING_BANKS_LOG := $(PASSING_LOG:.log=_banks-$(BANKS_COUNT).log)
PASSING_RUNS := $(addprefix bench-passing-seed-,$(PASSING_SEEDS))
PASSING_BANKS_RUNS := $(addprefix bench-passing-banks-seed-,$(PASSING_SEEDS))

.PHONY: bench-sustained bench-sustained-banks $(SUSTAINED_RUNS) $(SUSTAINED_BANKS_RUNS)
.PHONY: bench-passing bench-passing-banks $(PASSING_RUNS) $(PASSING_BANKS_RUNS)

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

# Run the passing workload for each seed, up to THREADS at once, at 8 banks and at BANKS_COUNT
bench-passing: $(SUSTAINED_BENCH)
	@echo "bench-passing: every response passing over $(PASSING_CYCLES) cycles, seeds $(PASSING_SEEDS)"
	@$(SUSTAINED_MAKE) -k -j $(THREADS) $(PASSING_RUNS) || { echo "FAIL bench-passing"; exit 1; }
	@echo "PASS bench-passing"

bench-passing-banks: $(BANKS_BENCH)
	@echo "bench-passing-banks: every response passing over $(PASSING_CYCLES) cycles at $(BANKS_COUNT) banks, seeds $(PASSING_SEEDS)"
	@$(SUSTAINED_MAKE) -k -j $(THREADS) $(PASSING_BANKS_RUNS) || { echo "FAIL bench-passing-banks"; exit 1; }
	@echo "PASS bench-passing-banks"

$(PASSING_RUNS): bench-passing-seed-%: $(SUSTAINED_BENCH)
	@mkdir -p $(PASSING_DIR)
	$(call sustained_run,$(SUSTAINED_BENCH),$(PASSING_TEST),$*,$(PASSING_DIR),$(PASSING_LOG),bench-passing)

$(PASSING_BANKS_RUNS): bench-passing-banks-seed-%: $(BANKS_BENCH)
	@mkdir -p $(PASSING_BANKS_DIR)
	$(call sustained_run,$(BANKS_BENCH),$(PASSING_TEST) +banks=$(BANKS_COUNT),$*,$(PASSING_BANKS_DIR),$(PASSING_BANKS_LOG),bench-passing-banks)

# Cost of a flood on one bank (test=flood_cost), one run for each spacing of the queries on that bank and each seed
FLOOD_DIR ?= build/flood_cost
FLOOD_PERIODS ?= 32 28 24 22 21 20 19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2
FLOOD_SEEDS ?= 1 2 3 4 5 6 7 8
FLOOD_RUNS := $(addprefix bench-flood-seed-,$(FLOOD_SEEDS))

.PHONY: bench-flood $(FLOOD_RUNS)

bench-flood:
	@echo "bench-flood: query spacings $(FLOOD_PERIODS), seeds $(FLOOD_SEEDS)"
	@$(SUSTAINED_MAKE) -k -j $(THREADS) $(FLOOD_RUNS) || { echo "FAIL bench-flood"; exit 1; }
	@echo "PASS bench-flood"

$(FLOOD_RUNS): bench-flood-seed-%: $(SUSTAINED_BENCH)
	@mkdir -p $(FLOOD_DIR)
	@status=0; \
	$(CHECK_PYTHON) scripts/bench_run.py --binary $(SUSTAINED_BENCH) \
	  --tests $(foreach period,$(FLOOD_PERIODS),"flood_cost +period=$(period)") --seed $* --work $(FLOOD_DIR)/seed$* \
	  > $(FLOOD_DIR)/seed$*.log 2>&1 || status=1; \
	for period in $(FLOOD_PERIODS); do \
	  grep -h "flood cost" $(FLOOD_DIR)/seed$*/run.flood_cost_period-$$period.log 2>/dev/null | sed "s/^/seed $*: /"; \
	  grep -q "flood cost" $(FLOOD_DIR)/seed$*/run.flood_cost_period-$$period.log 2>/dev/null \
	    || { echo "seed $*: period $$period: no counts"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then grep -h "BENCH FAIL" $(FLOOD_DIR)/seed$*.log | head -5; echo "FAIL bench-flood: seed $*"; exit 1; fi
