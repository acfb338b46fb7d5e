#!/usr/bin/env python3
# ======================================================================
# run.py    scan shift through every chain of the netlist
# ======================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 16
CTL_CHAIN = 15
SPARE_CYCLES = 256
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(CONNECTION.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))

    # Nets joined by assign statements are one net
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[left] = right
    if not cells:
        fail(f"no instances found in {path}")
    return cells, loads, alias


def names_of(net, alias):
    found = {net}
    for left, right in alias.items():
        if right in found or left in found:
            found |= {left, right}
    return found


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# From a net, the next scan input or the chain's scan_out, through buffers
# and inverters, with the inversions on the way. More than one next stop
# is a fork, and none is a break.
def next_stops(net, chain, cells, loads, alias):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        for name in names_of(net, alias) - seen:
            seen.add(name)
            if name == f"scan_out[{chain}]":
                stops.append((None, parity))
            for inst, pin in loads.get(name, []):
                master, connections = cells[inst]
                if master.startswith("SDFH") and pin == "SI":
                    stops.append((inst, parity))
                elif pin == "A" and "Y" in connections and BUFFER.match(master):
                    pending.append((connections["Y"], parity))
                elif pin == "A" and "Y" in connections and INVERTER.match(master):
                    pending.append((connections["Y"], parity ^ 1))
    return stops


# The clock port behind a clock pin, through buffers, inverters and gates
def clock_root(net, cells, drivers, alias):
    for _ in range(64):
        names = names_of(net, alias)
        ports = names & {"core_clk", "ctl_clk"}
        if ports:
            return ports.pop()
        driver = next((drivers[name] for name in names if name in drivers), None)
        if driver is None:
            return "?"
        connections = cells[driver][1]
        net = connections.get("A", connections.get("CLK"))
        if net is None:
            return "?"
    return "?"


def trace(cells, loads, alias):
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = name

    chains = []
    for chain in range(CHAINS):
        flops = []
        members = set()
        inversions = 0
        problem = ""
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net, chain, cells, loads, alias)
            if len(stops) != 1:
                problem = "breaks" if not stops else f"forks into {len(stops)}"
                problem += f" after {len(flops)} flops"
                break
            inst, parity = stops[0]
            inversions += parity
            if inst is None:
                break
            if inst in members:
                problem = f"loops back at {inst}"
                break
            flops.append(inst)
            members.add(inst)
            inversions += 1
            net = cells[inst][1].get("QN", "")
        clocks = sorted({clock_root(cells[inst][1].get("CLK", ""), cells, drivers, alias)
                         for inst in flops})
        chains.append({"flops": flops, "parity": inversions % 2, "problem": problem, "clocks": clocks})
    return chains


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# The kit models exist for RVT alone, and every threshold has the same
# function, so the simulated copy takes RVT names
def simulate(netlist, build, cycles, jobs):
    copy = build / "gemv_slice_rvt.v"
    copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text()))

    if "PLATFORM_DIR" not in os.environ:
        fail("PLATFORM_DIR is not set")
    kit = Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
    sources = [str(ROOT / "tests/scan/scan_tb.sv"), str(copy), str(ROOT / "tests/scan/cells.sv"),
               str(ROOT / "tb/models/fakeram_256x64.sv")] + [str(kit / name) for name in KIT_MODELS]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--top-module", "scan_tb",
               "-j", str(jobs), "-Mdir", str(build / "obj"), "-o", "sim"] + sources
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the netlist did not build, see {build / 'build.log'}")

    dump = build / "shift.txt"
    with open(build / "sim.log", "w") as log:
        result = subprocess.run([str(build / "obj" / "sim"), f"+cycles={cycles}", f"+dump={dump}",
                                 "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the shift simulation stopped, see {build / 'sim.log'}")

    inputs = []
    outputs = []
    for line in dump.read_text().split("\n"):
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or not all(re.fullmatch(r"[0-9a-f]{4}", field) for field in fields):
            fail(f"unreadable line in {dump}: {line!r}")
        inputs.append(int(fields[0], 16))
        outputs.append(int(fields[1], 16))
    if len(inputs) != cycles:
        fail(f"{dump} holds {len(inputs)} cycles, not {cycles}")
    return inputs, outputs


# The lag at which scan_out repeats scan_in, and its polarity, tried first
# at the traced length
def delivered(bits_in, bits_out, expected):
    text_in = "".join(map(str, bits_in))
    text_out = "".join(map(str, bits_out))
    flipped = text_in.translate(str.maketrans("01", "10"))
    lags = [expected] + [lag for lag in range(len(text_in) - SPARE_CYCLES // 2) if lag != expected]
    for lag in lags:
        if text_out[lag:] == text_in[:len(text_in) - lag]:
            return lag, 0
        if text_out[lag:] == flipped[:len(text_in) - lag]:
            return lag, 1
    return None, None


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spares", default=None, help="name prefix of spare scan flops, which no chain may hold")
    parser.add_argument("--in-use", nargs="*", default=[], help="spare scan flops that a fix made functional")
    options = parser.parse_args()

    if not options.netlist.is_file():
        fail(f"no netlist at {options.netlist}")
    options.build.mkdir(parents=True, exist_ok=True)

    cells, loads, alias = read_netlist(options.netlist)
    spares = {name for name, (master, _) in cells.items()
              if options.spares and name.lstrip("\\").startswith(options.spares) and master.startswith("SDFH")
              and name.lstrip("\\") not in options.in_use}
    missing = set(options.in_use) - {name.lstrip("\\") for name in cells}
    if missing:
        fail(f"spares in use not in the netlist: {' '.join(sorted(missing))}")
    scan_flops = sum(1 for name, (master, _) in cells.items() if master.startswith("SDFH") and name not in spares)
    chains = trace(cells, loads, alias)
    cycles = max(len(chain["flops"]) for chain in chains) + SPARE_CYCLES

    inputs, outputs = simulate(options.netlist, options.build, cycles, options.jobs)

    failures = 0
    passed = 0
    total = 0
    print(f"{'chain':>5}  {'clock':<17}  {'flops':>5}  {'shifted':>7}  {'polarity':<9}  result")
    for index, chain in enumerate(chains):
        bits_in = [(value >> index) & 1 for value in inputs]
        bits_out = [(value >> index) & 1 for value in outputs]
        length = len(chain["flops"])
        lag, parity = delivered(bits_in, bits_out, length)
        total += length
        expected_clock = ["ctl_clk"] if index == CTL_CHAIN else ["core_clk"]
        problems = [chain["problem"]] if chain["problem"] else []
        if chain["clocks"] != expected_clock:
            problems.append(f"clocked by {', '.join(chain['clocks']) or 'nothing'}")
        if lag is None:
            problems.append("pattern never seen at scan_out")
        elif lag != length or parity != chain["parity"]:
            problems.append(f"expected {length} flops, {'inverted' if chain['parity'] else 'true'}")
        if length == 0:
            problems.append("empty")
        failures += bool(problems)
        passed += not problems
        shown_lag = "-" if lag is None else str(lag)
        shown_parity = "-" if parity is None else ("inverted" if parity else "true")
        print(f"{index:>5}  {','.join(chain['clocks']) or '?':<17}  {length:>5}  {shown_lag:>7}  "
              f"{shown_parity:<9}  {'; '.join(problems) or 'delivered'}")

    # Every scan flop but the spares must sit on exactly one chain
    chained_spares = sum(1 for chain in chains for flop in chain["flops"] if flop in spares)
    if spares:
        print(f"scan: {len(spares)} spare scan flops, {chained_spares} of them in a chain")
    if chained_spares:
        failures += 1
    if total - chained_spares != scan_flops:
        print(f"scan: the chains hold {total} flops, the netlist has {scan_flops} scan flops")
        failures += 1
    print(f"scan: {scan_flops} scan flops, {cycles} shift cycles")
    print(f"scan: {passed} passed, {failures} failed")
    if failures:
        print("scan: FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
