#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flow_gate.py    fails a layout run on misses that pending omits
# ----------------------------------------------------------------------

import argparse
import re
import sys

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

# B0's ECO: its summary, then the counts against A0's instances
B0_RULES = [
    ("setup WNS, slow",              "min", 0.0, "flow:setup_slow"),
    ("hold WNS at 10 ps, slow",      "min", 0.0, "flow:hold_slow"),
    ("hold WNS at 10 ps, typical",   "min", 0.0, "flow:hold_typical"),
    ("hold WNS at 10 ps, fast",      "min", 0.0, "flow:hold_fast"),
    ("nets over 90 ps",              "max", 0,   "flow:slew"),
    ("SLVT share",                   "max", 28,  "flow:slvt"),
    ("hold buffer share of area",    "max", 7,   "flow:hold_buffers"),
    ("router violations after fill", "max", 0,   "flow:router_violations"),
]
# C0 and C3: their own layouts to B0's limits, and their route reports
C0_RULES = [
    ("setup WNS, slow",              "min", 0.0, "flow:setup_slow"),
    ("setup WNS, fast",              "min", 0.0, "flow:setup_fast"),
    ("hold WNS at 10 ps, slow",      "min", 0.0, "flow:hold_slow"),
    ("hold WNS at 10 ps, fast",      "min", 0.0, "flow:hold_fast"),
    ("nets over 90 ps",              "max", 0,   "flow:slew"),
    ("SLVT share",                   "max", 28,  "flow:slvt"),
    ("hold buffer share of area",    "max", 7,   "flow:hold_buffers"),
    ("router violations after fill", "max", 0,   "flow:router_violations"),
]
B0_COUNT_RULES = [
    ("instances removed",            "max", 0,   "flow:removed"),
    ("changed share of A0 instances", "max", 3, "flow:changes"),
]


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            if not line.strip() or line.startswith("#"):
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
    parser = argparse.ArgumentParser(description="fails a layout run on misses that pending omits")
    parser.add_argument("--revision", choices=["a0", "b0", "c0", "c3"], default="a0")
    parser.add_argument("summary", help="the final summary")
    parser.add_argument("second", help="the route report (A0, C0) or the counts against A0 (B0)")
    parser.add_argument("pending")
    options = parser.parse_args()
    if options.revision == "a0":
        design, checks = "gemv_slice", ((options.summary, RULES), (options.second, ROUTE_RULES))
    elif options.revision in ("c0", "c3"):
        design = f"gemv_slice_{options.revision}"
        checks = ((options.summary, C0_RULES), (options.second, ROUTE_RULES))
    else:
        design, checks = "gemv_slice_b0", ((options.summary, B0_RULES), (options.second, B0_COUNT_RULES))
    listed = pending_keys(options.pending)
    failed = 0
    for path, rules in checks:
        figures = read_figures(path)
        for name, bound, limit, key in rules:
            if name not in figures:
                print(f"FAIL  {name}: missing from {path}")
                failed += 1
                continue
            value = figures[name]
            met = value >= limit if bound == "min" else value <= limit
            waived = f"{design}:{key}" in listed
            verdict = "PASS" if met else ("OPEN" if waived else "FAIL")
            print(f"{verdict}  {name}: {value:g} ({bound} {limit:g})")
            failed += verdict == "FAIL"
    print(f"flow gate: {failed} failed")
    sys.exit(1 if failed else 0)


main()
