#!/usr/bin/env python3
# Top cells by unit

import argparse
import collections
import re
import sys

import netlist

LABEL = "cells by unit"

# Units by leading instance name
UNITS = [
    ("hash units", "rve_hash, 8 copies", r"hash"),
    ("ingress", "rve_ingress", r"u_ingress"),
    ("scheduler", "rve_sched", r"u_sched"),
    ("resolver", "rve_resolve", r"u_resolve"),
    ("retry queue", "rve_retry", r"u_retry"),
    ("epoch", "rve_epoch", r"u_epoch"),
    ("egress", "rve_egress", r"u_egress"),
    ("reset", "rve_reset", r"u_reset"),
    ("top statements", "rve_top", r"snapshot|gate_enable|u_gate\d+|u_snapshot_gate"),
]
OTHER = "other"

# Endpoints counted with another unit
# The r_ready hold rule is the scheduler's combinational output sched_r_ok, and only these two ingress
# registers load it.
ENDPOINT_UNITS = [(re.compile(r"^u_ingress\.(r_ready|r_open)\$"), "scheduler")]

# Register and inverter masters
REGISTER = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^INV")
LEADING_NAME = re.compile(r"^[A-Za-z][A-Za-z0-9_]*")


def fail(message):
    print(f"FAIL {LABEL}: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat synthesized netlist of rve_top")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
parser.add_argument("--blackbox", nargs="*", default=["rve_slice", "fakeram_256x64"],
                    help="masters that are not the top's own cells")
arguments = parser.parse_args()

# Read the pin directions and the netlist
try:
    cells = netlist.read_lef_cells(arguments.lef)
except OSError as error:
    fail(f"LEF not read ({error})")
netlist.progress(LABEL, f"read {len(cells)} masters from {len(arguments.lef)} LEF files")
try:
    module = netlist.read_netlist(arguments.netlist)
except (OSError, UnicodeDecodeError, netlist.NetlistError) as error:
    fail(f"netlist not read ({error})")
instances = {name: (cell, pins) for name, cell, pins in module.instances}
own = [name for name, (cell, _) in instances.items() if cell not in arguments.blackbox]
netlist.progress(LABEL, f"read {arguments.netlist}: module {module.name}, {len(instances)} instances, {len(own)} own cells")
if not own:
    fail(f"{arguments.netlist} has no cells of its own")
missing = sorted({instances[name][0] for name in own if instances[name][0] not in cells})
if missing:
    fail(f"masters without a LEF view: {', '.join(missing[:8])}")

# Name each instance's unit by its leading name
unit_patterns = [(label, re.compile(rf"^({pattern})$")) for label, _, pattern in UNITS]


def unit_of_name(name):
    match = LEADING_NAME.match(name)
    if match is None:
        return None
    return next((label for label, pattern in unit_patterns if pattern.match(match.group(0))), None)


named = {name: unit_of_name(name) for name in instances}

# Find each net's driver and loads
# A black-box pin has no direction here, so it drives a net that nothing else drives.
drivers = {module.find(bit): "port" for bit in module.port_bits("input")}
loads = collections.defaultdict(list)
unknown_pins = []
for name, (cell, pins) in instances.items():
    directions = cells.get(cell, ("", {}))[1]
    for pin, bits in pins.items():
        for net in (module.find(bit) for bit in bits):
            if net.startswith("1'b"):
                continue
            if directions.get(pin) == "OUTPUT":
                drivers[net] = name
            elif pin in directions:
                loads[net].append(name)
            else:
                unknown_pins.append((name, net))
for name, net in unknown_pins:
    if net in drivers:
        loads[net].append(name)
    else:
        drivers[net] = name

fanout = collections.defaultdict(set)
fanin = collections.defaultdict(set)
for net, users in loads.items():
    for user in users:
        fanin[user].add(drivers.get(net))
        fanout[drivers.get(net)].add(user)

# Order the cells without a unit name from inputs to outputs
unnamed = [name for name in own if named[name] is None]
unnamed_set = set(unnamed)
waiting = {name: sum(1 for source in fanin[name] if source in unnamed_set) for name in unnamed}
order = [name for name in unnamed if waiting[name] == 0]
for name in order:
    for user in fanout[name]:
        if user in unnamed_set:
            waiting[user] -= 1
            if waiting[user] == 0:
                order.append(user)
if len(order) != len(unnamed):
    fail(f"{len(unnamed) - len(order)} cells without a unit name lie on a loop")
netlist.progress(LABEL, f"{len(own) - len(unnamed)} cells placed by name, {len(unnamed)} to place by connection")

# Collect what each unnamed cell feeds and is fed by
anchors = [name for name in instances if named[name] is not None]
anchor_bit = {name: 1 << position for position, name in enumerate(anchors)}
unit_mask = collections.Counter()
for name in anchors:
    unit = next((label for pattern, label in ENDPOINT_UNITS if pattern.match(name)), named[name])
    unit_mask[unit] |= anchor_bit[name]

feeds = {}
for name in reversed(order):
    reached = 0
    for user in fanout[name]:
        reached |= feeds[user] if user in unnamed_set else anchor_bit.get(user, 0)
    feeds[name] = reached

fed_from = {}
for name in order:
    reached = set()
    for source in fanin[name]:
        reached |= fed_from[source] if source in unnamed_set else {named.get(source)}
    fed_from[name] = reached - {None}

# Place each cell without a unit name
# A cell goes to the one unit that it feeds. Where it feeds several, it goes to one of them that also
# feeds it, else to the one unit that feeds it (a buffer tree), and among several to the unit of most
# of the cells fed. A cell that feeds no named cell goes to the one unit that feeds it, else to other.
placed = {}
for name in unnamed:
    fed = {unit: (feeds[name] & mask).bit_count() for unit, mask in unit_mask.items() if feeds[name] & mask}
    shared = set(fed) & fed_from[name]
    if len(fed) == 1:
        choice = set(fed)
    elif shared:
        choice = shared
    elif len(fed_from[name]) == 1:
        choice = fed_from[name]
    else:
        choice = set(fed)
    placed[name] = max(sorted(choice), key=lambda unit: fed.get(unit, 0)) if choice else OTHER

# Count cells, registers and inverters by unit
by_name = collections.Counter()
by_connection = collections.Counter()
registers = collections.Counter()
inverters = collections.Counter()
for name in own:
    unit = named[name] or placed[name]
    if named[name]:
        by_name[unit] += 1
    else:
        by_connection[unit] += 1
    registers[unit] += bool(REGISTER.match(instances[name][0]))
    inverters[unit] += bool(INVERTER.match(instances[name][0]))
boxes = collections.Counter(cell for cell, _ in instances.values() if cell in arguments.blackbox)
if sum(by_name.values()) + sum(by_connection.values()) != len(own):
    fail("the units do not add up to the own cells")

# Print the table
print(f"{'unit':16} {'RTL module':20} {'cells':>7} {'by name':>8} {'by connection':>14} {'registers':>10} {'inverters':>10}")
for label, module_name in [(label, module_name) for label, module_name, _ in UNITS] + [(OTHER, "")]:
    print(f"{label:16} {module_name:20} {by_name[label] + by_connection[label]:7d} {by_name[label]:8d} "
          f"{by_connection[label]:14d} {registers[label]:10d} {inverters[label]:10d}")
print(f"{'own cells':37} {len(own):7d} {sum(by_name.values()):8d} {sum(by_connection.values()):14d} "
      f"{sum(registers.values()):10d} {sum(inverters.values()):10d}")
for cell, count in sorted(boxes.items()):
    print(f"{'black box':16} {cell:20} {count:7d}")
print(f"{'instances':37} {len(instances):7d}")
print(f"PASS {LABEL}", flush=True)
