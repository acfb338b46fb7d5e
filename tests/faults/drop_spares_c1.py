#!/usr/bin/env python3
# ======================================================================
# drop_spares_c1.py    deliberate test bug: C1's west spare groups lost
# ======================================================================

import re
import sys
from pathlib import Path

# The spare groups of the west third of the core leave C1's final DEF, as
# a placement that lost a grid column's worth of groups might leave it
layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/c1/gemv_slice.def")
text = layout.read_text()

component = re.compile(r"^    - (c1_spare_\d+_\d+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \) \S+ ;\n", re.M)
dropped = [match for match in component.finditer(text) if int(match.group(2)) < 105000]
if not dropped:
    sys.exit(f"drop_spares_c1: no spare cell west of 105 um in {layout}")
for match in reversed(dropped):
    text = text[:match.start()] + text[match.end():]
layout.write_text(text)
print(f"drop_spares_c1: {len(dropped)} spare cells west of 105 um taken out")
