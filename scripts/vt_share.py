#!/usr/bin/env python3
# ======================================================================
# vt_share.py    SLVT share of the standard cells in a DEF
# ======================================================================

import argparse
import re
import sys
from collections import Counter

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"vt_share: {message}")
    sys.exit(1)


# Each master's LEF class, such as CORE, CORE SPACER, CORE WELLTAP or BLOCK
def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif fields[:1] == ["CLASS"] and master and master not in classes:
                    classes[master] = " ".join(field for field in fields[1:] if field != ";")
    return classes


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
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent")
    options = parser.parse_args()

    classes = lef_classes(options.lef)
    counts = Counter()
    for name, master in def_components(options.def_file):
        if master not in classes:
            fail(f"{name}: master {master} is in none of the LEF files")
        # Fill, decap and tap cells carry no logic and are left out
        if classes[master] not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            continue
        suffix = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if not suffix:
            fail(f"{name}: no threshold voltage in the name {master}")
        counts[THRESHOLDS[suffix.group(1)]] += 1

    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells in {options.def_file}")
    share = 100.0 * counts["SLVT"] / cells
    for vt in THRESHOLDS.values():
        print(f"vt_share: {vt:<5} {counts[vt]:>8}  {100.0 * counts[vt] / cells:5.1f} %")
    verdict = "pass" if share <= options.limit else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.1f} % of {cells} standard cells (limit {options.limit:g} %), "
          f"fill, decap and tap cells left out")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
