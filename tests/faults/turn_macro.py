#!/usr/bin/env python3
# ======================================================================
# turn_macro.py    deliberate test bug: one SRAM macro turned over
# ======================================================================

import re
import sys
from pathlib import Path

# One SRAM of the placed layout is turned by 180 degrees in its place
# (FN to FS, N to S), as a macro placement with free orientation might
# leave it. Its pin edge then faces the other way, and its rows of pins
# run in the reverse order.
TURNED = {"N": "S", "FN": "FS"}
layout = Path("build/flow/place/gemv_slice.def")
text = layout.read_text()

macro = re.compile(r"^(    - (\S+) fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN)( ;)$", re.M)
match = macro.search(text)
if match is None:
    sys.exit(f"turn_macro: no SRAM in N or FN found in {layout}")
text = text[:match.start(3)] + TURNED[match.group(3)] + text[match.end(3):]
layout.write_text(text)
print(f"turn_macro: {match.group(2)} turned from {match.group(3)} to {TURNED[match.group(3)]}")
