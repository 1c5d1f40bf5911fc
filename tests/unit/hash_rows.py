#!/usr/bin/env python3
"""Hash rows of the four partitions and test vectors for the hash unit.

Without arguments it prints the 52 rows and checks that they are linearly
independent over GF(2). With --vectors it also writes stimulus and expected
indices for the testbench tb_rve_hash.sv.
"""

import argparse
import random
import sys

MASK = 0xFFFFFFFF
PARTITIONS = 4
INDEX_BITS = 13


def mix(value):
    x = (value + 0x9E3779B9) & MASK
    x = ((x ^ (x >> 16)) * 0x85EBCA6B) & MASK
    x = ((x ^ (x >> 13)) * 0xC2B2AE35) & MASK
    return x ^ (x >> 16)


def row(partition, bit):
    base = 32 * partition + 2 * bit
    return (mix(base + 1) << 32) | mix(base)


def fold(key):
    result = 0
    for chunk in range(5):
        result ^= (key >> (64 * chunk)) & ((1 << 64) - 1)
    return result ^ ((key >> 320) & 0xFFF)


def index(partition, key, seed):
    seeded = fold(key) ^ ((seed << 32) | seed)
    value = 0
    for bit in range(INDEX_BITS):
        parity = bin(row(partition, bit) & seeded).count("1") & 1
        value |= parity << bit
    return value


def rank(rows):
    """Rank over GF(2) by elimination on the highest set bit."""
    basis = {}
    for value in rows:
        while value:
            top = value.bit_length() - 1
            if top not in basis:
                basis[top] = value
                break
            value ^= basis[top]
    return len(basis)


def write_vectors(path, count, seed):
    generator = random.Random(seed)
    cases = []

    # Read every row bit out through a key whose fold has one bit set
    for position in range(64):
        cases.append((1 << position, [0] * PARTITIONS))

    # Draw random keys and seeds
    for _ in range(count):
        key = generator.getrandbits(332)
        seeds = [generator.getrandbits(32) for _ in range(PARTITIONS)]
        cases.append((key, seeds))

    with open(path, "w") as out:
        for key, seeds in cases:
            seed_word = 0
            index_word = 0
            for partition in range(PARTITIONS):
                seed_word |= seeds[partition] << (32 * partition)
                index_word |= index(partition, key, seeds[partition]) << (16 * partition)
            out.write(f"{key:084x}{seed_word:032x}{index_word:016x}\n")
    return len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vectors", help="write test vectors to this file")
    parser.add_argument("--count", type=int, default=400, help="random vectors")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    args = parser.parse_args()

    # Print the rows
    rows = []
    for partition in range(PARTITIONS):
        for bit in range(INDEX_BITS):
            value = row(partition, bit)
            rows.append(value)
            print(f"row({partition},{bit:2d}) = 64'h{value:016x}  weight {bin(value).count('1')}")

    # Check independence
    found = rank(rows)
    print(f"rank {found} of {len(rows)}")
    if found != len(rows):
        print("FAIL hash_rows: rows are linearly dependent")
        return 1

    # Write the vectors
    if args.vectors:
        written = write_vectors(args.vectors, args.count, args.seed)
        print(f"wrote {written} vectors to {args.vectors}")
    print("PASS hash_rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
