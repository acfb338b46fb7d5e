#!/usr/bin/env python3
# ======================================================================
# route_violations.py    deliberate test bug: routing left with violations
# ======================================================================

import re
import sys
from pathlib import Path

VIOLATIONS = 12

# The route report states the violations that a detailed route left,
# as on the stacked SRAMs of run r07 before their gap was widened.
report = Path("build/flow/route/route.rpt")
text, found = re.subn(r"^(router violations\s+)0\b", rf"\g<1>{VIOLATIONS}", report.read_text(), flags=re.M)
if found != 1:
    sys.exit(f"route_violations: no line 'router violations 0' in {report}")
report.write_text(text)
print(f"route_violations: {report} now gives {VIOLATIONS} router violations")
