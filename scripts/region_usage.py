#!/usr/bin/env python3
# ======================================================================
# region_usage.py    placed density and routed track use by floorplan region
# ======================================================================

"""Reads a floorplan's plan.json and a placed or routed DEF, and gives for
each region of the plan its free row area, the standard-cell area placed
on it, and, where the DEF is routed, the share of the region's tracks that
the signal wires take on each layer. A region is a logic channel or strip
between macro columns, over the height of the macro rows, or the spine
between the macro rows, over the whole core width. Cells are counted by
their origin, taps, end caps and fill aside."""

import argparse
import json
import os
import re
import sys
from glob import glob

# Routing pitch of each layer in um and its direction, from the ASAP7
# technology LEF's tracks
LAYERS = {"M2": (0.036, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"), "M5": (0.048, "V"),
          "M6": (0.064, "H"), "M7": (0.064, "V")}
SKIP = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"region_usage: {message}")
    sys.exit(1)


def lef_sizes(folder):
    sizes = {}
    for path in glob(os.path.join(folder, "*.lef")):
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def regions(plan):
    """Named boxes in um: channels and strips over the macro rows, and the spine."""
    core = plan["core"]
    spine = plan["spine"]
    boxes = {}
    edges = sorted({(macro["x"], macro["column"]) for macro in plan["macros"]})
    macro_width = 16.72
    # gaps between successive macro columns, and the two strips
    left = core[0]
    for x, column in edges:
        if x - left > 0.5:
            boxes[f"west of {column}"] = (left, core[1], x, core[3])
        left = x + macro_width
    if core[2] - left > 0.5:
        boxes["east strip"] = (left, core[1], core[2], core[3])
    boxes["spine"] = (core[0], spine[0], core[2], spine[1])
    return boxes, edges


def region_names(plan, boxes):
    """Plan's region names for the boxes, west to east."""
    order = [name for name in plan["region_width_um"]]
    keys = [key for key in boxes if key != "spine" and boxes[key][2] - boxes[key][0] > 3.0]
    keys.sort(key=lambda key: boxes[key][0])
    return dict(zip(keys, order)) if len(keys) == len(order) else {key: key for key in keys}


def split_box(box, spine):
    """A channel's parts above and below the spine."""
    x0, y0, x1, y1 = box
    return [(x0, y0, x1, spine[0]), (x0, spine[1], x1, y1)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    # A DEF cut short in its nets would pass as a placed one, with no wires
    if not re.search(r"^END DESIGN\b", text, re.M):
        fail(f"{path}: no END DESIGN, so the file is cut short")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{path}: no COMPONENTS section")
    cells = [(name, master, float(x) / units, float(y) / units)
             for name, master, x, y in re.findall(
                 r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M)]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    wires = []
    if nets:
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)", nets.group(1)):
            layer = match.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2))
            x, y = None, None
            path_points = []
            for px, py in points:
                x = x if px == "*" else float(px) / units
                y = y if py == "*" else float(py) / units
                path_points.append((x, y))
            for (ax, ay), (bx, by) in zip(path_points, path_points[1:]):
                wires.append((layer, ax, ay, bx, by))
    return rows, cells, wires


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan", help="plan.json of the floorplan stage")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    sizes = lef_sizes(args.lef_dir)
    if not sizes:
        fail(f"no LEF sizes in {args.lef_dir}")
    rows, cells, wires = read_def(args.def_file)
    if not rows or not cells:
        fail(f"{args.def_file}: {len(rows)} rows and {len(cells)} placed cells")
    boxes, _ = regions(plan)
    names = region_names(plan, boxes)
    spine = plan["spine"]
    parts = {}
    for key, name in names.items():
        parts[name] = split_box(boxes[key], spine)
    parts["spine"] = [boxes["spine"]]

    print(f"# Placed density and routed track use by region, run {args.run}, "
          f"written by scripts/region_usage.py from {os.path.basename(args.def_file)}")
    header = ["region", "area_um2", "free_um2", "cells_um2", "density_pct"] + \
             [f"{layer}_pct" for layer in LAYERS]
    print(",".join(header))
    missing = set()
    total_free = total_cells = 0.0
    for name, pieces in parts.items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)
        free = 0.0
        for x, y, count, step in rows:
            for x0, y0, x1, y1 in pieces:
                if y0 - 1e-6 <= y and y + 0.27 <= y1 + 1e-6:
                    free += overlap(x, x + count * step, x0, x1) * 0.27
        used = 0.0
        for cell, master, x, y in cells:
            if master.startswith(SKIP) or master not in sizes or master.startswith("fakeram"):
                if master not in sizes:
                    missing.add(master)
                continue
            width, height = sizes[master]
            for x0, y0, x1, y1 in pieces:
                if x0 <= x < x1 and y0 <= y < y1:
                    used += width * height
                    break
        use = []
        for layer, (pitch, direction) in LAYERS.items():
            length = 0.0
            for wlayer, ax, ay, bx, by in wires:
                if wlayer != layer:
                    continue
                for x0, y0, x1, y1 in pieces:
                    if direction == "H" and ay == by and y0 <= ay < y1:
                        length += overlap(min(ax, bx), max(ax, bx), x0, x1)
                    elif direction == "V" and ax == bx and x0 <= ax < x1:
                        length += overlap(min(ay, by), max(ay, by), y0, y1)
            capacity = area / pitch
            use.append(f"{100.0 * length / capacity:.1f}" if wires else "")
        total_free += free
        total_cells += used
        density = 100.0 * used / free if free else 0.0
        print(",".join([name, f"{area:.0f}", f"{free:.0f}", f"{used:.0f}", f"{density:.1f}"] + use))
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
    print(f"# all regions: {total_cells:.0f} um2 of cells on {total_free:.0f} um2 of rows, "
          f"{100.0 * total_cells / total_free:.1f}%")


if __name__ == "__main__":
    main()
