#!/usr/bin/env python3
# ======================================================================
# floorplan.py    C0's outline, macro columns and pin order
# ======================================================================

import json
import math
import os
import re
import sys

# Macro rows on a 2.16 um grid put the M4 pins on tracks and the edges on
# row boundaries. Columns stand on a 0.432 um grid of sites and M5 tracks.
MACRO_GRID = 2.160
COLUMN_GRID = 0.432
PIN_PITCH = {"M4": 0.192, "M5": 0.096}

# ----------------------------------------------------------------------
# Regions, west to east
# ----------------------------------------------------------------------

# Each macro column names the unit whose macros it holds, and the side
# on which its pins face the logic. R0 pins face west, MY pins face east.
COLUMNS = [
    ("strip", "west"),
    ("macros", "act0", "MY"),
    ("channel", "act"),
    ("macros", "act1", "R0"),
    ("gap",),
    ("macros", "lane0", "MY"),
    ("channel", "lanes01"),
    ("macros", "lane1", "R0"),
    ("gap",),
    ("macros", "lane2", "MY"),
    ("channel", "lanes23"),
    ("macros", "lane3", "R0"),
    ("gap",),
    ("macros", "table", "MY"),
    ("channel", "center"),
    ("macros", "lane4", "MY"),
    ("channel", "lanes45"),
    ("macros", "lane5", "R0"),
    ("gap",),
    ("macros", "lane6", "MY"),
    ("channel", "lanes67"),
    ("macros", "lane7", "R0"),
    ("strip", "east"),
]

# Logic regions by the names of registers and macros, first match wins.
# The east strip takes the result packer, the west strip the activation
# port registers. Gates without a module in their name join the region of
# the nearest named instance along the netlist.
LOGIC_REGIONS = [
    (r"^u_act_buffer\.(port|skid)_", "west"),
    (r"^u_act_buffer\.", "act"),
    (r"^g_lane\[[01]\]\.", "lanes01"),
    (r"^g_lane\[[23]\]\.", "lanes23"),
    (r"^g_lane\[[45]\]\.", "lanes45"),
    (r"^g_lane\[[67]\]\.", "lanes67"),
    (r"^u_result_packer\.", "east"),
    (r"^u_", "center"),
]


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def plain(name):
    """An instance name without the escapes of the database."""
    return name.replace("\\", "")


def macro_column(name):
    """Column key of one macro."""
    name = plain(name)
    lane = re.match(r"^g_lane\[(\d+)\]\.", name)
    if lane:
        return "lane" + lane.group(1)
    if name.startswith("u_table_store."):
        return "table"
    if name.startswith("u_act_buffer."):
        return "act"
    raise SystemExit(f"floorplan: macro {name} belongs to no column")


def bank_numbers(name):
    return [int(number) for number in re.findall(r"\d+", plain(name))]


def read_instances(path):
    cells = []
    macros = []
    with open(path) as table:
        for line in table:
            name, master, width, height, block = line.rstrip("\n").split("\t")
            entry = (name, master, float(width), float(height))
            (macros if block == "1" else cells).append(entry)
    return cells, macros


def read_nets(path):
    with open(path) as table:
        return [line.rstrip("\n").split("\t") for line in table]


def read_ports(path):
    with open(path) as table:
        return [line.split("\t")[0] for line in table.read().splitlines()]


def order_columns(macros):
    """The four macros of each column, top first."""
    columns = {}
    for name, master, width, height in macros:
        columns.setdefault(macro_column(name), []).append(name)
    # the activation buffer fills two columns of four, banks 0-3 and 4-7
    if "act" in columns:
        banks = sorted(columns.pop("act"), key=bank_numbers)
        columns["act0"] = banks[:4]
        columns["act1"] = banks[4:]
    # index halves: half 0 on top, half 1 below, macro 0 above macro 1
    for key, names in columns.items():
        columns[key] = sorted(names, key=bank_numbers)
        if len(names) != 4:
            raise SystemExit(f"floorplan: column {key} has {len(names)} macros, not 4")
    return columns


def named_region(name):
    for pattern, region in LOGIC_REGIONS:
        if re.match(pattern, plain(name)):
            return region
    return None


def region_areas(cells, macros, nets):
    """Cell area by region, unnamed gates labelled by a search from the named ones."""
    label = {}
    for name, *_ in cells + macros:
        region = named_region(name)
        if region:
            label[name] = region
    neighbours = {}
    for members in nets:
        for name in members:
            neighbours.setdefault(name, []).append(members)
    frontier = sorted(label)
    while frontier:
        following = []
        for name in frontier:
            for members in neighbours.get(name, []):
                for other in members:
                    if other not in label:
                        label[other] = label[name]
                        following.append(other)
        frontier = following
    areas = {}
    for name, master, width, height in cells:
        region = label.get(name, "center")
        areas[region] = areas.get(region, 0.0) + width * height
    return areas


# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

def plan_outline(cells, macros, settings):
    cell_area = sum(width * height for _, _, width, height in cells)
    macro_area = sum(width * height for _, _, width, height in macros)
    core_area = (cell_area + macro_area) / (settings["utilization"] / 100.0)
    width = math.sqrt(core_area * settings["aspect"])
    height = core_area / width
    # whole rows on the macro grid, and the width follows
    height = snap(height, MACRO_GRID)
    width = snap(core_area / height, MACRO_GRID)
    return cell_area, macro_area, width, height


def plan_columns(width, macro_width, areas, settings):
    """x of each entry of COLUMNS, with channel widths in proportion to their logic."""
    fixed = 0.0
    logic = []
    for entry in COLUMNS:
        if entry[0] == "macros":
            # each column may move up to one grid step east to land on the grid
            fixed += macro_width + COLUMN_GRID
        elif entry[0] == "gap":
            fixed += settings["back_gap"]
        else:
            logic.append(entry[1])
    spare = width - fixed
    least = {name: settings["channel_min"] for name in logic}
    least["west"] = settings["west_strip"]
    least["east"] = settings["east_strip"]
    # the center channel has a least width of its own
    least["center"] = settings["center_channel"]
    if spare < sum(least.values()):
        raise SystemExit(f"floorplan: {spare:.1f} um left for channels, {sum(least.values()):.1f} needed")
    # share the width by logic area, none below its least width
    widths = dict(least)
    free = list(logic)
    while True:
        budget = spare - sum(least[name] for name in logic if name not in free)
        total = sum(areas.get(name, 0.0) for name in free) or 1.0
        short = [name for name in free if budget * areas.get(name, 0.0) / total < least[name]]
        if not short:
            for name in free:
                widths[name] = budget * areas.get(name, 0.0) / total
            break
        free = [name for name in free if name not in short]
    x = settings["margin"]
    placed = []
    for entry in COLUMNS:
        if entry[0] == "macros":
            x = snap_up(x, COLUMN_GRID)
            size = macro_width
        elif entry[0] == "gap":
            size = settings["back_gap"]
        else:
            size = widths[entry[1]]
        placed.append((entry, x, size))
        x += size
    # the east strip ends at the core edge, and each channel at the next column
    entry, x, size = placed[-1]
    placed[-1] = (entry, x, settings["margin"] + width - x)
    for index, (entry, x, size) in enumerate(placed):
        if entry[0] in ("channel", "strip"):
            end = placed[index + 1][1] if index + 1 < len(placed) else x + size
            placed[index] = (entry, x, end - x)
            widths[entry[1]] = end - x
    return placed, widths


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def port_group(ports, pattern, order):
    names = [name for name in ports if re.match(pattern, name)]
    rank = {base: index for index, base in enumerate(order)}
    return sorted(names, key=lambda name: (rank.get(bit_key(name)[0], len(order)), bit_key(name)))


def spread(names, centre, pitch, low, high):
    """Positions of names in a row centred on centre, kept within low..high."""
    span = pitch * (len(names) - 1)
    start = min(max(centre - span / 2, low), high - span)
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def plan_pins(ports, die, core, spine, centre_x):
    lines = []
    die_width, die_height = die
    used = set()

    def side(names, edge, layer, centre):
        used.update(names)
        pitch = PIN_PITCH[layer]
        if edge in ("west", "east"):
            x = 0.0 if edge == "west" else die_width
            for name, y in spread(names, centre, pitch, 1.0, die_height - 1.0):
                lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
        else:
            y = 0.0 if edge == "south" else die_height
            for name, x in spread(names, centre, pitch, 1.0, die_width - 1.0):
                lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

    spine_y = (spine[0] + spine[1]) / 2
    side(port_group(ports, r"^s_act_", ["s_act_tdata", "s_act_tvalid", "s_act_tlast", "s_act_tready"]),
         "west", "M4", spine_y)
    side(port_group(ports, r"^m_res_", ["m_res_tdata", "m_res_tvalid", "m_res_tlast", "m_res_tready"]),
         "east", "M4", spine_y)
    side(port_group(ports, r"^s_idx_", ["s_idx_tdata", "s_idx_tuser", "s_idx_tvalid", "s_idx_tlast",
                                         "s_idx_tready"]),
         "north", "M5", centre_x)
    # south: AXI4-Lite west of the clocks, scan east of them
    axil = port_group(ports, r"^s_axil_", ["s_axil_awaddr", "s_axil_awvalid", "s_axil_awready",
                                           "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid",
                                           "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                                           "s_axil_bready", "s_axil_araddr", "s_axil_arvalid",
                                           "s_axil_arready", "s_axil_rdata", "s_axil_rresp",
                                           "s_axil_rvalid", "s_axil_rready"])
    middle = ["ctl_rst_n", "ctl_clk", "core_clk", "core_rst_n"]
    scan = port_group(ports, r"^scan_", ["scan_en", "scan_in", "scan_out"])
    south = axil + [name for name in middle if name in ports] + scan
    side(south, "south", "M5", centre_x)
    missing = [name for name in ports if name not in used]
    if missing:
        raise SystemExit(f"floorplan: no edge for ports {missing[:8]}")
    return lines


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    out_dir = sys.argv[1]
    settings = {
        "utilization": float(os.environ["CORE_UTILIZATION"]),
        "aspect": float(os.environ["CORE_ASPECT"]),
        "margin": float(os.environ["CORE_MARGIN"]),
        "halo": float(os.environ["MACRO_HALO"]),
        "back_gap": float(os.environ["MACRO_BACK_GAP"]),
        "stack_gap": float(os.environ["MACRO_STACK_GAP"]),
        "west_strip": float(os.environ["WEST_STRIP"]),
        "east_strip": float(os.environ["EAST_STRIP"]),
        "channel_min": float(os.environ["CHANNEL_MIN"]),
        "center_channel": float(os.environ["CENTER_CHANNEL"]),
    }
    cells, macros = read_instances(os.path.join(out_dir, "instances.tsv"))
    nets = read_nets(os.path.join(out_dir, "nets.tsv"))
    ports = read_ports(os.path.join(out_dir, "ports.tsv"))
    columns = order_columns(macros)
    macro_width = macros[0][2]
    macro_height = macros[0][3]

    cell_area, macro_area, width, height = plan_outline(cells, macros, settings)
    areas = region_areas(cells, macros, nets)
    placed, widths = plan_columns(width, macro_width, areas, settings)
    margin = settings["margin"]
    die = (width + 2 * margin, height + 2 * margin)
    stack_gap = settings["stack_gap"]
    spine = (margin + 2 * macro_height + stack_gap, margin + height - 2 * macro_height - stack_gap)
    if spine[1] - spine[0] < 10.0:
        raise SystemExit(f"floorplan: the spine is {spine[1] - spine[0]:.1f} um high")

    lines = [
        f"initialize_floorplan -site asap7sc7p5t "
        f"-die_area {{0 0 {die[0]:.3f} {die[1]:.3f}}} "
        f"-core_area {{{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}}}",
    ]
    macro_lines = []
    plan_macros = []
    centre_x = None
    for index, (entry, x, size) in enumerate(placed):
        # the center column is the table store's macros and their channel
        if entry[0] == "channel" and entry[1] == "center":
            centre_x = (placed[index - 1][1] + x + size) / 2
        if entry[0] != "macros":
            continue
        key, orient = entry[1], entry[2]
        column_x = x
        # the lowest pin of an SRAM lies 48 nm above its edge, where the
        # router can't reach it past the macro below, so stacked macros
        # stand a gap apart
        tops = [margin + height - macro_height, margin + height - 2 * macro_height - stack_gap,
                margin + macro_height + stack_gap, margin]
        for name, y in zip(columns[key], tops):
            macro_lines.append(f"place_macro -macro_name {{{name}}} "
                               f"-location {{{column_x:.3f} {y:.3f}}} -orientation {orient} -exact")
            plan_macros.append({"name": name, "column": key, "x": column_x, "y": y, "orient": orient})

    pins = plan_pins(ports, die, (margin, margin + height), spine, centre_x)

    with open(os.path.join(out_dir, "plan_outline.tcl"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "plan_macros.tcl"), "w") as out:
        out.write("\n".join(macro_lines) + "\n")
    with open(os.path.join(out_dir, "plan_pins.tcl"), "w") as out:
        out.write("\n".join(pins) + "\n")
    plan = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core": [margin, margin, margin + width, margin + height],
        "die": [0.0, 0.0, die[0], die[1]],
        "spine": list(spine),
        "logic_area_um2": {name: round(area, 1) for name, area in sorted(areas.items())},
        "region_width_um": {name: round(value, 2) for name, value in widths.items()},
        "macros": plan_macros,
    }
    with open(os.path.join(out_dir, "plan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    print(f"floorplan: core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, spine {spine[1] - spine[0]:.1f} um")
    for name, value in widths.items():
        print(f"floorplan: {name:8s} {value:6.2f} um  logic {areas.get(name, 0.0):8.0f} um2")


if __name__ == "__main__":
    main()
