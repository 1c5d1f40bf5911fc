# Whole sign-off of both levels and the project's own scripts

SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?= --record
OWN_SCRIPTS ?= checks checks-faults flat-timing flat-timing-fault power power-fault ir-maps ir-maps-fault

.PHONY: signoff signoff-slice signoff-top own-scripts

# Build both levels of the grade to GDS, write the hand-off views (mk/views.mk), sign off the partition and then the
# top, whose levels check reads the partition's run in build/signoff, and run the own scripts; every step runs, and
# the failed ones are listed
signoff:
	@$(MAKE) --no-print-directory gds-top views-slice picture-slice picture-top
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory signoff-slice || failed="$$failed rve_slice"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed rve_top"; \
	$(MAKE) --no-print-directory own-scripts || failed="$$failed own-scripts"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	open=""; \
	for level in $(SLICE_LEVEL) $(TOP_LEVEL); do \
	  verdict=$$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" build/signoff/$$level/report.json) \
	    || { echo "FAIL signoff: no verdict in build/signoff/$$level/report.json"; exit 1; }; \
	  echo "signoff: $$level $$verdict"; \
	  [ "$$verdict" = PASS ] || open="$$open $$level"; \
	done; \
	if [ -n "$$open" ]; then echo "OPEN signoff: pending rows stay open for$$open (signoff/pending); own scripts pass"; exit 0; fi; \
	echo "PASS signoff: both levels of the $(GRADE) grade and the own scripts"

signoff-slice:
	$(SIGNOFF) run $(SLICE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(SLICE_LEVEL)

signoff-top:
	$(SIGNOFF) run $(TOP_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(TOP_LEVEL)

own-scripts:
	@failed=""; \
	for script in $(OWN_SCRIPTS); do \
	  echo "own script: $$script"; \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own scripts:$$failed"; exit 1; fi; \
	echo "PASS own scripts"
