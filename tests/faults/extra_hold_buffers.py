#!/usr/bin/env python3
# ======================================================================
# extra_hold_buffers.py    deliberate test bug: hold repair tripled
# ======================================================================

import re
import sys
from pathlib import Path

# Each hold buffer of the final layout gets two more of its size beside
# it, as a hold repair aimed at far too large a margin would chain them.
# They carry the repair's holdN names, after the highest one in use.
layout = Path("build/flow/final/gemv_slice.def")
text = layout.read_text()

header = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
end = text.index("\nEND COMPONENTS", header.end())
section = text[header.end():end]
buffers = re.findall(r"^    - hold(\d+) (\S+) (.*)$", section, re.M)
if not buffers:
    sys.exit("extra_hold_buffers: no hold buffer found in the COMPONENTS section")

number = max(int(index) for index, _, _ in buffers)
added = []
for _, master, placement in buffers:
    for _ in range(2):
        number += 1
        added.append(f"    - hold{number} {master} {placement}")

count = int(header.group(1)) + len(added)
text = (text[:header.start()] + f"COMPONENTS {count} ;" + section + "\n" + "\n".join(added)
        + text[end:])
layout.write_text(text)
print(f"extra_hold_buffers: {len(added)} hold buffers added to {len(buffers)}")
