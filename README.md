# GEMV slice

`gemv_slice` is one slice of an LLM decode accelerator. It multiplies a
matrix of 4-bit level indices by an FP16 vector, with a table of 16 FP16
levels for every row. Eight lanes each take four columns per cycle, so the
slice performs 32 FP16 multiply-accumulates per cycle and computes an
8-row group of an 8,192-column matrix in 2,048 cycles. It is hardened flat
in ASAP7 at 1.41 GHz with 44 SRAM macros. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and
the integration notes are in `doc/integration.rst`.

![Routed layout](runs/r06_routed.png)

## Targets and results

The table below compares revision A0's targets with the last whole
sign-off run (run r08 in `runs/runs.rst`) and the project's own checks on
the same layout. Timing is at SS (0.63 V, 100 C) for setup and at FF for
hold, with extracted parasitics and 5% on-chip variation.

| Target | Limit (A0) | Measured | Source |
|---|---|---|---|
| Setup WNS, func and shift, all corners | at least 0 | +0.9 ps (func, SS) | sign-off, slack |
| Hold with 5 ps uncertainty | met | +10.1 ps (FF) | sign-off, slack |
| Max transition on data nets | 120 ps | passes | sign-off, electrical |
| SLVT share of cells | at most 28% | 10.6% | `make check-vt` |
| Hold buffers, share of cell area | under 7% | 3.69% | `make check-hold-buffers` |
| Latency, last index read to result beat | at most 16 cycles | 15 cycles | `make check-latency` |
| Cycles between result beats, 8,192 columns | at most 2,048 | 2,048 | testbench workload |
| Static IR drop per rail | 3% (block share 1.5%) | 1.27% (VDD) | sign-off, ir |
| Clock-tree pin slew, every corner and mode | 60 ps | 49.5 ps (SS) | `make check-clock-slew` |
| Synthesized cells | about 82,000 (estimate) | 97,834 | synthesis, run r05 |
| Macros | 44 | 44 | synthesis |

The cell count misses the estimate by 19%. The lane count stays at eight,
because fewer lanes would cut the chip's index bandwidth (see the
specification, section 9.1).

## Status

The design is not signed off yet. The first whole sign-off of the routed
layout passed every timing, layout, power, drop, DRC and LVS check and
failed on three configuration and testbench items, which are mended. The
open items are listed in `signoff/pending`. Revision B0's ECO has not been
started.

The slice is one level, so the flat timing across the hierarchy is the
sign-off timing itself.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's
tests, the testbench with coverage and mutants under sign-off, the
lane-count and four-state tests, the latency check, the flow at full size
through detailed routing, early sign-off on the placed layout, the
floorplan, scan, SLVT, hold-buffer and clock-slew checks, and the
equivalence of the synthesized and the routed netlists with the RTL.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow's stages, under `build/flow/` |
| `make signoff` | the whole sign-off run on the final layout and GDS |
| `make own-checks` | the project's own checks on the final layout |
| `make lec`, `make lec_final` | equivalence of the synthesized and routed netlists with the RTL |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

A stage reruns only when the content of its inputs or settings changes.
`build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step that each runs.
OpenROAD draws the layout pictures and writes netlists, KLayout merges the
GDS, and Verilator runs the testbench.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the macro and clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, lane-count, four-state, latency and scan tests |
| `constraints/` | timing constraints by mode |
| `flow/` | layout stages and floorplan scripts |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the runs table, run records and layout pictures |
| `tools/` | tool include, synthesis script, equivalence job and tool notes |
