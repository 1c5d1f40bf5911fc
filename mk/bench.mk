# Testbench runs on the design built with fewer banks

# The sign-off bench runs rve_top as it stands, with 8 banks. These runs build their own bench on a copy of the
# RTL whose rve_top defaults to BANKS_COUNT banks, and give the bench and its model that count with +banks.
BANKS_COUNT ?= 6
BANKS_DIR ?= build/bench_banks$(BANKS_COUNT)
BANKS_TESTS ?= banks workload

.PHONY: bench-banks
bench-banks:
	@rm -rf $(BANKS_DIR)/rtl
	@mkdir -p $(BANKS_DIR)/rtl
	@cp $(RTL_FILES) $(BANKS_DIR)/rtl/
	@sed -i 's/^\( *parameter BANKS = \)8$$/\1$(BANKS_COUNT)/' $(BANKS_DIR)/rtl/rve_top.v
	@grep -q '^ *parameter BANKS = $(BANKS_COUNT)$$' $(BANKS_DIR)/rtl/rve_top.v \
	  || { echo "FAIL bench-banks: rve_top has no BANKS default of 8 to set to $(BANKS_COUNT)"; exit 1; }
	@echo "bench-banks: rve_top with BANKS = $(BANKS_COUNT) in $(BANKS_DIR)/rtl"
	@$(CHECK_PYTHON) scripts/bench_run.py --sources $(addprefix $(BANKS_DIR)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_SOURCES) \
	  --library $(SEQ_MODEL) --tests $(foreach test,$(BANKS_TESTS),"$(test) +banks=$(BANKS_COUNT)") \
	  --threads $(THREADS) --work $(BANKS_DIR)
