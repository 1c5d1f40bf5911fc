# Standard-cell power per load, from the bench's activity on the final netlists

include tools/power_sim.mk

POWER_DIR ?= build/power$(GRADE_SUFFIX)
POWER_PYTHON ?= python3
# A simulation takes up to two cores, although it is held to one thread, so half as many jobs run as THREADS allows
POWER_JOBS ?= $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )))
POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Power is signed off at the typical corner, with the flow's extraction of the handed-on layouts
POWER_CORNER := typical
POWER_SLICE_LAYOUT ?= $(SLICE_DIR)/$(SLICE_STAGE).odb
POWER_SLICE_SPEF ?= $(SLICE_DIR)/$(SLICE_STAGE).spef
POWER_TOP_LAYOUT ?= $(TOP_DIR)/$(TOP_STAGE).odb
POWER_TOP_SPEF ?= $(TOP_DIR)/$(TOP_STAGE).spef
POWER_PERIOD_NS := $(GRADE_PERIOD_NS)

# Targets, and the SRAMs' stated power when enabled and disabled
POWER_IDLE_LIMIT ?= 0.15
POWER_QUARTER_LIMIT ?= 0.40
POWER_MIN_ANNOTATED ?= 95
POWER_SRAM_ENABLED_MW := 2.0
POWER_SRAM_DISABLED_MW := 0.05

# Start of the simulations, and the largest share of net time at X in any level instance of any load
# The cells' registers and the SRAM model's array and read data start at random values from POWER_START_SEED (empty
# starts them at X), and the SRAM model holds rd_out while disabled, as the macro does. Time at X counts no toggles,
# so any share of it hides power.
POWER_START_SEED ?= 1
POWER_SIM_DEFINES := FAKERAM_HOLD_READ
POWER_MAX_UNKNOWN ?= 0.001
POWER_PLUSARGS = +period_ns=$(POWER_PERIOD_NS) $(if $(POWER_START_SEED),+sram_start_seed=$(POWER_START_SEED))

# Level instances: the top's own cells and each partition
POWER_PARTITIONS := u_slice0 u_slice1 u_slice2 u_slice3
POWER_SCOPES := top $(POWER_PARTITIONS)
POWER_SCOPE_top := rve_tb/dut
POWER_LEVEL_top := rve_top
$(foreach partition,$(POWER_PARTITIONS),$(eval POWER_SCOPE_$(partition) := rve_tb/dut/$(partition)))
$(foreach partition,$(POWER_PARTITIONS),$(eval POWER_LEVEL_$(partition) := rve_slice))
POWER_LIBS_rve_top := $(LIBS_TYPICAL) $(SLICE_DIR)/views/rve_slice_typical.lib
POWER_LAYOUT_rve_top = $(POWER_TOP_LAYOUT)
POWER_SPEF_rve_top = $(POWER_TOP_SPEF)
POWER_SDC_rve_top := $(TOP_SDC)
POWER_LIBS_rve_slice := $(LIBS_TYPICAL)
POWER_LAYOUT_rve_slice = $(POWER_SLICE_LAYOUT)
POWER_SPEF_rve_slice = $(POWER_SLICE_SPEF)
POWER_SDC_rve_slice := $(SLICE_SDC)

# Loads: the bench run and the two figures that open and close its window
# The workload run stops 6,000 cycles into its sustained window, which holds the power window after the first
# rotation. Up to there it is the same run as the sign-off bench's.
# The quarter run ends with an idle window too (POWER_RUN_idle=quarter), which gave 6.1 % against the idle run's 6.0 %.
POWER_LOADS := full quarter idle
POWER_RUN_full := workload
POWER_WINDOW_full := workload_start_ns workload_end_ns
POWER_ARGS_workload := +workload_cycles=6000
POWER_RUN_quarter := quarter
POWER_WINDOW_quarter := quarter_start_ns quarter_end_ns
POWER_RUN_idle := idle
POWER_WINDOW_idle := idle_start_ns idle_end_ns

POWER_NETLISTS := $(POWER_DIR)/netlist/rve_top.v $(POWER_DIR)/netlist/rve_slice.v
POWER_SIM_NETLISTS := $(POWER_DIR)/sim/rve_top.v $(POWER_DIR)/sim/rve_slice.v
POWER_BENCH := model/rve_model.sv tb/rve_sram_check.sv tb/rve_tb.sv
POWER_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v) sim/fakeram_256x64.v
POWER_FAULT_CASE ?= tests/cases/power_ungated_idle.py
POWER_UNKNOWN_CASE ?= tests/cases/power_unknown_idle.py

POWER_LAYOUT_FILES = $(POWER_TOP_LAYOUT) $(POWER_TOP_SPEF) $(POWER_SLICE_LAYOUT) $(POWER_SLICE_SPEF) \
  $(SLICE_DIR)/views/rve_slice_typical.lib

.PHONY: power power-reports power-fault power-fault-reports power-layouts power-start

# Digest of the layouts, which are read here but never built: a change reruns every step
$(POWER_DIR)/layouts.stamp: power-layouts
	@for file in $(POWER_LAYOUT_FILES); do test -f $$file || { echo "power: missing $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(POWER_LAYOUT_FILES) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "power: layouts changed"; fi

# Start of the simulations: a changed seed or define reruns them
$(POWER_DIR)/sim/start.stamp: power-start
	@mkdir -p $(@D)
	@echo "seed $(POWER_START_SEED), defines $(POWER_SIM_DEFINES), plusargs $(POWER_PLUSARGS) $(POWER_ARGS_workload)" > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "power: simulation start changed"; fi

# Netlists of the handed-on layouts, and their copies for simulation
$(POWER_DIR)/netlist/rve_top.v: POWER_NETLIST_LAYOUT = $(POWER_TOP_LAYOUT)
$(POWER_DIR)/netlist/rve_slice.v: POWER_NETLIST_LAYOUT = $(POWER_SLICE_LAYOUT)
$(POWER_NETLISTS): $(POWER_DIR)/layouts.stamp scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "power: netlist of $(POWER_NETLIST_LAYOUT)"
	@CHECK_LAYOUT=$(POWER_NETLIST_LAYOUT) CHECK_NETLIST=$@ $(call pnr_run,scripts/placed_netlist.tcl,$(@:.v=.log))

$(POWER_SIM_NETLISTS) &: $(POWER_NETLISTS) scripts/power_per_load.py
	@$(POWER_PYTHON) scripts/power_per_load.py netlists $(foreach level,rve_top rve_slice,--netlist $(level)=$(POWER_DIR)/netlist/$(level).v) \
	  --out $(POWER_DIR)/sim

# Bench runs on the netlists: one to find the window, one from each of its ends
$(POWER_DIR)/sim/%.log: $(POWER_SIM_NETLISTS) $(POWER_BENCH) $(POWER_MODELS) $(POWER_DIR)/sim/start.stamp
	@echo "power: +test=$* $(POWER_ARGS_$*) on the final netlists, registers from seed $(or $(POWER_START_SEED),none)"
	@$(call power_sim_run,$(POWER_SIM_NETLISTS) $(POWER_BENCH),$(POWER_MODELS),rve_tb,+test=$* $(POWER_ARGS_$*) $(POWER_PLUSARGS),,,$@,$(POWER_SIM_DEFINES),$(POWER_START_SEED)) \
	  || { tail -5 $@ $@.err; echo "power: +test=$* failed"; exit 1; }
	@grep -h "^FIGURE .*_ns\|BENCH" $@

# power_boundary: run, figure
define power_boundary
$(POWER_DIR)/sim/$(1).$(2).saif: $(POWER_DIR)/sim/$(1).log
	@from=$$$$($(POWER_PYTHON) scripts/power_per_load.py figure --log $$< --name $(2)) || exit 1; \
	echo "power: +test=$(1) with activity from $(2) ($$$$from ps)"; \
	$$(call power_sim_run,$(POWER_SIM_NETLISTS) $(POWER_BENCH),$(POWER_MODELS),rve_tb,+test=$(1) $(POWER_ARGS_$(1)) $(POWER_PLUSARGS),$$@,$$$$from,$$@.log,$(POWER_SIM_DEFINES),$(POWER_START_SEED)) \
	  || { tail -5 $$@.log $$@.log.err; echo "power: +test=$(1) failed"; exit 1; }
endef
POWER_BOUNDARIES := $(sort $(foreach load,$(POWER_LOADS),$(foreach figure,$(POWER_WINDOW_$(load)),$(POWER_RUN_$(load)).$(figure))))
$(foreach boundary,$(POWER_BOUNDARIES),$(eval $(call power_boundary,$(basename $(boundary)),$(subst .,,$(suffix $(boundary))))))

# power_window: load; the activity between the two ends
define power_window
$(POWER_DIR)/$(1)/activity/window.saif: $(foreach figure,$(POWER_WINDOW_$(1)),$(POWER_DIR)/sim/$(POWER_RUN_$(1)).$(figure).saif) \
  scripts/power_per_load.py
	@mkdir -p $$(@D)
	@$(POWER_PYTHON) scripts/power_per_load.py window --start $$(word 1,$$^) --end $$(word 2,$$^) --out $$@ \
	  --logs $(POWER_DIR)/sim/$(POWER_RUN_$(1)).log $$(addsuffix .log,$$(wordlist 1,2,$$^))
endef
$(foreach load,$(POWER_LOADS),$(eval $(call power_window,$(load))))

# power_load: load folder; pin activity of each level instance, then one power session each
define power_load
$(POWER_DIR)/$(1)/activity/activity.json: $(POWER_DIR)/$(1)/activity/window.saif $(POWER_NETLISTS) scripts/power_per_load.py
	@$(POWER_PYTHON) scripts/power_per_load.py pins --window $$< --period-ns $(POWER_PERIOD_NS) --out $$(@D) \
	  $(foreach level,rve_top rve_slice,--level $(level)=$(POWER_DIR)/netlist/$(level).v) \
	  $(foreach scope,$(POWER_SCOPES),--scope $(scope)=$(POWER_LEVEL_$(scope))=$(POWER_SCOPE_$(scope)))

$(foreach scope,$(POWER_SCOPES),$(POWER_DIR)/$(1)/report/$(scope).json): $(POWER_DIR)/$(1)/report/%.json: \
  $(POWER_DIR)/$(1)/activity/activity.json scripts/power_per_load.tcl $(POWER_DIR)/layouts.stamp
	@mkdir -p $$(@D)
	@POWER_LIBS="$$(POWER_LIBS_$$(POWER_LEVEL_$$*))" POWER_LAYOUT=$$(POWER_LAYOUT_$$(POWER_LEVEL_$$*)) POWER_SPEF=$$(POWER_SPEF_$$(POWER_LEVEL_$$*)) \
	  POWER_SDC=$$(POWER_SDC_$$(POWER_LEVEL_$$*)) POWER_SCOPE=$$(POWER_SCOPE_$$*) POWER_ACTIVITY=$(POWER_DIR)/$(1)/activity/$$*.saif \
	  POWER_CLOCK_PERIOD=$(POWER_DIR)/$(1)/activity/$$*.clock_period \
	  POWER_OUT=$$(@:.json=) $$(call pnr_run,scripts/power_per_load.tcl,$$(@:.json=.log))
	@grep -h "^power:" $$(@:.json=.log)
endef
$(foreach load,$(POWER_LOADS) fault/idle unknown/idle,$(eval $(call power_load,$(load))))

POWER_REPORTS = $(foreach load,$(1),$(foreach scope,$(POWER_SCOPES),$(POWER_DIR)/$(load)/report/$(scope).json))

# power_summary: folder of the idle load, summary file
define power_summary
$(POWER_PYTHON) scripts/power_per_load.py summary --load full=$(POWER_DIR)/full --load quarter=$(POWER_DIR)/quarter \
  --load idle=$(1) --idle-limit $(POWER_IDLE_LIMIT) --quarter-limit $(POWER_QUARTER_LIMIT) \
  --sram-enabled-mw $(POWER_SRAM_ENABLED_MW) --sram-disabled-mw $(POWER_SRAM_DISABLED_MW) \
  --min-annotated $(POWER_MIN_ANNOTATED) --max-unknown $(POWER_MAX_UNKNOWN) --start-seed "$(POWER_START_SEED)" \
  --corner $(POWER_CORNER) --out $(2)
endef

# Power of every load and level, against the targets
power:
	@$(foreach load,$(POWER_LOADS),echo "power: $(load) load from +test=$(POWER_RUN_$(load)), $(word 1,$(POWER_WINDOW_$(load))) to $(word 2,$(POWER_WINDOW_$(load)))";)
	@$(POWER_MAKE) -j $(POWER_JOBS) power-reports
	@$(call power_summary,$(POWER_DIR)/idle,$(POWER_DIR)/power.json)

power-reports: $(call POWER_REPORTS,$(POWER_LOADS))

# The idle load with every clock net toggling, as an ungated design's would, must fail the idle target
$(POWER_DIR)/fault/idle/activity/window.saif: $(POWER_DIR)/idle/activity/window.saif $(POWER_NETLISTS) $(POWER_FAULT_CASE)
	@mkdir -p $(@D)
	@$(POWER_PYTHON) $(POWER_FAULT_CASE) --window $< --lef $(LEFS) --period-ns $(POWER_PERIOD_NS) --out $@ \
	  $(foreach scope,$(POWER_SCOPES),--scope $(POWER_SCOPE_$(scope))=$(POWER_DIR)/netlist/$(POWER_LEVEL_$(scope)).v)

# The idle load with its still registers at X, as a start at X leaves them, must fail the limit on X time
$(POWER_DIR)/unknown/idle/activity/window.saif: $(POWER_DIR)/idle/activity/window.saif $(POWER_NETLISTS) $(POWER_UNKNOWN_CASE)
	@mkdir -p $(@D)
	@$(POWER_PYTHON) $(POWER_UNKNOWN_CASE) --window $< --lef $(LEFS) --out $@ \
	  $(foreach scope,$(POWER_SCOPES),--scope $(POWER_SCOPE_$(scope))=$(POWER_DIR)/netlist/$(POWER_LEVEL_$(scope)).v)

# power_fault_check: folder, line that the summary must print, planted activity
define power_fault_check
if $(call power_summary,$(POWER_DIR)/$(1)/idle,$(POWER_DIR)/$(1)/power.json) > $(POWER_DIR)/$(1)/summary.log 2>&1; then \
  cat $(POWER_DIR)/$(1)/summary.log; echo "FAIL power-fault: the $(3) passed"; exit 1; \
fi; \
grep -h "$(2)" $(POWER_DIR)/$(1)/summary.log \
  || { cat $(POWER_DIR)/$(1)/summary.log; echo "FAIL power-fault: the $(3) failed without '$(2)'"; exit 1; }; \
echo "PASS power-fault: the $(3) fails as it must"
endef

power-fault:
	@$(POWER_MAKE) -j $(POWER_JOBS) power-fault-reports
	@$(call power_fault_check,fault,^FAIL power idle/full,ungated idle activity)
	@$(call power_fault_check,unknown,^FAIL power unknown idle,idle activity with still registers at X)

power-fault-reports: $(call POWER_REPORTS,full quarter fault/idle unknown/idle)
