#!/usr/bin/env python3
# ======================================================================
# break_scan_chain.py    deliberate test bug: one scan chain left open
# ======================================================================

import re
import sys
from pathlib import Path

# The scan input of one flop loses its connection to the flop before it
# in the chain, an open that a broken stitch or ECO would leave. The wire
# stays drawn, so only the connectivity shows the fault.
layout = Path("build/flow/final/gemv_slice.def")
text = layout.read_text()

nets = text.index("\nNETS ")
pattern = re.compile(r"^(    - \S+ .*?)( \( (\S+) SI \))(.*)$", re.M)
for match in pattern.finditer(text, nets):
    driver = re.search(r"\( (\S+) QN \)", match.group(1) + match.group(4))
    if driver and "_DFF" in driver.group(1):
        break
else:
    sys.exit("break_scan_chain: no net from one flop to the next flop's SI")

text = text[:match.start(2)] + text[match.end(2):]
layout.write_text(text)
print(f"break_scan_chain: {match.group(3)} SI cut from {driver.group(1)} QN")
