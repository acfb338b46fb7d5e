#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c1_patch.py    functional patch from a new netlist to a routed one
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import subprocess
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
# Proof of matches
# ----------------------------------------------------------------------

def cone(netlist, drivers, net, cells):
    insts, sources, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        if net not in drivers:
            sources.append(net)
            continue
        name, pin = drivers[net]
        if name == "assign":
            stack.append(pin)
            continue
        if name in insts:
            continue
        insts.append(name)
        master, pins = netlist.insts[name]
        stack.extend(pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins)
    return insts, sources


def source_keys(netlist, cells):
    keys = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if not cell["sequential"]:
            continue
        for pin in output_pins(cell, pins):
            keys[pins[pin]] = (("reg", base_name(name), pin), cell["outputs"].get(pin) == "IQ")
    for port in netlist.inputs:
        keys[port] = (("port", port), False)
    return keys


def prove(pairs, new, old, new_drivers, old_drivers, cells, held, libs, work):
    """Pairs (new net, old net, inverted) that are not equal over the shared sources."""
    if not pairs:
        return []
    new_keys = source_keys(new, cells)
    old_keys = source_keys(old, cells)
    lines = []
    for number, (new_net, old_net, polarity) in enumerate(pairs):
        wires, body, inputs, assigned = {}, [], {}, set()

        def wire(side, net):
            if net == "1'b0" or net == "1'b1":
                return net
            if (side, net) not in wires:
                wires[(side, net)] = f"{side}{len(wires)}"
            return wires[(side, net)]

        old_nets = [old_net] if isinstance(old_net, str) else [old_net[1], old_net[3]]
        sides = [("n", new, new_drivers, new_keys, new_net)]
        sides += [("o", old, old_drivers, old_keys, net) for net in old_nets]
        old_insts = set()
        for side, netlist, drivers, keys, net in sides:
            insts, sources = cone(netlist, drivers, net, cells)
            if side == "o":
                insts = [name for name in insts if name not in old_insts]
                old_insts.update(insts)
            for name in insts:
                master, pins = netlist.insts[name]
                cell = cells[master]
                ports = [f".{pin}({wire(side, pins[pin])})" for pin in list(cell["inputs"]) + list(cell["outputs"])
                         if pin in pins]
                body.append(f"  {master} {side}g{len(body)} ({', '.join(ports)});")
            for source in sources:
                if (side, source) in wires and side == "o" and source in assigned:
                    continue
                assigned.add(source) if side == "o" else None
                if source in held:
                    body.append(f"  assign {wire(side, source)} = 1'b{held[source]};")
                    continue
                key, flip = keys.get(source, (("floating", side, source), False))
                if key not in inputs:
                    inputs[key] = f"s{len(inputs)}"
                body.append(f"  assign {wire(side, source)} = {'~' if flip else ''}{inputs[key]};")
        ports = ", ".join([f"input {name}" for name in inputs.values()] + ["output d"])
        declared = [f"  wire {name};" for name in wires.values()]
        lines.append(f"module m{number} ({ports});")
        lines.extend(declared)
        lines.extend(body)
        if isinstance(old_net, str):
            old_value = wire("o", old_net)
        else:
            op, first, first_flip, second, second_flip = old_net
            symbol = "&" if op == "and" else "|"
            old_value = (f"(({wire('o', first)} ^ 1'b{first_flip}) {symbol} "
                         f"({wire('o', second)} ^ 1'b{second_flip}))")
        lines.append(f"  assign d = {wire('n', new_net)} ^ {old_value} ^ 1'b{polarity};")
        lines.append("endmodule")
    os.makedirs(work, exist_ok=True)
    miter = os.path.join(work, "miter.v")
    with open(miter, "w") as out:
        out.write("\n".join(lines) + "\n")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libs if "fakeram" not in lib]
    script += [f"read_verilog {miter}", "hierarchy", "flatten", "opt_clean"]
    for number in range(len(pairs)):
        script += [f"log PROOF m{number}", f"sat -prove d 0 m{number}"]
    with open(os.path.join(work, "prove.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", os.path.join(work, "prove.ys")], capture_output=True, text=True)
    log = result.stdout
    with open(os.path.join(work, "prove.log"), "w") as out:
        out.write(log + result.stderr)
    if result.returncode:
        sys.exit(f"c1_patch: the proof run failed, see {work}/prove.log")
    verdicts = {}
    current = None
    for line in log.splitlines():
        if line.startswith("PROOF m"):
            current = int(line.split("m")[1])
        elif "SAT proof finished" in line and current is not None:
            verdicts[current] = "SUCCESS" in line
    if len(verdicts) != len(pairs):
        sys.exit(f"c1_patch: {len(pairs) - len(verdicts)} proofs gave no verdict, see {work}/prove.log")
    return [pair for number, pair in enumerate(pairs) if not verdicts[number]]


# ----------------------------------------------------------------------
# Logic depth
# ----------------------------------------------------------------------

def depths(netlist, drivers, cells):
    """Gate levels from the registers and ports to every driven net."""
    depth = {}
    for start in drivers:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            name, pin = drivers[net]
            if name == "assign":
                inputs = [pin]
            else:
                master, pins = netlist.insts[name]
                inputs = [pins[p] for p in cells[master]["inputs"] if p in pins]
            inputs = [i for i in inputs if i in drivers]
            missing = [i for i in inputs if i not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[net] = 1 + max((depth[i] for i in inputs), default=0)
            stack.pop()
    return depth


# ----------------------------------------------------------------------
# Resubstitution
# ----------------------------------------------------------------------

def two_net_functions(target, pool, values, depth, mask, limit=5):
    """AND or OR of two existing nets, either polarity, equal to target."""
    found = []
    for goal, flip in ((target, 0), (mask ^ target, 1)):
        covers = [(net, pol, sig) for net in pool for pol, sig in ((0, values[net]), (1, mask ^ values[net]))
                  if sig & goal == goal]
        inside = [(net, pol, sig) for net in pool for pol, sig in ((0, values[net]), (1, mask ^ values[net]))
                  if sig | goal == goal]
        for op, terms, combine in (("and", covers, lambda a, b: a & b), ("or", inside, lambda a, b: a | b)):
            for index, (first, first_flip, first_sig) in enumerate(terms):
                for second, second_flip, second_sig in terms[index + 1:]:
                    if first == second or combine(first_sig, second_sig) != goal:
                        continue
                    cost = (max(depth.get(first, 0), depth.get(second, 0)), depth.get(first, 0) + depth.get(second, 0))
                    found.append((cost, (op, first, first_flip, second, second_flip), flip))
    found.sort()
    return found[:limit]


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
    parser.add_argument("--work", required=True, help="folder of the proofs")
    parser.add_argument("--resub-pool", type=int, default=4000, help="most nets searched for a two-net function")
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
        # Ports feed the logic through their input buffers, so a new load
        # takes the buffer's net, never the port's own
        if net in old_clocks or net.startswith("1'b") or net in held or weak(old_value[net]):
            continue
        if net in old.inputs:
            continue
        by_signature.setdefault(old_value[net], []).append(net)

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

    # Random values rarely meet a wide compare, so a register whose D now
    # reads a new register can keep its signature and still be changed.
    # Each such register is proved unchanged or taken as changed.
    added_outputs = set()
    for key in added:
        name, master, pins = new_registers[key]
        added_outputs.update(net for pin, net in pins.items() if pin in cells[master]["outputs"])
    suspects = []
    for key in sorted(set(new_registers) & set(old_registers)):
        if key in changed:
            continue
        _, sources = cone(new, new_drivers, new_registers[key][2]["D"], cells)
        if added_outputs.intersection(sources):
            suspects.append(key)
    pairs = [(new_registers[key][2]["D"], old_registers[key][2]["D"], 0) for key in suspects]
    differing = {pair[0] for pair in prove(pairs, new, old, new_drivers, old_drivers, cells, held, args.lib, args.work)}
    changed = sorted(changed + [key for key in suspects if new_registers[key][2]["D"] in differing])
    note(f"registers reading new registers with unchanged signatures: {len(suspects)}, "
         f"{sum(new_registers[key][2]['D'] in differing for key in suspects)} of them proved changed")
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

    # New register outputs get nets of their own, named in plain characters.
    # The layout writes bus brackets in instance names escaped, so the new
    # flops' names are written the same way.
    def layout_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    register_out = {}
    for key in added:
        name, master, pins = new_registers[key]
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                register_out[net] = re.sub(r"[^A-Za-z0-9_]", "_", f"{args.prefix}_{key}_{pin}")

    # Fan-in cones, cut where an existing net carries the same function.
    # A match found by simulation is only a candidate: each one that the
    # patch uses is proved over the registers and ports that both netlists
    # share, and one that fails is barred and the patch is made again.
    def make_patch(barred):
        copies = {}
        inverted = {}
        used = {}

        # Of several equal nets in C0, the one fewest levels deep is taken
        def candidate(net, signature, polarity):
            choices = [source for source in by_signature.get(signature, []) if (net, source, polarity) not in barred]
            if not choices:
                return None
            source = min(choices, key=lambda other: (old_depth.get(other, 0), other))
            used[(net, source, polarity)] = True
            return source

        def mapped(net):
            if net in register_out:
                return register_out[net]
            if net in ("1'b0", "1'b1"):
                return net
            signature = new_value[net]
            if not weak(signature):
                source = candidate(net, signature, 0)
                if source is not None:
                    return source
                source = candidate(net, mask ^ signature, 1)
                if source is not None:
                    inverted.setdefault(source, f"{args.prefix}_inv_{len(inverted)}")
                    return inverted[source] + "_out"
            if net not in new_drivers and net in new.inputs:
                sys.exit(f"c1_patch: port {net} has no buffered net in the layout")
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
            if key in resubs:
                targets[key] = build_resub(key, resubs[key], copies)
            else:
                targets[key] = mapped(pins["D"])
        return copies, inverted, targets, list(used)

    # A gate on two of C0's nets, one of them the late end of a deep cone,
    # inverting the earlier input where one polarity differs
    def build_resub(key, solution, copies):
        (op, first, first_flip, second, second_flip), flip = solution
        gates = {("and", 0, 0): "AND2x2", ("and", 1, 1): "NOR2x1", ("or", 0, 0): "OR2x2", ("or", 1, 1): "NAND2x1"}
        flipped = {"AND2x2": "NAND2x1", "NOR2x1": "OR2x2", "OR2x2": "NOR2x1", "NAND2x1": "AND2x2"}
        number = len([entry for entry in copies if str(entry).startswith("resub:")])
        inputs = [first, second]
        if first_flip != second_flip:
            # the input of the other polarity takes an inverter
            plain = 0 if first_flip == 0 else 1
            inverter = f"{args.prefix}_r{number}_inv"
            copies[f"resub:{number}:inv"] = (inverter, "INVx1_ASAP7_75t_R",
                                              {"A": inputs[plain], "Y": f"{inverter}_Y"})
            inputs[plain] = f"{inverter}_Y"
            kind = (op, 1, 1)
        else:
            kind = (op, first_flip, first_flip)
        master = gates[kind]
        if flip:
            master = flipped[master]
        gate = f"{args.prefix}_r{number}"
        copies[f"resub:{number}:gate"] = (gate, f"{master}_ASAP7_75t_R",
                                           {"A": inputs[0], "B": inputs[1], "Y": f"{gate}_Y"})
        return f"{gate}_Y"

    old_depth = depths(old, old_drivers, cells)

    # Targets that no single net of C0 computes may be one gate on two of
    # them, found by simulation among the D cones of C0's registers of the
    # same module, and kept only once proved
    resubs = {}
    for key in added + changed:
        name, master, pins = new_registers[key]
        target = new_value[pins["D"]]
        if weak(target):
            continue
        direct = [(pins["D"], net, 0) for net in by_signature.get(target, [])][:3]
        direct += [(pins["D"], net, 1) for net in by_signature.get(mask ^ target, [])][:3]
        if direct and len(prove(direct, new, old, new_drivers, old_drivers, cells, held, args.lib, args.work)) < len(direct):
            continue
        module = key.rsplit(".", 1)[0] + "."
        pool = set()
        for other, (other_name, other_master, other_pins) in old_registers.items():
            if not other.startswith(module) or "D" not in other_pins:
                continue
            insts, _ = cone(old, old_drivers, other_pins["D"], cells)
            for inst in insts:
                inst_master, inst_pins = old.insts[inst]
                pool.update(inst_pins[pin] for pin in cells[inst_master]["outputs"] if pin in inst_pins)
            if len(pool) > args.resub_pool:
                break
        pool = sorted(net for net in pool if net in old_value and net not in old_clocks and not weak(old_value[net]))
        for cost, expression, flip in two_net_functions(target, pool, old_value, old_depth, mask):
            if not prove([(pins["D"], expression, flip)], new, old, new_drivers, old_drivers, cells, held,
                         args.lib, args.work):
                resubs[key] = (expression, flip)
                note(f"resub: {new_registers[key][0]} as {expression[0]} of {expression[1]} and {expression[3]}"
                     f"{' inverted' if flip else ''}, {cost[0]} levels deep in C0, proved")
                break
            note(f"resub: {new_registers[key][0]} as {expression[0]} of {expression[1]} and {expression[3]} failed its proof")

    barred = set()
    proved = set()
    for attempt in range(20):
        copies, inverted, targets, used = make_patch(barred)
        pending = [pair for pair in used if pair not in proved]
        failed = prove(pending, new, old, new_drivers, old_drivers, cells, held, args.lib, args.work)
        note(f"proof round {attempt + 1}: {len(pending)} matches proved, {len(failed)} failed")
        for pair in failed:
            note(f"  barred: {pair[0]} is not {'the complement of ' if pair[2] else ''}{pair[1]}")
        proved.update(pair for pair in pending if pair not in failed)
        barred.update(failed)
        if not failed:
            break
    else:
        sys.exit("c1_patch: matches still fail after 20 rounds")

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
        tcl.write(f"set inst [eco_inst {{{layout_name(name)}}} {scan_master}]\n"
                  f"lappend ::eco_registers {{{layout_name(name)}}}\n")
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
        tcl.write(f"dict set ::eco_clock_siblings {{{layout_name(name)}}} "
                  f"{{{' '.join(old_registers[s][0] for s in siblings[:8])}}}\n")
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
