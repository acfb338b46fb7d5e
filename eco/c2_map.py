#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c2_map.py    map a netlist patch onto the spare cells
# ----------------------------------------------------------------------

import argparse
import bisect
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from c1_patch import read_liberty  # noqa: E402

SUFFIX = "_ASAP7_75t_R"

# Yosys gate types onto the spare masters, pin for pin
GATES = {
    "$_NOT_":  ("INVx1",   {"A": "A"}),
    "$_BUF_":  ("BUFx2",   {"A": "A"}),
    "$_NAND_": ("NAND2x1", {"A": "A", "B": "B"}),
    "$_NOR_":  ("NOR2x1",  {"A": "A", "B": "B"}),
    "$_AOI3_": ("AOI21x1", {"A": "A1", "B": "A2", "C": "B"}),
    "$_OAI3_": ("OAI21x1", {"A": "A1", "B": "A2", "C": "B"}),
    "$_AOI4_": ("AOI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}

# The functions of the Yosys gates, to compare with the Liberty's
GATE_FUNCTIONS = {
    "$_NOT_":  lambda v: 1 - v["A"],
    "$_BUF_":  lambda v: v["A"],
    "$_NAND_": lambda v: 1 - (v["A"] & v["B"]),
    "$_NOR_":  lambda v: 1 - (v["A"] | v["B"]),
    "$_AOI3_": lambda v: 1 - ((v["A"] & v["B"]) | v["C"]),
    "$_OAI3_": lambda v: 1 - ((v["A"] | v["B"]) & v["C"]),
    "$_AOI4_": lambda v: 1 - ((v["A"] & v["B"]) | (v["C"] & v["D"])),
    "$_OAI4_": lambda v: 1 - ((v["A"] | v["B"]) & (v["C"] | v["D"])),
}


def fail(text):
    sys.exit(f"c2_map: {text}")


def expression(function, pins):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin, net in sorted(pins.items(), key=lambda item: -len(item[0])):
        text = re.sub(rf"\b{pin}\b", net, text)
    return text


def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(eval(text, {}, {pin: bool(value) for pin, value in values.items()}))


# ----------------------------------------------------------------------
# Patch of the netlists' comparison
# ----------------------------------------------------------------------

pin_of = {}


def read_patch(path):
    cells = {}
    registers = []
    changed = {}
    siblings = {}
    current = None
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"set inst \[eco_inst \{?([^ }]+)\}? (\S+)\]$", line)
        if match:
            current = match.group(1)
            cells[current] = (match.group(2), {})
        elif line.startswith("lappend ::eco_registers"):
            registers.append(current)
        else:
            match = re.match(r"eco_connect \$inst (\S+) \{(.*)\}$", line)
            if match:
                cells[current][1][match.group(1)] = match.group(2)
            match = re.match(r"set iterm \[\[\$block findInst \{(.*)\}\] findITerm (\w+)\]$", line)
            if match:
                target = re.match(r"\$iterm connect \[eco_net \{(.*)\}\]$", lines[index + 3])
                if not target:
                    fail(f"unread change of {match.group(1)}")
                changed[match.group(1)] = target.group(1)
                pin_of[match.group(1)] = match.group(2)
                index += 4
            match = re.match(r"dict set ::eco_clock_siblings \{(.*)\} \{(.*)\}$", line)
            if match:
                siblings[match.group(1)] = match.group(2).split()
        index += 1
    return cells, registers, changed, siblings


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path, held_layers):
        self.places = {}
        self.masters = {}
        self.nets = {}
        self.upper = set()
        self.pins = {}
        self.plain = {}
        self.length = defaultdict(int)
        section = None
        net = None
        routed = False
        held = re.compile(r"(?:^|\s)(?:" + "|".join(held_layers) + r")\s")
        upper_vias = set()
        via = None
        with open(path) as handle:
            for line in handle:
                if line.startswith(("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "VIAS":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        via = match.group(1)
                    if re.search(r"\+ (?:LAYERS \S+|RECT) (" + "|".join(held_layers) + r") ", line):
                        upper_vias.add(via)
                elif section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if match:
                        name = match.group(1)
                        self.places[name] = (int(match.group(3)), int(match.group(4)))
                        self.masters[name] = match.group(2)
                        self.plain[name.replace("\\", "")] = name
                elif section == "PINS":
                    match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                    if match:
                        pin = match.group(1)
                    match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        self.pins[pin] = (int(match.group(1)), int(match.group(2)))
                elif section == "NETS":
                    if line.lstrip().startswith("- "):
                        net = line.split()[1]
                        self.nets[net] = []
                        self.plain[net.replace("\\", "")] = net
                        routed = False
                    if not routed:
                        head = line.split("+")[0]
                        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                            self.nets[net].append((inst, pin))
                    if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", line):
                        routed = True
                    if routed and (held.search(line) or set(line.split()) & upper_vias):
                        self.upper.add(net)
                    if routed:
                        self.crowd(line)
                        match = self.SEGMENT.search(line)
                        if match:
                            x1, y1 = int(match.group(2)), int(match.group(3))
                            x2 = x1 if match.group(4) == "*" else int(match.group(4))
                            y2 = y1 if match.group(5) == "*" else int(match.group(5))
                            self.length[net] += abs(x2 - x1) + abs(y2 - y1)
        self.upper_vias = upper_vias
        self.net_of = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

        # Nets that carry the same value: a buffer's output and its input,
        # and the outputs of cells of one master on the same input nets
        self.copies = defaultdict(list)
        self.driver = {}
        twins = defaultdict(list)
        for inst, master in self.masters.items():
            output = self.net_of.get((inst, "Y"))
            if output is None:
                continue
            self.driver[output] = master
            if re.match(r"BUFx\d", master):
                source = self.net_of.get((inst, "A"))
                if source:
                    self.copies[source].append(output)
                    self.copies[output].append(source)
            inputs = tuple(sorted((pin, net) for (other, pin), net in self.inputs_of(inst)))
            if inputs and not inst.startswith("c1_spare_"):
                twins[(master.split("_")[0], inputs)].append(output)
        for outputs in twins.values():
            for net in outputs:
                self.copies[net] += [other for other in outputs if other != net]

    def inputs_of(self, inst):
        if not hasattr(self, "pins_of"):
            self.pins_of = defaultdict(list)
            for (other, pin), net in self.net_of.items():
                self.pins_of[other].append(((other, pin), net))
        return [entry for entry in self.pins_of.get(inst, []) if entry[0][1] not in ("Y", "QN", "Q", "H", "L")]

    def strength(self, net):
        # drive of the net's driver in x1 cells of RVT
        master = self.driver.get(net, "")
        match = re.search(r"x(\d+)(?:p(\d+))?", master)
        if not match:
            return 1.0
        size = float(match.group(1)) + (float("0." + match.group(2)) if match.group(2) else 0.0)
        flavour = 1.4 if master.endswith("_SL") else 1.2 if master.endswith("_L") else 1.0
        return max(size, 0.5) * flavour

    def family(self, net):
        found = [net]
        for member in found:
            found += [copy for copy in self.copies.get(member, []) if copy not in found]
        return found

    # Wiring on the layers of the patch, in bins of 3 um, which the choice
    # of spares reads as crowding around their pins
    BIN = 3000
    SEGMENT = re.compile(r"(?:ROUTED|NEW) (M[1234])(?: TAPER)? \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    LANDING = re.compile(r"(?:ROUTED|NEW) M[123](?: TAPER)? \( (\d+) (\d+) \) VIA(?:12|23|34)")

    def crowd(self, line):
        if not hasattr(self, "density"):
            self.density = defaultdict(float)
        match = self.SEGMENT.search(line)
        if match:
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            steps = max(1, (abs(x2 - x1) + abs(y2 - y1)) // 500)
            for step in range(steps + 1):
                x = x1 + (x2 - x1) * step // steps
                y = y1 + (y2 - y1) * step // steps
                self.density[(x // self.BIN, y // self.BIN)] += (abs(x2 - x1) + abs(y2 - y1)) / (steps + 1)
        match = self.LANDING.search(line)
        if match:
            self.density[(int(match.group(1)) // self.BIN, int(match.group(2)) // self.BIN)] += 200

    def crowding(self, point):
        # Share of the bins that hold less wiring than the point's
        if not hasattr(self, "ranks"):
            values = sorted(self.density.values())
            self.ranks = {key: bisect.bisect_left(values, value) / len(values) for key, value in self.density.items()}
        return self.ranks.get((point[0] // self.BIN, point[1] // self.BIN), 0.0)

    def name(self, text):
        plain = text.replace("\\", "")
        if plain not in self.plain:
            fail(f"{text} is not in the layout")
        return self.plain[plain]

    def position(self, inst):
        if inst == "PIN":
            return None
        return self.places.get(inst)


# ----------------------------------------------------------------------
# Mapping onto the spare gate types
# ----------------------------------------------------------------------

def map_logic(cells, registers, changed, liberty, work):
    logic = {name: cell for name, cell in cells.items() if name not in registers}
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in liberty[master]["outputs"]:
                driven[net] = (name, pin)
    targets = [cells[name][1]["D"] for name in registers] + list(changed.values())
    targets = list(dict.fromkeys(targets))

    names = {}
    def port(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    leaves = set()
    body = []
    for name, (master, pins) in logic.items():
        cell = liberty[master]
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            inputs = {}
            for input_pin in cell["inputs"]:
                net = pins[input_pin]
                inputs[input_pin] = port(net)
                if net not in driven:
                    leaves.add(net)
            body.append(f"  assign {port(pins[pin])} = {expression(function, inputs)};")
    for net in targets:
        port(net)
        if net not in driven:
            leaves.add(net)
    for name in registers:
        for pin, net in cells[name][1].items():
            if pin != "D":
                leaves.add(net)

    constants = {"c2_eco_tie_lo": "1'b0", "c2_eco_tie_hi": "1'b1"}
    inputs = sorted(net for net in leaves if net not in constants)
    verilog = ["module patch ("]
    verilog.append(",\n".join([f"  input  {port(net)}" for net in inputs] +
                              [f"  output {port(net)}_out" for net in targets]))
    verilog.append(");")
    for net, value in constants.items():
        if net in names:
            verilog.append(f"  wire {names[net]} = {value};")
    internal = sorted(set(names) - set(inputs) - set(constants))
    for net in internal:
        verilog.append(f"  wire {names[net]};")
    verilog += body
    for net in targets:
        verilog.append(f"  assign {names[net]}_out = {names[net]};")
    verilog.append("endmodule")
    work.mkdir(parents=True, exist_ok=True)
    (work / "patch.v").write_text("\n".join(verilog) + "\n")

    script = ("read_verilog patch.v; hierarchy -top patch; proc; flatten; opt -full; techmap; opt -full; "
              "abc -g NAND,NOR,AOI3,OAI3,AOI4,OAI4; opt_clean -purge; stat; write_json mapped.json; "
              "write_verilog -noattr mapped.v")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=work, capture_output=True, text=True)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        fail(f"yosys failed, see {work / 'yosys.log'}")

    module = json.load(open(work / "mapped.json"))["modules"]["patch"]
    by_port = {net_name: net for net, net_name in names.items()}
    bits = {}
    for port_name, entry in module["ports"].items():
        net = by_port.get(port_name) if entry["direction"] == "input" else by_port[port_name[:-4]]
        for bit in entry["bits"]:
            if entry["direction"] == "input":
                bits[bit] = net
    outputs = {}
    for port_name, entry in module["ports"].items():
        if entry["direction"] == "output":
            outputs[by_port[port_name[:-4]]] = entry["bits"][0]

    gates = []
    for name, cell in module["cells"].items():
        if cell["type"] not in GATES:
            fail(f"yosys gave a {cell['type']}, which no spare provides")
        master, pins = GATES[cell["type"]]
        gates.append({"type": cell["type"], "master": master + SUFFIX,
                      "pins": {pin: bit[0] for pin, bit in cell["connections"].items() if pin != "Y"},
                      "out": cell["connections"]["Y"][0]})
    return gates, bits, outputs, targets


def check_gates(liberty):
    for gate, (master, pins) in GATES.items():
        cell = liberty[master + SUFFIX]
        function = list(cell["outputs"].values())[0]
        inputs = list(pins)
        for row in range(1 << len(inputs)):
            values = {pin: (row >> bit) & 1 for bit, pin in enumerate(inputs)}
            if GATE_FUNCTIONS[gate](values) != evaluate(function, {pins[pin]: value for pin, value in values.items()}):
                fail(f"{master} is not {gate}")


def cell_pins(entry):
    return entry if isinstance(entry, tuple) else (entry,)


def check_choices(liberty, choices):
    # Every master with its tied pins must compute the gate's function
    for gate, options in choices.items():
        inputs = list(GATES[gate][1])
        for master, pins, low, high in options:
            cell = liberty[master + SUFFIX]
            function = list(cell["outputs"].values())[0]
            for row in range(1 << len(inputs)):
                values = {pin: (row >> bit) & 1 for bit, pin in enumerate(inputs)}
                wired = {}
                for pin, value in values.items():
                    for cell_pin in cell_pins(pins[pin]):
                        wired[cell_pin] = value
                wired.update({pin: 0 for pin in low})
                wired.update({pin: 1 for pin in high})
                if set(wired) != set(cell["inputs"]):
                    fail(f"{master} for {gate} leaves pins open")
                if GATE_FUNCTIONS[gate](values) != evaluate(function, wired):
                    fail(f"{master} with {low} low and {high} high is not {gate}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="Tcl patch of the netlists' comparison")
    parser.add_argument("--def", dest="def_file", required=True, help="start layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spares", default="c1_spare_")
    parser.add_argument("--held", nargs="+", default=["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"])
    parser.add_argument("--prefix", default="c2_eco")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True, help="nets whose wiring the ECO makes again")
    parser.add_argument("--report", required=True)
    parser.add_argument("--avoid-groups", nargs="*", default=[],
                        help="spare groups left out, where an earlier route found no legal way in")
    parser.add_argument("--home-weight", type=float, default=8.0,
                        help="weight of the registers that a gate feeds against each pin that it reads")
    parser.add_argument("--substitute-um", type=float, default=6.0,
                        help="distance added to a spare that takes a gate with tied inputs")
    parser.add_argument("--reach-um", type=float, default=20.0,
                        help="longest distance from a driver to its load before repeaters")
    parser.add_argument("--buffer-reach-um", type=float, default=40.0,
                        help="longest distance that a spare buffer drives before the next")
    parser.add_argument("--crowding-um", type=float, default=40.0,
                        help="distance added to a spare in the most crowded wiring")
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    check_gates(liberty)
    cells, registers, changed, siblings = read_patch(args.patch)
    if not registers and not changed:
        fail("the patch changes no register")
    work = Path(args.work)
    gates, bits, outputs, targets = map_logic(cells, registers, changed, liberty, work)
    layout = Layout(args.def_file, args.held)
    report = open(args.report, "w")

    def note(text):
        report.write(text + "\n")
        print(text)

    def group_of(inst):
        return "_".join(inst[len(args.spares):].split("_")[:-1])

    # Spares by master, none yet in use
    spares = defaultdict(list)
    for inst, master in layout.masters.items():
        if inst.startswith(args.spares) and group_of(inst) not in args.avoid_groups:
            spares[master].append(inst)
    tie_of = {}
    for inst in layout.masters:
        if not inst.startswith(args.spares):
            continue
    for net, connections in layout.nets.items():
        if net.startswith(args.spares) and net.endswith("_low"):
            for inst, pin in connections:
                tie_of[(inst, pin)] = net
    for (inst, pin), net in layout.net_of.items():
        if inst.startswith(args.spares) and net not in tie_of.values() and not net.endswith("_low"):
            fail(f"spare {inst} is already in use on {net}")

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def nearest_pin(net, point):
        best = None
        for inst, pin in layout.nets.get(net, []):
            place = layout.pins.get(pin) if inst == "PIN" else layout.position(inst)
            if place is None:
                continue
            if best is None or distance(place, point) < distance(best, point):
                best = place
        return best

    used = {}

    # The nearest spare, with a spare in crowded wiring counted further off,
    # up to the crowding penalty for the most crowded bins
    def cost(inst, point):
        share = layout.crowding(layout.places[inst])
        penalty = args.crowding_um * 1000 * max(0.0, share - 0.6) / 0.4
        return distance(layout.places[inst], point) + penalty

    def take(master, point):
        choices = [inst for inst in spares[master] if inst not in used]
        if not choices:
            fail(f"no free {master} is left")
        return min(choices, key=lambda inst: (cost(inst, point), inst))

    edits = []
    reroute = {}
    def touched(net, why):
        reroute.setdefault(net, why)

    def cut_ties(inst, keep=()):
        for (spare, pin), net in tie_of.items():
            if spare == inst and pin not in keep:
                edits.append(f"eco_disconnect {inst} {pin}")
                touched(net, "tie net of a used spare")

    connections = []
    def connect(inst, pin, net, why):
        connections.append([inst, pin, net, why])

    # New registers on spare flops
    register_out = {}
    flop_places = {}
    for name in registers:
        master, pins = cells[name]
        if not master.startswith("SDFHx"):
            fail(f"{name} is a {master}, not a scan flop")
        own = [layout.name(sibling) for sibling in siblings.get(name, [])]
        points = [layout.places[sibling] for sibling in own]
        if not points:
            fail(f"no placed register shares the clock of {name}")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spare = take("SDFHx1" + SUFFIX, centre)
        used[spare] = name
        flop_places[name] = layout.places[spare]
        cut_ties(spare)

        # The nearest leaf that clocks the registers' own flops
        leaves = {layout.net_of.get((sibling, "CLK")) for sibling in own} - {None}
        def leaf_distance(net):
            return distance(nearest_pin(net, flop_places[name]), flop_places[name])
        leaf = min(sorted(leaves), key=leaf_distance)

        # After the nearest scan flop on that leaf, whose scan input it takes
        flops = [inst for inst, pin in layout.nets[leaf]
                 if pin == "CLK" and not inst.startswith(args.spares) and layout.masters[inst].startswith("SDFH")]
        flops.sort(key=lambda inst: (distance(layout.places[inst], flop_places[name]), inst))
        chosen = None
        for flop in flops:
            follower = None
            frontier = [layout.net_of.get((flop, "QN"))]
            seen = set()
            while frontier and follower is None:
                net = frontier.pop(0)
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, pin in layout.nets[net]:
                    if pin == "SI":
                        follower = (inst, pin, net)
                        break
                    if inst != "PIN" and re.match(r"(BUF|HB)", layout.masters[inst]) and pin == "A":
                        frontier.append(layout.net_of.get((inst, "Y")))
            if follower is not None:
                chosen = (flop, follower)
                break
        if chosen is None:
            fail(f"no flop on {leaf} leads to another scan input")
        flop, (next_inst, _, link_net) = chosen
        out_net = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}_QN"
        register_out[pins["QN"]] = out_net
        connect(spare, "CLK", leaf, f"clock leaf of {spare}")
        connect(spare, "SE", layout.net_of[(flop, "SE")], f"scan enable of {spare}")
        edits.append(f"eco_disconnect {next_inst} SI")
        touched(link_net, f"scan link from {flop} to {spare}")
        connect(spare, "SI", link_net, f"scan link from {flop} to {spare}")
        connect(next_inst, "SI", out_net, f"scan link from {spare} to {next_inst}")
        connect(spare, "QN", out_net, f"output of {spare}")
        note(f"flop: {name} on {spare} ({layout.masters[spare]}), clock leaf {leaf}, "
             f"scan after {flop} and ahead of {next_inst}")

    # Gates near the registers that they feed, each on the nearest spare
    # that can take its function
    def net_of_bit(bit):
        if bit in bits:
            net = bits[bit]
            return register_out[net] if net in register_out else layout.name(net)
        return None

    names = {}
    for index, gate in enumerate(gates):
        names[gate["out"]] = f"{args.prefix}_n{index}"
    by_out = {gate["out"]: gate for gate in gates}
    loads_of = defaultdict(list)
    for gate in gates:
        for bit in gate["pins"].values():
            loads_of[bit].append(gate)

    register_at = {}
    for name in registers:
        register_at[cells[name][1]["D"]] = flop_places[name]
    for name, net in changed.items():
        register_at[net] = layout.places[layout.name(name)]
    ends = defaultdict(list)
    for net, bit in outputs.items():
        ends[bit].append(register_at[net])

    # The registers that a gate's output reaches
    def homes(bit, seen=None):
        seen = seen or set()
        if bit in seen:
            return []
        seen.add(bit)
        found = list(ends.get(bit, []))
        for load in loads_of.get(bit, []):
            found += homes(load["out"], seen)
        return found

    def mean(points, weights=None):
        weights = weights or [1] * len(points)
        total = sum(weights)
        return (sum(p[0] * w for p, w in zip(points, weights)) / total,
                sum(p[1] * w for p, w in zip(points, weights)) / total)

    # A gate whose loads lie far apart stays by what it reads, and the far
    # loads get repeaters
    def spread(points):
        return max(distance(a, b) for a in points for b in points)

    home = {}
    pending = list(gates)
    while pending:
        for gate in list(pending):
            reached = homes(gate["out"])
            if spread(reached) <= 2 * args.reach_um * 1000:
                home[id(gate)] = mean(reached)
                pending.remove(gate)
                continue
            inputs = []
            for bit in gate["pins"].values():
                net = net_of_bit(bit)
                if net in register_out.values():
                    inputs.append(flop_places[[name for name in registers if register_out[cells[name][1]["QN"]] == net][0]])
                elif net is not None:
                    inputs.append(nearest_pin(net, mean(reached)))
                elif bit in by_out:
                    inputs.append(home.get(id(by_out[bit])))
            if None in inputs:
                continue
            home[id(gate)] = mean(inputs)
            pending.remove(gate)
    guess = dict(home)
    for _ in range(8):
        for gate in gates:
            points, weights = [home[id(gate)]], [args.home_weight]
            for bit in gate["pins"].values():
                net = net_of_bit(bit)
                if net is not None:
                    point = nearest_pin(net, home[id(gate)])
                    if point is not None:
                        points.append(point)
                        weights.append(1)
                elif bit in by_out:
                    points.append(guess[id(by_out[bit])])
                    weights.append(1)
            for load in loads_of.get(gate["out"], []):
                points.append(guess[id(load)])
                weights.append(1)
            guess[id(gate)] = mean(points, weights)

    # Gate types onto spare masters, with the pins that stay tied low. A
    # gate input may drive two pins of a larger master. No input is tied
    # high, since that takes a TIEHI spare whose output had no net in C1,
    # which sign-off's frozen check counts as an added cell.
    choices = {
        "$_NOT_":  [("INVx1", {"A": "A"}, [], []), ("NAND2x1", {"A": ("A", "B")}, [], []),
                    ("NOR2x1", {"A": "A"}, ["B"], []), ("AOI21x1", {"A": ("A1", "A2")}, ["B"], []),
                    ("OAI21x1", {"A": ("A1", "B")}, ["A2"], []), ("AOI22x1", {"A": ("A1", "A2")}, ["B1", "B2"], []),
                    ("OAI22x1", {"A": ("A1", "B1")}, ["A2", "B2"], [])],
        "$_NAND_": [("NAND2x1", {"A": "A", "B": "B"}, [], []), ("AOI21x1", {"A": "A1", "B": "A2"}, ["B"], []),
                    ("AOI22x1", {"A": "A1", "B": "A2"}, ["B1", "B2"], [])],
        "$_NOR_":  [("NOR2x1", {"A": "A", "B": "B"}, [], []), ("OAI22x1", {"A": ("A1", "B1"), "B": ("A2", "B2")}, [], [])],
        "$_AOI3_": [("AOI21x1", {"A": "A1", "B": "A2", "C": "B"}, [], []),
                    ("AOI22x1", {"A": "A1", "B": "A2", "C": ("B1", "B2")}, [], [])],
        "$_OAI3_": [("OAI21x1", {"A": "A1", "B": "A2", "C": "B"}, [], []),
                    ("OAI22x1", {"A": "A1", "B": "A2", "C": "B1"}, ["B2"], [])],
        "$_AOI4_": [("AOI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, [], [])],
        "$_OAI4_": [("OAI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, [], [])],
        "$_BUF_":  [("BUFx2", {"A": "A"}, [], [])],
    }
    check_choices(liberty, choices)

    def tie_high(spare):
        group = group_of(spare)
        tie = f"{args.spares}{group}_25"
        if layout.masters.get(tie, "").split("_")[0] != "TIEHIx1":
            return None
        return tie

    # First choice: the gates with the fewest masters that can take them go
    # first, each on the nearest free spare to its aim, so that a gate that
    # many masters can take, such as an inverter, gets what is left in the
    # nearest group rather than a far spare of its own master
    assign = {}
    taken = {}
    def options(gate, inst):
        master = layout.masters[inst].replace(SUFFIX, "")
        for rank, option in enumerate(choices[gate["type"]]):
            if option[0] == master and not (option[3] and tie_high(inst) is None):
                return rank, option
        return None

    for gate in sorted(gates, key=lambda gate: (len(choices[gate["type"]]), gate["type"], names[gate["out"]])):
        best = None
        for rank, (master, pins, low, high) in enumerate(choices[gate["type"]]):
            for inst in spares[master + SUFFIX]:
                if inst in used or inst in taken or (high and tie_high(inst) is None):
                    continue
                score = (cost(inst, guess[id(gate)]) + min(rank, 1) * args.substitute_um * 1000, rank, inst)
                if best is None or score < best[0]:
                    best = (score, inst)
        if best is None:
            fail(f"no free spare takes a {gate['type']}")
        assign[id(gate)] = best[1]
        taken[best[1]] = gate

    # Then the wiring that the choice implies is shortened by moving and
    # swapping gates: each net's half perimeter over its new pins, and for
    # a net of C1 the stub from its nearest pin, which its driver must also
    # carry. Registers' pins stand where they are.
    by_id = {id(gate): gate for gate in gates}
    def bit_points(bit, where):
        if bit in by_out:
            return [layout.places[where[id(by_out[bit])]]]
        net = net_of_bit(bit)
        if net in register_out.values():
            return [flop_places[[name for name in registers if register_out[cells[name][1]["QN"]] == net][0]]]
        return []

    def wiring(where):
        total = 0.0
        for gate in gates:
            here = layout.places[where[id(gate)]]
            points = [here] + [layout.places[where[id(load)]] for load in loads_of.get(gate["out"], [])]
            points += ends.get(gate["out"], [])
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            total += (max(xs) - min(xs)) + (max(ys) - min(ys))
            for bit in gate["pins"].values():
                if bit in by_out or bit_points(bit, where):
                    continue
                net = net_of_bit(bit)
                if net is None:
                    continue
                point = min((nearest_pin(member, here) for member in layout.family(net)
                             if nearest_pin(member, here) is not None), key=lambda p: distance(p, here))
                total += distance(point, here)
        for name in registers:
            net = register_out[cells[name][1]["QN"]]
            points = [flop_places[name]] + [layout.places[where[id(gate)]] for gate in gates
                                            if any(net_of_bit(bit) == net for bit in gate["pins"].values())]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            total += (max(xs) - min(xs)) + (max(ys) - min(ys))
        return total

    current = wiring(assign)
    first_choice = current
    reach = 60000
    for sweep in range(6):
        improved = False
        for gate in sorted(gates, key=lambda gate: names[gate["out"]]):
            here = layout.places[assign[id(gate)]]
            best = (current, None)
            for master, _, _, _ in choices[gate["type"]]:
                for inst in spares[master + SUFFIX]:
                    if inst in used or inst == assign[id(gate)] or distance(layout.places[inst], here) > reach:
                        continue
                    if options(gate, inst) is None:
                        continue
                    trial = dict(assign)
                    other = taken.get(inst)
                    if other is not None:
                        if options(other, assign[id(gate)]) is None:
                            continue
                        trial[id(other)] = assign[id(gate)]
                    trial[id(gate)] = inst
                    value = wiring(trial)
                    if value < best[0] - 100:
                        best = (value, inst)
            if best[1] is not None:
                inst = best[1]
                other = taken.get(inst)
                old = assign[id(gate)]
                del taken[old]
                if other is not None:
                    assign[id(other)] = old
                    taken[old] = other
                assign[id(gate)] = inst
                taken[inst] = gate
                current = best[0]
                improved = True
        if not improved:
            break
    note(f"wiring estimate: {first_choice / 1000:.1f} um at first choice, {current / 1000:.1f} um after {sweep + 1} sweeps")

    placed = {}
    high_nets = {}
    for gate in sorted(gates, key=lambda gate: names[gate["out"]]):
        spare = assign[id(gate)]
        rank, (master, pins, low, high) = options(gate, spare)
        used[spare] = gate["type"]
        placed[id(gate)] = (spare, pins)
        note(f"gate {names[gate['out']]} {gate['type']} on {spare} as {master}, home {home[id(gate)][0] / 1000:.1f} "
             f"{home[id(gate)][1] / 1000:.1f}, aimed at {guess[id(gate)][0] / 1000:.1f} {guess[id(gate)][1] / 1000:.1f} um")
        cut_ties(spare, keep=low)
        for pin in high:
            tie = tie_high(spare)
            net = high_nets.setdefault(tie, f"{args.prefix}_{tie}_high")
            if tie not in used:
                used[tie] = "TIEHI"
                connect(tie, "H", net, f"output of {tie}")
            connect(spare, pin, net, f"tied high on {spare}")

    def net_name(bit):
        net = net_of_bit(bit)
        if net is not None:
            return net
        if bit in names:
            return names[bit]
        if bit in ("0", "1"):
            fail("the mapped patch has a constant input")
        fail(f"bit {bit} has no driver")

    # A net of C1 is read from the copy of it, behind C1's own buffers,
    # that passes nearest the spare
    # A net of C1 is read from the copy of it that its driver carries best
    # with the stub added: the copy's wiring, its pins at 2 um each and the
    # stub, over the driver's strength
    def nearest_copy(net, point):
        if net not in layout.nets:
            return net
        choices = [member for member in layout.family(net) if nearest_pin(member, point) is not None]
        def load(member):
            wiring = layout.length[member] + 2000 * len(layout.nets[member]) + distance(nearest_pin(member, point), point)
            return wiring / layout.strength(member)
        return min(choices, key=lambda member: (load(member), member))

    for gate in gates:
        spare, pins = placed[id(gate)]
        for pin, bit in gate["pins"].items():
            net = nearest_copy(net_name(bit), layout.places[spare])
            for cell_pin in cell_pins(pins[pin]):
                connect(spare, cell_pin, net, f"input of {spare}")
        connect(spare, "Y", names[gate["out"]], f"output of {spare}")

    # Register inputs, new and changed
    for name in registers:
        spare = [inst for inst, role in used.items() if role == name][0]
        bit = outputs[cells[name][1]["D"]]
        connect(spare, "D", net_name(bit), f"D of {spare}")
    for name, target in changed.items():
        pin = pin_of[name]
        name = layout.name(name)
        old = layout.net_of.get((name, pin))
        bit = outputs[target]
        edits.append(f"eco_disconnect {name} {pin}")
        touched(old, f"old {pin} net of {name}")
        connect(name, pin, net_name(bit), f"new {pin} of {name}")


    # Repeaters on the patch's long nets: the loads beyond the reach of the
    # driver are taken over by a chain of spare buffers towards them
    def place_of(inst):
        return layout.places[inst]

    drivers = {}
    for inst, pin, net, why in connections:
        if pin in ("Y", "QN", "H"):
            drivers[net] = place_of(inst)
    for inst, pin, net, why in connections:
        if net not in drivers and net in layout.nets and pin not in ("CLK", "SE", "SI") and inst in used:
            drivers.setdefault(net, None)
    repeaters = 0
    for net, origin in list(drivers.items()):
        loads = [entry for entry in connections if entry[2] == net and entry[1] not in ("Y", "QN", "H")]
        if origin is None:
            # a net of C1: the stub leaves its wiring at the pin nearest the
            # new loads
            origin = nearest_pin(net, mean([place_of(entry[0]) for entry in loads]))
        far = [entry for entry in loads if distance(place_of(entry[0]), origin) > args.reach_um * 1000]
        if not far:
            continue
        # The first buffer stands at the driver, which then sees one load.
        # Further buffers follow while the rest of the way is longer than a
        # buffer drives, each the free buffer that halves best what is left.
        target = mean([place_of(entry[0]) for entry in far])
        source = net
        choices = [inst for inst in spares["BUFx2" + SUFFIX] if inst not in used
                   and distance(layout.places[inst], origin) <= args.reach_um * 1000 / 2]
        if not choices:
            note(f"repeater: none free within {args.reach_um / 2:g} um of "
                 f"{origin[0] / 1000:.1f} {origin[1] / 1000:.1f} for {net}")
        step = 0
        while choices:
            point = origin if step == 0 else layout.places[buffer]
            if step == 0:
                buffer = min(choices, key=lambda inst: (cost(inst, origin), inst))
            else:
                buffer = min(choices, key=lambda inst: (max(distance(layout.places[inst], point),
                                                            distance(layout.places[inst], target)), inst))
            step += 1
            used[buffer] = "repeater"
            cut_ties(buffer)
            out = f"{net}_r{step}"
            connect(buffer, "A", source, f"input of repeater {buffer}")
            connect(buffer, "Y", out, f"output of repeater {buffer}")
            source = out
            repeaters += 1
            here = layout.places[buffer]
            if distance(here, target) <= args.buffer_reach_um * 1000:
                break
            choices = [inst for inst in spares["BUFx2" + SUFFIX] if inst not in used
                       and distance(layout.places[inst], here) <= args.buffer_reach_um * 1000
                       and distance(layout.places[inst], target) < distance(here, target) - 5000]
            if not choices:
                note(f"repeater: none free on the way from {here[0] / 1000:.1f} {here[1] / 1000:.1f} "
                     f"to {target[0] / 1000:.1f} {target[1] / 1000:.1f} for {net}")
        for entry in far:
            entry[2] = source
            entry[3] += ", behind repeaters"

    # A new flop's weak output carries only its nearby loads: the scan link
    # leaves from the repeater that stands at the flop, where one does
    for name in registers:
        out_net = register_out[cells[name][1]["QN"]]
        first = [entry for entry in connections if entry[1] == "A" and entry[2] == out_net
                 and used.get(entry[0]) == "repeater"]
        flop = [inst for inst, role in used.items() if role == name][0]
        if first and distance(place_of(first[0][0]), place_of(flop)) <= args.reach_um * 1000 / 2:
            repeated = [entry[2] for entry in connections if entry[0] == first[0][0] and entry[1] == "Y"][0]
            for entry in connections:
                if entry[1] == "SI" and entry[2] == out_net:
                    entry[2] = repeated
                    entry[3] += f", behind repeater {first[0][0]}"

    for inst, pin, net, why in connections:
        edits.append(f"eco_connect {inst} {pin} {net}")
        touched(net, why)
    note(f"repeaters: {repeaters}")

    # Edits for the database
    tcl = open(args.tcl, "w")
    tcl.write("# generated by eco/c2_map.py; do not edit\n")
    tcl.write("\n".join(edits) + "\n")
    tcl.close()
    with open(args.nets, "w") as handle:
        for net, why in reroute.items():
            handle.write(f"{net}\t{'upper' if net in layout.upper else 'lower'}\t{why}\n")

    # Report
    counts = defaultdict(int)
    for inst in used:
        counts[layout.masters[inst]] += 1
    note(f"mapped: {len(gates)} gates and {len(registers)} flops onto {len(used)} spares, "
         f"{len(changed)} registers changed; spares used by master:")
    for master in sorted(counts):
        note(f"  {counts[master]:3d} {master}")
    groups = defaultdict(list)
    for inst, role in used.items():
        groups[group_of(inst)].append(inst)
    note(f"groups used: {len(groups)}")
    for group in sorted(groups, key=lambda text: [int(part) for part in text.split("_")]):
        note(f"  group {group}: {' '.join(sorted(groups[group]))}")
    for inst, role in sorted(used.items()):
        x, y = layout.places[inst]
        note(f"used {inst} {layout.masters[inst]} at {x / 1000:.3f} {y / 1000:.3f} as {role}, "
             f"crowding {layout.crowding((x, y)):.2f}")
    left = {master: len([inst for inst in insts if inst not in used]) for master, insts in spares.items()}
    note("spares left: " + ", ".join(f"{master.replace(SUFFIX, '')} {count}" for master, count in sorted(left.items())))
    note(f"nets to route: {len(reroute)}, of which {len([n for n in reroute if n in layout.upper])} have wiring on "
         f"{' '.join(args.held)}")
    for net, why in reroute.items():
        note(f"  net {net}: {why}{', wiring on held layers' if net in layout.upper else ''}")


if __name__ == "__main__":
    main()
