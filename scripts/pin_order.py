#!/usr/bin/env python3
# ======================================================================
# pin_order.py    edge, layer and order of every port from a DEF
# ======================================================================

import argparse
import csv
import io
import sys

EDGES = "NESW"


class PinError(Exception):
    pass


def read_sections(path):
    units = None
    die = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise PinError(f"{path}: the die area is no rectangle")
                die = numbers
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                lines.append(line)
    if units is None or die is None or not lines:
        raise PinError(f"{path}: no units, die area or pins")
    return units, die, " ".join(lines).split()


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise PinError(f"unknown orientation {orient}")
    moved = [turns[orient](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pins(words):
    pins = []
    index = 0
    while index < len(words):
        if words[index] != "-":
            raise PinError(f"unexpected word {words[index]} in PINS")
        end = words.index(";", index)
        entry = words[index + 1:end]
        index = end + 1
        pin = {"name": entry[0], "use": "SIGNAL", "direction": "", "shapes": [], "place": None}
        position = 1
        while position < len(entry):
            word = entry[position]
            if word == "USE":
                pin["use"] = entry[position + 1]
            elif word == "DIRECTION":
                pin["direction"] = entry[position + 1]
            elif word == "LAYER":
                start = entry.index("(", position)
                first, second = entry[start:start + 4], entry[start + 4:start + 8]
                if first[3] != ")" or second[0] != "(" or second[3] != ")":
                    raise PinError(f"pin {pin['name']}: unread shape {' '.join(entry[position:start + 8])}")
                rect = [int(value) for value in first[1:3] + second[1:3]]
                pin["shapes"].append((entry[position + 1], rect))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = ((int(entry[position + 2]), int(entry[position + 3])), entry[position + 5])
            elif word in ("POLYGON", "VIA"):
                raise PinError(f"pin {pin['name']}: {word} shapes are not read")
            position += 1
        pins.append(pin)
    return pins


def edge_of(rect, die):
    touched = []
    if rect[0] == die[0]:
        touched.append("W")
    if rect[2] == die[2]:
        touched.append("E")
    if rect[1] == die[1]:
        touched.append("S")
    if rect[3] == die[3]:
        touched.append("N")
    return touched


def table(path, run):
    units, die, words = read_sections(path)
    rows = []
    for pin in parse_pins(words):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']}: needs one placed shape, has {len(pin['shapes'])}")
        layer, rect = pin["shapes"][0]
        box = transform(rect, *pin["place"])
        touched = edge_of(box, die)
        if len(touched) != 1:
            raise PinError(f"pin {pin['name']}: on edges {touched or 'none'}")
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        rows.append({"pin": pin["name"], "direction": pin["direction"].lower(), "edge": touched[0],
                     "layer": layer, "x": x, "y": y})

    # Order runs west to east on N and S, south to north on E and W
    for edge in EDGES:
        along = "x" if edge in "NS" else "y"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    out = io.StringIO()
    out.write(f"# Pin order of the routed layout of run {run}, written by scripts/pin_order.py from its DEF\n")
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
    for row in rows:
        writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"],
                         f"{row['x']:.3f}", f"{row['y']:.3f}", row["order"]])
    return out.getvalue(), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--same-order-as", help="a table whose pins must have the same edge, layer and order")
    args = parser.parse_args()
    text, rows = table(args.def_file, args.run)
    with open(args.out, "w") as handle:
        handle.write(text)
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} pins ({counts}) to {args.out}")
    if args.same_order_as:
        compare(rows, args.same_order_as)


def compare(rows, path):
    """Fails unless every pin has the edge, layer and order that the table gives."""
    with open(path) as handle:
        reference = {row["pin"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    if not reference:
        raise PinError(f"{path} holds no pins")
    here = {row["pin"]: row for row in rows}
    differ = []
    for name in sorted(set(reference) | set(here)):
        want, have = reference.get(name), here.get(name)
        if want is None or have is None:
            differ.append(f"{name} {'only in the layout' if want is None else 'missing'}")
        elif (want["edge"], want["layer"], int(want["order"])) != (have["edge"], have["layer"], have["order"]):
            differ.append(f"{name} {have['edge']} {have['layer']} {have['order']}, "
                          f"not {want['edge']} {want['layer']} {want['order']}")
    if differ:
        raise PinError(f"{len(differ)} pins differ from {path}: {'; '.join(differ[:5])}")
    print(f"pin_order: all {len(here)} pins on the edge, layer and place in order of {path}")


if __name__ == "__main__":
    try:
        main()
    except (PinError, OSError, ValueError) as error:
        print(f"pin_order: {error}")
        sys.exit(1)
