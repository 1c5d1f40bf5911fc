include = ["signoff/rve_top_1200.limits.toml", "signoff/rve_top.common.toml"]
design = "designs/rve_top_1200.json"
patience = 3

# Build folder of the flow, and the stages of the top and the partition that are signed off: final, or eco after
# an ECO round
[vars]
flow = "build/flow_1200"
top_stage = "eco"
slice_stage = "eco"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200.sdc", "constraints/rve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_top.shift.sdc"]

[[macro]]
name = "rve_slice"
lef = "$flow/rve_slice/views/rve_slice.lef"
gds = "$flow/rve_slice/$slice_stage.gds"
lib = { slow = "$flow/rve_slice/views/rve_slice_slow.lib", typical = "$flow/rve_slice/views/rve_slice_typical.lib", fast = "$flow/rve_slice/views/rve_slice_fast.lib" }
# The levels check reads the partition's sign-off run of this grade
report = "build/signoff/rve_slice_1200/report.json"

