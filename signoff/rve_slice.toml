include = "signoff/rve_slice.limits.toml"
design = "designs/rve_slice.json"

# Layout stage that is signed off: final, or eco after an ECO round (-D stage=eco)
[vars]
flow = "build/flow/rve_slice"
stage = "eco"

[files]
synth = "$flow/synth/rve_slice.v"
def = "$flow/$stage.def"
gds = "$flow/$stage.gds"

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

# Port budgets at the spine: commands arrive 444 ps and snapshots leave 534 ps after the mean clock, both shares of the
# top's register-to-register path; shift allows 4 ns each way at 10 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.534]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# No macro power is configured. The SRAM's Liberty already draws 3.16 mW in every cycle, which is above the
# specification's 2.0 mW for an enabled macro, so the analysis stays at or above the specification's load. A
# configured figure would be added to the Liberty's and count each SRAM twice.
