# 1.125 GHz grade

# Clock period and the budgets of the top's ports
set core_period 889
set port_input_delay 355
set port_output_delay 445
