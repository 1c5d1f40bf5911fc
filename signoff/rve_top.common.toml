# rve_top sign-off settings of both grades

[files]
synth = "$flow/rve_top/synth/rve_top.v"
def = "$flow/rve_top/$top_stage.def"
gds = "$flow/rve_top/$top_stage.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops are swapped in and chained after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the ports, outputs tied low"

# The tag field (bits 379:332) returns only with a response's verdict, so the query stream never reads it
[[allow]]
what = "unread_input"
names = ["q_desc[332]", "q_desc[333]", "q_desc[334]", "q_desc[335]", "q_desc[336]", "q_desc[337]", "q_desc[338]", "q_desc[339]", "q_desc[340]", "q_desc[341]", "q_desc[342]", "q_desc[343]", "q_desc[344]", "q_desc[345]", "q_desc[346]", "q_desc[347]", "q_desc[348]", "q_desc[349]", "q_desc[350]", "q_desc[351]", "q_desc[352]", "q_desc[353]", "q_desc[354]", "q_desc[355]", "q_desc[356]", "q_desc[357]", "q_desc[358]", "q_desc[359]", "q_desc[360]", "q_desc[361]", "q_desc[362]", "q_desc[363]", "q_desc[364]", "q_desc[365]", "q_desc[366]", "q_desc[367]", "q_desc[368]", "q_desc[369]", "q_desc[370]", "q_desc[371]", "q_desc[372]", "q_desc[373]", "q_desc[374]", "q_desc[375]", "q_desc[376]", "q_desc[377]", "q_desc[378]", "q_desc[379]"]
reason = "a query's tag field is not used: only a response's tag returns on the verdict stream"

# The scheduler folds a 3-bit bank field modulo BANKS; with BANKS = 8 the field never reaches BANK_COUNT
[[coverage.exclude]]
module = "rve_sched"
text = ["if (bank >= BANK_COUNT) begin"]
reason = "unreachable by construction with BANKS = 8: bank_hot widens a 3-bit field to 4 bits, so it is at most 7 and never reaches BANK_COUNT = 8; the arm serves 6 and 7 banks only"
