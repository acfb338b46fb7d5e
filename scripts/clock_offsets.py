#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_offsets.py    ctl_clk pin offset that the crossings allow
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off run of --only slack with the crossing reports beside it")
parser.add_argument("--revision", required=True)
parser.add_argument("--modes", nargs="+", default=["func"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

folder = Path(args.folder)
CORNERS = ("SS", "TT", "FF")
MODES = tuple(args.modes)
LINE = re.compile(r"^(\w+)\s+(max|min)\s+(\S+)\s+(-?[0-9.]+)\s+(\S+) -> (\S+)$")


def fail(message):
    print(f"clock_offsets: {args.revision}: {message}")
    sys.exit(1)


report_file = folder / "report.json"
if not report_file.exists():
    fail(f"no {report_file}")
figures = json.load(open(report_file)).get("figures", {})

# Slack in ps by mode, corner, side and launch->capture
slack = {}
for mode in MODES:
    for corner in CORNERS:
        path = folder / f"crossing_{mode}_{corner}.txt"
        if not path.exists():
            fail(f"no {path}")
        for line in path.read_text().splitlines():
            match = LINE.match(line)
            if not match:
                fail(f"unread line in {path.name}: {line}")
            _, side, pair, value, _, _ = match.groups()
            slack[(mode, corner, side, pair)] = float(value)
        # The session must time the layout as the sign-off run did
        for side, check in (("max", "setup"), ("min", "hold")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"the sign-off report has no {key}")
            ours = slack.get((mode, corner, side, "all"))
            if ours is None:
                fail(f"{path.name} has no {side} line for all paths")
            if abs(ours - 1000.0 * figures[key]) > 0.5:
                fail(f"{mode} {corner} {check}: {ours:.2f} ps here, {1000.0 * figures[key]:.2f} ps in sign-off")

INTO_CORE = "ctl_clk->core_clk"
INTO_CTL = "core_clk->ctl_clk"

# A later ctl_clk takes from the setup slack into core_clk and from the
# hold slack into ctl_clk, and an earlier one from the other two
LATE = (("max", INTO_CORE, "setup"), ("min", INTO_CTL, "hold"))
EARLY = (("min", INTO_CORE, "hold"), ("max", INTO_CTL, "setup"))


def bound(corner, checks):
    candidates = [(slack[(mode, corner, side, pair)], f"{mode} {check} {pair}")
                  for mode in MODES for side, pair, check in checks]
    return min(candidates)


rows = []
for corner in CORNERS:
    late, early = bound(corner, LATE), bound(corner, EARLY)
    if late[0] < 0 or early[0] < 0:
        fail(f"{corner}: a crossing misses with the pins aligned")
    rows.append((corner, late, early))

with open(args.out, "w") as out:
    out.write(f"# ctl_clk pin arrival against core_clk's that the crossings of {args.revision} allow, in ps\n")
    out.write(f"# {'corner':<6}{'late':>8}{'early':>8}   late bound by; early bound by\n")
    for corner, late, early in rows:
        out.write(f"  {corner:<6}{late[0]:8.1f}{early[0]:8.1f}   {late[1]}; {early[1]}\n")
print(Path(args.out).read_text(), end="")
