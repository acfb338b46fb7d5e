#!/usr/bin/env python3
# ======================================================================
# swap_pins_c1.py    deliberate test bug: two of C1's pins swapped
# ======================================================================

import re
import sys
from pathlib import Path

# The first two index data pins of C1's final DEF trade places on the
# north edge, as a pin script that sorted bits as text might leave them
layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/c1/gemv_slice.def")
text = layout.read_text()

places = {}
for name in ("s_idx_tdata[0]", "s_idx_tdata[1]"):
    pin = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", re.M | re.S)
    match = pin.search(text)
    if match is None:
        sys.exit(f"swap_pins_c1: no placed pin {name} in {layout}")
    places[name] = match
first, second = places["s_idx_tdata[0]"], places["s_idx_tdata[1]"]
spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
for start, end, value in reversed(spans):
    text = text[:start] + value + text[end:]
layout.write_text(text)
print(f"swap_pins_c1: s_idx_tdata[0] and [1] swapped at ({first.group(1)}) and ({second.group(1)})")
