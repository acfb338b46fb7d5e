#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strip_spares.py    a netlist copy without its spare cells
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--prefix", default="c1_spare_")
args = parser.parse_args()

text = open(args.netlist).read()

# Each spare is one instance statement; its tie nets are left declared. A
# spare that a fix has connected is kept, since it carries function now.
pattern = re.compile(rf"^\s*\w+\s+\\?{re.escape(args.prefix)}\S*\s*\((.*?)\);\n", re.M | re.S)
tie = re.compile(rf"^\s*{re.escape(args.prefix)}\d+_\d+_low\s*$")
kept = 0


def unused(match):
    global kept
    nets = re.findall(r"\.\w+\(([^()]*)\)", match.group(1))
    if all(not net.strip() or tie.match(net) for net in nets):
        return ""
    kept += 1
    return match.group(0)


# A tie cell stays while a kept spare still reads its net, as a gate that
# a fix took with an input tied low does
kept_text = "".join(match.group(0) for match in pattern.finditer(text)
                    if not all(not net.strip() or tie.match(net)
                               for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(1))))
read_ties = set(re.findall(rf"({re.escape(args.prefix)}\d+_\d+_low)", kept_text))


def unused_or_tie(match):
    global kept
    nets = [net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(1))]
    if any(net in read_ties for net in nets) and not any(net and not tie.match(net) for net in nets):
        if re.search(r"\.L\(", match.group(1)):
            kept += 1
            return match.group(0)
    return unused(match)


stripped, count = pattern.subn(unused_or_tie, text)
count -= kept
if count == 0:
    sys.exit(f"strip_spares: no unused instance named {args.prefix}* in {args.netlist}")

# A tie net that a cell still reads must keep the tie cell that drives it
for net in set(re.findall(rf"\b({re.escape(args.prefix)}\d+_\d+_low)\b", stripped)):
    if re.search(rf"\.\w+\(\s*{net}\s*\)", stripped) and not re.search(rf"\.L\(\s*{net}\s*\)", stripped):
        sys.exit(f"strip_spares: {net} still reaches a cell, but its tie cell was left out")
open(args.out, "w").write(stripped)
print(f"strip_spares: {count} spare instances left out of {args.out}, {kept} in use kept")
