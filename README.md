# GEMV slice

`gemv_slice` is one slice of an LLM decode accelerator. It multiplies a
matrix of 4-bit level indices by an FP16 vector, with a table of 16 FP16
levels for every row. Eight lanes each take four columns per cycle, so the
slice performs 32 FP16 multiply-accumulates per cycle and computes an
8-row group of an 8,192-column matrix in 2,048 cycles. It is hardened flat
in ASAP7 at 1.41 GHz with 44 SRAM macros. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and
the integration notes are in `doc/integration.rst`.

![Routed layout](runs/r10_routed.png)

## Targets and results

The table below compares revision A0's targets with the whole sign-off of
run r10 (`runs/r10_signoff.rst`) and the project's own checks on the same
layout. Setup is read at SS (0.63 V, 100 C) and hold at FF, with extracted
parasitics and 5% on-chip variation.

| Target | Limit (A0) | Measured | Source |
|---|---|---|---|
| Setup WNS, func and shift, all corners | at least 0 | +14.8 ps (func, SS) | sign-off, slack |
| Hold with 5 ps uncertainty | met | +6.0 ps (FF) | sign-off, slack |
| Max transition on data nets | 120 ps | met (3 nets between 90 and 104 ps) | sign-off, electrical |
| SLVT share of cells | at most 28% | 5.5% | `make check-vt` |
| Hold buffers, share of cell area | under 7% | 3.35% | `make check-hold-buffers` |
| Latency, last index read to result beat | at most 16 cycles | 15 cycles | `make check-latency` |
| Cycles between result beats, 8,192 columns | at most 2,048 | 2,048 | testbench workload |
| Static IR drop per rail | 3% (block share 1.5%) | 1.36% (VDD) | sign-off, ir; `make check-ir-share` |
| Clock-tree pin slew, every corner and mode | 60 ps | 50.0 ps (SS) | `make check-clock-slew` |
| Synthesized cells | about 82,000 (estimate) | 97,834 | synthesis, run r05 |
| Macros | 44 | 44 | synthesis |

The cell count misses the estimate by 19%. The lane count stays at eight,
because fewer lanes would cut the chip's index bandwidth (see the
specification, section 9.1). Figures that involve the SRAMs (their timing,
power and the drop) rest on the macro's typical-only, abstract model and
are estimates.

## Status

Revision A0 is signed off: the whole sign-off of run r10 gave SIGNOFF PASS
in both modes at all three corners, and the project's own checks passed on
the same layout. Two items stay open in `signoff/pending`: ctl_clk reaches
its registers 22.1 ps ahead of core_clk's mean at FF, against the
specification's 20 ps, and the locked planned cell count differs from the
requirements' estimate. Revision B0 is made by an ECO on A0's routed
layout (`make b0`), whose record is `runs/b0_eco.rst`.

The slice is one level, so the flat timing across the hierarchy is the
sign-off timing itself.

## RTL freeze

The RTL is frozen at commit 24f7d24 ("Add the ports, memories, sequencer,
AXI4-Lite registers and the top level"). Its synthesis at the slow corner
gives 13,694 um2 of standard cells by Liberty and 30,899 um2 of macros by
their LEF outlines, 44,593 um2 in all. At 63% utilization and a width to
height ratio of 3:2 this gives a core of 324.0 x 218.16 um and a die of
328.32 x 222.48 um. A later RTL change needs a reason from a report, a
review or a failing test.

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
| `make views` | hand-off views of A0 and B0 under `build/views/`, each read back |
| `make pin-order` | writes the pin order table again and fails if it moved |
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
