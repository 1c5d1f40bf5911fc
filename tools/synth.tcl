# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read slow-corner libraries, standard cells first for the ps/fF units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar the flow's cells, and the scan flops, which replace plain ones after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [list $::env(SYNTH_RESET)]

# Read the design, macros and partitions as black boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design

# Keep instantiated clock gates, the always-enabled ones too, and infer more on shared enables
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim 5 % past the layout's derate, which meets more clocks after placement for about 1 % of area
set_layout_estimate -figures {derate 0.05}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/$top.v
