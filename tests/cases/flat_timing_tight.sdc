# rve_top functional mode at nine tenths of the grade's period

source $::env(FLAT_GRADE_SDC)
source constraints/rve_top.func.sdc

# Shorten the period by a tenth, which flat timing must fail on
create_clock -name core_clk -period [expr {0.9 * $core_period}] [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
