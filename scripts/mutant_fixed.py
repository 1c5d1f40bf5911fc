#!/usr/bin/env python3
# Mutant netlist with one mutant fixed on

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="mutated netlist of a draw (mutants/mutated.v)")
parser.add_argument("--mutant", type=int, help="mutant to switch on; none when left out")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the selection module and its one instance
module = re.search(r"^module signoff_select\(output \[(\d+):0\] on\);.*?^endmodule\n", text, re.S | re.M)
instances = re.findall(r"^  signoff_select \S+ \(\s*\.on\((\S+)\)\s*\);\n", text, re.M)
if not module or len(instances) != 1:
    sys.exit(f"mutant_fixed: {args.netlist} has no single mutant selection")
width = int(module.group(1)) + 1
selection = instances[0]
if args.mutant is not None and not 0 <= args.mutant < width:
    sys.exit(f"mutant_fixed: mutant {args.mutant} is outside the draw's {width} selection bits")

# Replace the selection by a constant
bits = ["0"] * width
if args.mutant is not None:
    bits[width - 1 - args.mutant] = "1"
constant = f"  assign {selection} = {width}'b{''.join(bits)};\n"
text = text.replace(module.group(0), "")
text = re.sub(r"^  signoff_select \S+ \(\s*\.on\(\S+\)\s*\);\n", lambda match: constant, text, flags=re.M)

with open(args.output, "w") as output:
    output.write(text)
label = "none" if args.mutant is None else str(args.mutant)
print(f"mutant_fixed: {args.output} with mutant {label} of {width} on ({selection})")
