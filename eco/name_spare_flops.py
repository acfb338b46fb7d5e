#!/usr/bin/env python3
# ----------------------------------------------------------------------
# name_spare_flops.py    used spare flops named after their registers
# ----------------------------------------------------------------------

# A spare flop that the ECO made a register keeps its spare's name in the
# layout. In the netlist that the equivalence check reads, it takes the
# register's name from the map's report, so that the check can pair it
# with the RTL's register as it pairs every other flop.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--map", required=True, help="the map's report, with a line 'used SPARE MASTER at X Y as ROLE'")
args = parser.parse_args()

renames = {}
for line in open(args.map):
    match = re.match(r"used (\S+) (SDFH\S+) at \S+ \S+ as (\S+?),", line)
    if match:
        renames[match.group(1)] = "\\" + match.group(3).replace("\\", "") + " "
if not renames:
    sys.exit("name_spare_flops: the map's report names no used spare flop")

text = open(args.netlist).read()
for spare, name in renames.items():
    pattern = re.compile(rf"(\n\s*SDFH\S+\s+){re.escape(spare)}(\s*\()")
    text, count = pattern.subn(lambda match: match.group(1) + name + match.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"name_spare_flops: {spare} stands {count} times in {args.netlist}")
    print(f"name_spare_flops: {spare} named {name.strip()}")
open(args.out, "w").write(text)
