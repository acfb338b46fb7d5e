#!/usr/bin/env python3
# ======================================================================
# hold_buffers.py    area share of hold repair buffers in a DEF
# ======================================================================

import argparse
import re
import sys
from collections import Counter

# The layout tool's hold repair names each buffer that it inserts holdN,
# and later sizing keeps the name. No other step uses that name.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def fail(message):
    print(f"hold_buffers: {message}")
    sys.exit(1)


# Each master's LEF class and area
def lef_masters(paths):
    masters = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                    masters[master] = {"class": None, "area": None}
                elif master and fields[:1] == ["CLASS"] and masters[master]["class"] is None:
                    masters[master]["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif master and fields[:1] == ["SIZE"] and masters[master]["area"] is None:
                    masters[master]["area"] = float(fields[1]) * float(fields[3])
    return masters


def def_components(path):
    with open(path) as def_file:
        text = def_file.read()
    if not text.rstrip().endswith("END DESIGN"):
        fail(f"{path} does not end with END DESIGN, so it is incomplete")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    components = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unreadable component in {path}: {statement.strip()[:80]}")
        components.append((fields[1], fields[2]))
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="area share of hold repair buffers")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=7.0, help="share to stay under, percent")
    options = parser.parse_args()

    masters = lef_masters(options.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = Counter()
    for name, master in def_components(options.def_file):
        if master not in masters or masters[master]["area"] is None:
            fail(f"{name}: master {master} has no size in the LEF files")
        # Cell area is that of the logic cells, without fill, decap, taps
        # and macros
        if masters[master]["class"] not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            continue
        cell_area += masters[master]["area"]
        if HOLD_BUFFER.match(name):
            hold_area += masters[master]["area"]
            hold_masters[master] += 1

    if cell_area == 0.0:
        fail(f"no standard cells in {options.def_file}")
    share = 100.0 * hold_area / cell_area
    for master, count in sorted(hold_masters.items()):
        print(f"hold_buffers: {master:<24} {count:>6}  {count * masters[master]['area']:9.1f} um2")
    verdict = "pass" if share < options.limit else "FAIL"
    print(f"hold_buffers: {verdict}, {sum(hold_masters.values())} buffers, {hold_area:.1f} of "
          f"{cell_area:.1f} um2 cell area, {share:.2f} % (limit under {options.limit:g} %)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
