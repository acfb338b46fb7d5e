#!/usr/bin/env python3
# ----------------------------------------------------------------------
# c2_patch.py    functional patch with a lower bar for rare nets, and
#                changed registers in the form old next state OR term
# ----------------------------------------------------------------------

# C2's change lies behind register address decodes, whose nets are 1 in
# only a few of the random values. C1's patch never matched such a net and
# copied whole read-data cones. Here a net needs 8 events of each value
# to be matched, and every match that the patch uses is still proved, so
# the lower bar costs only proof rounds.
#
# A changed register that reads a new register through AND-OR gates is
# then given the form
#
#     D = old D  OR  (new register AND the terms that let it through)
#
# where the terms are the other inputs of the product that the new
# register's path enters at each gate. The old next-state net is C1's own,
# so the late decodes reach the flop through C1's logic and one OR, and
# the spares compute only the new term. The form is kept only once proved
# equal to the new netlist's next state over the registers and ports that
# both netlists share; otherwise the copied cone stays.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import c1_patch  # noqa: E402

# Masters of the AND-OR gates that a path may pass, with the product of
# each input pin; an inverter may stand only at the new register's output
PRODUCT = re.compile(r"^\(?([A-Z0-9 *]+)\)?$")
AND_MASTERS = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}
OR_MASTER = "OR2x2_ASAP7_75t_R"


def fail(text):
    sys.exit(f"c2_patch: {text}")


# ----------------------------------------------------------------------
# The patch's Tcl, as c1_patch writes it
# ----------------------------------------------------------------------

class Patch:
    CELL = re.compile(r"set inst \[eco_inst \{?([^ }]+)\}? (\S+)\]$")
    PIN = re.compile(r"eco_connect \$inst (\S+) \{(.*)\}$")
    TARGET = re.compile(r"\$iterm connect \[eco_net \{(.*)\}\]$")
    FIND = re.compile(r"set iterm \[\[\$block findInst \{(.*)\}\] findITerm (\w+)\]$")

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.cells = {}
        self.order = []
        self.registers = []
        self.targets = {}
        self.blocks = {}
        current = None
        for number, line in enumerate(self.lines):
            match = self.CELL.match(line)
            if match:
                current = match.group(1)
                self.cells[current] = (match.group(2), {})
                self.order.append(current)
                continue
            if line.startswith("lappend ::eco_registers"):
                self.registers.append(current)
                continue
            match = self.PIN.match(line)
            if match and current is not None:
                self.cells[current][1][match.group(1)] = match.group(2)
                continue
            match = self.FIND.match(line)
            if match:
                target = self.TARGET.match(self.lines[number + 3])
                if not target:
                    fail(f"unread change of {match.group(1)}")
                self.targets[match.group(1)] = (target.group(1), number + 3)
                self.blocks[match.group(1)] = number
                current = None


def products(function):
    """The products of a sum of products of plain pins, or None."""
    terms = []
    if "!" in function:
        return None
    for term in function.split("+"):
        term = term.strip()
        if term.count("(") != term.count(")"):
            return None
        match = PRODUCT.match(term)
        if not match:
            return None
        terms.append([pin.strip() for pin in match.group(1).split("*")])
    return terms


# ----------------------------------------------------------------------
# The form of one changed register
# ----------------------------------------------------------------------

def reads(patch, cells, net, new_outputs, seen=()):
    """Whether the patch's net reads a new register."""
    if net in new_outputs:
        return True
    for cell, (master, pins) in patch.cells.items():
        if cell in patch.registers or net in seen:
            continue
        if any(pins.get(pin) == net for pin in cells[master]["outputs"]):
            return any(reads(patch, cells, pins[pin], new_outputs, seen + (net,))
                       for pin in cells[master]["inputs"] if pin in pins)
    return False


def delta_form(patch, cells, name, new_outputs):
    """(new register net, terms) of target = old D OR (net AND terms)."""
    target, _ = patch.targets[name]
    driver = {}
    for cell, (master, pins) in patch.cells.items():
        for pin in cells[master]["outputs"]:
            if pin in pins:
                driver[pins[pin]] = (cell, pin)

    # Walk back from the target along the one input that the new
    # register reaches
    def reaches(net, seen=()):
        if net in new_outputs:
            return True
        if net not in driver or net in seen:
            return False
        cell, _ = driver[net]
        master, pins = patch.cells[cell]
        return any(reaches(pins[pin], seen + (net,)) for pin in cells[master]["inputs"] if pin in pins)

    terms = []
    net = target
    while True:
        if net not in driver:
            return None
        cell, out = driver[net]
        master, pins = patch.cells[cell]
        inputs = [pin for pin in cells[master]["inputs"] if pin in pins]
        paths = [pin for pin in inputs if reaches(pins[pin])]
        if len(paths) != 1:
            return None
        pin = paths[0]
        if master.startswith("INV") and pins[pin] in new_outputs:
            # the new register's true value, from its QN
            return net, terms
        form = products(cells[master]["outputs"][out])
        if form is None:
            return None
        holding = [product for product in form if pin in product]
        if len(holding) != 1:
            return None
        terms += [pins[other] for other in holding[0] if other != pin]
        net = pins[pin]


def prove_form(args, cells, name, gates, output):
    """Whether the new netlist's next state of name equals output, a net of
    the gates added to the old netlist."""
    new = c1_patch.Netlist(args.new, cells)
    old = c1_patch.Netlist(args.old, cells)
    held = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in args.hold}
    # The gates join the old netlist, the new register as a flop of the
    # same name, so that both sides read it as one source
    for gate, (master, pins) in gates.items():
        old.insts[gate] = (master, pins)
    new_value, new_drivers, _ = c1_patch.simulate(new, cells, held, 1)
    old_value, old_drivers, _ = c1_patch.simulate(old, cells, held, 1)
    new_d = None
    for inst, (master, pins) in new.insts.items():
        if c1_patch.base_name(inst) == c1_patch.base_name(name.replace("\\", "")) and "D" in pins:
            new_d = pins["D"]
    if new_d is None:
        fail(f"{name} is not in the new netlist")
    if new_value[new_d] != old_value[output]:
        return False
    failed = c1_patch.prove([(new_d, output, 0)], new, old, new_drivers, old_drivers, cells, held,
                            args.lib, args.work)
    return not failed


# ----------------------------------------------------------------------
# A new register after an old one of the same write
# ----------------------------------------------------------------------

def cone_cells(netlist, cells, net, drivers):
    found, stack, sources = [], [net], set()
    while stack:
        net = stack.pop()
        if net not in drivers:
            sources.add(net)
            continue
        inst = drivers[net]
        if inst in found:
            continue
        found.append(inst)
        master, pins = netlist.insts[inst]
        stack += [pins[pin] for pin in cells[master]["inputs"] if pin in pins]
    return found, sources


def combinational_drivers(netlist, cells):
    drivers = {}
    for inst, (master, pins) in netlist.insts.items():
        if cells[master]["sequential"]:
            continue
        for pin in cells[master]["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = inst
    return drivers


def sibling_template(args, cells, name, register_net):
    """Gates that compute the new register's next state from a copy of the
    next-state logic of the old register whose cone in the new netlist it
    shares most, with that register's output and data bit exchanged for the
    new one's, or None."""
    new = c1_patch.Netlist(args.new, cells)
    old = c1_patch.Netlist(args.old, cells)
    new_drivers = combinational_drivers(new, cells)
    old_drivers = combinational_drivers(old, cells)
    registers = {}
    for inst, (master, pins) in new.insts.items():
        if cells[master]["sequential"] and "D" in pins and not master.startswith("ICG"):
            registers[c1_patch.base_name(inst)] = (inst, pins)
    key = c1_patch.base_name(name.replace("\\", ""))
    if key not in registers:
        return None
    own_cone, own_sources = cone_cells(new, cells, registers[key][1]["D"], new_drivers)
    old_registers = {c1_patch.base_name(inst): (inst, pins) for inst, (master, pins) in old.insts.items()
                     if cells[master]["sequential"] and "D" in pins and not master.startswith("ICG")}
    best = None
    for other, (inst, pins) in registers.items():
        if other == key or other not in old_registers:
            continue
        other_cone, other_sources = cone_cells(new, cells, pins["D"], new_drivers)
        shared = len(set(own_cone) & set(other_cone))
        if shared and (best is None or shared > best[0]):
            best = (shared, other, other_sources)
    if best is None:
        return None
    _, sibling, sibling_sources = best

    # The sources that differ: each register's own output, and one port bit
    own_out = {registers[key][1][pin] for pin in registers[key][1] if pin in ("Q", "QN")}
    sibling_out = {registers[sibling][1][pin] for pin in registers[sibling][1] if pin in ("Q", "QN")}
    own_ports = sorted(own_sources - sibling_sources - own_out)
    sibling_ports = sorted(sibling_sources - own_sources - sibling_out)
    if len(own_ports) != 1 or len(sibling_ports) != 1:
        return None
    if own_ports[0] not in new.inputs or sibling_ports[0] not in new.inputs:
        return None
    if own_ports[0].split("[")[0] != sibling_ports[0].split("[")[0]:
        return None

    # The same exchange in the old netlist: the sibling's output net for the
    # new register's, and the input buffer of one port for the other's
    def input_buffer(port):
        for inst, (master, pins) in old.insts.items():
            if master.startswith("BUF") and pins.get("A") == port:
                return pins["Y"]
        return port
    sibling_inst, sibling_pins = old_registers[sibling]
    exchange = {input_buffer(sibling_ports[0]): input_buffer(own_ports[0])}
    sibling_master = old.insts[sibling_inst][0]
    for pin in cells[sibling_master]["outputs"]:
        if pin in sibling_pins:
            if pin != "QN":
                return None
            exchange[sibling_pins[pin]] = register_net

    # Copy the gates of the sibling's next state that read an exchanged net
    gates = {}
    names = {}
    def copy(net):
        if net in exchange:
            return exchange[net], True
        if net not in old_drivers:
            return net, False
        inst = old_drivers[net]
        if inst in names:
            return names[inst], True
        master, pins = old.insts[inst]
        inputs = {pin: copy(pins[pin]) for pin in cells[master]["inputs"] if pin in pins}
        if not any(changed for _, changed in inputs.values()):
            return net, False
        number = len(gates)
        out = [pin for pin in cells[master]["outputs"] if pin in pins][0]
        names[inst] = f"c2_eco_s{number}_{out}"
        connections = {pin: value for pin, (value, _) in inputs.items()}
        connections[out] = names[inst]
        gates[f"c2_eco_s{number}"] = (master, connections)
        return names[inst], True
    output, changed = copy(sibling_pins["D"])
    if not changed:
        return None
    return sibling, exchange, gates, output


def searched_form(args, cells, patch, name, register, old_d, sims):
    """For a changed register whose path from the new register is not
    AND-OR: target = old D OR (m AND S), or old D AND NOT (m AND S), with S
    an AND of up to three nets of C1's next-state logic of that register,
    either polarity, found by simulation; or None."""
    new, old, new_value, old_value, mask = sims
    new_d = None
    for inst, (master, pins) in new.insts.items():
        if c1_patch.base_name(inst) == c1_patch.base_name(name.replace("\\", "")) and "D" in pins:
            new_d = pins["D"]
    reg_key = c1_patch.base_name(register.replace("\\", ""))
    qn = [pins["QN"] for inst, (master, pins) in new.insts.items()
          if c1_patch.base_name(inst) == reg_key and "QN" in pins]
    if new_d is None or len(qn) != 1:
        return None
    target, before, enable = new_value[new_d], old_value[old_d], mask ^ new_value[qn[0]]
    if (target ^ before) & ~enable & mask:
        return None
    if not (target ^ before) & mask:
        return None
    if target & ~before & mask and before & ~target & mask:
        return None
    positive = bool(target & ~before & mask)
    # where the new register is 1, S decides: on samples that old D leaves open
    care = enable & (~before if positive else before) & mask
    want = (target if positive else ~target) & care

    # Nets of C1 within four levels of the register's old next state
    drivers = combinational_drivers(old, cells)
    pool, frontier = set(), [old_d]
    for level in range(4):
        following = []
        for net in frontier:
            if net not in drivers:
                continue
            master, pins = old.insts[drivers[net]]
            for pin in cells[master]["inputs"]:
                if pin in pins and pins[pin] not in pool:
                    pool.add(pins[pin])
                    following.append(pins[pin])
        frontier = following
    literals = []
    for net in sorted(pool):
        if net not in old_value or net.startswith("1'b"):
            continue
        for polarity in (0, 1):
            value = (mask ^ old_value[net]) if polarity else old_value[net]
            # a literal must be 1 wherever S must be 1
            if value & want == want:
                literals.append((net, polarity, value))
    for size in (1, 2, 3):
        for chosen in __import__("itertools").combinations(literals, size):
            value = mask
            for _, _, literal in chosen:
                value &= literal
            if value & care == want:
                return positive, [(net, polarity) for net, polarity, _ in chosen]
    return None


def point_form(cells, name, register, sims):
    """The pins in the first three levels of C1's next-state logic of a
    changed register whose net, ORed with the new register or ANDed with
    its complement, gives the new next state. The nearest to the flop come
    first, but those of the gate that drives the flop last, since a change
    there lengthens the flop's own input path."""
    new, old, new_value, old_value, mask = sims
    plain = name.replace("\\", "")
    old_d = old.insts[plain][1]["D"]
    new_d = [pins["D"] for inst, (master, pins) in new.insts.items()
             if c1_patch.base_name(inst) == c1_patch.base_name(plain) and "D" in pins][0]
    reg_key = c1_patch.base_name(register.replace("\\", ""))
    qn = [pins["QN"] for inst, (master, pins) in new.insts.items()
          if c1_patch.base_name(inst) == reg_key and "QN" in pins][0]
    target, enable = new_value[new_d], mask ^ new_value[qn]
    drivers = combinational_drivers(old, cells)

    # the pins within three gates of the flop, with their depth
    candidates, frontier = [], [(old_d, 0)]
    while frontier:
        net, depth = frontier.pop(0)
        if net not in drivers or depth == 3:
            continue
        inst = drivers[net]
        master, pins = old.insts[inst]
        for pin in cells[master]["inputs"]:
            if pin in pins:
                candidates.append((depth + 1, inst, pin))
                frontier.append((pins[pin], depth + 1))

    compiled = {}
    def value(net, inst, pin, forced, memo):
        if net in memo:
            return memo[net]
        if net not in drivers:
            return old_value[net]
        cell = drivers[net]
        master, pins = old.insts[cell]
        inputs = {}
        for input_pin in cells[master]["inputs"]:
            if input_pin not in pins:
                continue
            if cell == inst and input_pin == pin:
                inputs[input_pin] = forced
            else:
                inputs[input_pin] = value(pins[input_pin], inst, pin, forced, memo)
        out = [output for output in cells[master]["outputs"] if pins.get(output) == net][0]
        key = (master, out)
        if key not in compiled:
            compiled[key] = c1_patch.compile_function(cells[master]["outputs"][out], cells[master]["inputs"])
        memo[net] = compiled[key](inputs, mask)
        return memo[net]

    found = []
    for depth, inst, pin in candidates:
        net = old.insts[inst][1][pin]
        for operation, forced in (("or", old_value[net] | enable), ("and not", old_value[net] & ~enable & mask)):
            if value(old_d, inst, pin, forced, {}) == target:
                found.append((depth == 1, depth, inst, pin, operation))
    found.sort()
    return found, drivers


def old_state(old, cells, net, number):
    """Gates and net that give C1's next state to a form. Where an inverter
    drives it, the form reads the inverter's input through an inverter of
    its own, so that the map can merge that inverter into the form's gate
    and the path keeps one gate fewer."""
    for inst, (master, pins) in old.insts.items():
        if pins.get("Y") == net and master.startswith("INVx") and "A" in pins:
            name = f"c2_eco_f{number}_old"
            return {name: ("INVx1_ASAP7_75t_R", {"A": pins["A"], "Y": f"{name}_Y"})}, f"{name}_Y", pins["A"]
    return {}, net, None


def rewrite(args, cells):
    patch = Patch(args.tcl)
    new_outputs = {}
    for register in patch.registers:
        master, pins = patch.cells[register]
        for pin in cells[master]["outputs"]:
            if pin in pins:
                new_outputs[pins[pin]] = register
    old = c1_patch.Netlist(args.old, cells)
    report = open(args.report, "a")

    def note(text):
        report.write(text + "\n")
        print(text)

    # Replacements: gates to add, and the line that moves to their output
    replacements = []
    extra_lines = {}

    sims = None
    for name in sorted(patch.targets):
        form = delta_form(patch, cells, name, new_outputs)
        if form is None:
            if len(patch.registers) != 1 or not reads(patch, cells, patch.targets[name][0], new_outputs):
                continue
            if sims is None:
                held = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in args.hold}
                new_netlist = c1_patch.Netlist(args.new, cells)
                new_value, _, mask = c1_patch.simulate(new_netlist, cells, held, 1)
                old_value, _, _ = c1_patch.simulate(old, cells, held, 1)
                sims = (new_netlist, old, new_value, old_value, mask)
            register = patch.registers[0]
            reg_pins = patch.cells[register][1]

            # First a pin inside C1's logic, so that the flop's own input
            # path stays as it is
            points, drivers = point_form(cells, name, register, sims)
            placed = False
            for _, depth, inst, pin, operation in points:
                number = len(replacements)
                net = old.insts[inst][1][pin]
                out = f"c2_eco_p{number}_Y"
                added = {f"c2_eco_p{number}_m": ("INVx1_ASAP7_75t_R", {"A": reg_pins["QN"], "Y": f"c2_eco_p{number}_m_Y"})}
                if operation == "or":
                    added[f"c2_eco_p{number}_or"] = (OR_MASTER, {"A": net, "B": f"c2_eco_p{number}_m_Y", "Y": out})
                else:
                    added[f"c2_eco_p{number}_keep"] = (AND_MASTERS[2], {"A": net, "B": reg_pins["QN"], "Y": out})
                # the old logic from the pin to the flop, copied for the proof
                proof = dict(added)
                proof[register.replace("\\", "")] = ("DFFHQNx1_ASAP7_75t_R", {"QN": reg_pins["QN"], "D": "c2_form_unused"})
                renamed = {}
                def copy(net_name):
                    if net_name not in drivers:
                        return net_name
                    cell = drivers[net_name]
                    if cell in renamed:
                        return renamed[cell]
                    master, pins = old.insts[cell]
                    inputs = {}
                    for input_pin in cells[master]["inputs"]:
                        if input_pin in pins:
                            inputs[input_pin] = out if (cell == inst and input_pin == pin) else copy(pins[input_pin])
                    if all(inputs[key] == pins[key] for key in inputs):
                        return net_name
                    output = [key for key in cells[master]["outputs"] if pins.get(key) == net_name][0]
                    renamed[cell] = f"c2_proof_{len(renamed)}"
                    proof[f"c2_proof_cell_{len(renamed)}"] = (master, {**inputs, output: renamed[cell]})
                    return renamed[cell]
                old_d = old.insts[name.replace("\\", "")][1]["D"]
                checked = copy(old_d)
                text = f"pin {pin} of {inst} read as {net} {operation} the new register"
                if checked != old_d and prove_form(args, cells, name, proof, checked):
                    line = patch.targets[name][1]
                    replacements.append((added, line, f"$iterm connect [eco_net {{{out}}}]", out))
                    extra_lines[patch.blocks[name]] = f"set iterm [[$block findInst {{{inst}}}] findITerm {pin}]"
                    extra_lines[line + 1] = f"lappend ::eco_changed {{{inst}}}"
                    note(f"form: {name} by {text}, {depth} levels from the flop, proved")
                    placed = True
                    break
                note(f"form: {name} by {text} failed its proof")
            if placed:
                continue
            old_d = old.insts[name.replace("\\", "")][1]["D"]
            found = searched_form(args, cells, patch, name, register, old_d, sims)
            if found is None:
                note(f"form: none found for {name}")
                continue
            positive, chosen = found
            number = len(replacements)
            reg_pins = patch.cells[register][1]
            added, state, before = old_state(old, cells, old_d, number)
            added[f"c2_eco_f{number}_m"] = ("INVx1_ASAP7_75t_R", {"A": reg_pins["QN"], "Y": f"c2_eco_f{number}_m_Y"})
            inputs = [f"c2_eco_f{number}_m_Y"]
            for index, (net, polarity) in enumerate(chosen):
                if polarity:
                    added[f"c2_eco_f{number}_i{index}"] = ("INVx1_ASAP7_75t_R", {"A": net, "Y": f"c2_eco_f{number}_i{index}_Y"})
                    inputs.append(f"c2_eco_f{number}_i{index}_Y")
                else:
                    inputs.append(net)
            term, out = f"c2_eco_f{number}_term", f"c2_eco_f{number}_Y"
            added[f"c2_eco_f{number}_and"] = (AND_MASTERS[len(inputs)], {**dict(zip("ABCD", inputs)), "Y": term})
            if positive:
                added[f"c2_eco_f{number}_or"] = (OR_MASTER, {"A": state, "B": term, "Y": out})
            else:
                added[f"c2_eco_f{number}_not"] = ("INVx1_ASAP7_75t_R", {"A": term, "Y": f"{term}_n"})
                added[f"c2_eco_f{number}_keep"] = (AND_MASTERS[2], {"A": state, "B": f"{term}_n", "Y": out})
            proof = dict(added)
            proof[register.replace("\\", "")] = ("DFFHQNx1_ASAP7_75t_R", {"QN": reg_pins["QN"], "D": "c2_form_unused"})
            words = " and ".join(["the new register"] + [("not " if p else "") + n for n, p in chosen])
            text = f"{old_d} {'or' if positive else 'and not'} ({words})"
            if before:
                text += f", {old_d} read as the complement of {before}"
            if prove_form(args, cells, name, proof, out):
                replacements.append((added, patch.targets[name][1], f"$iterm connect [eco_net {{{out}}}]", out))
                note(f"form: {name} as {text}, found by simulation, proved")
            else:
                note(f"form: {name} as {text} failed its proof")
            continue
        enable, terms = form
        old_pins = old.insts.get(name.replace("\\", ""), (None, {}))[1]
        if "D" not in old_pins:
            fail(f"{name} has no D in the layout's netlist")
        old_d = old_pins["D"]
        if len(terms) + 1 not in AND_MASTERS:
            continue
        # the new register and its inverter join the old netlist for the proof
        register = new_outputs[patch.cells[[cell for cell, (master, pins) in patch.cells.items()
                                            if pins.get("Y") == enable][0]][1]["A"]]
        reg_master, reg_pins = patch.cells[register]
        gates = {register.replace("\\", ""): ("DFFHQNx1_ASAP7_75t_R", {"QN": reg_pins["QN"], "D": "c2_form_unused"})}
        stack = [enable] + terms
        seen = set()
        while stack:
            net = stack.pop()
            for cell, (master, pins) in patch.cells.items():
                if cell in patch.registers or cell in seen:
                    continue
                if any(pins.get(pin) == net for pin in cells[master]["outputs"]):
                    seen.add(cell)
                    gates[cell] = (master, dict(pins))
                    stack += [pins[pin] for pin in cells[master]["inputs"] if pin in pins]
        number = len(replacements)
        inputs = [enable] + terms
        term, out = f"c2_eco_f{number}_term", f"c2_eco_f{number}_Y"
        added, state, before = old_state(old, cells, old_d, number)
        added[f"c2_eco_f{number}_and"] = (AND_MASTERS[len(inputs)], {**dict(zip("ABCD", inputs)), "Y": term})
        added[f"c2_eco_f{number}_or"] = (OR_MASTER, {"A": state, "B": term, "Y": out})
        if prove_form(args, cells, name, {**gates, **added}, out):
            replacements.append((added, patch.targets[name][1], f"$iterm connect [eco_net {{{out}}}]", out))
            note(f"form: {name} as {old_d} or ({' and '.join(inputs)}), proved")
        else:
            note(f"form: {name} as {old_d} or ({' and '.join(inputs)}) failed its proof")

    for register in patch.registers:
        master, pins = patch.cells[register]
        found = sibling_template(args, cells, register, pins["QN"])
        if found is None:
            note(f"template: none for {register}")
            continue
        sibling, exchange, gates, output = found
        number = len(replacements)
        added = {}
        rename = {}
        for gate, (gate_master, connections) in gates.items():
            for pin, net in connections.items():
                if net.startswith("c2_eco_s"):
                    rename[net] = net.replace("c2_eco_s", f"c2_eco_t{number}_", 1)
        for gate, (gate_master, connections) in gates.items():
            added[gate.replace("c2_eco_s", f"c2_eco_t{number}_", 1)] = (
                gate_master, {pin: rename.get(net, net) for pin, net in connections.items()})
        output = rename.get(output, output)
        proof = dict(added)
        proof[register.replace("\\", "")] = ("DFFHQNx1_ASAP7_75t_R", {"QN": pins["QN"], "D": "c2_form_unused"})
        line = [index for index, text in enumerate(patch.lines)
                if text.startswith("eco_connect $inst D") and patch.cells[register][1]["D"] in text]
        if len(line) != 1:
            fail(f"no single D line of {register}")
        swaps = ", ".join(f"{old_net} by {new_net}" for old_net, new_net in exchange.items())
        if prove_form(args, cells, register, proof, output):
            replacements.append((added, line[0], f"eco_connect $inst D {{{output}}}", output))
            note(f"template: {register} after {sibling}, {len(added)} gates with {swaps}, proved")
        else:
            note(f"template: {register} after {sibling} with {swaps} failed its proof")

    if not replacements:
        return

    # The patch again: the added gates ahead of the changes, the lines moved
    # to their outputs, and the gates that nothing reads any more left out
    lines = list(patch.lines)
    added_lines = []
    for added, line, text, output in replacements:
        for gate, (master, connections) in added.items():
            added_lines.append(f"set inst [eco_inst {gate} {master}]")
            added_lines += [f"eco_connect $inst {pin} {{{net}}}" for pin, net in connections.items()]
        lines[line] = text
    for line, text in extra_lines.items():
        lines[line] = text
    moved = {line for _, line, _, _ in replacements}

    reading = set()
    for name, (net, line) in patch.targets.items():
        if line not in moved:
            reading.add(net)
    for register in patch.registers:
        reg_master, reg_pins = patch.cells[register]
        d_lines = [index for index in moved if patch.lines[index].startswith("eco_connect $inst D")
                   and patch.lines[index].endswith(f"{{{reg_pins['D']}}}")]
        reading.update(net for pin, net in reg_pins.items()
                       if pin not in cells[reg_master]["outputs"] and not (pin == "D" and d_lines))
    for added, _, _, _ in replacements:
        for master, connections in added.values():
            reading.update(net for pin, net in connections.items() if pin in cells[master]["inputs"])
    live = set(patch.registers)
    stack = list(reading)
    while stack:
        net = stack.pop()
        for cell, (master, pins) in patch.cells.items():
            if cell in live:
                continue
            if any(pins.get(pin) == net for pin in cells[master]["outputs"]):
                live.add(cell)
                stack += [pins[pin] for pin in cells[master]["inputs"] if pin in pins]
    dead = [cell for cell in patch.order if cell not in live]

    result = []
    skipping = False
    for line in lines:
        match = Patch.CELL.match(line)
        if match:
            skipping = match.group(1) in dead
        elif not line.startswith(("eco_connect $inst", "lappend ::eco_registers", "dict set ::eco_clock_siblings")):
            skipping = False
        if line.startswith("set iterm") and added_lines:
            result += added_lines
            added_lines = []
        if not skipping:
            result.append(line)
    Path(args.tcl).write_text("\n".join(result) + "\n")
    note(f"replacements: {len(replacements)}, gates left out: {len(dead)} ({' '.join(dead)})")


def main():
    if "--min-events" in sys.argv:
        index = sys.argv.index("--min-events")
        c1_patch.MIN_EVENTS = int(sys.argv[index + 1])
        del sys.argv[index:index + 2]
    c1_patch.main()

    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    args, _ = parser.parse_known_args()
    rewrite(args, c1_patch.read_liberty(args.lib))


if __name__ == "__main__":
    main()
