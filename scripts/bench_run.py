#!/usr/bin/env python3
# Testbench runs on a chosen set of sources

import argparse
import os
import subprocess
import sys

import bench_build

LABEL = "bench"

parser = argparse.ArgumentParser()
parser.add_argument("--sources", nargs="+", help="RTL, models and bench sources")
parser.add_argument("--library", nargs="*", default=[], help="cell models read as a library")
parser.add_argument("--top", default="rve_tb")
parser.add_argument("--tests", nargs="+", default=["workload"], help="plusargs of each run, such as 'drain +then=flood'")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--build-only", action="store_true", help="build the bench and run no test")
parser.add_argument("--binary", help="run the tests on a bench built before, in place of --sources")
arguments = parser.parse_args()
if bool(arguments.sources) == bool(arguments.binary):
    parser.error("give either --sources or --binary")
if arguments.build_only and arguments.binary:
    parser.error("--build-only needs --sources")


def progress(message):
    print(f"{LABEL}: {message}", flush=True)


def fail(message):
    print(f"FAIL {LABEL}: {message}", flush=True)
    sys.exit(1)


# Build the bench as the sign-off command does, or take one built before
os.makedirs(arguments.work, exist_ok=True)
if arguments.binary:
    if not os.access(arguments.binary, os.X_OK):
        fail(f"no bench at {arguments.binary}")
    bench = arguments.binary
    progress(f"running the bench built in {os.path.dirname(arguments.binary)}")
else:
    bench = bench_build.build(arguments.sources, arguments.library, arguments.top, arguments.work, arguments.threads,
                                progress, fail, "")
if arguments.build_only:
    print(f"PASS {LABEL}: built {bench}", flush=True)
    sys.exit(0)

# Run each test and keep its verdict
failures = []
for test in arguments.tests:
    words = test.split()
    name = "_".join(word.lstrip("+").replace("=", "-") for word in words)
    progress(f"running +test={test}")
    run = subprocess.run([bench, f"+test={words[0]}", *words[1:], f"+seed={arguments.seed}",
                          "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, f"run.{name}.log"), "w") as log:
        log.write(run.stdout)
    lines = run.stdout.splitlines()
    errors = [line for line in lines if line.startswith("BENCH FAIL")]
    for line in errors[:10]:
        progress(f"{test}: {line}")
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if not verdicts:
        failures.append(f"{test}: no verdict (exit {run.returncode})")
    elif errors or run.returncode != 0:
        failures.append(f"{test}: {verdicts[-1]}")
    else:
        progress(f"{test}: BENCH PASS")

for failure in failures:
    progress(f"miss: {failure}")
if failures:
    fail(f"{len(failures)} of {len(arguments.tests)} runs failed")
print(f"PASS {LABEL}", flush=True)
