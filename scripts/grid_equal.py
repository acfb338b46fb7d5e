#!/usr/bin/env python3
# ======================================================================
# grid_equal.py    supply shapes of two DEFs compared
# ======================================================================

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"grid_equal: {message}")
    sys.exit(1)


# Options of a special net, as against those of a segment (SHAPE, MASK)
STATEMENT = re.compile(r"\+\s+(?=(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA|USE|SOURCE|WEIGHT|"
                       r"ORIGINAL|PATTERN|ESTCAP|PROPERTY|VOLTAGE|FIXEDBUMP)\b)")


# Each special net's wiring as a multiset of segments. The connections to
# instance pins are left out, since fill cells differ between layouts.
def special_wiring(path):
    with open(path) as def_file:
        text = def_file.read()
    if not text.rstrip().endswith("END DESIGN"):
        fail(f"{path} does not end with END DESIGN, so it is incomplete")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        fail(f"no UNITS or SPECIALNETS section in {path}")
    nets = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            fail(f"unreadable special net in {path}: {statement.strip()[:80]}")
        name, body = match.groups()
        segments = Counter()
        for part in re.split(STATEMENT, body):
            part = " ".join(part.split())
            keyword = part.split(" ", 1)[0]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                for segment in re.split(r"\s+NEW\s+", part[len(keyword):].strip()):
                    segments[f"{keyword} {segment}"] += 1
            elif keyword in ("RECT", "POLYGON", "VIA"):
                segments[part] += 1
        nets[name] = segments
    if len(nets) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} special nets and lists {len(nets)}")
    return int(units.group(1)), nets


def main():
    parser = argparse.ArgumentParser(description="supply shapes of two DEFs compared")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    options = parser.parse_args()

    start_units, start = special_wiring(options.start_def)
    final_units, final = special_wiring(options.final_def)
    if start_units != final_units:
        fail(f"database units differ: {start_units} and {final_units}")
    if not any(start.values()):
        fail(f"no supply shapes in {options.start_def}")

    differences = 0
    for name in sorted(set(start) | set(final)):
        if name not in final or name not in start:
            print(f"grid_equal: net {name} is only in {options.start_def if name in start else options.final_def}")
            differences += 1
            continue
        lost = start[name] - final[name]
        gained = final[name] - start[name]
        for segment in list(lost)[:5]:
            print(f"grid_equal: {name} lost {segment}")
        for segment in list(gained)[:5]:
            print(f"grid_equal: {name} gained {segment}")
        differences += sum(lost.values()) + sum(gained.values())
        print(f"grid_equal: {name}: {sum(start[name].values())} segments in the start, "
              f"{sum(lost.values())} lost, {sum(gained.values())} gained")

    verdict = "pass" if differences == 0 else "FAIL"
    print(f"grid_equal: {verdict}, {differences} differences in the supply shapes")
    sys.exit(0 if differences == 0 else 1)


if __name__ == "__main__":
    main()
