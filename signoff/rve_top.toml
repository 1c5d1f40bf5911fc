include = "signoff/rve_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/rve_top/synth/rve_top.v"
def = "build/flow/rve_top/final.def"
gds = "build/flow/rve_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "rve_slice"
lef = "build/flow/rve_slice/views/rve_slice.lef"
gds = "build/flow/rve_slice/final.gds"
lib = { slow = "build/flow/rve_slice/views/rve_slice_slow.lib", typical = "build/flow/rve_slice/views/rve_slice_typical.lib", fast = "build/flow/rve_slice/views/rve_slice_fast.lib" }

# Scan flops are swapped in and chained after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the ports, outputs tied low"
