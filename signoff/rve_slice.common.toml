# rve_slice sign-off settings of both grades

[files]
synth = "$flow/synth/rve_slice.v"
def = "$flow/$stage.def"
gds = "$flow/$stage.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops are swapped in and chained after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the ports, outputs tied low"

# Shift allows 4 ns each way at 10 ns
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
