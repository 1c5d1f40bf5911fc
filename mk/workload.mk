# Sustained workload over a longer window

SUSTAINED_DIR ?= build/sustained
SUSTAINED_CYCLES ?= 120000
SUSTAINED_SEEDS ?= 1 2 3 4
SUSTAINED_BENCH := $(SUSTAINED_DIR)/obj/bench
SUSTAINED_TEST := workload +workload_cycles=$(SUSTAINED_CYCLES)
SUSTAINED_LOG := run.workload_workload_cycles-$(SUSTAINED_CYCLES).log
SUSTAINED_RUNS := $(addprefix bench-sustained-seed-,$(SUSTAINED_SEEDS))
SUSTAINED_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: bench-sustained $(SUSTAINED_RUNS)

# Run the workload for each seed, up to THREADS at once, and fail if any run fails
bench-sustained:
	@echo "bench-sustained: workload over $(SUSTAINED_CYCLES) cycles, seeds $(SUSTAINED_SEEDS)"
	@$(SUSTAINED_MAKE) -k -j $(THREADS) $(SUSTAINED_RUNS) || { echo "FAIL bench-sustained"; exit 1; }
	@echo "PASS bench-sustained"

$(SUSTAINED_BENCH): $(RTL_FILES) $(BENCH_SOURCES)
	@$(CHECK_PYTHON) scripts/bench_run.py --build-only --sources $(RTL_FILES) $(BENCH_SOURCES) --library $(SEQ_MODEL) \
	  --threads $(THREADS) --work $(SUSTAINED_DIR)

# One seed: its figures and each r_ready fall, printed when the run ends
$(SUSTAINED_RUNS): bench-sustained-seed-%: $(SUSTAINED_BENCH)
	@echo "bench-sustained: seed $* running"
	@status=0; \
	$(CHECK_PYTHON) scripts/bench_run.py --binary $(SUSTAINED_BENCH) --tests "$(SUSTAINED_TEST)" --seed $* \
	  --work $(SUSTAINED_DIR)/seed$* > $(SUSTAINED_DIR)/seed$*.log 2>&1 || status=1; \
	log=$(SUSTAINED_DIR)/seed$*/$(SUSTAINED_LOG); \
	grep -h "r_ready low\|responses checked so far\|^FIGURE\|^BENCH" $$log 2>/dev/null | sed "s/^/seed $*: /"; \
	grep -q "^FIGURE probes_per_kcycle" $$log 2>/dev/null || { echo "seed $*: no figures in $$log"; status=1; }; \
	if [ $$status -ne 0 ]; then tail -3 $(SUSTAINED_DIR)/seed$*.log; echo "FAIL bench-sustained: seed $*"; exit 1; fi
