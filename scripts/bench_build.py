# Testbench build shared by the bench scripts

import os
import subprocess


# Build the bench as the sign-off command does, and return its binary
def build(sources, library, top, work, threads, progress, fail, what=""):
    for path in sources + library:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(work, exist_ok=True)
    folder = os.path.join(work, "obj")
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "-O1",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--top-module", top, "-Mdir", folder, "-o", "bench",
    ] + sources + [arg for path in library for arg in ("-v", path)]
    progress(f"building {top}{what} in {folder}")
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log_path) as log:
            print("".join(line for line in log if "%Error" in line)[:3000], end="")
        fail(f"the bench did not build (log in {log_path})")
    return os.path.join(folder, "bench")
