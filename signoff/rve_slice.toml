include = ["signoff/rve_slice.limits.toml", "signoff/rve_slice.common.toml"]
design = "designs/rve_slice.json"

# Layout stage that is signed off: final, or eco after an ECO round (-D stage=eco)
[vars]
flow = "build/flow/rve_slice"
stage = "eco"

[[mode]]
name = "func"
sdc = ["constraints/grade_1125.sdc", "constraints/rve_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_slice.shift.sdc"]

# Port budgets at the spine: commands arrive 444 ps and snapshots leave 534 ps after the mean clock, both shares of the
# top's register-to-register path (constraints/rve_slice.func.sdc)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.534]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

