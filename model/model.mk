# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODELS := messages bank_pipeline
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults

# Generate, compile and run every model, and fail on any error
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  echo "model $$name: running"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A 3 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tr -d '\t')"; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%): %: %.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Seed one fault per rule into the pipeline model; each run must report an error
FAULT_window4 := s/^      for k: window_t do/      for k := 1 to 4 do/
FAULT_bypass5 := s/^    for a := 0 to 3 do/    for a := 0 to 4 do/
FAULT_nocandidate := s/^      busy := true;/      busy := false;/
FAULT_nosnoop := s/^      if is_data(next_probes\[a\].word) \& hit/      if a > 3 \& is_data(next_probes[a].word) \& hit/
MODEL_FAULTS := window4 bypass5 nocandidate nosnoop

model-faults:
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  case $$fault in \
	    window4) expression='$(FAULT_window4)' ;; \
	    bypass5) expression='$(FAULT_bypass5)' ;; \
	    nocandidate) expression='$(FAULT_nocandidate)' ;; \
	    nosnoop) expression='$(FAULT_nosnoop)' ;; \
	  esac; \
	  base=$(MODEL_BUILD)/fault_$$fault; \
	  sed "$$expression" model/bank_pipeline.m > $$base.m; \
	  if cmp -s model/bank_pipeline.m $$base.m; then echo "fault $$fault: not seeded"; exit 1; fi; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  echo "fault $$fault: running"; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; \
	  if grep -q "No error found" $$base.log || ! grep -q "error trace for" $$base.log; then \
	    echo "fault $$fault: NOT FOUND"; exit 1; \
	  fi; \
	  echo "fault $$fault: found, $$(grep -A 2 'error trace for' $$base.log | tail -n 1 | tr -d '\t')"; \
	done
