# rve_slice functional mode

# Clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Hold scan_en and test_mode low, which is functional operation; the shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Give the SRAM 10 % each way, because its view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Design rules
set_max_transition 150 [current_design]
set_max_fanout 32 [current_design]

# Port drivers and loads
# Leave the drivers out where the timing views are written, or the model counts the clock port's driver into every arc.
if {![info exists ::rve_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Command interface
# A command leaves a spine register and crosses the channel to this pin, which is the top's register-to-port share
# (period less the top's output budget, 444 ps at 889 ps).
set command_delay [expr {$core_period - $port_output_delay}]
set commands [get_ports {cmd_probe_* cmd_access_* cmd_sweep_* cmd_dec_*}]
set_input_delay {*}$outside -max $command_delay $commands
set_input_delay {*}$outside -min 0 $commands

# Snapshot interface
# A snapshot is registered again in the spine, so the top keeps its port-to-register share (period less the top's
# input budget, 534 ps at 889 ps).
set snapshot_delay [expr {$core_period - $port_input_delay}]
set results [get_ports {snapshot[*] busy init_done}]
set_output_delay {*}$outside -max $snapshot_delay $results
set_output_delay {*}$outside -min 0 $results

# Reset and test ports
set controls [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $command_delay $controls
set_input_delay {*}$outside -min 0 $controls
set_output_delay {*}$outside -max $snapshot_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
