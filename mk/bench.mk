# Testbench runs on the design built with fewer banks

# The sign-off bench runs rve_top as it stands, with 8 banks. These runs build their own bench on a copy of the
# RTL whose RVE_BANKS defaults to BANKS_COUNT, and give the bench and its model that count with +banks.
BANKS_COUNT ?= 6
BANKS_DIR ?= build/bench_banks$(BANKS_COUNT)
BANKS_TESTS ?= banks workload
BANKS_BENCH := $(BANKS_DIR)/obj/bench

.PHONY: bench-banks

# Build again only when the RTL, the bench or the bank count changes in content
$(BANKS_DIR)/bench.stamp: $(RTL_FILES) $(BENCH_SOURCES) $(SEQ_MODEL) mk/bench.mk FORCE
	$(call stamp,$(BANKS_COUNT))

$(BANKS_BENCH): $(BANKS_DIR)/bench.stamp
	@rm -rf $(BANKS_DIR)/rtl
	@mkdir -p $(BANKS_DIR)/rtl
	@cp $(RTL_FILES) $(BANKS_DIR)/rtl/
	@sed -i 's/^`define RVE_BANKS 8$$/`define RVE_BANKS $(BANKS_COUNT)/' $(BANKS_DIR)/rtl/*.v
	@for file in rve_top.v rve_slice.v; do \
	  grep -q '^`define RVE_BANKS $(BANKS_COUNT)$$' $(BANKS_DIR)/rtl/$$file \
	    || { echo "FAIL bench-banks: $$file has no RVE_BANKS default of 8 to set to $(BANKS_COUNT)"; exit 1; }; \
	done
	@echo "bench-banks: rve_top with BANKS = $(BANKS_COUNT) in $(BANKS_DIR)/rtl"
	@$(CHECK_PYTHON) scripts/bench_run.py --build-only --sources $(addprefix $(BANKS_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	  $(BENCH_SOURCES) --library $(SEQ_MODEL) --threads $(THREADS) --work $(BANKS_DIR)
	@touch $@

bench-banks: $(BANKS_BENCH)
	@$(CHECK_PYTHON) scripts/bench_run.py --binary $(BANKS_BENCH) \
	  --tests $(foreach test,$(BANKS_TESTS),"$(test) +banks=$(BANKS_COUNT)") --work $(BANKS_DIR)
