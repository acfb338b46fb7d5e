# ======================================================================
# c2_route.py    route a metal-only patch with every other wire held
# ======================================================================

# Runs in the router's Python. The start layout is read from its DEF, the
# spares are connected, and every net that the patch leaves alone becomes
# a special net whose shapes the router must keep clear of. A net that
# gains a pin keeps its old wiring as a pin of its own, so that only the
# stub to the new pin is routed. A net that loses a pin gives up its wiring
# below V4 and is routed again to each of its V4 vias. The routed nets are
# written to a DEF, which eco/c2_splice.py merges into the start DEF.

import os
import re
import sys

import odb
from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
out_dir = os.environ["STAGE_DIR"]
lower = os.environ.get("C2_LAYERS", "M2-M4")
bottom, top = lower.split("-")

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram_256x64.lef")
design = Design(tech)
design.readDef(os.environ["START_DEF"])
block = design.getBlock()
db_tech = block.getTech()
report = open(f"{out_dir}/route.rpt", "w")


def note(text):
    report.write(text + "\n")
    report.flush()
    print(text)


def fail(text):
    note(f"c2_route: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

start_nets = {net.getName() for net in block.getNets()}
added = {}
removed = {}

reroute = set()
for line in open(os.environ["EDITS"]):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "eco_reroute":
        if block.findNet(words[1]) is None:
            fail(f"no net {words[1]} to route again")
        reroute.add(words[1])
        continue
    if words[0] not in ("eco_connect", "eco_disconnect"):
        fail(f"unread edit: {line.strip()}")
    inst = block.findInst(words[1])
    if inst is None:
        fail(f"no instance {words[1]}")
    iterm = inst.findITerm(words[2])
    if iterm is None:
        fail(f"no pin {words[2]} on {words[1]}")
    old = iterm.getNet()
    if old is not None:
        box = iterm.getBBox()
        removed.setdefault(old.getName(), []).append((words[1], words[2], box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        iterm.disconnect()
    if words[0] == "eco_connect":
        net = block.findNet(words[3])
        if net is None:
            net = odb.dbNet_create(block, words[3])
            net.setSigType("SIGNAL")
        iterm.connect(net)
        added.setdefault(words[3], []).append((words[1], words[2]))

# A pin that leaves a net and joins it again is no change
for name in list(added):
    for entry in list(added[name]):
        for old in list(removed.get(name, [])):
            if old[:2] == entry:
                added[name].remove(entry)
                removed[name].remove(old)
    if not added[name]:
        del added[name]
removed = {name: pins for name, pins in removed.items() if pins}
for name in reroute:
    removed.setdefault(name, [])

# A rule marker of an earlier round over a cell whose pins change, or that
# stands on a net routed again, lies between new wiring and held wiring at
# the cell's pins, where a keep-out can close the only way into a pin. The
# held nets that it names are routed again instead, so that the router
# judges the spacing itself. So is a net with a marker of minimum area,
# which a keep-out cannot mend.
units = block.getDbUnitsPerMicron()
edited_cells = []
for line in open(os.environ["EDITS"]):
    words = line.split()
    if words and words[0] in ("eco_connect", "eco_disconnect"):
        box = block.findInst(words[1]).getBBox()
        edited_cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for name in list(removed):
    for iterm in block.findNet(name).getITerms():
        box = iterm.getInst().getBBox()
        edited_cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
marker_nets = []
if os.environ.get("KEEPOUTS") and os.path.exists(os.environ["KEEPOUTS"]):
    for line in open(os.environ["KEEPOUTS"]):
        words = line.split()
        if not words:
            continue
        box = [int(round(float(value) * units)) for value in words[1:5]]
        if "Min Area" in line or any(box[0] <= cell[2] and cell[0] <= box[2] and box[1] <= cell[3] and cell[1] <= box[3]
                                     for cell in edited_cells):
            for name in re.findall(r"net:(\S+)", line):
                if block.findNet(name) is not None and name not in added:
                    removed.setdefault(name, [])
                    marker_nets.append(name)
note(f"held nets named by markers at changed cells, routed again: {len(set(marker_nets))}")

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------

stub_layers = set()
names = [layer.getName() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
for name in names[names.index(bottom):names.index(top) + 1]:
    stub_layers.add(name)


def shapes_of(wire):
    found = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    fail(f"block via in the wiring of {wire.getNet().getName()}")
                found.append(("via", via, shape.point.getX(), shape.point.getY()))
            else:
                box = item.getBox()
                found.append(("rect", item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


def layer_boxes(shape):
    if shape[0] == "via":
        return [(layer.getName(), x0, y0, x1, y1) for layer, x0, y0, x1, y1 in via_boxes(*shape[1:])]
    return [(shape[1].getName(), *shape[2:])]


cuts = open(f"{out_dir}/cuts.txt", "w")


def write_cut(name, shape):
    if shape[0] == "via":
        cuts.write(f"{name} via {shape[1].getName()} {shape[2]} {shape[3]}\n")
    else:
        cuts.write(f"{name} rect {shape[1].getName()} {' '.join(str(value) for value in shape[2:])}\n")


def tap(net, shapes):
    # Wiring kept as a pin of the net, which the router joins
    term = odb.dbBTerm_create(net, f"c2_tap_{tap.count}")
    tap.count += 1
    term.setIoType("INOUT")
    term.setSigType(net.getSigType())
    pin = odb.dbBPin_create(term)
    boxes = 0
    for shape in shapes:
        parts = via_boxes(*shape[1:]) if shape[0] == "via" else [shape[1:]]
        for layer, x0, y0, x1, y1 in parts:
            if layer.getName() in stub_layers:
                odb.dbBox_create(pin, layer, x0, y0, x1, y1)
                boxes += 1
            elif layer.getType() == "CUT":
                odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
    if boxes == 0:
        fail(f"{net.getName()} keeps wiring with nothing on {lower} to join")
    pin.setPlacementStatus("FIRM")


tap.count = 0
lower_layers = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
stubs = []
rebuilt = []
held = 0
for net in list(block.getNets()):
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    shapes = shapes_of(wire) if wire is not None else []

    if name in removed:
        # A net that loses a pin is routed again on the patch's layers, so
        # that the pins around the spare are cleared. Its wiring from V4 up
        # is kept, and each V4 via on it is a pin that the route must join,
        # so that no held wire is left open at its lower end.
        # The M4 wires that a V4 via lands on stay with it, so that the
        # landing keeps its area
        points = [(shape[2], shape[3]) for shape in shapes
                  if shape[0] == "via" and shape[1].getBottomLayer().getName() == top]
        def near(shape, point):
            return (shape[0] == "rect" and shape[1].getName() == top
                    and shape[2] - 100 <= point[0] <= shape[4] + 100 and shape[3] - 100 <= point[1] <= shape[5] + 100)
        def on_landing(shape):
            return any(near(shape, point) for point in points)
        kept = []
        for shape in shapes:
            if all(box[0] in lower_layers for box in layer_boxes(shape)) and not on_landing(shape):
                write_cut(name, shape)
            else:
                kept.append(shape)
        for shape in kept:
            if shape[0] == "via" and shape[1].getBottomLayer().getName() == top:
                tap(net, [shape] + [other for other in kept if near(other, (shape[2], shape[3]))])
        if wire is not None:
            odb.dbWire_destroy(wire)
        rebuilt.append(name)
    elif name in added and name in start_nets:
        # Old wiring as a pin, and the old pins left out, so that only the
        # new pins are routed to it
        tap(net, shapes)
        new_pins = added[name]
        for iterm in list(net.getITerms()):
            if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in new_pins:
                iterm.disconnect()
        if wire is not None:
            odb.dbWire_destroy(wire)
        stubs.append(name)
    elif name in added:
        pass
    else:
        # Held as it stands
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.setSpecial()
        if shapes:
            held_wire = odb.dbSWire_create(net, "ROUTED")
            for shape in shapes:
                if shape[0] == "via":
                    odb.dbSBox_create(held_wire, shape[1], shape[2], shape[3], "NONE")
                else:
                    odb.dbSBox_create(held_wire, shape[1], *shape[2:], "NONE")
        held += 1
cuts.close()

new_nets = sorted(name for name in added if name not in start_nets)
note(f"nets held: {held}")
note(f"nets routed again below M4: {len(rebuilt)}")
note(f"nets joined by a stub: {len(stubs)}")
note(f"new nets: {len(new_nets)}")
with open(f"{out_dir}/routed.txt", "w") as handle:
    for name in new_nets:
        handle.write(f"new {name}\n")
    for name in stubs:
        handle.write(f"stub {name}\n")
    for name in rebuilt:
        handle.write(f"rebuilt {name} {' '.join(inst + '/' + pin for inst, pin, *_ in removed[name])}\n")

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Places where an earlier round's splice broke a rule against held wiring
# that the router does not judge against special nets, such as corner
# spacing, are kept clear of new wiring, with a margin round the marker.
# Over a cell whose pins the ECO changes, or that stands on a net routed
# again, the margin is left out, since there it can close the only way
# into a pin.
keepouts = 0
narrow = 0
margin = int(round(float(os.environ.get("C2_KEEPOUT_MARGIN", "0")) * units))
changed_cells = list(edited_cells)
for name in rebuilt:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getInst().getBBox()
        changed_cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if os.environ.get("KEEPOUTS") and os.path.exists(os.environ["KEEPOUTS"]):
    for line in open(os.environ["KEEPOUTS"]):
        words = line.split()
        if not words:
            continue
        layer = db_tech.findLayer(words[0])
        if layer is None:
            fail(f"unread keep-out: {line.strip()}")
        box = [int(round(float(value) * units)) for value in words[1:5]]
        if "Min Area" in line or any(box[0] <= cell[2] and cell[0] <= box[2] and box[1] <= cell[3] and cell[1] <= box[3]
                                     for cell in edited_cells):
            continue
        over = any(box[0] <= cell[2] and cell[0] <= box[2] and box[1] <= cell[3] and cell[1] <= box[3]
                   for cell in changed_cells)
        grow = 0 if over else margin
        narrow += over
        odb.dbObstruction_create(block, layer, box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
        keepouts += 1
note(f"keep-outs: {keepouts}, {narrow} of them over changed cells without a margin")

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

threads = os.environ.get("THREADS", "8")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {lower}")
design.evalTclString(f"global_route -verbose -congestion_report_file {out_dir}/congestion.rpt")
iterations = os.environ.get("C2_ROUTE_ITERATIONS", "64")
design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -verbose 1 -droute_end_iter {iterations}")
violations = int(design.evalTclString("detailed_route_num_drvs"))
note(f"router violations: {violations}")
odb.write_def(block, f"{out_dir}/routed.def")
if violations:
    fail(f"{violations} router violations")
