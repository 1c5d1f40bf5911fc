#!/usr/bin/env python3
# SLVT share of the placed netlists

import argparse
import collections
import os

import netlist

LABEL = "slvt share"

# Physical-only cells are left out of the count: the share is taken of cells with a logic function.
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, metavar="NAME=PATH")
parser.add_argument("--copies", action="append", default=[], metavar="NAME=COUNT",
                    help="instances of a level in the whole design (1 unless given)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--block", nargs="*", default=["rve_slice"], help="hardened blocks, counted at their own level")
parser.add_argument("--suffix", default="_SL")
parser.add_argument("--limit", type=float, default=28.0, help="largest share of SLVT cells, in percent")
arguments = parser.parse_args()

cells = netlist.read_lef_cells(arguments.lef)
netlist.progress(LABEL, f"read {len(cells)} cells from {len(arguments.lef)} LEF files")
copies = {name: int(count) for name, _, count in (item.partition("=") for item in arguments.copies)}

failures = []
levels_read = 0
design_slvt = 0
design_total = 0
for item in arguments.netlist:
    name, _, path = item.partition("=")
    if not os.path.isfile(path):
        failures.append(f"{name}: no netlist at {path}")
        netlist.progress(LABEL, failures[-1])
        continue
    netlist.progress(LABEL, f"{name}: reading {path}")
    try:
        module = netlist.read_netlist(path)
    except netlist.NetlistError as error:
        failures.append(f"{name}: netlist not read ({error})")
        netlist.progress(LABEL, failures[-1])
        continue

    # Count logic cells by threshold voltage
    kinds = collections.Counter()
    unknown = collections.Counter()
    total = 0
    slvt = 0
    for _, cell, _ in module.instances:
        if cell in arguments.block:
            kinds["BLOCK"] += 1
            continue
        if cell not in cells:
            unknown[cell] += 1
            continue
        kind = cells[cell][0]
        kinds[kind] += 1
        if kind not in LOGIC_CLASSES:
            continue
        total += 1
        if cell.endswith(arguments.suffix):
            slvt += 1
    if unknown:
        failures.append(f"{name}: cells without a LEF view: {', '.join(sorted(unknown))}")
        netlist.progress(LABEL, failures[-1])
        continue
    left_out = ", ".join(f"{count} {kind or 'unclassed'}" for kind, count in sorted(kinds.items()) if kind not in LOGIC_CLASSES)
    netlist.progress(LABEL, f"{name}: left out {left_out or 'nothing'}")
    if total == 0:
        failures.append(f"{name}: no standard cells")
        netlist.progress(LABEL, failures[-1])
        continue
    share = 100.0 * slvt / total
    netlist.progress(LABEL, f"{name}: {slvt} of {total} standard cells are SLVT ({share:.2f} %), limit {arguments.limit:g} %")
    if share > arguments.limit:
        failures.append(f"{name}: SLVT share {share:.2f} % above {arguments.limit:g} %")
    count = copies.get(name, 1)
    levels_read += 1
    design_slvt += count * slvt
    design_total += count * total

# Whole design, each level weighted by its copies
if levels_read == len(arguments.netlist):
    share = 100.0 * design_slvt / design_total
    levels = " + ".join(f"{copies.get(n, 1)} x {n}" for n, _, _ in (i.partition("=") for i in arguments.netlist))
    netlist.progress(LABEL, f"whole design ({levels}): {design_slvt} of {design_total} standard cells are SLVT ({share:.2f} %)")
    if share > arguments.limit:
        failures.append(f"whole design: SLVT share {share:.2f} % above {arguments.limit:g} %")
else:
    netlist.progress(LABEL, "whole design: not computed, because a level was not read")

for failure in failures:
    netlist.progress(LABEL, f"miss: {failure}")
if failures:
    netlist.fail_exit(LABEL, f"{len(failures)} of the checks failed")
print(f"PASS {LABEL}", flush=True)
