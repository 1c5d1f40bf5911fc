#!/usr/bin/env python3
"""Hash cross-check of the reference model"""

import argparse
import os
import random
import re
import subprocess
import sys

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def mix(x):
    x = (x + 0x9E3779B9) & MASK32
    x = ((x ^ (x >> 16)) * 0x85EBCA6B) & MASK32
    x = ((x ^ (x >> 13)) * 0xC2B2AE35) & MASK32
    return x ^ (x >> 16)


def row(partition, bit):
    base = 32 * partition + 2 * bit
    return (mix(base + 1) << 32) | mix(base)


def fold(key):
    value = 0
    for chunk in range(5):
        value ^= (key >> (64 * chunk)) & MASK64
    return value ^ ((key >> 320) & 0xFFF)


def index(key, partition, seed):
    folded = fold(key) ^ ((seed << 32) | seed)
    result = 0
    for bit in range(13):
        result |= (bin(row(partition, bit) & folded).count("1") & 1) << bit
    return result


def make_cases(count, seed):
    rng = random.Random(seed)
    cases = []
    for number in range(count):
        key = rng.getrandbits(332)
        if number == 0:
            key = 0
        seeds = [0, 0, 0, 0] if number < 2 else [rng.getrandbits(32) for _ in range(4)]
        cases.append((key, seeds))
    return cases


def write_program(path, cases):
    lines = ["module hash_check;", "  initial begin", "    automatic rve_model model = new();"]
    for key, seeds in cases:
        lines.append("    model.seed = '{32'h%08x, 32'h%08x, 32'h%08x, 32'h%08x};" % tuple(seeds))
        lines.append("    model.print_indices(332'h%083x);" % key)
    lines += ["    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=64)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected index to see the check fail")
    parser.add_argument("--build", default="build/tb/hash_check")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    build = os.path.join(root, args.build)
    os.makedirs(build, exist_ok=True)

    # Compute the expected indices
    cases = make_cases(args.count, 1)
    expected = [[index(key, p, seeds[p]) for p in range(4)] for key, seeds in cases]
    if args.corrupt:
        expected[3][2] ^= 1
    print(f"computed {len(cases)} keys in Python")

    # Build and run the model
    program = os.path.join(build, "hash_check.sv")
    write_program(program, cases)
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "--top-module", "hash_check",
               "-Mdir", os.path.join(build, "obj"), "-o", "hash_check",
               os.path.join(root, "model", "rve_model.sv"), program]
    print("building the model")
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    output = subprocess.run([os.path.join(build, "obj", "hash_check")], check=True,
                            capture_output=True, text=True).stdout
    found = [[int(value) for value in match] for match in
             re.findall(r"^INDEX (\d+) (\d+) (\d+) (\d+)$", output, re.M)]

    # Compare every index
    if len(found) != len(expected):
        print(f"FAIL: model printed {len(found)} results for {len(expected)} keys")
        return 1
    errors = 0
    for number, (want, got) in enumerate(zip(expected, found)):
        if want != got:
            errors += 1
            print(f"FAIL: key {number}: Python {want}, model {got}")
    if errors:
        print(f"FAIL: {errors} of {len(expected)} keys differ")
        return 1
    print(f"PASS: {len(expected)} keys, four indices each, agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
