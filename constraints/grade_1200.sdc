# 1.2 GHz grade

# Clock period and the budgets of the top's ports
# The budgets keep the released grade's share of the period (355 and 445 of 889 ps).
set core_period 833
set port_input_delay 333
set port_output_delay 417
