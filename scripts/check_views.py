#!/usr/bin/env python3
# ======================================================================
# check_views.py    agreement between a revision's hand-off views
# ======================================================================

import argparse
import gzip
import os
import re
import sys

CORNERS = (("ss", 0.63), ("tt", 0.70), ("ff", 0.77))
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SUPPLIES = {"VDD", "VSS"}


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

def check_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path}: no macro {top}")
    body = macro.group(1)
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.M):
        raise ViewError(f"{path}: {top} is not CLASS BLOCK")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ViewError(f"{path}: {top} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        layers = set(re.findall(r"LAYER (\S+) ;", pin))
        if not layers or "RECT" not in pin:
            raise ViewError(f"{path}: pin {name} has no shape")
        pins[name] = layers
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if not obstruction:
        raise ViewError(f"{path}: {top} has no obstructions")
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))
    pin_layers = set().union(*pins.values())
    missing = {layer for layer in pin_layers if layer not in blocked}
    if missing:
        raise ViewError(f"{path}: pin layers {sorted(missing)} carry no obstruction")
    return float(size.group(1)), float(size.group(2)), pins, blocked


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def netlist_ports(path, top):
    text = read_text(path)
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    body = module.group(1)
    ports = []
    for _, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        ports.extend(expand(name, width))
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M))
    return set(ports), masters


# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

def first_values(group, table):
    found = re.search(rf"{table}\(\w+\)\s*\{{\s*values\(\"([^\"]+)\"", group)
    if not found:
        return None
    return [float(value) for value in found.group(1).split(",")]


def liberty_figures(path, top):
    text = read_text(path)
    if not re.search(rf"^\s*cell\s*\(\"?{re.escape(top)}\"?\)", text, re.M):
        raise ViewError(f"{path}: no cell {top}")
    if not re.search(r'time_unit : "1ps"', text):
        raise ViewError(f"{path}: time unit is not 1ps")
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    pins = {}
    clock_to_output = 0.0
    for name, body in re.findall(r'^    pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.S | re.M):
        pins[name] = body
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            if "timing_type : rising_edge" in group:
                values = first_values(group, "cell_rise") or first_values(group, "cell_fall")
                if values:
                    clock_to_output = max(clock_to_output, values[0])
    insertion = {}
    period = {}
    for clock in ("core_clk", "ctl_clk"):
        body = pins.get(clock)
        if body is None:
            raise ViewError(f"{path}: no pin {clock}")
        found = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\(\"([\d.]+)\"", body)
        if not found:
            raise ViewError(f"{path}: {clock} has no minimum_period")
        period[clock] = float(found.group(1))
        for side in ("min", "max"):
            group = re.search(rf"timing_type : {side}_clock_tree_path;(.*?)\n      \}}", body, re.S)
            values = group and first_values(group.group(1), "cell_rise")
            if not values:
                raise ViewError(f"{path}: {clock} has no {side}_clock_tree_path")
            insertion[clock, side] = values[0]
    supplies = set(re.findall(r'^    pg_pin\("([^"]+)"\)', text, re.M))
    if supplies != SUPPLIES:
        raise ViewError(f"{path}: supply pins {sorted(supplies)}")
    return {
        "pins": set(pins),
        "voltage": float(voltage.group(1)) if voltage else None,
        "clock_to_output": clock_to_output,
        "insertion": insertion,
        "period": period,
    }


# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

def check_sdc(path, scan_en):
    text = read_text(path)
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    if clocks != {"core_clk", "ctl_clk"}:
        raise ViewError(f"{path}: clocks {sorted(clocks)}")
    propagated = set(re.findall(r"^set_propagated_clock \[get_clocks \{(\S+)\}\]", text, re.M))
    if propagated != clocks:
        raise ViewError(f"{path}: clocks not propagated: {sorted(clocks - propagated)}")
    if not re.search(rf"^set_case_analysis {scan_en} \[get_ports \{{scan_en\}}\]", text, re.M):
        raise ViewError(f"{path}: scan_en is not held at {scan_en}")
    if re.search(r"^set_driving_cell .*-library ", text, re.M):
        raise ViewError(f"{path}: a driving cell names its library")
    if not re.search(r"-reference_pin ", text):
        raise ViewError(f"{path}: no port budget counts from a reference pin")


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def gds_outline(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise ViewError(f"{path}: top cells {names}")
    box = layout.top_cells()[0].dbbox()
    return box.left, box.bottom, box.right, box.top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir")
    parser.add_argument("--top", default="gemv_slice")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    top = args.top
    folder = args.view_dir

    def view(suffix):
        return os.path.join(folder, top + suffix)

    lines = []
    width, height, lef_pins, blocked = check_lef(view(".lef"), top)
    signals = set(lef_pins) - SUPPLIES
    if not SUPPLIES <= set(lef_pins):
        raise ViewError("the LEF has no VDD or VSS pin")
    lines.append(f"LEF          {width:.3f} x {height:.3f} um, {len(lef_pins)} pins, "
                 f"obstructions on {' '.join(sorted(blocked))}")

    logic_ports, logic_masters = netlist_ports(view(".v"), top)
    if logic_ports != signals:
        raise ViewError(f"logic netlist ports differ from the LEF: {sorted(logic_ports ^ signals)[:8]}")
    physical_in_logic = sorted(name for name in logic_masters if PHYSICAL_CELLS.match(name))
    if physical_in_logic:
        raise ViewError(f"the logic netlist holds {physical_in_logic}")
    physical_ports, physical_masters = netlist_ports(view("_physical.v"), top)
    if physical_ports != set(lef_pins):
        raise ViewError(f"physical netlist ports differ from the LEF: {sorted(physical_ports ^ set(lef_pins))[:8]}")
    if not any(PHYSICAL_CELLS.match(name) for name in physical_masters):
        raise ViewError("the physical netlist holds no fill or tap cell")
    lines.append(f"netlists     {len(logic_ports)} ports, {len(logic_masters)} masters logic, "
                 f"{len(physical_masters)} with physical cells")

    figures = {}
    for corner, voltage in CORNERS:
        found = liberty_figures(view(f"_{corner}.lib"), top)
        if found["pins"] != signals:
            raise ViewError(f"{top}_{corner}.lib pins differ from the LEF: {sorted(found['pins'] ^ signals)[:8]}")
        if found["voltage"] is None or abs(found["voltage"] - voltage) > 1e-3:
            raise ViewError(f"{top}_{corner}.lib is at {found['voltage']} V, not {voltage} V")
        figures[corner] = found
    # A model written beside a slower corner takes some of its figures
    order = [figures[corner]["clock_to_output"] for corner, _ in CORNERS]
    if not order[0] > order[1] > order[2]:
        raise ViewError(f"clock-to-output does not fall from SS to FF: {order}")
    lines.append("Liberty      largest clock-to-output, ps: " +
                 ", ".join(f"{corner.upper()} {figures[corner]['clock_to_output']:.1f}" for corner, _ in CORNERS))
    for clock in ("core_clk", "ctl_clk"):
        order = [figures[corner]["period"][clock] for corner, _ in CORNERS]
        if not order[0] > order[1] > order[2]:
            raise ViewError(f"the minimum period of {clock} does not fall from SS to FF: {order}")
        lines.append(f"Liberty      minimum period of {clock}, ps: " +
                     ", ".join(f"{corner.upper()} {value:.1f}" for (corner, _), value in zip(CORNERS, order)))
    for clock in ("core_clk", "ctl_clk"):
        cells = []
        for corner, _ in CORNERS:
            low = figures[corner]["insertion"][clock, "min"]
            high = figures[corner]["insertion"][clock, "max"]
            cells.append(f"{corner.upper()} {low:.1f} to {high:.1f}")
        lines.append(f"insertion    {clock}, ps at 0 ps input slew: " + ", ".join(cells))

    check_sdc(view("_func.sdc"), 0)
    check_sdc(view("_shift.sdc"), 1)
    lines.append("SDC          func and shift, clocks propagated")

    spefs = [view(f"_{corner}.spef") for corner, _ in CORNERS]
    for path in spefs:
        if not os.path.isfile(path):
            raise ViewError(f"no file {path}")
        with open(path) as handle:
            head = handle.read(2000)
        if not head.startswith("*SPEF") or f'*DESIGN "{top}"' not in head:
            raise ViewError(f"{path}: no SPEF header for {top}")

    left, bottom, right, upper = gds_outline(view(".gds"), top)
    if left < -1e-3 or bottom < -1e-3 or right > width + 1e-3 or upper > height + 1e-3:
        raise ViewError(f"GDS outline ({left}, {bottom}) ({right}, {upper}) exceeds the LEF size")
    lines.append(f"GDS          top {top}, shapes from ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {upper:.3f}) um")

    lines.append("sizes        " + ", ".join(
        f"{name} {os.path.getsize(os.path.join(folder, name)) / 1e6:.1f} MB"
        for name in sorted(os.listdir(folder))
        if os.path.isfile(os.path.join(folder, name)) and name.startswith(top)))
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"check_views: {error}")
        sys.exit(1)
