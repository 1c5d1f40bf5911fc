include = "signoff/rve_slice.limits.toml"
design = "designs/rve_slice.json"

[files]
synth = "build/flow/rve_slice/synth/rve_slice.v"
def = "build/flow/rve_slice/final.def"
gds = "build/flow/rve_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rve_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rve_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops are swapped in and chained after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the ports, outputs tied low"
