#!/usr/bin/env python3
# ======================================================================
# count.py    instances that an ECO added, resized or moved
# ======================================================================

import argparse
import re
import sys


def fail(message):
    print(f"count: {message}")
    sys.exit(1)


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    master = fields[1]
                elif master and fields[:1] == ["CLASS"] and master not in classes:
                    classes[master] = " ".join(field for field in fields[1:] if field != ";")
    return classes


# Name, master and place of each component
def def_components(path):
    with open(path) as def_file:
        text = def_file.read()
    if not text.rstrip().endswith("END DESIGN"):
        fail(f"{path} does not end with END DESIGN, so it is incomplete")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    components = {}
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unreadable component in {path}: {statement.strip()[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[fields[1]] = (fields[2], place.groups() if place else None)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="instances added, resized and moved by an ECO")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--budget", type=float, default=3.0, help="share of the start's instances, percent")
    parser.add_argument("--start-name", default="A0")
    parser.add_argument("--apart", default=None, help="prefix of added instances counted apart from the budget")
    parser.add_argument("--classes", nargs="*", default=[], help="LABEL=REGEX of added instances, first match")
    parser.add_argument("--allow-removed", action="store_true", help="removed instances do not fail the count")
    parser.add_argument("--budget-of-logic", action="store_true", help="the budget counts from the logic cells")
    options = parser.parse_args()

    classes = lef_classes(options.lef)

    # Fill is left out of every count. Logic cells are also without taps
    # and macros.
    def kept(components):
        found = {}
        for name, (master, place) in components.items():
            if master not in classes:
                fail(f"{name}: master {master} is in no LEF file")
            if classes[master] == "CORE SPACER":
                continue
            found[name] = (master, place, classes[master])
        return found

    start = kept(def_components(options.start_def))
    final = kept(def_components(options.final_def))
    if not start:
        fail(f"no instances in {options.start_def}")

    added = [name for name in final if name not in start]
    apart = [name for name in added if options.apart and name.startswith(options.apart)]
    added = [name for name in added if name not in apart]
    removed = [name for name in start if name not in final]
    resized = [name for name in start if name in final and final[name][0] != start[name][0]]
    moved = [name for name in start if name in final and final[name][1] != start[name][1]]
    logic = sum(1 for master, place, kind in start.values() if kind == "CORE")
    changed = len(added) + len(resized)
    start_name = options.start_name

    rows = [
        (f"{start_name} instances without fill", len(start), ""),
        (f"{start_name} logic cells", logic, ""),
        ("instances added", len(added), ""),
    ]
    if options.classes:
        counted = {}
        for name in added:
            for entry in options.classes:
                label, pattern = entry.split("=", 1)
                if re.match(pattern, name):
                    counted[label] = counted.get(label, 0) + 1
                    break
            else:
                fail(f"added instance {name} is in no class")
        for entry in options.classes:
            label = entry.split("=", 1)[0]
            rows.append((f"  added, {label}", counted.get(label, 0), ""))
    if options.apart:
        rows.append((f"instances added apart ({options.apart}*)", len(apart), ""))
    rows += [
        ("instances removed", len(removed), ""),
        ("instances resized", len(resized), ""),
        ("start instances moved", len(moved), ""),
        (f"changed share of {start_name} instances", f"{100.0 * changed / len(start):.3f}", "%"),
        (f"changed share of {start_name} logic cells", f"{100.0 * changed / logic:.3f}", "%"),
    ]
    for label, value, unit in rows:
        print(f"{label:<40} {value:>10} {unit}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            before = start.get(name, ("-", None))[0]
            after = final.get(name, ("-", None))[0]
            print(f"# {kind:<8} {name} {before} -> {after}")

    share = 100.0 * changed / (logic if options.budget_of_logic else len(start))
    if share > options.budget or (removed and not options.allow_removed):
        print(f"# over the budget of {options.budget:g} % or with removed instances")
        sys.exit(1)


if __name__ == "__main__":
    main()
