#!/usr/bin/env python3
# Idle activity of a run from an unknown start

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
import power_per_load  # noqa: E402

LABEL = "unknown idle"
REGISTER_CELLS = ("DFF", "SDF")

parser = argparse.ArgumentParser()
parser.add_argument("--window", required=True, help="idle window of the bench, net by net")
parser.add_argument("--scope", action="append", required=True, metavar="SCOPE=NETLIST")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

duration, scopes = power_per_load.read_saif(arguments.window)
cells = netlist.read_lef_cells(arguments.lef)
modules = {}

# Find each level's register outputs, leaving out the SRAM enables, which the pin step must read as known
for item in arguments.scope:
    scope, _, path = item.partition("=")
    if scope not in scopes:
        netlist.fail_exit(LABEL, f"{arguments.window} has no scope {scope}")
    if path not in modules:
        modules[path] = netlist.read_netlist(path)
    module = modules[path]
    drivers, instances = netlist.connectivity(module, cells)
    enables = {nets[0] for cell, pins in instances.values() if cell == power_per_load.SRAM_CELL
               for pin, nets in pins.items() if pin == power_per_load.SRAM_ENABLE_PIN and nets}
    registers = {net for net, driving in drivers.items()
                 if any(cell.startswith(REGISTER_CELLS) for _, cell, _ in driving)} - enables

    # Set every register that holds still through the window to X, as a start at X leaves one that is never loaded
    nets = scopes[scope]
    changed = 0
    for name, values in nets.items():
        if values[3] == 0 and (name in registers or module.find(name) in registers):
            nets[name] = [0, 0, duration, 0]
            changed += 1
    netlist.progress(LABEL, f"{scope}: {len(registers)} register outputs, {changed} of the window's nets held at X")

power_per_load.write_saif(arguments.out, duration, scopes)
netlist.progress(LABEL, f"wrote {arguments.out}")
