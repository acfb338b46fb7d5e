#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c2_splice.py    merge a metal-only patch's routes into the start DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys


def fail(text):
    sys.exit(f"c2_splice: {text}")


# ----------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------

class Entry:
    def __init__(self, lines):
        self.raw = "".join(lines)
        self.changed = False
        text = " ".join(line.strip() for line in lines)
        if not text.endswith(";"):
            fail(f"unended net entry: {text[:80]}")
        text = text[:-1].strip()
        self.name = text.split()[1]
        parts = re.split(r"\s(?=\+ )", text)
        self.connections = re.findall(r"\( (\S+) (\S+) \)", parts[0])
        self.properties = []
        self.statements = []
        for part in parts[1:]:
            if part.startswith("+ ROUTED "):
                body = part[len("+ ROUTED "):]
                self.statements += [piece.strip() for piece in re.split(r"\sNEW\s", " " + body) if piece.strip()]
            else:
                self.properties.append(part)

    def text(self):
        if not self.changed:
            return self.raw
        lines = [f"    - {self.name}"]
        line = ""
        for inst, pin in self.connections:
            if len(line) > 100:
                lines.append("     " + line)
                line = ""
            line += f" ( {inst} {pin} )"
        if line:
            lines.append("     " + line)
        for prop in self.properties:
            lines.append(f"      {prop}")
        for index, statement in enumerate(self.statements):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}")
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"


def read_nets(path):
    head, entries, tail = [], {}, []
    order = []
    section = "head"
    current = []
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if re.match(r"NETS \d+ ;", line):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                current.append(line)
                if line.rstrip().endswith(";"):
                    entry = Entry(current)
                    entries[entry.name] = entry
                    order.append(entry.name)
                    current = []
            else:
                tail.append(line)
    if section != "tail":
        fail(f"no NETS section in {path}")
    return head, entries, order, tail


# ----------------------------------------------------------------------
# Shapes of a statement, to match the router's cuts
# ----------------------------------------------------------------------

def shape_of(statement):
    words = statement.replace("TAPER ", "").split()
    layer = words[0]
    points = re.findall(r"\( (\S+) (\S+) \)", statement)
    rest = re.sub(r"\( \S+ \S+ \)", "", " ".join(words[1:])).split()
    if "RECT" in statement:
        x, y = int(points[0][0]), int(points[0][1])
        dx0, dy0, dx1, dy1 = (int(value) for value in re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)",
                                                                 statement).groups())
        return ("rect", layer, x + dx0, y + dy0, x + dx1, y + dy1)
    if len(points) == 1 and rest:
        return ("via", rest[0], int(points[0][0]), int(points[0][1]))
    if len(points) == 2:
        x0, y0 = int(points[0][0]), int(points[0][1])
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        return ("path", layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    fail(f"unread statement: {statement}")


LOWER_LAYERS = {"M1", "M2", "M3", "M4"}
LOWER_VIAS = {"VIA12", "VIA23", "VIA34"}


def lower(shape):
    if shape[0] == "via":
        return shape[1] in LOWER_VIAS
    return shape[1] in LOWER_LAYERS


def landing(shape, via):
    """Whether an M4 shape lies within 0.1 um of the point of a V4 via,
    as the via's landing and its patches do."""
    x, y = via[2], via[3]
    x0, y0, x1, y1 = shape[2:6]
    return min(x0, x1) - 100 <= x <= max(x0, x1) + 100 and min(y0, y1) - 100 <= y <= max(y0, y1) + 100


def matches(shape, cut):
    if shape[0] == "via" or cut[0] == "via":
        return shape == cut
    if shape[1] != cut[1]:
        return False
    if shape[0] == "rect":
        return shape[2:] == cut[2:]
    x0, y0, x1, y1 = shape[2:]
    cx0, cy0, cx1, cy1 = cut[2:]
    if y0 == y1 and (cy1 - cy0) % 2 == 0 and cy0 + cy1 == 2 * y0:
        half = (cy1 - cy0) // 2
        return cx0 == x0 - half and cx1 == x1 + half
    if x0 == x1 and (cx1 - cx0) % 2 == 0 and cx0 + cx1 == 2 * x0:
        half = (cx1 - cx0) // 2
        return cy0 == y0 - half and cy1 == y1 + half
    return False


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("routed", help="DEF of the router's session")
    parser.add_argument("--nets", required=True, help="nets routed, by kind")
    parser.add_argument("--cuts", required=True, help="wiring of the start layout taken away")
    parser.add_argument("--edits", required=True, help="connection edits of the patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    head, start, order, tail = read_nets(args.start)
    _, routed, _, _ = read_nets(args.routed)

    kinds = {}
    for line in open(args.nets):
        words = line.split()
        kinds[words[1]] = words[0]

    cuts = {}
    for line in open(args.cuts):
        words = line.split()
        cut = (words[1], words[2], *(int(value) for value in words[3:]))
        if cut[0] == "rect":
            cut = ("path", *cut[1:])
        cuts.setdefault(words[0], []).append(cut)

    # Connections as the edits leave them
    removed = {}
    added = {}
    owner = {}
    for entry in start.values():
        for inst, pin in entry.connections:
            owner[(inst, pin)] = entry.name
    for line in open(args.edits):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "eco_reroute":
            continue
        key = (words[1], words[2])
        if key in owner:
            removed.setdefault(owner.pop(key), []).append(key)
        if words[0] == "eco_connect":
            added.setdefault(words[3], []).append(key)
            owner[key] = words[3]

    report = open(args.report, "w")
    changed = 0
    for name, kind in kinds.items():
        if name not in routed:
            fail(f"{name} is not in the router's DEF")
        new_statements = routed[name].statements
        if kind == "new":
            if name in start:
                fail(f"new net {name} is in the start layout")
            entry = routed[name]
            entry.connections = [pair for pair in entry.connections if pair[0] != "PIN"]
            entry.changed = True
            start[name] = entry
            order.append(name)
            report.write(f"new {name}: {len(entry.connections)} pins, {len(new_statements)} shapes\n")
            continue
        entry = start[name]
        entry.connections = [pair for pair in entry.connections if pair not in removed.get(name, [])]
        entry.connections += [pair for pair in added.get(name, []) if pair not in entry.connections]
        taken = 0
        if kind == "rebuilt":
            # Every statement below V4 goes, patches too, except the M4
            # wires that a kept V4 via lands on, which the router's session
            # held with the via; each of its cuts must be among those gone
            vias = [shape_of(statement) for statement in entry.statements
                    if shape_of(statement)[0] == "via" and shape_of(statement)[1] == "VIA45"]
            left = []
            pending = list(cuts.get(name, []))
            for statement in entry.statements:
                shape = shape_of(statement)
                if not lower(shape):
                    left.append(statement)
                    continue
                hit = next((cut for cut in pending if matches(shape, cut)), None)
                if hit is None and shape[0] != "via" and shape[1] == "M4" and any(
                        landing(shape, via) for via in vias):
                    left.append(statement)
                    continue
                taken += 1
                if hit is not None:
                    pending.remove(hit)
            if pending:
                fail(f"{len(pending)} cuts of {name} match no wiring below V4, the first {pending[0]}")
            entry.statements = left
        elif kind != "stub":
            fail(f"unknown kind {kind} of {name}")
        entry.statements = entry.statements + new_statements
        entry.changed = True
        changed += 1
        report.write(f"{kind} {name}: {taken} shapes taken away, {len(new_statements)} added\n")

    for name in removed:
        if name not in kinds:
            fail(f"{name} loses a pin but was not routed")

    with open(args.out, "w") as handle:
        for line in head:
            if re.match(r"NETS \d+ ;", line):
                line = f"NETS {len(order)} ;\n"
            handle.write(line)
        for name in order:
            handle.write(start[name].text())
        for line in tail:
            handle.write(line)
    report.write(f"nets: {len(order)}, of which {changed} changed and "
                 f"{len([k for k in kinds.values() if k == 'new'])} new\n")


if __name__ == "__main__":
    main()
