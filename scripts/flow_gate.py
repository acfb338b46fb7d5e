#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flow_gate.py    fails a layout run on misses that pending omits
# ----------------------------------------------------------------------

import re
import sys

DESIGN = "gemv_slice"

# summary line, kind of bound, limit, pending key
RULES = [
    ("setup WNS, slow",              "min", 0.0, "flow:setup_slow"),
    ("setup WNS, fast",              "min", 0.0, "flow:setup_fast"),
    ("hold WNS, slow",               "min", 0.0, "flow:hold_slow"),
    ("hold WNS, fast",               "min", 0.0, "flow:hold_fast"),
    ("nets over 120 ps",             "max", 0,   "flow:slew"),
    ("router violations after fill", "max", 0,   "flow:router_violations"),
]
ROUTE_RULES = [
    ("global route overflow",        "max", 0,   "flow:overflow"),
    ("router violations",            "max", 0,   "flow:router_violations"),
]


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.match(r"^(.*?)\s{2,}(-?[0-9.]+)\s*(ps|%|um2)?\s*$", line.rstrip())
            if not match:
                sys.exit(f"flow_gate: unparsed line in {path}: {line.rstrip()}")
            figures[match.group(1).strip()] = float(match.group(2))
    return figures


def pending_keys(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_gate.py FINAL_SUMMARY ROUTE_REPORT PENDING")
    summary, route, pending = sys.argv[1:]
    listed = pending_keys(pending)
    failed = 0
    for path, rules in ((summary, RULES), (route, ROUTE_RULES)):
        figures = read_figures(path)
        for name, bound, limit, key in rules:
            if name not in figures:
                print(f"FAIL  {name}: missing from {path}")
                failed += 1
                continue
            value = figures[name]
            met = value >= limit if bound == "min" else value <= limit
            waived = f"{DESIGN}:{key}" in listed
            verdict = "PASS" if met else ("OPEN" if waived else "FAIL")
            print(f"{verdict}  {name}: {value:g} ({bound} {limit:g})")
            failed += verdict == "FAIL"
    print(f"flow gate: {failed} failed")
    sys.exit(1 if failed else 0)


main()
