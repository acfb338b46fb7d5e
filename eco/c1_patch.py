#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c1_patch.py    functional patch from a new netlist to a routed one
# ----------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Patterns a signature holds, in rounds of 64 at several densities of one
WORDS     = 48
DENSITIES = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9)

# Fewest ones, or zeros, that a signature needs to be matched
MIN_EVENTS = 32


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\((\w+)\)\s*\{", text):
            name = match.group(1)
            end = re.compile(r"\n\s*cell\s*\(").search(text, match.end())
            end = end.start() if end else -1
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\n    (ff|latch|statetable) \(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2)).group(1)
                function = re.search(r'\n      function : "([^"]*)";', pin.group(2))
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            # Macros are black boxes whose outputs are read as registers
            if not cell["outputs"] or any(function is None for function in cell["outputs"].values()):
                cell["sequential"] = True
            cells[name] = cell
    return cells


def output_pins(cell, pins):
    if cell["outputs"]:
        return [pin for pin in pins if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]]
    return [pin for pin in pins if pin.startswith("rd_out")]


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    for name in inputs:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    return eval(f"lambda v, MASK: ({expression}) & MASK")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", text):
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        for match in re.finditer(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text):
            self.assigns.append((self.net(match.group(1)), self.net(match.group(2))))
        pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S)
        for match in pattern.finditer(text):
            master = match.group(1)
            if master not in cells:
                continue
            name = match.group(2).lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
                connection = pin.group(2).strip()
                if connection.startswith("{"):
                    parts = re.findall(r"\\\S+\s|[^,{}\s]+", connection)
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin.group(1)}[{bit}]"] = self.net(part)
                else:
                    pins[pin.group(1)] = self.net(connection)
            self.insts[name] = (master, pins)

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return text


def base_name(name):
    return re.sub(r"\$_\w+_$", "", name)


# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------

def source_words(key, seed):
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for word in range(WORDS):
        density = DENSITIES[word % len(DENSITIES)]
        bits = 0
        for bit in range(64):
            if generator.random() < density:
                bits |= 1 << bit
        value |= bits << (64 * word)
    return value


def simulate(netlist, cells, held, seed):
    mask = (1 << (64 * WORDS)) - 1
    value = {"1'b0": 0, "1'b1": mask}
    drivers = {}
    compiled = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        for pin in output_pins(cell, pins):
            function = cell["outputs"].get(pin)
            net = pins[pin]
            if cell["sequential"]:
                # A register's state is keyed by its name, so that the two
                # netlists share it. Q is the complement of QN's state.
                state = source_words(("reg", base_name(name), pin), seed)
                value[net] = (mask ^ state) if function == "IQ" else state
            else:
                drivers[net] = (name, pin)
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, cell["inputs"])
    for port in netlist.inputs:
        value[port] = mask if held.get(port) == 1 else 0 if port in held else source_words(("port", port), seed)
    for target, source in netlist.assigns:
        drivers.setdefault(target, ("assign", source))

    # Depth-first evaluation in dependence order
    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in drivers:
                value[top] = source_words(("floating", top), seed)
                stack.pop()
                continue
            name, pin = drivers[top]
            if name == "assign":
                needed = [pin]
            else:
                master, pins = netlist.insts[name]
                needed = [pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins]
            missing = [other for other in needed if other not in value]
            if missing:
                stack.extend(missing)
                continue
            if name == "assign":
                value[top] = value[pin]
            else:
                master, pins = netlist.insts[name]
                inputs = {input_pin: value[pins[input_pin]] for input_pin in cells[master]["inputs"] if input_pin in pins}
                value[top] = compiled[(master, pin)](inputs, mask)
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return value, drivers, mask


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--clock", nargs="*", default=[], help="clock ports")
    parser.add_argument("--prefix", default="c1_eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    held = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in args.hold}
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
    new_value, new_drivers, mask = simulate(new, cells, held, args.seed)
    old_value, old_drivers, _ = simulate(old, cells, held, args.seed)
    report = open(args.report, "w")

    def note(text):
        report.write(text + "\n")
        print(text)

    # Clock nets carry no data and are never matched
    def clock_nets(netlist):
        found = set(args.clock)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if pin in ("CLK", "GCLK", "clk") and cells[master]["sequential"]:
                    found.add(net)
            if master.startswith(("BUF", "INV", "CKINV")) and pins.get("A") in found:
                pass
        return found
    old_clocks = clock_nets(old)

    # Existing nets by signature. Nets from register outputs and ports come
    # first, then gates, so that a match takes the plainest source.
    # A net that is rarely 0 or rarely 1 under random values (an address
    # decode, a held port) cannot be told apart from a constant or from
    # another rare net, so it is never matched: its gates are copied.
    total = 64 * WORDS
    def weak(signature):
        ones = bin(signature).count("1")
        return ones < MIN_EVENTS or total - ones < MIN_EVENTS

    by_signature = {}
    ranked = sorted(old_value, key=lambda net: (net in old_drivers, net))
    for net in ranked:
        if net in old_clocks or net.startswith("1'b") or net in held or weak(old_value[net]):
            continue
        by_signature.setdefault(old_value[net], net)

    # Registers of both netlists by base name
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells[master]
            if cell["sequential"] and "D" in pins and not master.startswith("ICG"):
                found[base_name(name)] = (name, master, pins)
        return found
    new_registers = registers(new)
    old_registers = registers(old)

    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed = []
    for key in sorted(set(new_registers) & set(old_registers)):
        new_d = new_value.get(new_registers[key][2]["D"])
        old_d = old_value.get(old_registers[key][2]["D"])
        if new_d != old_d:
            changed.append(key)
    note(f"registers: {len(new_registers)} in the new netlist, {len(old_registers)} in the layout")
    note(f"added registers: {len(added)}")
    for key in added:
        note(f"  added {new_registers[key][0]} {new_registers[key][1]}")
    note(f"changed registers: {len(changed)}")
    for key in changed:
        note(f"  changed {old_registers[key][0]}")
    note(f"removed registers: {len(removed)}")
    for key in removed:
        note(f"  removed {old_registers[key][0]}")
    if removed:
        sys.exit("c1_patch: the layout has registers that the new netlist lacks")

    # New register outputs get nets of their own
    created_nets = {}
    register_out = {}
    for key in added:
        name, master, pins = new_registers[key]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                register_out[net] = f"{args.prefix}_{key}_{pin}"

    # Fan-in cones, cut where an existing net carries the same function
    copies = {}
    inverted = {}
    def mapped(net):
        if net in register_out:
            return register_out[net]
        if net in ("1'b0", "1'b1"):
            return net
        signature = new_value[net]
        if net not in new_drivers and net in new.inputs:
            return net
        if weak(signature):
            pass
        elif signature in by_signature:
            return by_signature[signature]
        elif (mask ^ signature) in by_signature:
            source = by_signature[mask ^ signature]
            inverted.setdefault(source, f"{args.prefix}_inv_{len(inverted)}")
            return inverted[source] + "_out"
        if net not in new_drivers:
            sys.exit(f"c1_patch: {net} has no driver and no match")
        name, pin = new_drivers[net]
        if name == "assign":
            return mapped(pin)
        if name not in copies:
            number = len(copies)
            copies[name] = None
            master, pins = new.insts[name]
            connections = {}
            for input_pin in cells[master]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = mapped(pins[input_pin])
            for output_pin in cells[master]["outputs"]:
                if output_pin in pins:
                    connections[output_pin] = f"{args.prefix}_n{number}_{output_pin}"
            copies[name] = (f"{args.prefix}_g{number}", master, connections)
        return copies[name][2][pin]

    targets = {}
    for key in added + changed:
        name, master, pins = new_registers[key]
        targets[key] = mapped(pins["D"])

    # Tcl for the database
    tcl = open(args.tcl, "w")
    tcl.write("# generated by eco/c1_patch.py; do not edit\n")
    tcl.write("set db [ord::get_db]\nset block [ord::get_db_block]\n")
    tcl.write("proc eco_net {name} {\n    set net [$::block findNet $name]\n"
              "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }\n"
              "    if {$net eq \"NULL\"} { error \"c1 patch: no net $name\" }\n    return $net\n}\n")
    tcl.write("proc eco_inst {name master} {\n    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]\n"
              "    if {$inst eq \"NULL\"} { error \"c1 patch: no instance $name of $master\" }\n"
              "    lappend ::eco_cells $name\n    return $inst\n}\n")
    tcl.write("proc eco_connect {inst pin net} {\n    set iterm [$inst findITerm $pin]\n"
              "    if {$iterm eq \"NULL\"} { error \"c1 patch: no pin $pin on [$inst getName]\" }\n"
              "    $iterm connect [eco_net $net]\n}\n")
    tcl.write("set ::eco_cells {}\nset ::eco_registers {}\nset ::eco_changed {}\nset ::eco_old_nets {}\nset ::eco_clock_siblings {}\n")

    tie_needed = set()
    def tcl_net(net):
        if net == "1'b0":
            tie_needed.add("lo")
            return f"{args.prefix}_tie_lo"
        if net == "1'b1":
            tie_needed.add("hi")
            return f"{args.prefix}_tie_hi"
        return net

    for source, name in inverted.items():
        tcl.write(f"set inst [eco_inst {name} INVx1_ASAP7_75t_R]\n")
        tcl.write(f"eco_connect $inst A {{{source}}}\neco_connect $inst Y {{{name}_out}}\n")
    for original, (name, master, connections) in copies.items():
        tcl.write(f"set inst [eco_inst {name} {master}]\n")
        for pin, net in connections.items():
            tcl.write(f"eco_connect $inst {pin} {{{tcl_net(net)}}}\n")
    for key in added:
        name, master, pins = new_registers[key]
        # New flops are made as scan flops, which the ECO stitches
        scan_master = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        tcl.write(f"set inst [eco_inst {{{name}}} {scan_master}]\nlappend ::eco_registers {{{name}}}\n")
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                tcl.write(f"eco_connect $inst {pin} {{{register_out[net]}}}\n")
            elif pin == "D":
                tcl.write(f"eco_connect $inst D {{{tcl_net(targets[key])}}}\n")
        # The clock follows a register of the old netlist on the same clock
        siblings = [other for other, (_, _, other_pins) in new_registers.items()
                    if other in old_registers and other_pins.get("CLK") == pins.get("CLK")]
        siblings.sort(key=lambda other: -len(common_prefix(other, key)))
        if not siblings:
            sys.exit(f"c1_patch: no register shares the clock of {name}")
        tcl.write(f"dict set ::eco_clock_siblings {{{name}}} {{{' '.join(old_registers[s][0] for s in siblings[:8])}}}\n")
    for key in changed:
        name = old_registers[key][0]
        tcl.write(f"set iterm [[$block findInst {{{name}}}] findITerm D]\nlappend ::eco_old_nets [$iterm getNet]\n$iterm disconnect\n"
                  f"$iterm connect [eco_net {{{tcl_net(targets[key])}}}]\nlappend ::eco_changed {{{name}}}\n")
    for kind in sorted(tie_needed):
        master = "TIELOx1_ASAP7_75t_R" if kind == "lo" else "TIEHIx1_ASAP7_75t_R"
        pin = "L" if kind == "lo" else "H"
        tcl.write(f"set inst [eco_inst {args.prefix}_tie_{kind}_cell {master}]\n"
                  f"eco_connect $inst {pin} {args.prefix}_tie_{kind}\n")
    tcl.close()

    counts = defaultdict(int)
    for _, (name, master, _) in copies.items():
        counts[master] += 1
    note(f"gates copied: {len(copies)}, inverters added: {len(inverted)}, tie cells: {len(tie_needed)}")
    for master in sorted(counts):
        note(f"  {counts[master]:4d} {master}")


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
