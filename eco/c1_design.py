#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c1_design.py    design description of revision C1's patched sources
# ----------------------------------------------------------------------

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--src", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
src = Path(args.src)


def moved(path):
    copy = src / path
    if not copy.exists():
        raise SystemExit(f"c1_design: {copy} is missing")
    return str(copy)


# RTL, bench, model and cases come from the patched copies, and every run
# reads the cases that the patched model wrote
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{args_} +cases={src / 'tests' / 'cases'}"
                               for args_ in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])

Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
