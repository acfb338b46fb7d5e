#!/usr/bin/env python3
# ======================================================================
# slvt_swap.py    deliberate test bug: LVT cells swapped to SLVT
# ======================================================================

import re
import sys
from pathlib import Path

# Every LVT cell of the final layout takes its SLVT twin, as a
# timing repair with SLVT left free would do. Both come in the same
# sizes with the same pins, so only the threshold voltage changes.
layout = Path("build/flow/final/gemv_slice.def")
text = layout.read_text()

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
section, swapped = re.subn(r"^(    - \S+ \w+)_ASAP7_75t_L ", r"\1_ASAP7_75t_SL ", text[start:end], flags=re.M)
if swapped == 0:
    sys.exit("slvt_swap: no LVT cell found in the COMPONENTS section")
layout.write_text(text[:start] + section + text[end:])
print(f"slvt_swap: {swapped} LVT cells swapped to SLVT")
