#!/usr/bin/env python3
# Standard-cell power per load

import argparse
import json
import re
import sys
from pathlib import Path

import netlist

LABEL = "power"
SRAM_CELL = "fakeram_256x64"
SRAM_ENABLE_PIN = "ce_in"
GROUPS = ("Sequential", "Combinational", "Clock")


def fail(message):
    # Print to stderr, because make reads the figure command's output as a number
    print(f"FAIL {LABEL}: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    netlist.progress(LABEL, message)


def read_text(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path).read_text()


# SAIF reading and writing

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def saif_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Return (duration, {scope: {net: [T0, T1, TX, TC]}}) of a net-level SAIF file."""
    tokens = SAIF_TOKEN.findall(read_text(path))
    position = 0
    header = {}
    scopes = {}

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def words():
        found = []
        while True:
            token = take()
            if token == ")":
                return found
            if token == "(":
                fail(f"{path}: unexpected group")
            found.append(token)

    def skip_group():
        depth = 1
        while depth:
            depth += {"(": 1, ")": -1}.get(take(), 0)

    def net_group(scope):
        nets = scopes.setdefault(scope, {})
        while take() == "(":
            net = saif_name(take())
            values = {}
            while take() == "(":
                field = take()
                values[field] = int(float(words()[0]))
            if not {"T0", "T1", "TC"} <= values.keys():
                fail(f"{path}: net {net} lacks T0, T1 or TC")
            nets[net] = [values["T0"], values["T1"], values.get("TX", 0), values["TC"]]

    def instance_group(scope):
        while take() == "(":
            keyword = take()
            if keyword == "INSTANCE":
                name = saif_name(take())
                inner = f"{scope}/{name}" if scope else name
                scopes.setdefault(inner, {})
                instance_group(inner)
            elif keyword == "NET":
                net_group(scope)
            else:
                skip_group()

    if take() != "(" or take() != "SAIFILE":
        fail(f"{path}: not a SAIF file")
    while take() == "(":
        keyword = take()
        if keyword in ("DURATION", "TIMESCALE"):
            header[keyword] = "".join(words())
        elif keyword == "INSTANCE":
            name = saif_name(take())
            scopes.setdefault(name, {})
            instance_group(name)
        else:
            skip_group()
    duration = int(float(header.get("DURATION", "0")))
    if duration <= 0:
        fail(f"{path}: no positive DURATION")
    if header.get("TIMESCALE") != "1ps":
        fail(f"{path}: timescale {header.get('TIMESCALE')}, not 1 ps")
    return duration, scopes


def write_saif(path, duration, scopes):
    """Write {scope: {name: values}} as nested instances; a name holding '/' is a pin of a cell of the scope."""
    tree = {}
    for scope in scopes:
        node = tree
        for part in scope.split("/"):
            node = node.setdefault(part, {})

    def entry(name, values):
        t0, t1, tx, tc = values
        return f"({saif_escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"

    def instance(name, scope, children):
        lines = [f"(INSTANCE {saif_escape(name)}"]
        entries = scopes.get(scope, {})
        nets = [entry(net, values) for net, values in entries.items() if "/" not in net]
        if nets:
            lines += ["(NET"] + nets + [")"]
        cells = {}
        for name, values in entries.items():
            if "/" in name:
                cell, pin = name.rsplit("/", 1)
                cells.setdefault(cell, []).append(entry(pin, values))
        for cell, pins in cells.items():
            lines += [f"(INSTANCE {saif_escape(cell)}", "(NET"] + pins + [")", ")"]
        for child, grandchildren in children.items():
            lines += instance(child, f"{scope}/{child}", grandchildren)
        return lines + [")"]

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]
    for name, children in tree.items():
        lines += instance(name, name, children)
    lines.append(")")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


# Commands

def command_netlists(arguments):
    """Copy each netlist for simulation: thresholds mapped onto the modelled cells, cells without pins left out."""
    suffix = re.compile(arguments.threshold_suffix)
    empty = re.compile(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;\s*$")
    for item in arguments.netlist:
        name, _, path = item.partition("=")
        dropped = 0
        lines = []
        for line in read_text(path).splitlines():
            if empty.match(line):
                dropped += 1
                continue
            lines.append(suffix.sub(arguments.model_suffix, line))
        target = Path(arguments.out) / f"{name}.v"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(lines) + "\n")
        progress(f"{name}: {target} written, {dropped} cells without pins (fill, decap, taps) left out")


def bench_figures(path):
    """Return the FIGURE lines of a bench log, after checking that the run ended with BENCH PASS."""
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        last = lines[-1] if lines else "nothing"
        fail(f"{path}: the run did not end with BENCH PASS (last line: {last})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def command_figure(arguments):
    figures = bench_figures(arguments.log)
    if arguments.name not in figures:
        fail(f"{arguments.log}: no FIGURE {arguments.name}")
    print(int(round(float(figures[arguments.name]) * 1000)))


def command_window(arguments):
    """Take the activity of the later file off the earlier one, leaving the window between their start times."""
    figures = [bench_figures(log) for log in arguments.logs]
    for log, other in zip(arguments.logs[1:], figures[1:]):
        if other != figures[0]:
            fail(f"{log} prints other figures than {arguments.logs[0]}, so the runs differ")
    start_duration, start_scopes = read_saif(arguments.start)
    end_duration, end_scopes = read_saif(arguments.end)
    duration = start_duration - end_duration
    if duration <= 0:
        fail(f"{arguments.start} does not start before {arguments.end}")
    window = {}
    for scope, nets in start_scopes.items():
        later = end_scopes.get(scope, {})
        if set(later) != set(nets):
            fail(f"scope {scope}: the two files name different nets")
        window[scope] = {}
        for net, values in nets.items():
            difference = [a - b for a, b in zip(values, later[net])]
            if min(difference) < 0 or sum(difference[:3]) != duration:
                fail(f"{scope}/{net}: activity {values} and {later[net]} do not nest")
            window[scope][net] = difference
    write_saif(arguments.out, duration, window)
    nets = sum(len(nets) for nets in window.values())
    toggles = sum(values[3] for nets in window.values() for values in nets.values())
    progress(f"window {arguments.out}: {duration} ps, {nets} nets, {toggles} toggles")


def unknown_share(groups):
    """Share of the nets' time at X, over every net of the given groups."""
    unknown = sum(values[2] for nets in groups for values in nets.values())
    known = sum(values[0] + values[1] for nets in groups for values in nets.values())
    return unknown / max(unknown + known, 1)


def pin_activity(module, nets, duration, prefix):
    """Give every pin of every cell of a level its net's activity; return (entries, counts, sram enables)."""
    entries = {}
    counts = {"pins": 0, "constant": 0, "missing": 0}
    missing = []

    def activity(net):
        if net.startswith("1'b"):
            counts["constant"] += 1
            high = net == "1'b1"
            return [0 if high else duration, duration if high else 0, 0, 0]
        for name in (net, module.find(net)):
            if name in nets:
                return nets[name]
        counts["missing"] += 1
        missing.append(net)
        return None

    for port in module.ports:
        for bit in module.bits(port):
            values = activity(bit)
            counts["pins"] += 1
            if values is not None:
                entries[bit] = values
    enables = []
    for instance, cell, pins in module.instances:
        if "/" in instance:
            fail(f"{prefix}: instance {instance} holds '/', which the SAIF reader takes as a level")
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                values = activity(net)
                counts["pins"] += 1
                if values is not None:
                    entries[f"{instance}/{name}"] = values
                if cell == SRAM_CELL and name == SRAM_ENABLE_PIN:
                    if values is None:
                        fail(f"{prefix}: no activity on the enable of {instance}")
                    enables.append((instance, values))
    return entries, counts, enables, missing[:10]


def command_pins(arguments):
    """Write one pin-level activity file for each instance of each level, and count each SRAM's enabled cycles."""
    duration, scopes = read_saif(arguments.window)
    period = int(round(arguments.period_ns * 1000))
    cycles = duration / period
    summary = {"window": arguments.window, "duration_ps": duration, "cycles": cycles, "scopes": {}}
    summary["unknown_share"] = unknown_share(scopes.values())
    levels = {}
    for item in arguments.level:
        name, _, path = item.partition("=")
        progress(f"reading {path}")
        try:
            levels[name] = netlist.read_netlist(path)
        except netlist.NetlistError as error:
            fail(str(error))
    for item in arguments.scope:
        label, level, scope = item.split("=")
        if scope not in scopes:
            fail(f"{arguments.window} has no scope {scope}")
        entries, counts, enables, missing = pin_activity(levels[level], scopes[scope], duration, label)
        target = Path(arguments.out) / f"{label}.saif"
        write_saif(target, duration, {scope: entries})
        srams = []
        for instance, (t0, t1, tx, tc) in enables:
            if tx:
                fail(f"{label}: the enable of {instance} is unknown for {tx} ps of the window")
            srams.append({"instance": instance, "enabled_cycles": round(t1 / period), "cycles": round(cycles)})
        clock = scopes[scope].get(arguments.clock_port)
        if clock is None:
            fail(f"{label}: no activity on the clock port {arguments.clock_port}")
        clock_period = 2 * duration / clock[3] if clock[3] else arguments.stopped_period_ps
        (Path(arguments.out) / f"{label}.clock_period").write_text(f"{clock_period:.3f}\n")
        summary["scopes"][label] = {"level": level, "scope": scope, "activity": str(target), "srams": srams,
                                    "unknown_share": unknown_share([scopes[scope]]),
                                    "clock_toggles_per_cycle": clock[3] / cycles, "clock_period_ps": clock_period,
                                    "missing_examples": missing, **counts}
        share = 100.0 * (counts["pins"] - counts["missing"]) / max(counts["pins"], 1)
        progress(f"{label}: {counts['pins']} pins, {share:.1f} % with activity, clock at {clock[3] / cycles / 2:.3f} "
                 f"of its rate, {len(srams)} SRAMs, enabled {sum(s['enabled_cycles'] for s in srams)} of "
                 f"{len(srams) * round(cycles)} SRAM cycles, nets at X for "
                 f"{100 * summary['scopes'][label]['unknown_share']:.2f} % of their time")
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    (Path(arguments.out) / "activity.json").write_text(json.dumps(summary, indent=1) + "\n")


# Summary

def read_annotation(path):
    counts = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{path}: no count of unannotated pins")
    return counts


def read_groups(path):
    try:
        report = json.loads(read_text(path))
        figures = {}
        for group in GROUPS + ("Macro", "Pad", "Total"):
            figures[group] = {kind: 1e3 * float(report[group][kind]) for kind in ("internal", "switching", "leakage", "total")}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: unreadable power report ({error})")
    return figures


def cell_power(groups):
    """Standard-cell power in mW: every group but macros and pads, with the clock network's share."""
    figures = {kind: sum(groups[group][kind] for group in GROUPS) for kind in ("internal", "switching", "leakage")}
    figures["clock"] = groups["Clock"]["total"]
    figures["total"] = figures["internal"] + figures["switching"] + figures["leakage"]
    return figures


def sram_power(srams, enabled_mw, disabled_mw):
    total = 0.0
    for sram in srams:
        on = sram["enabled_cycles"] / sram["cycles"]
        total += enabled_mw * on + disabled_mw * (1.0 - on)
    return total


def add(figures):
    keys = ("internal", "switching", "leakage", "clock", "total", "sram")
    return {key: sum(figure[key] for figure in figures) for key in keys}


def command_summary(arguments):
    limits = {"quarter": arguments.quarter_limit, "idle": arguments.idle_limit}
    results = {}
    annotation = {}
    methods = {}
    for item in arguments.load:
        load, _, folder = item.partition("=")
        activity = json.loads(read_text(Path(folder) / "activity" / "activity.json"))
        try:
            methods[load] = {"window": activity["window"], "cycles": activity["cycles"],
                             "unknown_share": activity["unknown_share"],
                             "unknown_share_per_level": {label: scope["unknown_share"]
                                                         for label, scope in activity["scopes"].items()}}
        except KeyError as error:
            fail(f"{folder}: activity.json lacks {error}, so the time at X is not known")
        levels = {}
        for label, scope in activity["scopes"].items():
            report = Path(folder) / "report" / label
            counts = read_annotation(f"{report}.annotation.txt")
            total = sum(counts.values())
            share = 100.0 * (total - counts["unannotated"]) / max(total, 1)
            annotation[f"{load}/{label}"] = share
            if share < arguments.min_annotated:
                fail(f"{load} load, {label}: {share:.1f} % of pins annotated, below {arguments.min_annotated} %")
            figures = cell_power(read_groups(f"{report}.json"))
            figures["sram"] = sram_power(scope["srams"], arguments.sram_enabled_mw, arguments.sram_disabled_mw)
            figures["srams"] = len(scope["srams"])
            figures["sram_enabled_share"] = (sum(s["enabled_cycles"] for s in scope["srams"])
                                             / max(sum(s["cycles"] for s in scope["srams"]), 1))
            figures["annotated_pct"] = share
            levels[label] = figures
        partitions = [label for label in levels if label != arguments.top_label]
        if arguments.top_label not in levels or len(partitions) != arguments.partitions:
            fail(f"{load} load: expected {arguments.top_label} and {arguments.partitions} partitions, got {sorted(levels)}")
        levels["partitions"] = add([levels[label] for label in partitions])
        levels["block"] = add([levels[arguments.top_label], levels["partitions"]])
        busiest = max(partitions, key=lambda label: levels[label]["total"])
        levels["rve_slice"] = dict(levels[busiest], instance=busiest)
        levels["rve_top"] = levels[arguments.top_label]
        results[load] = levels
    for load in ("full",) + tuple(limits):
        if load not in results:
            fail(f"no {load} load given")

    # Table per load and level
    rows = [arguments.top_label] + [label for label in results["full"] if label.startswith("u_slice")] + ["partitions", "block"]
    print(f"power: standard cells in mW at the typical corner, SRAMs at {arguments.sram_enabled_mw} mW enabled and "
          f"{arguments.sram_disabled_mw} mW disabled")
    header = f"{'load':8} {'level':11} {'internal':>9} {'switching':>9} {'leakage':>8} {'clock':>8} {'total':>8} {'SRAM':>8}"
    print(header)
    for load in results:
        for label in rows:
            figure = results[load][label]
            print(f"{load:8} {label:11} {figure['internal']:9.3f} {figure['switching']:9.3f} {figure['leakage']:8.3f} "
                  f"{figure['clock']:8.3f} {figure['total']:8.3f} {figure['sram']:8.3f}")
    low = min(annotation.values())
    print(f"power: {low:.1f} % to {max(annotation.values()):.1f} % of pins annotated from the bench")

    # Time at X per load, which counts no toggles; the limit holds for every level instance
    verdicts = []
    start = f"random values from seed {arguments.start_seed}" if arguments.start_seed else "X"
    print(f"power: registers that no reset reaches start at {start}")
    for load, method in methods.items():
        per_level = method["unknown_share_per_level"]
        worst = max(per_level, key=per_level.get)
        verdict = "PASS" if per_level[worst] <= arguments.max_unknown else "FAIL"
        verdicts.append(verdict)
        print(f"{verdict} power unknown {load}: nets at X for {100 * method['unknown_share']:.2f} % of their time in "
              f"{method['cycles']:.0f} cycles, {100 * per_level[worst]:.2f} % in {worst}, "
              f"limit {100 * arguments.max_unknown:.2f} % in each level instance")

    # Ratios against full load
    ratios = {}
    full = results["full"]["block"]["total"]
    for load, limit in limits.items():
        ratio = results[load]["block"]["total"] / full
        ratios[load] = ratio
        for label in rows[:-1]:
            print(f"power: {load}/full of {label}: {100 * results[load][label]['total'] / results['full'][label]['total']:.1f} %")
        verdict = "PASS" if ratio <= limit else "FAIL"
        verdicts.append(verdict)
        print(f"{verdict} power {load}/full: {100 * ratio:.1f} % of the block's standard-cell power "
              f"({results[load]['block']['total']:.3f} of {full:.3f} mW), limit {100 * limit:.0f} %")

    # Summary for the IR maps and the records
    summary = {load: {label: {f"{key}_mw" if key in ("internal", "switching", "leakage", "clock", "total", "sram") else key:
                              value for key, value in figures.items()}
                      for label, figures in levels.items()}
               for load, levels in results.items()}
    summary["ratios"] = {load: {"value": ratios[load], "limit": limits[load]} for load in limits}
    summary["method"] = {"corner": arguments.corner, "loads": methods,
                         "sram_mw": {"enabled": arguments.sram_enabled_mw, "disabled": arguments.sram_disabled_mw},
                         "min_annotated_pct": low, "start_seed": arguments.start_seed or None,
                         "max_unknown_share": arguments.max_unknown}
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"power: summary in {arguments.out}")
    if "FAIL" in verdicts:
        print("FAIL power")
        sys.exit(1)
    print("PASS power")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("netlists", help="copy the final netlists for simulation")
    step.add_argument("--netlist", action="append", required=True, metavar="NAME=PATH")
    step.add_argument("--out", required=True)
    step.add_argument("--threshold-suffix", default=r"_ASAP7_75t_(L|SL|R)\b")
    step.add_argument("--model-suffix", default="_ASAP7_75t_R")
    step.set_defaults(run=command_netlists)

    step = commands.add_parser("figure", help="print a bench figure in ps, after checking the run passed")
    step.add_argument("--log", required=True)
    step.add_argument("--name", required=True)
    step.set_defaults(run=command_figure)

    step = commands.add_parser("window", help="activity between the start times of two files")
    step.add_argument("--start", required=True)
    step.add_argument("--end", required=True)
    step.add_argument("--logs", nargs="+", required=True, help="logs of the runs, which must pass and agree")
    step.add_argument("--out", required=True)
    step.set_defaults(run=command_window)

    step = commands.add_parser("pins", help="pin activity of each level instance, and SRAM enables")
    step.add_argument("--window", required=True)
    step.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST")
    step.add_argument("--scope", action="append", required=True, metavar="LABEL=LEVEL=SCOPE")
    step.add_argument("--period-ns", type=float, required=True)
    step.add_argument("--clock-port", default="core_clk")
    step.add_argument("--stopped-period-ps", type=float, default=1e9, help="period given to a clock that never toggles")
    step.add_argument("--out", required=True)
    step.set_defaults(run=command_pins)

    step = commands.add_parser("summary", help="table, ratios and verdict")
    step.add_argument("--load", action="append", required=True, metavar="LOAD=FOLDER")
    step.add_argument("--top-label", default="top")
    step.add_argument("--partitions", type=int, default=4)
    step.add_argument("--idle-limit", type=float, required=True)
    step.add_argument("--quarter-limit", type=float, required=True)
    step.add_argument("--sram-enabled-mw", type=float, required=True)
    step.add_argument("--sram-disabled-mw", type=float, required=True)
    step.add_argument("--min-annotated", type=float, required=True)
    step.add_argument("--max-unknown", type=float, required=True, help="largest share of net time at X in any level instance of any load")
    step.add_argument("--start-seed", required=True, help="seed of the registers' random start, empty for a start at X")
    step.add_argument("--corner", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=command_summary)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
