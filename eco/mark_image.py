#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mark_image.py    ECO and spare cells marked on a layout picture
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--mark", nargs="+", required=True,
                    help="COLOUR=REGEX of instance names, or COLOUR=@FILE of names, first match")
parser.add_argument("--nets", nargs="*", default=[],
                    help="COLOUR=@FILE of net names whose wire segments are drawn")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
if not text.rstrip().endswith("END DESIGN"):
    sys.exit(f"mark_image: {args.def_file} does not end with END DESIGN")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
x0, y0, x1, y1 = (int(value) / units for value in die.groups())

# The picture is drawn at 1,000 pixels across the die, centred in a
# margin of its own
size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True,
                      check=True).stdout.split()
image_width, image_height = (int(value) for value in size)
scale_x = scale_y = 1000.0 / (x1 - x0)
left = (image_width - (x1 - x0) * scale_x) / 2
top = (image_height - (y1 - y0) * scale_y) / 2

marks = []
for entry in args.mark:
    colour, pattern = entry.split("=", 1)
    if pattern.startswith("@"):
        names = set(open(pattern[1:]).read().split())
        marks.append((colour, names))
    else:
        marks.append((colour, re.compile(pattern)))
found = {colour: 0 for colour, _ in marks}
draws = []
for match in re.finditer(r"^\s*- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    name = match.group(1)
    for colour, pattern in marks:
        if (name in pattern) if isinstance(pattern, set) else pattern.match(name):
            px = left + (int(match.group(2)) / units - x0) * scale_x
            py = top + (y1 - int(match.group(3)) / units) * scale_y
            draws.append(f"fill {colour} circle {px:.0f},{py:.0f} {px + 2.5:.0f},{py:.0f}")
            found[colour] += 1
            break
for colour, pattern in marks:
    if not found[colour]:
        sys.exit(f"mark_image: no instance is marked {colour}")

# Wire segments of the nets named, as lines over the cells
lines = []
for entry in args.nets:
    colour, pattern = entry.split("=", 1)
    names = set(open(pattern[1:]).read().split())
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    drawn = 0
    for statement in section.group(1).split(";\n"):
        head = statement.split()
        if len(head) < 2 or head[1] not in names:
            continue
        for match in re.finditer(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", statement):
            ax, ay = int(match.group(1)), int(match.group(2))
            bx = ax if match.group(3) == "*" else int(match.group(3))
            by = ay if match.group(4) == "*" else int(match.group(4))
            points = [(left + (px / units - x0) * scale_x, top + (y1 - py / units) * scale_y) for px, py in ((ax, ay), (bx, by))]
            lines.append((colour, f"line {points[0][0]:.1f},{points[0][1]:.1f} {points[1][0]:.1f},{points[1][1]:.1f}"))
            drawn += 1
    if not drawn:
        sys.exit(f"mark_image: no wire of the nets marked {colour}")
    found[colour] = drawn

command = ["convert", args.image]
for colour, line in lines:
    command += ["-stroke", colour, "-strokewidth", "1", "-draw", line]
command += ["-stroke", "none"]
for draw in draws:
    command += ["-draw", draw]
command += ["-colors", "64", args.out]
subprocess.run(command, check=True)
print("mark_image: " + ", ".join(f"{count} {colour}" for colour, count in found.items()) + f" to {args.out}")
