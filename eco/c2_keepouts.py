#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c2_keepouts.py    keep-outs from the rule markers of a spliced layout
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Faults of the wiring's form, which the router's checker lists beside
# its rules, are left to the wiring check that follows the splice
FORM = {"DeadEnd", "Open", "Tie", "Overlap", "Ring"}

parser = argparse.ArgumentParser()
parser.add_argument("markers")
parser.add_argument("--keepouts", required=True)
args = parser.parse_args()

text = open(args.markers).read()
found = re.findall(r"violation type: (.+?)\n\s*srcs: (.*?)\n\s*bbox = \( ?([-0-9.]+), ([-0-9.]+) ?\) - \( ?([-0-9.]+), "
                   r"([-0-9.]+) ?\) on Layer (\S+)", text)
if text.count("violation type:") != len(found):
    sys.exit("c2_keepouts: a marker of the report was not read")
rules = [entry for entry in found if entry[0] not in FORM]
with open(args.keepouts, "a") as handle:
    # the markers' own boxes: the route session adds the margin
    for kind, sources, x0, y0, x1, y1, layer in rules:
        handle.write(f"{layer} {float(x0):.4f} {float(y0):.4f} {float(x1):.4f} {float(y1):.4f}  # {kind}: {sources.strip()}\n")
print(f"c2_keepouts: {len(rules)} rule markers, {len(found) - len(rules)} of the wiring's form")
sys.exit(1 if rules else 0)
