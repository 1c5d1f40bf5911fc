#!/usr/bin/env python3
# Scan chain faults in a copy of a placed netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=["swap", "cut"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--chain", type=int, default=1)
parser.add_argument("--position", type=int, default=10)
arguments = parser.parse_args()

# Find the flops at the position and its neighbours
order = []
with open(arguments.chains) as source:
    source.readline()
    for line in source:
        chain, position, instance, _ = line.rstrip("\n").split("\t")
        if int(chain) == arguments.chain:
            order.append(instance.replace("\\[", "[").replace("\\]", "]"))
first = arguments.position - 1
if first < 1 or first + 2 >= len(order):
    sys.exit(f"scan fault: position {arguments.position} is too near an end of chain {arguments.chain}")
module = netlist.read_netlist(arguments.netlist)
pins = {name: connections for name, _, connections in module.instances}
with open(arguments.netlist) as source:
    text = source.read()


def qn_net(instance):
    net = pins[instance]["QN"][0]
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else "\\" + net + " "


def set_scan_input(text, instance, net):
    match = re.search(re.escape("\\" + instance) + r"\s|\s" + re.escape(instance) + r"\s*\(", text)
    if not match:
        sys.exit(f"scan fault: no instance {instance}")
    start = match.start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\((?:\\\S+ |[^)])*\)", f".SI({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"scan fault: no SI pin on {instance}")
    return text[:start] + statement + text[end:]


# Swap two neighbours, or feed one flop from a constant
before, one, two, after = order[first - 1], order[first], order[first + 1], order[first + 2]
if arguments.fault == "swap":
    text = set_scan_input(text, two, qn_net(before))
    text = set_scan_input(text, one, qn_net(two))
    text = set_scan_input(text, after, qn_net(one))
    print(f"scan fault: chain {arguments.chain} positions {arguments.position} and {arguments.position + 1} swapped")
else:
    text = set_scan_input(text, one, "1'b0")
    print(f"scan fault: chain {arguments.chain} cut before position {arguments.position}")
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as target:
    target.write(text)
