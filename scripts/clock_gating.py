#!/usr/bin/env python3
# Clock gating share of a netlist

import argparse
import collections
import os
import re

import netlist

LABEL = "clock gating"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, metavar="NAME=PATH")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--target", type=float, default=92.0, help="least share of gated flops, in percent")
parser.add_argument("--partition-cell", default="rve_slice")
parser.add_argument("--partitions", type=int, default=4, help="partition instances that a top must hold")
parser.add_argument("--top-module", default="rve_top")
parser.add_argument("--flop", default=r"^(DFF|SDF|ASYNC_DFF)")
parser.add_argument("--clock-pin", default="CLK")
parser.add_argument("--gate", default=r"^ICG")
parser.add_argument("--gate-output", default="GCLK")
parser.add_argument("--gate-enable", default="ENA")
parser.add_argument("--buffer", default=r"^(BUF|HB|INV|CKINV)")
parser.add_argument("--partition-clock", default="core_clk")
arguments = parser.parse_args()

flop_pattern = re.compile(arguments.flop)
gate_pattern = re.compile(arguments.gate)
buffer_pattern = re.compile(arguments.buffer)


def register_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def measure(name, path, cells):
    """Return a list of failures for one netlist."""
    netlist.progress(LABEL, f"{name}: reading {path}")
    module = netlist.read_netlist(path)
    drivers, instances = netlist.connectivity(module, cells)

    # A gate whose enable is tied high gates nothing
    def tied_on(gate):
        net = instances[gate][1].get(arguments.gate_enable, [None])[0]
        if net is None or net == "1'b1":
            return True
        return any(cells.get(cell, ("", {}))[0] == "CORE TIEHIGH" for _, cell, _ in drivers.get(net, []))

    # Trace a net back through buffers and inverters to its source
    found = {}

    def source(net):
        path_nets = []
        result = None
        while result is None:
            if net in found:
                result = found[net]
                break
            if net in path_nets:
                result = ("loop", net)
                break
            path_nets.append(net)
            if net.startswith("1'b"):
                result = ("constant", net)
                break
            sources = drivers.get(net, [])
            if not sources:
                result = ("undriven", net)
                break
            if len(sources) > 1:
                result = ("several drivers", net)
                break
            instance, cell, pin = sources[0]
            if cell == "port":
                result = ("port", pin)
            elif gate_pattern.search(cell) and pin == arguments.gate_output:
                result = ("gate", instance) if not tied_on(instance) else ("gate tied on", instance)
            elif buffer_pattern.search(cell):
                inputs = [p for p, d in cells[cell][1].items() if d == "INPUT"]
                if len(inputs) != 1:
                    result = ("logic", f"{instance} ({cell})")
                else:
                    net = instances[instance][1].get(inputs[0], [None])[0]
                    if net is None:
                        result = ("undriven", f"{instance}/{inputs[0]}")
            else:
                result = ("logic", f"{instance} ({cell})")
        for net_name in path_nets:
            found[net_name] = result
        return result

    # Count the flops behind a gate
    missing_cells = sorted({cell for cell, _ in instances.values() if cell not in cells and cell != arguments.partition_cell})
    if missing_cells:
        netlist.progress(LABEL, f"{name}: cells without a LEF view: {', '.join(missing_cells[:8])}")
    flops = 0
    gated = 0
    gates = set()
    reasons = collections.Counter()
    registers = collections.Counter()
    for instance, (cell, pins) in instances.items():
        if not flop_pattern.search(cell):
            continue
        flops += 1
        clock = pins.get(arguments.clock_pin, [])
        kind, what = source(clock[0]) if clock else ("unconnected", instance)
        if kind == "gate":
            gated += 1
            gates.add(what)
        else:
            reasons[kind if kind != "port" else f"port {what}"] += 1
            registers[register_name(instance)] += 1

    failures = []
    if flops == 0:
        failures.append(f"{name}: no flops found")
        return failures
    share = 100.0 * gated / flops
    netlist.progress(LABEL, f"{name}: {gated} of {flops} flops behind {len(gates)} gates ({share:.2f} %), target at least {arguments.target:g} %")
    for reason, count in reasons.most_common():
        netlist.progress(LABEL, f"{name}: {count} ungated flops clocked from {reason}")
    for register, count in registers.most_common(12):
        netlist.progress(LABEL, f"{name}:     {register} ({count} bits)")
    if share < arguments.target:
        failures.append(f"{name}: {share:.2f} % of flops gated, below {arguments.target:g} %")

    # Check the gate of every partition
    partitions = [(instance, pins) for instance, (cell, pins) in instances.items() if cell == arguments.partition_cell]
    if module.name == arguments.top_module and len(partitions) != arguments.partitions:
        failures.append(f"{name}: {len(partitions)} instances of {arguments.partition_cell}, expected {arguments.partitions}")
    partition_gates = {}
    for instance, pins in sorted(partitions):
        clock = pins.get(arguments.partition_clock, [])
        kind, what = source(clock[0]) if clock else ("unconnected", instance)
        if kind == "gate":
            netlist.progress(LABEL, f"{name}: partition {instance} clocked through gate {what}")
            partition_gates.setdefault(what, []).append(instance)
        else:
            failures.append(f"{name}: partition {instance} clocked from {kind} {what}, not through a clock gate")
    for gate, users in partition_gates.items():
        if len(users) > 1:
            failures.append(f"{name}: partitions {', '.join(users)} share gate {gate}")
    return failures


cells = netlist.read_lef_cells(arguments.lef)
netlist.progress(LABEL, f"read {len(cells)} cells from {len(arguments.lef)} LEF files")
failures = []
for item in arguments.netlist:
    name, _, path = item.partition("=")
    if not os.path.isfile(path):
        netlist.progress(LABEL, f"{name}: no netlist at {path}")
        failures.append(f"{name}: no netlist at {path}")
        continue
    try:
        failures += measure(name, path, cells)
    except netlist.NetlistError as error:
        netlist.progress(LABEL, f"{name}: {error}")
        failures.append(f"{name}: netlist not read")

for failure in failures:
    netlist.progress(LABEL, f"miss: {failure}")
if failures:
    netlist.fail_exit(LABEL, f"{len(failures)} of the checks failed")
print(f"PASS {LABEL}", flush=True)
