#!/usr/bin/env python3
# ======================================================================
# ir_over_share.py    deliberate test bug: drop over the block share
# ======================================================================

import json
import re
import sys
from pathlib import Path

SCALE = 1.35

# The static drop in the excerpt of run r10's sign-off report is scaled
# as the same grid would give it with 35% more current. Both rails stay
# within the 3% limit of the whole supply, and both go over the block's
# 1.5% share.
path = Path("tests/faults/r10_ir_report.json")
report = json.loads(path.read_text())
check = report.get("checks", {}).get("ir")
if check is None or "ir_drop_pct" not in check.get("figures", {}):
    sys.exit(f"ir_over_share: {path} has no ir check with a figure ir_drop_pct")

for name in ("ir_drop_pct", "ir_drop_mv"):
    check["figures"][name]["value"] *= SCALE
    if name in report.get("figures", {}):
        report["figures"][name] *= SCALE
for item in check["items"]:
    percent, volts = re.match(r"([\d.]+) % \(at most 3\), ([\d.]+) mV", item["text"]).groups()
    item["text"] = item["text"].replace(f"{percent} %", f"{float(percent) * SCALE:.3f} %", 1)
    item["text"] = item["text"].replace(f"{volts} mV", f"{float(volts) * SCALE:.2f} mV", 1)
path.write_text(json.dumps(report, indent=1))
print(f"ir_over_share: drop in {path} now {check['figures']['ir_drop_pct']['value']:.3f} %")
