#!/usr/bin/env python3
# SRAM enables under the testbench's traffic

import argparse
import collections
import os
import re
import subprocess
import sys

import bench_build

LABEL = "sram enables"

parser = argparse.ArgumentParser()
parser.add_argument("--sources", nargs="+", required=True, help="RTL, models, bench and monitor sources")
parser.add_argument("--library", nargs="*", default=[], help="cell models read as a library")
parser.add_argument("--top", default="rve_tb")
parser.add_argument("--tests", nargs="+", default=["workload"])
parser.add_argument("--srams", type=int, default=34, help="macros that the design must hold")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def progress(message):
    print(f"{LABEL}: {message}", flush=True)


def fail(message):
    print(f"FAIL {LABEL}: {message}", flush=True)
    sys.exit(1)


# Build the bench with the monitors bound in
bench = bench_build.build(arguments.sources, arguments.library, arguments.top, arguments.work, arguments.threads,
                            progress, fail, " with the monitors")

# Run each test and collect the monitors' counts
MACRO = re.compile(r"^sram enable: macro (\S+)\.u_sram_enable_count enabled (\d+)$")
BANK = re.compile(r"^sram enable: (bank|queue) (\S+)\.u_sram_enable_\w+\.g_watch\[(\d+)\] (\d+) enabled (\d+) writes (\d+) "
                  r"used (\d+) superseded (\d+) unconsumed (\d+) discarded (\d+) open (\d+) before_reset (\d+)"
                  r"(?: superseded_by probe (\d+) insert (\d+) sweep (\d+))?$")
FIELDS = ("enabled", "writes", "used", "superseded", "unconsumed", "discarded", "open", "before_reset",
          "superseded_probe", "superseded_insert", "superseded_sweep")
totals = collections.defaultdict(collections.Counter)
failures = []
for test in arguments.tests:
    progress(f"running +test={test}")
    run = subprocess.run([bench, f"+test={test}", f"+seed={arguments.seed}",
                          "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, f"run.{test}.log"), "w") as log:
        log.write(run.stdout)
    macros = {}
    watched = {}
    events = [line for line in run.stdout.splitlines() if line.startswith("sram enable: event")]
    for line in events[:10]:
        progress(f"{test}: {line[len('sram enable: event '):]}")
    for line in run.stdout.splitlines():
        match = MACRO.match(line)
        if match:
            macros[match.group(1)] = int(match.group(2))
            continue
        match = BANK.match(line)
        if match:
            kind, parent, _, index = match.group(1), match.group(2), match.group(3), int(match.group(4))
            if kind == "bank":
                sram = f"{parent}.g_bank[{index}].u_bank.u_sram"
            else:
                sram = f"{parent}.{('u_even', 'u_odd')[index]}"
            watched[sram] = dict(zip(FIELDS, (int(value or 0) for value in match.groups()[4:])))
        elif line.startswith("BENCH") or line.startswith("FIGURE cycles"):
            progress(f"{test}: {line}")
    if not any(line.startswith(("BENCH PASS", "BENCH FAIL")) for line in run.stdout.splitlines()):
        failures.append(f"{test}: the bench did not reach its end (exit {run.returncode})")
        progress(failures[-1])
        continue

    # Every macro must be watched, and both counts of its enables must agree
    if len(macros) != arguments.srams:
        failures.append(f"{test}: {len(macros)} macros found, {arguments.srams} expected")
    for sram in sorted(set(macros) | set(watched)):
        if sram not in watched:
            failures.append(f"{test}: {sram} has no monitor")
        elif sram not in macros:
            failures.append(f"{test}: monitor of {sram} matches no macro")
        elif macros[sram] != watched[sram]["enabled"] + watched[sram]["before_reset"]:
            failures.append(f"{test}: {sram} enabled {macros[sram]} cycles, monitor saw "
                            f"{watched[sram]['enabled']} + {watched[sram]['before_reset']} before the first reset")
        else:
            totals[sram].update(watched[sram])
    test_sum = collections.Counter()
    for counts in watched.values():
        test_sum.update(counts)
    progress(f"{test}: {len(watched)} macros, {test_sum['enabled']} enabled cycles, {test_sum['writes']} writes, "
             f"{test_sum['used']} used reads, {test_sum['superseded']} reads superseded by a pending write, "
             f"{test_sum['unconsumed']} reads nobody took, {test_sum['discarded']} reads discarded by a reset, "
             f"{test_sum['before_reset']} enables before the first reset left out")
    if test_sum["superseded"]:
        progress(f"{test}: superseded reads taken by a probe {test_sum['superseded_probe']}, by an insert merge "
                 f"{test_sum['superseded_insert']}, by a sweep merge {test_sum['superseded_sweep']}")

# Report each macro over all tests
wasted_total = 0
enabled_total = 0
progress(f"per macro over {', '.join(arguments.tests)}: enabled, writes, used reads, discarded by a reset, "
         "wasted (superseded + unconsumed)")
for sram in sorted(totals):
    counts = totals[sram]
    wasted = counts["superseded"] + counts["unconsumed"]
    reads = counts["enabled"] - counts["writes"]
    sorted_reads = counts["used"] + wasted + counts["discarded"] + counts["open"]
    if reads != sorted_reads:
        failures.append(f"{sram}: {reads} reads but {sorted_reads} sorted")
    short = re.sub(r"^[^.]+\.dut\.", "", sram)
    progress(f"  {short:34s} {counts['enabled']:8d} {counts['writes']:8d} {counts['used']:8d} {counts['discarded']:4d} {wasted:6d}"
             f" ({counts['superseded']} + {counts['unconsumed']})")
    wasted_total += wasted
    enabled_total += counts["enabled"]
    if wasted:
        failures.append(f"{short}: {wasted} wasted enabled cycles")
if enabled_total:
    progress(f"all macros: {wasted_total} of {enabled_total} enabled cycles wasted ({100.0 * wasted_total / enabled_total:.3f} %)")
else:
    failures.append("no enabled cycle was seen")

for failure in failures[:40]:
    progress(f"miss: {failure}")
if len(failures) > 40:
    progress(f"miss: {len(failures) - 40} more")
if failures:
    fail(f"{len(failures)} misses")
print(f"PASS {LABEL}", flush=True)
