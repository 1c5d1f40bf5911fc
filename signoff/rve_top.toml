include = ["signoff/rve_top.limits.toml", "signoff/rve_top.common.toml"]
design = "design.json"
patience = 3

# Build folder of the flow, and the stages of the top and the partition that are signed off: final, or eco after
# an ECO round
[vars]
flow = "build/flow"
top_stage = "eco"
slice_stage = "eco"

[[mode]]
name = "func"
sdc = ["constraints/grade_1125.sdc", "constraints/rve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_top.shift.sdc"]

[[macro]]
name = "rve_slice"
lef = "$flow/rve_slice/views/rve_slice.lef"
gds = "$flow/rve_slice/$slice_stage.gds"
lib = { slow = "$flow/rve_slice/views/rve_slice_slow.lib", typical = "$flow/rve_slice/views/rve_slice_typical.lib", fast = "$flow/rve_slice/views/rve_slice_fast.lib" }

