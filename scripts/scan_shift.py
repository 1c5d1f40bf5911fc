#!/usr/bin/env python3
# Scan shift simulation of a placed netlist

import argparse
import os
import re
import subprocess

import netlist

LABEL = "scan shift"

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="label of the run")
parser.add_argument("--netlist", required=True, help="placed netlist of the level")
parser.add_argument("--chains", required=True, help="chain order of the level (chain, position, instance, inverted)")
parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=FIRST",
                    help="partition instance whose chain c is chain FIRST + c of this level")
parser.add_argument("--partition-netlist", help="placed netlist of the partition")
parser.add_argument("--partition-chains", help="chain order of the partition")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
parser.add_argument("--work", required=True)
parser.add_argument("--period-ns", type=float, default=10.0)
parser.add_argument("--scan-flop", default=r"^SDF")
parser.add_argument("--flop", default=r"^(DFF|SDF|ASYNC_DFF)")
parser.add_argument("--output-pin", default="QN")
parser.add_argument("--threshold-suffix", default=r"_ASAP7_75t_(L|SL|R)\b",
                    help="cell name ending that is mapped to the models' own")
parser.add_argument("--model-suffix", default="_ASAP7_75t_R")
parser.add_argument("--check-cycles", type=int, default=32, help="last cycles at which every flop is compared")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
arguments = parser.parse_args()


def fail(message):
    netlist.fail_exit(LABEL, f"{arguments.name}: {message}")


def read_chains(path):
    """Return {chain: [(instance, inverted)]} in shift order."""
    chains = {}
    with open(path) as source:
        header = source.readline().split()
        if header[:4] != ["chain", "position", "instance", "inverted"]:
            fail(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields")
            chain, position, instance, inverted = fields
            instance = instance.replace("\\[", "[").replace("\\]", "]").replace("\\\\", "\\")
            order = chains.setdefault(int(chain), [])
            if int(position) != len(order) + 1:
                fail(f"{path}:{number}: position {position} follows {len(order)}")
            order.append((instance, int(inverted)))
    return chains


def flop_outputs(module, chains, prefix, label):
    """Map every chained flop to a reference of its output net; fail on flops left out."""
    instances = {name: (cell, pins) for name, cell, pins in module.instances}
    flop_pattern = re.compile(arguments.flop)
    scan_pattern = re.compile(arguments.scan_flop)
    chained = set()
    references = {}
    for chain, order in chains.items():
        for instance, _ in order:
            if instance in chained:
                fail(f"{label}: {instance} is listed twice in the chains")
            chained.add(instance)
            if instance not in instances:
                fail(f"{label}: chain {chain} lists {instance}, which the netlist lacks")
            cell, pins = instances[instance]
            if not scan_pattern.search(cell):
                fail(f"{label}: chain {chain} lists {instance}, a {cell}")
            net = pins.get(arguments.output_pin, [None])[0]
            if net is None or net.startswith("1'b"):
                fail(f"{label}: {instance} has no {arguments.output_pin} net")
            references[instance] = prefix + verilog_name(net)
    unchained = sorted(name for name, (cell, _) in instances.items() if flop_pattern.search(cell) and name not in chained)
    if unchained:
        netlist.progress(LABEL, f"{label}: {len(unchained)} flops on no chain, such as {', '.join(unchained[:5])}")
        fail(f"{label}: {len(unchained)} flops are on no chain")
    netlist.progress(LABEL, f"{label}: {len(chained)} flops on {len(chains)} chains, every flop chained")
    return references


def verilog_name(net):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?", net)
    if match:
        return net
    return "\\" + net + " "


def netlist_copy(source_path, target_path):
    """Copy a netlist with every threshold voltage mapped to the models' cells."""
    pattern = re.compile(arguments.threshold_suffix)
    with open(source_path) as source, open(target_path, "w") as target:
        target.write(pattern.sub(arguments.model_suffix, source.read()))


# Read the level and its chains
os.makedirs(arguments.work, exist_ok=True)
for path in [arguments.netlist, arguments.chains] + arguments.models:
    if not os.path.isfile(path):
        fail(f"missing {path}")
netlist.progress(LABEL, f"{arguments.name}: reading {arguments.netlist}")
try:
    module = netlist.read_netlist(arguments.netlist)
except netlist.NetlistError as error:
    fail(str(error))
chains = read_chains(arguments.chains)
references = flop_outputs(module, chains, "dut.", arguments.name)
expected = {}
for chain, order in chains.items():
    expected[chain] = [(references[instance], inverted) for instance, inverted in order]

# Add the partitions' chains at their places in the level's numbering
sources = [arguments.netlist]
if arguments.partition:
    if not (arguments.partition_netlist and arguments.partition_chains):
        fail("partitions given without their netlist and chain order")
    for path in (arguments.partition_netlist, arguments.partition_chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    netlist.progress(LABEL, f"{arguments.name}: reading partition {arguments.partition_netlist}")
    try:
        partition = netlist.read_netlist(arguments.partition_netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    partition_chains = read_chains(arguments.partition_chains)
    cells = {name: cell for name, cell, _ in module.instances}
    for item in arguments.partition:
        instance, _, first = item.partition("=")
        if cells.get(instance) != partition.name:
            fail(f"no instance {instance} of {partition.name} in {arguments.netlist}")
        partition_references = flop_outputs(partition, partition_chains, f"dut.{verilog_name(instance)}.", f"{arguments.name}/{instance}")
        for chain, order in partition_chains.items():
            number = int(first) + chain
            if number in expected:
                fail(f"chain {number} is both the level's own and {instance}'s chain {chain}")
            expected[number] = [(partition_references[name], inverted) for name, inverted in order]
    sources.append(arguments.partition_netlist)

# Check that the chains cover the scan ports
scan_in = module.bits("scan_in") if "scan_in" in module.directions else []
scan_out = module.bits("scan_out") if "scan_out" in module.directions else []
if not scan_in or len(scan_in) != len(scan_out):
    fail("the level has no matching scan_in and scan_out ports")
width = len(scan_in)
missing = [chain for chain in range(width) if chain not in expected]
extra = [chain for chain in expected if chain >= width]
if missing or extra:
    fail(f"chains {missing} have no order and chains {extra} have no port")
for chain in sorted(expected):
    order = expected[chain]
    netlist.progress(LABEL, f"{arguments.name}: chain {chain}: {len(order)} flops, output parity {order[-1][1]}")

# Write the testbench
longest = max(len(order) for order in expected.values())
cycles = 2 * longest + arguments.check_cycles + 8
half_ps = int(round(arguments.period_ns * 500))
ports = []
for port in module.ports:
    direction = module.directions.get(port)
    if port in ("scan_in", "scan_out"):
        ports.append(f".{port}({port})")
    elif port in ("scan_en", "test_mode"):
        ports.append(f".{port}(1'b1)")
    elif direction == "input" and "clk" in port:
        ports.append(f".{port}(clock)")
    elif direction == "input" and port.endswith("_n"):
        ports.append(f".{port}(1'b1)")
    elif direction == "input":
        ports.append(f".{port}('0)")
    else:
        ports.append(f".{port}()")

lines = [
    "// Scan shift testbench, written by scripts/scan_shift.py",
    "`timescale 1ns/1ps",
    "module scan_shift_tb;",
    f"  localparam int CHAINS = {width};",
    f"  localparam int CYCLES = {cycles};",
    f"  localparam int CHECKED = {arguments.check_cycles};",
    "  logic clock = 1'b0;",
    f"  logic [{width - 1}:0] scan_in = '0;",
    f"  wire [{width - 1}:0] scan_out;",
    f"  logic history [{width}][CYCLES + 1];",
    "  int errors = 0;",
    "  int output_errors [CHAINS];",
    "  int state_errors [CHAINS];",
    "  int checked_outputs = 0;",
    "  int checked_states = 0;",
    f"  {module.name} dut ({', '.join(ports)});",
    f"  always #({half_ps}ps) clock = ~clock;",
]
for chain in sorted(expected):
    order = expected[chain]
    lines.append(f"  localparam int LENGTH_{chain} = {len(order)};")
    lines.append(f"  localparam bit [{len(order) - 1}:0] PARITY_{chain} = {len(order)}'b{''.join(str(inv) for _, inv in reversed(order))};")
    lines.append(f"  wire [{len(order) - 1}:0] state_{chain};")
    for position, (reference, _) in enumerate(order):
        lines.append(f"  assign state_{chain}[{position}] = {reference};")
lines += [
    "  function automatic logic pattern(int chain, int cycle);",
    f"    int unsigned value = (cycle + 1) * 32'h9E3779B1 ^ (chain + {arguments.seed}) * 32'h85EBCA77;",
    "    value = value ^ (value >> 15);",
    "    value = value * 32'h2C1B3C6D;",
    "    return value[13] ^ value[29];",
    "  endfunction",
    "  initial begin",
    "    int cycle;",
    '    $display("scan shift: %0d cycles at %0d ps a cycle, scan_en and test_mode high", CYCLES, ' + str(2 * half_ps) + ");",
    "    for (cycle = 0; cycle <= CYCLES; cycle++) begin",
    "      @(negedge clock);",
]
# Compare the outputs with the inputs one chain length earlier, and every flop near the end
for chain in sorted(expected):
    lines += [
        f"      if (cycle >= LENGTH_{chain}) begin",
        f"        if (scan_out[{chain}] !== (history[{chain}][cycle - LENGTH_{chain}] ^ PARITY_{chain}[LENGTH_{chain} - 1])) begin",
        f"          output_errors[{chain}]++;",
        f"          if (output_errors[{chain}] <= 3) $display(\"scan shift: chain {chain} cycle %0d: output %b, expected %b\", cycle, scan_out[{chain}], history[{chain}][cycle - LENGTH_{chain}] ^ PARITY_{chain}[LENGTH_{chain} - 1]);",
        "        end",
        "        checked_outputs++;",
        "      end",
        f"      if (cycle > CYCLES - CHECKED) begin",
        f"        for (int position = 0; position < LENGTH_{chain}; position++) begin",
        f"          if (state_{chain}[position] !== (history[{chain}][cycle - 1 - position] ^ PARITY_{chain}[position])) begin",
        f"            state_errors[{chain}]++;",
        f"            if (state_errors[{chain}] <= 3) $display(\"scan shift: chain {chain} cycle %0d: flop at position %0d holds %b, expected %b\", cycle, position + 1, state_{chain}[position], history[{chain}][cycle - 1 - position] ^ PARITY_{chain}[position]);",
        "          end",
        "          checked_states++;",
        "        end",
        "      end",
    ]
lines += [
    "      for (int chain = 0; chain < CHAINS; chain++) begin",
    "        history[chain][cycle] = pattern(chain, cycle);",
    "        scan_in[chain] = history[chain][cycle];",
    "      end",
    "      if (cycle % 500 == 0) begin",
    "        $display(\"scan shift: cycle %0d of %0d\", cycle, CYCLES);",
    "        $fflush();",
    "      end",
    "    end",
    "    for (int chain = 0; chain < CHAINS; chain++) begin",
    '      $display("scan shift: chain %0d: %0d output mismatches, %0d flop mismatches", chain, output_errors[chain], state_errors[chain]);',
    "      errors += output_errors[chain] + state_errors[chain];",
    "    end",
    '    $display("scan shift: %0d outputs and %0d flop states compared", checked_outputs, checked_states);',
    "    if (errors == 0 && checked_outputs > 0) $display(\"scan shift: all chains shift as recorded\");",
    "    else $display(\"scan shift: %0d mismatches\", errors);",
    "    $finish;",
    "  end",
    "endmodule",
]
bench = os.path.join(arguments.work, "scan_shift_tb.sv")
with open(bench, "w") as target:
    target.write("\n".join(lines) + "\n")
netlist.progress(LABEL, f"{arguments.name}: wrote {bench}, {cycles} cycles, {sum(len(o) for o in expected.values())} flops compared")

# Map the netlists onto the models' cells
copies = []
for index, source_path in enumerate(sources):
    copy = os.path.join(arguments.work, f"netlist_{index}.v")
    netlist_copy(source_path, copy)
    copies.append(copy)

# Build and run
# Icarus is the default: Verilator evaluates the kit's flop models so that a value races through two flops at one
# edge, which a shift run shows at once as mismatches.
build = os.path.join(arguments.work, "obj")
os.makedirs(build, exist_ok=True)
if arguments.simulator == "icarus":
    binary = os.path.join(build, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench] + copies
    command += [arg for model in arguments.models for arg in ("-l", model)]
    run_command = ["vvp", "-n", binary]
else:
    # The C++ is compiled without optimization, because a few thousand cycles run in seconds either way and the
    # netlist's largest files take many minutes at the default level.
    command = [
        "verilator", "--binary", "--timing", "-j", str(arguments.threads), "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
        "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift", bench,
        "--output-split", "5000", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
    ] + copies + [arg for model in arguments.models for arg in ("-v", model)]
    run_command = [os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
netlist.progress(LABEL, f"{arguments.name}: building the simulation in {build} ({arguments.simulator})")
log_path = os.path.join(arguments.work, "build.log")
with open(log_path, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    with open(log_path) as log:
        print("".join(log.readlines()[-20:]), end="")
    fail(f"the simulation did not build (log in {log_path})")
netlist.progress(LABEL, f"{arguments.name}: running")
shifted = False
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    process = subprocess.Popen(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith("scan shift:"):
            print(f"scan shift: {arguments.name}:{line[len('scan shift:'):]}", end="", flush=True)
            shifted = shifted or "all chains shift as recorded" in line
    status = process.wait()
if status != 0 or not shifted:
    fail("chains do not shift as recorded")
print(f"PASS {LABEL} {arguments.name}", flush=True)
