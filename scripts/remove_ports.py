#!/usr/bin/env python3
# ======================================================================
# remove_ports.py    drop output ports from a flat netlist
# ======================================================================

import re
import sys


def remove(text, port):
    name = re.escape(port)
    header_end = text.index(");")
    header = re.sub(rf",\s*{name}\b|\b{name}\s*,", "", text[:header_end])
    text = header + text[header_end:]
    text = re.sub(rf"^\s*output\s+(\[[^\]]+\]\s*)?{name}\s*;\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign\s+{name}\b[^;]*;\n", "", text, flags=re.M)
    text = re.sub(rf"\.(\w+)\(\s*{name}(\[\d+\])?\s*\)", r".\1()", text)
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text = remove(text, port)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
