#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c2_patch.py    functional patch with a lower bar for rare nets
# ----------------------------------------------------------------------

# C2's change lies behind register address decodes, whose nets are 1 in
# only a few of the random values. C1's patch never matched such a net and
# copied whole read-data cones. Here a net needs 8 events of each value
# to be matched, and every match that the patch uses is still proved, so
# the lower bar costs only proof rounds.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import c1_patch  # noqa: E402

if "--min-events" in sys.argv:
    index = sys.argv.index("--min-events")
    c1_patch.MIN_EVENTS = int(sys.argv[index + 1])
    del sys.argv[index:index + 2]

c1_patch.main()
