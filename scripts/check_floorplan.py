#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py    placed layout against floorplan and scan targets
# ======================================================================

import argparse
import glob
import os
import re
import sys

# Pin sides by port name, first match wins
PIN_SIDES = [
    (r"^s_act_", "west"),
    (r"^m_res_", "east"),
    (r"^s_idx_", "north"),
    (r"^(s_axil_|scan_|core_clk$|ctl_clk$|core_rst_n$|ctl_rst_n$)", "south"),
]
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
MACRO = "fakeram_256x64"
COLUMNS = 11
MACROS_PER_COLUMN = 4
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
UTILIZATION_TOLERANCE = 3.0

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count))
                     for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+)", text, re.M)]
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            x, y, orient = place.groups() if place else (0, 0, "")
            self.components[match.group(1)] = (match.group(2), int(x) / self.units, int(y) / self.units,
                                               orient if place else None)
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                self.pins[name.group(1)] = (layer.group(1) if layer else "",
                                            int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.blockages = [tuple(int(value) / self.units for value in box)
                          for box in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                section(text, "BLOCKAGES"))]
        self.special_layers = set(re.findall(r"\b(M\d+|V\d+)\b", section(text, "SPECIALNETS")))
        self.net_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "NETS")))
        self.nets = {}
        for entry in section(text, "NETS").split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def core_box(layout):
    rows = layout.rows
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + count * 0.054 for x, _, count in rows), max(y for _, y, _ in rows) + 0.270)


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        if master == MACRO:
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height, orient)
    return boxes


def check_utilization(layout, sizes, settings, label, exact):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1]
               for master, *_ in layout.components.values()
               if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    share = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    if exact:
        check(abs(share - target) <= UTILIZATION_TOLERANCE,
              f"utilization at the {label} {share:.1f}%, target {target:.0f}% within {UTILIZATION_TOLERANCE}")
    else:
        print(f"NOTE  utilization at the {label} {share:.1f}%")


def check_macros(boxes, settings):
    check(len(boxes) == COLUMNS * MACROS_PER_COLUMN, f"{len(boxes)} macros of {MACRO}")
    wrong = [name for name, box in boxes.items() if box[4] not in ALLOWED_ORIENTS]
    check(not wrong, f"macro orientation R0 or MY only ({len(wrong)} other, such as {wrong[:2]})")
    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0], 3), []).append(name)
    counts = sorted(len(names) for names in columns.values())
    check(len(columns) == COLUMNS and counts == [MACROS_PER_COLUMN] * COLUMNS,
          f"macros in {COLUMNS} columns of {MACROS_PER_COLUMN} (found {len(columns)}: {counts})")
    # each macro's pin edge faces a channel, not the back of another macro
    channel = float(settings["CHANNEL_MIN"])
    blocked = []
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        pin_x = x0 if orient == "N" else x1
        for other, (ox0, oy0, ox1, oy1, _) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            gap = pin_x - ox1 if orient == "N" else ox0 - pin_x
            if 0 <= gap < channel:
                blocked.append(name)
    check(not blocked, f"macro pins face a channel of {channel} um or more ({len(blocked)} do not)")


def keepout(box, settings):
    """A macro's box grown by its halos: MACRO_HALO on the pin side (west for
    N, east for FN) and MACRO_BACK_HALO, where it is set, on the others."""
    x0, y0, x1, y1, orient = box
    halo = float(settings["MACRO_HALO"])
    back = float(settings.get("MACRO_BACK_HALO", halo))
    west, east = (halo, back) if orient == "N" else (back, halo)
    return (x0 - west, y0 - back, x1 + east, y1 + back)


def check_keepouts(layout, boxes, sizes, settings):
    halo = float(settings["MACRO_HALO"])
    back = float(settings.get("MACRO_BACK_HALO", halo))
    sides = f"{halo} um" if back == halo else f"{halo} um on the pin side and {back} um elsewhere"
    zones = [keepout(box, settings) for box in boxes.values()]
    covered = sum(1 for kx0, ky0, kx1, ky1 in zones
                  if any(bx0 <= kx0 + 1e-3 and by0 <= ky0 + 1e-3 and
                         bx1 >= kx1 - 1e-3 and by1 >= ky1 - 1e-3
                         for bx0, by0, bx1, by1 in layout.blockages))
    check(covered == len(boxes), f"placement keep-out of {sides} around {covered} of {len(boxes)} macros")
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if master == MACRO or master not in sizes or orient is None:
            continue
        width, height = sizes[master]
        for kx0, ky0, kx1, ky1 in zones:
            if x < kx1 - 1e-3 and x + width > kx0 + 1e-3 and \
               y < ky1 - 1e-3 and y + height > ky0 + 1e-3:
                intruders.append(name)
                break
    check(not intruders, f"no cell within the keep-out of a macro ({len(intruders)}, such as {intruders[:3]})")


def check_pins(layout, boxes):
    die = layout.die
    wrong = []
    sides = {}
    for name, (layer, x, y) in layout.pins.items():
        plain = name.replace("\\", "")
        want = next((side for pattern, side in PIN_SIDES if re.match(pattern, plain)), None)
        if want is None:
            continue
        near = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        side = min(near, key=near.get)
        sides.setdefault(want, []).append((x, y))
        if side != want:
            wrong.append(f"{plain} on {side}")
    check(not wrong and len(sides) == 4, f"pins by interface on their edges ({len(wrong)} wrong, such as {wrong[:3]})")
    # west and east pins by the spine, north pins over the center column
    tops = sorted({box[1] for box in boxes.values()})
    spine = (tops[1] + 42.0, tops[2]) if len(tops) == 4 else (die[1], die[3])
    level = [pin for side in ("west", "east") for pin in sides.get(side, [])
             if not spine[0] <= pin[1] <= spine[1]]
    check(not level, f"west and east pins within the spine {spine[0]:.1f} to {spine[1]:.1f} um ({len(level)} outside)")
    table = [box for name, box in boxes.items() if "u_table_store" in name]
    if table:
        left = min(box[0] for box in table)
        right = min((box[0] for box in boxes.values() if box[0] > max(b[2] for b in table)), default=die[2])
        outside = [pin for pin in sides.get("north", []) if not left <= pin[0] <= right]
        check(not outside, f"north pins over the center column {left:.1f} to {right:.1f} um ({len(outside)} outside)")
    else:
        check(False, "no table store macros found for the center column")


def check_layers(layout, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    check(top == "M7", f"routing layers end at M7 in the settings ({top})")
    high = sorted(layer for layer in layout.special_layers | layout.net_layers
                  | {pin[0] for pin in layout.pins.values()} if layer in ("M8", "M9", "V7", "V8", "Pad"))
    check(not high, f"no wire or pin above M7 ({high})")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def check_chains(layout, settings):
    drivers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN" and pin.startswith(("scan_in", "core_clk", "ctl_clk")):
                drivers.setdefault(net, []).append(("PIN", pin))
            elif inst != "PIN" and (pin in OUTPUT_PINS or pin.startswith("rd_out")):
                drivers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    master = {name: value[0] for name, value in layout.components.items()}

    def source(net):
        """The flop or port behind a net, through buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net, [None])[0]
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN" or master.get(inst, "").startswith("SDFH"):
                return driver
            cell = master.get(inst, "")
            if not re.match(r"^(BUF|INV|HB|CKINV)", cell):
                return driver
            net = net_of.get((inst, "A"))
        return None

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            driver = drivers.get(net, [None])[0]
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            net = net_of.get((inst, "CLK")) or net_of.get((inst, "A"))
        return None

    scan_flops = {name for name, cell in master.items() if cell.startswith("SDFH")}
    chains = []
    seen = set()
    for index in range(int(settings["SCAN_CHAINS_CORE"]) + int(settings["SCAN_CHAINS_CTL"])):
        port = f"scan_out[{index}]"
        net = next((net for net, pins in layout.nets.items() if ("PIN", port) in pins), None)
        chain = []
        start = None
        while net is not None:
            driver = source(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                start = pin
                break
            if inst in seen or inst not in scan_flops:
                break
            seen.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "SI"))
        chains.append((index, start, list(reversed(chain))))
    whole = [index for index, start, chain in chains if start == f"scan_in[{index}]" and chain]
    check(len(whole) == len(chains), f"{len(whole)} of {len(chains)} chains run from scan_in to scan_out")
    clocks = {}
    mixed = []
    for index, start, chain in chains:
        roots = {clock_of(flop) for flop in chain}
        if len(roots) != 1:
            mixed.append(index)
        else:
            clocks.setdefault(roots.pop(), []).append(index)
    check(not mixed, f"no chain mixes clocks ({mixed})")
    core = len(clocks.get("core_clk", []))
    ctl = len(clocks.get("ctl_clk", []))
    check(core == int(settings["SCAN_CHAINS_CORE"]) and ctl == int(settings["SCAN_CHAINS_CTL"]),
          f"{core} chains on core_clk and {ctl} on ctl_clk")
    left = len(scan_flops - seen)
    check(left == 0, f"every scan flop is in a chain ({left} left out of {len(scan_flops)})")
    lengths = [len(chain) for _, _, chain in chains]
    if lengths:
        print(f"NOTE  chain lengths {min(lengths)} to {max(lengths)}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--stitched", action="store_true", help="the scan chains are stitched")
    options = parser.parse_args()

    settings = read_settings(options.config)
    sizes = read_lef_sizes(options.lef)
    if options.floorplan:
        check_utilization(Def(options.floorplan), sizes, settings, "floorplan", True)
    layout = Def(options.placed)
    check_utilization(layout, sizes, settings, "placement", False)
    boxes = macro_boxes(layout, sizes)
    check_macros(boxes, settings)
    check_keepouts(layout, boxes, sizes, settings)
    check_pins(layout, boxes)
    check_layers(layout, settings)
    if options.stitched:
        check_chains(layout, settings)
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
