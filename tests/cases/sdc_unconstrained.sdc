# Functional constraints with the output delay of busy taken off

source constraints/grade_1125.sdc
source constraints/rve_slice.func.sdc

unset_output_delay -clock core_clk [get_ports busy]
