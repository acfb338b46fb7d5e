#!/usr/bin/env python3
# ----------------------------------------------------------------------
# swap_pins.py    a netlist copy with two pins of one cell swapped
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--inst", required=True)
parser.add_argument("--pins", nargs=2, required=True)
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape(args.inst)
pattern = re.compile(rf"^(\s*\w+\s+\\?{name}\s*\()(.*?)(\);\n)", re.M | re.S)
found = pattern.search(text)
if not found:
    sys.exit(f"swap_pins: no instance {args.inst} in {args.netlist}")

body = found.group(2)
first, second = args.pins
nets = {}
for pin in (first, second):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not match:
        sys.exit(f"swap_pins: {args.inst} has no pin {pin}")
    nets[pin] = match.group(1)
if nets[first].strip() == nets[second].strip():
    sys.exit(f"swap_pins: {first} and {second} of {args.inst} share a net, so a swap changes nothing")

swapped = {first: nets[second], second: nets[first]}
body = re.sub(rf"\.({first}|{second})\(([^()]*)\)", lambda match: f".{match.group(1)}({swapped[match.group(1)]})", body)
open(args.out, "w").write(text[:found.start(2)] + body + text[found.end(2):])
print(f"swap_pins: {args.inst} {first} now on {nets[second].strip()}, {second} on {nets[first].strip()}")
