# Simulator commands of the project checks

FOUR_STATE_SIM ?= poppy

# four_state_run: sources, library models, top, log, pattern of the lines to show as the run goes
# Every register starts unknown. The status is the simulator's, which is 1 after an $error.
define four_state_run
set -o pipefail; $(FOUR_STATE_SIM) sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed 1 2>&1 | tee $(4) | { grep --line-buffered -E '$(5)' || true; }
endef
