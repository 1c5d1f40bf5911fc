#!/usr/bin/env python3
"""IR drop loads, maps and limits"""

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np


def fail(message):
    print(f"FAIL ir: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


# Load of one level

def write_load(args):
    lines = [f"activity {args.activity}"]
    if args.power_json:
        power = json.loads(read_text(args.power_json))
        try:
            figures = power[args.load][args.level]
            cells_mw = float(figures["total_mw"])
            sram_mw = float(figures["sram_mw"])
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{args.power_json} has no {args.load} load of {args.level} with total_mw and sram_mw ({error})")
        lines += ["source bench", f"cells_mw {cells_mw}", f"sram_mw {sram_mw}"]
        print(f"ir: {args.level} full load from {args.power_json}: cells {cells_mw:.3f} mW, SRAMs {sram_mw:.3f} mW")
    else:
        lines += ["source estimate", "cells_mw estimate", "sram_mw estimate"]
        print(f"ir: {args.level} full load estimated: cells at activity {args.activity}, SRAMs at their stated power")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


# Solver results

def read_voltages(path, net, supply):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines()))
    if not rows:
        fail(f"{path} holds no node")
    x = np.array([float(row["X location"]) for row in rows])
    y = np.array([float(row["Y location"]) for row in rows])
    volts = np.array([float(row["Voltage"]) for row in rows])
    drop = supply - volts if net == "VDD" else volts
    names = [row["Instance"] for row in rows]
    return x, y, drop, names


def check_log(path):
    faults = []
    for line in read_text(path).splitlines():
        if re.search(r"\[(WARNING|ERROR) PSM-|^Error|^FAIL", line):
            faults.append(line.strip())
    return faults


def read_layout(path):
    layout = {"blocks": [], "sources": {"VDD": [], "VSS": []}}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[0] == "die":
            layout["die"] = [float(value) for value in fields[1:5]]
        elif fields[0] == "block":
            layout["blocks"].append([float(value) for value in fields[1:5]])
        elif fields[0] == "source":
            layout["sources"][fields[1]].append([float(value) for value in fields[2:6]])
    if "die" not in layout:
        fail(f"{path} has no die")
    return layout


# Pictures

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "m": "000000111111101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", "l": "010010010010011", "i": "010000010010010", "t": "010111010010011",
}

COLOURS = np.array([[48, 18, 59], [70, 107, 227], [40, 188, 235], [50, 241, 152], [164, 252, 60],
                    [239, 205, 58], [251, 128, 34], [210, 48, 5], [122, 4, 3]], dtype=float)


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, left, top, scale=3, ink=(255, 255, 255)):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for bit, on in enumerate(glyph):
            if on == "1":
                row, column = divmod(bit, 3)
                y0 = top + row * scale
                x0 = left + (index * 4 + column) * scale
                image[y0:y0 + scale, x0:x0 + scale] = ink


def draw_box(image, box, to_pixel, ink):
    (x0, y0), (x1, y1) = to_pixel(box[0], box[1]), to_pixel(box[2], box[3])
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    image[y0:y1 + 1, [x0, x1]] = ink
    image[[y0, y1], x0:x1 + 1] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw_map(path, net, x, y, drop, layout, scale_mv, limit_mv, worst, width_px, spot_um):
    die = layout["die"]
    pixels_per_um = width_px / (die[2] - die[0])
    width = int(round((die[2] - die[0]) * pixels_per_um))
    height = int(round((die[3] - die[1]) * pixels_per_um))
    margin = 12
    bar = 150
    image = np.full((height + 2 * margin, width + 2 * margin + bar, 3), 24, dtype=np.uint8)

    def to_pixel(px, py):
        column = margin + int(round((px - die[0]) * pixels_per_um))
        row = margin + height - 1 - int(round((py - die[1]) * pixels_per_um))
        return min(max(column, margin), margin + width - 1), min(max(row, margin), margin + height - 1)

    # Paint each node as a spot, the worst drop winning where spots meet
    field = np.full((height, width), -1.0)
    radius = max(1, int(round(spot_um * pixels_per_um / 2)))
    columns = np.clip(np.round((x - die[0]) * pixels_per_um).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - np.round((y - die[1]) * pixels_per_um).astype(int), 0, height - 1)
    order = np.argsort(drop)
    for offset_row in range(-radius, radius + 1):
        for offset_column in range(-radius, radius + 1):
            spot_rows = np.clip(rows[order] + offset_row, 0, height - 1)
            spot_columns = np.clip(columns[order] + offset_column, 0, width - 1)
            np.maximum.at(field, (spot_rows, spot_columns), drop[order])
    covered = field >= 0
    plot = image[margin:margin + height, margin:margin + width]
    plot[~covered] = (60, 60, 60)
    plot[covered] = colour(field[covered] / scale_mv)

    # Outline the die, blocks and sources, and ring the worst node
    draw_box(image, die, to_pixel, (255, 255, 255))
    for box in layout["blocks"]:
        draw_box(image, box, to_pixel, (200, 200, 200))
    for box in layout["sources"][net]:
        draw_box(image, box, to_pixel, (255, 255, 255))
    worst_column, worst_row = to_pixel(worst[0], worst[1])
    for ring in (7, 8):
        image[worst_row - ring:worst_row + ring + 1, [worst_column - ring, worst_column + ring]] = (255, 255, 255)
        image[[worst_row - ring, worst_row + ring], worst_column - ring:worst_column + ring + 1] = (255, 255, 255)

    # Draw the scale, with the level's limit marked
    left = width + 2 * margin + 20
    top = margin + 50
    span = height - 90
    image[top:top + span, left:left + 30] = colour(np.linspace(1.0, 0.0, span))[:, None, :]
    draw_text(image, net, left, margin)
    draw_text(image, f"{scale_mv:.1f}mV", left, top - 20)
    draw_text(image, "0mV", left, top + span + 6)
    limit_row = top + int(round((1.0 - min(limit_mv / scale_mv, 1.0)) * (span - 1)))
    image[limit_row - 1:limit_row + 2, left - 6:left + 36] = (255, 255, 255)
    draw_text(image, "limit", left + 40, limit_row - 7)
    write_png(path, image)


# Report per level and rail, and the sum against the limit

def report(args):
    supply = args.supply
    limits = {}
    for level, path in (("top", args.top_limits), ("partition", args.partition_limits)):
        data = tomllib.loads(read_text(path))
        try:
            limits[level] = float(data["limits"]["ir_drop_pct"])
        except KeyError:
            fail(f"{path} has no [limits] ir_drop_pct")
    total_limit = (limits["top"] + limits["partition"]) * args.load_scale

    faults = []
    for log in args.logs:
        faults += [f"{log}: {line}" for line in check_log(log)]

    sources = set()
    for name in (args.top, args.partition):
        for line in read_text(Path(args.work) / f"{name}.load").splitlines():
            if line.startswith("source "):
                sources.add(line.split()[1])
    source = "bench activity" if sources == {"bench"} else "estimated power, not the bench's"

    results = {}
    for level, name in (("top", args.top), ("partition", args.partition)):
        spot_um = args.spot_um[0] if level == "top" else args.spot_um[1]
        layout = read_layout(Path(args.work) / f"{name}.layout.tsv")
        for net in ("VDD", "VSS"):
            x, y, drop, names = read_voltages(Path(args.work) / f"{name}.{net}.csv", net, supply)
            worst = int(np.argmax(drop))
            drop_mv = drop[worst] * 1e3
            results[level, net] = {"mv": drop_mv, "pct": drop[worst] / supply * 100, "x": x[worst], "y": y[worst],
                                   "node": names[worst], "nodes": len(drop)}
            limit_mv = limits[level] * args.load_scale / 100 * supply * 1e3
            scale_mv = max(drop_mv, limit_mv)
            for folder in args.pictures:
                Path(folder).mkdir(parents=True, exist_ok=True)
                draw_map(Path(folder) / f"ir_{name}{args.picture_suffix}_{net}.png", net, x, y, drop * 1e3, layout, scale_mv, limit_mv,
                         (x[worst], y[worst]), args.width, spot_um)
            print(f"ir: {name} {net}: {len(drop)} nodes, worst {drop_mv:.2f} mV at ({x[worst]:.2f}, {y[worst]:.2f}) um,"
                  f" {names[worst]}")

    print()
    print(f"Static IR drop at {args.load_scale:.2f} times full load, {supply:.2f} V supply ({source})")
    print(f"{'rail':<5} {'level':<10} {'worst mV':>9} {'worst %':>8} {'x um':>8} {'y um':>8} {'limit %':>8}"
          f" {'share at 1x %':>14}  result")
    failed = list(faults)
    for net in ("VDD", "VSS"):
        for level, name in (("top", args.top), ("partition", args.partition)):
            result = results[level, net]
            limit = limits[level] * args.load_scale
            verdict = "PASS" if result["pct"] <= limit else "FAIL"
            if verdict == "FAIL":
                failed.append(f"{name} {net} drop {result['pct']:.3f} % over {limit:.3f} %")
            print(f"{net:<5} {name:<10} {result['mv']:>9.2f} {result['pct']:>8.3f} {result['x']:>8.2f} {result['y']:>8.2f}"
                  f" {limit:>8.3f} {limits[level]:>14.2f}  {verdict}")
        total = results["top", net]["pct"] + results["partition", net]["pct"]
        total_mv = results["top", net]["mv"] + results["partition", net]["mv"]
        verdict = "PASS" if total <= total_limit else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{net} sum {total:.3f} % over {total_limit:.3f} %")
        print(f"{net:<5} {'sum':<10} {total_mv:>9.2f} {total:>8.3f} {'':>8} {'':>8} {total_limit:>8.3f}"
              f" {limits['top'] + limits['partition']:>14.2f}  {verdict}")
    print()
    for line in failed:
        print(f"FAIL ir: {line}")
    if failed:
        sys.exit(1)
    print("PASS ir maps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    load = commands.add_parser("load", help="write a level's full load for the solver")
    load.add_argument("--level", required=True)
    load.add_argument("--load", default="full")
    load.add_argument("--power-json", default="")
    load.add_argument("--activity", type=float, required=True)
    load.add_argument("--out", required=True)

    maps = commands.add_parser("report", help="draw the maps and judge the drops")
    maps.add_argument("--work", required=True)
    maps.add_argument("--top", required=True)
    maps.add_argument("--partition", required=True)
    maps.add_argument("--top-limits", required=True)
    maps.add_argument("--partition-limits", required=True)
    maps.add_argument("--supply", type=float, required=True)
    maps.add_argument("--load-scale", type=float, required=True)
    maps.add_argument("--logs", nargs="+", required=True)
    maps.add_argument("--pictures", nargs="*", default=[])
    maps.add_argument("--picture-suffix", default="", help="added to the level in each picture's name")
    maps.add_argument("--width", type=int, default=900, help="map width in pixels")
    maps.add_argument("--spot-um", type=float, nargs=2, default=[5.4, 1.0], help="spot size of a node, top and partition")

    args = parser.parse_args()
    if args.command == "load":
        write_load(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
