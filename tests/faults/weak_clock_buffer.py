#!/usr/bin/env python3
# ======================================================================
# weak_clock_buffer.py    deliberate test bug: clock leaf buffer too weak
# ======================================================================

import re
import sys
from pathlib import Path

WEAK = "BUFx2_ASAP7_75t_L"

# The leaf buffer of the clock tree with the most clock pins on its net
# is swapped for a BUFx2, as a sizing step that ignored the tree's slew
# target might leave it. The pins keep their names, so the
# extracted parasitics still annotate every net.
layout = Path("build/flow/final/gemv_slice.def")
text = layout.read_text()

nets = text.index("\nNETS ")
loads = {}
for statement in text[nets:].split(";\n"):
    driver = re.search(r"\( (clkbuf_leaf_\S+) Y \)", statement)
    if driver:
        loads[driver.group(1)] = len(re.findall(r"\( \S+ CLK \)", statement))
if not loads:
    sys.exit("weak_clock_buffer: no leaf buffer of the clock tree found")
leaf = max(loads, key=loads.get)

component = re.compile(rf"^(    - {re.escape(leaf)} )(\S+)( .*)$", re.M)
match = component.search(text)
if match is None:
    sys.exit(f"weak_clock_buffer: {leaf} is not among the components")
text = text[:match.start(2)] + WEAK + text[match.end(2):]
layout.write_text(text)
print(f"weak_clock_buffer: {leaf} ({match.group(2)}, {loads[leaf]} clock pins) swapped for {WEAK}")
