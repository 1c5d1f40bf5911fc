# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_R

# synth_run: top, SDC, output folder, sources, black boxes, Liberty files, LEF files
define synth_run
SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_OUT='$(3)' SYNTH_FILES='$(4)' SYNTH_BLACKBOXES='$(5)' \
SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' SYNTH_DONT_USE='$(DONT_USE_CELLS) SDF*' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_RESET=core_rst_n TMPDIR=/tmp \
$(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
endef

# synth_summary: log; prints the run's closing figures
define synth_summary
grep -h "FLOW-040" $(1)
endef

# pnr_run: flow script, log
define pnr_run
TMPDIR=/tmp $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# pnr_report: flow script, log; shows the lines that a check script reports and keeps its exit status
define pnr_report
set -o pipefail; TMPDIR=/tmp $(PNR_TOOL) -exit $(1) 2>&1 | tee $(2) | grep -E '^(PASS|FAIL|    |check:|Error)'
endef
