include = ["signoff/rve_slice_1200.limits.toml", "signoff/rve_slice.common.toml"]
design = "designs/rve_slice_1200.json"

# Layout stage that is signed off: final, or eco after an ECO round (-D stage=eco)
[vars]
flow = "build/flow_1200/rve_slice"
stage = "eco"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200.sdc", "constraints/rve_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_slice.shift.sdc"]

# Port budgets at the spine: commands arrive 416 ps and snapshots leave 500 ps after the mean clock, the period less
# the top's output and input budgets (constraints/rve_slice.func.sdc)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

