#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_diff.py    layers whose wiring differs between two DEFs
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# Layers of each via of the kit, bottom metal, cut and top metal
VIA_LAYERS = {f"VIA{n}{n + 1}": (f"M{n}", f"V{n}", f"M{n + 1}") for n in range(1, 9)}


def fail(text):
    sys.exit(f"mask_diff: {text}")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"no {name} section")
    return found.group(1)


def statements(text):
    # Every wiring statement of every net, as (net, layers, text)
    found = Counter()
    for entry in section(text, "NETS").split(";\n"):
        words = entry.split()
        if len(words) < 2:
            continue
        net = words[1]
        body = " ".join(entry.split())
        if "+ ROUTED" not in body:
            continue
        body = body[body.index("+ ROUTED") + len("+ ROUTED"):]
        for piece in re.split(r"\s+NEW\s+", body):
            piece = piece.strip().rstrip(";").strip()
            if piece:
                found[(net, piece)] += 1
    return found


def layers(piece):
    words = piece.replace("TAPER ", "").split()
    tail = re.sub(r"\( [^()]* \)", "", piece).split()
    via = [word for word in tail[1:] if word in VIA_LAYERS]
    if via:
        return VIA_LAYERS[via[0]]
    if any(word not in ("RECT", "TAPER") for word in tail[1:]):
        fail(f"unread statement: {piece}")
    return (words[0],)


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--held", nargs="*", default=[], help="layers that must be unchanged")
args = parser.parse_args()

start = open(args.start).read()
final = open(args.final).read()
if section(start, "SPECIALNETS") != section(final, "SPECIALNETS"):
    fail("the supply wiring differs")
old = statements(start)
new = statements(final)
removed = old - new
added = new - old
by_layer = {}
nets = set()
for sign, pieces in (("removed", removed), ("added", added)):
    for (net, piece), count in pieces.items():
        nets.add(net)
        for layer in layers(piece):
            by_layer.setdefault(layer, Counter())[sign] += count

order = sorted(by_layer, key=lambda name: (int(name[1:]) if name[1:].isdigit() else 99, name[0]))
print("layer  added  removed")
for layer in order:
    print(f"{layer:<5}  {by_layer[layer]['added']:>5}  {by_layer[layer]['removed']:>7}")
print(f"mask_diff: {len(nets)} nets changed, layers changed: {' '.join(order) or 'none'}")
broken = [layer for layer in args.held if layer in by_layer]
if broken:
    print(f"mask_diff: FAIL, held layers changed: {' '.join(broken)}")
    sys.exit(1)
