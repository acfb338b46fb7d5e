#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    testbench runs at other values of LANES
# ----------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP_FILE = "rtl/gemv_slice.sv"
LANES_DEFAULT = re.compile(r"(parameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*)(\d+)")


# The bench may not override a parameter of the slice, so the top file is
# copied with another default. The bench reads LANES from the ID register.
def build(lanes, design, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    # A patched copy of the design names its own top file
    tops = [name for name in design["files"] if Path(name).name == Path(TOP_FILE).name]
    if len(tops) != 1:
        sys.exit(f"lanes: expected one {Path(TOP_FILE).name} in the design's files, found {len(tops)}")
    top_file = tops[0]
    text = (ROOT / top_file).read_text()
    changed, count = LANES_DEFAULT.subn(rf"\g<1>{lanes}", text)
    if count != 1:
        sys.exit(f"lanes: expected one default of LANES in {top_file}, found {count}")
    top_copy = folder / "gemv_slice.sv"
    top_copy.write_text(changed)

    bench = design["bench"]
    sources = [str(top_copy) if name == top_file else str(ROOT / name) for name in design["files"]]
    sources += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    sources += [str(ROOT / name) for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "-j", str(jobs), f"-I{ROOT / 'rtl'}",
               "-Mdir", str(folder / "obj"), "-o", "sim"] + sources
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"lanes: build at LANES = {lanes} failed, see {folder / 'build.log'}")
    return folder / "obj" / "sim"


def run(simulator, plusargs, period_ns, lanes, folder, index):
    arguments = plusargs.split() + [f"+period_ns={period_ns}"]
    started = time.time()
    result = subprocess.run([str(simulator)] + arguments, cwd=ROOT, capture_output=True,
                            text=True, timeout=600)
    seconds = time.time() - started
    (folder / f"run{index}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    seen_lanes = [line for line in lines if f": {lanes} lanes" in line]
    passed = result.returncode == 0 and verdicts == ["BENCH PASS"] and bool(seen_lanes)
    reason = verdicts[-1] if verdicts else "no verdict"
    if verdicts == ["BENCH PASS"] and not seen_lanes:
        reason = f"ID register does not give {lanes} lanes"
    figure = [line for line in lines if line.startswith("FIGURE ")]
    return passed, reason, seconds, figure


def main():
    parser = argparse.ArgumentParser(description="bench runs at other values of LANES")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5, 9])
    parser.add_argument("--build", default="build/tb/lanes")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]
    passed = 0
    failed = 0
    for lanes in options.lanes:
        folder = ROOT / options.build / f"lanes_{lanes}"
        simulator = build(lanes, design, folder, options.jobs)
        for index, plusargs in enumerate(design["bench"]["plusargs"]):
            ok, reason, seconds, figure = run(simulator, plusargs, period_ns, lanes, folder, index)
            note = " ".join(figure)
            print(f"LANES {lanes}  {plusargs:24s} {'pass' if ok else 'FAIL'}  {seconds:6.2f} s  {reason} {note}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
