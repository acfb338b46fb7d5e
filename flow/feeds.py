#!/usr/bin/env python3
# ======================================================================
# feeds.py    supply feed points under the top level's M8 straps
# ======================================================================

import argparse
import re


def m7_straps(def_file):
    """x of each supply net's M7 straps and the y span they cover, in um."""
    straps = {}
    net = None
    units = 1000.0
    in_special = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", line)
                if wire and net:
                    x, low, high = (int(value) / units for value in wire.groups())
                    straps.setdefault(net, []).append((x, low, high))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, required=True, help="M8 pitch of each net, um")
    parser.add_argument("--first", type=float, required=True, help="y of the first VDD strap, um")
    args = parser.parse_args()

    # VDD and VSS straps of M8 alternate at half the pitch
    starts = {"VDD": args.first, "VSS": args.first + args.pitch / 2}
    for net, straps in sorted(m7_straps(args.def_file).items()):
        points = []
        for x, low, high in sorted(straps):
            y = starts[net]
            while y <= high:
                if y >= low:
                    points.append(f'["M7", {x:.3f}, {y:.3f}]')
                y += args.pitch
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
