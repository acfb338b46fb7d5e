#!/usr/bin/env python3
# ======================================================================
# move_strap_c0.py    deliberate test bug: one of C0's M7 straps moved
# ======================================================================

import re
import sys
from pathlib import Path

# The first VDD strap on M7 of C0's final DEF moves 1.08 um east, as a
# grid built with another offset would leave it, so that the feed points
# of the sign-off configuration no longer lie on it
layout = Path("build/c0/final/gemv_slice.def")
text = layout.read_text()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.find("\n    - VDD ")
if start < 0:
    sys.exit(f"move_strap_c0: no special net VDD in {layout}")
strap = re.compile(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
match = strap.search(text, start)
if match is None:
    sys.exit(f"move_strap_c0: no M7 strap of VDD in {layout}")
width, x1, y1, x2, y2 = (int(value) for value in match.groups())
shift = round(1.08 * units)
moved = f"M7 {width} + SHAPE STRIPE ( {x1 + shift} {y1} ) ( {x2 + shift} {y2} )"
text = text[:match.start()] + moved + text[match.end():]
layout.write_text(text)
print(f"move_strap_c0: VDD strap at x {x1 / units:.3f} um moved to {(x1 + shift) / units:.3f} um")
