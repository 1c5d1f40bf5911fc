# Functional constraints with an exception on a port that does not exist

source constraints/grade_1125.sdc
source constraints/rve_slice.func.sdc

set_false_path -from [get_ports cmd_probe_tag*]
