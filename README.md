# GEMV slice

`gemv_slice` is one slice of an LLM decode accelerator. It multiplies a
matrix of 4-bit level indices by an FP16 vector, with a table of 16 FP16
levels for every row. Eight lanes each take four columns per cycle, so the
slice performs 32 FP16 multiply-accumulates per cycle and computes an
8-row group of an 8,192-column matrix in 2,048 cycles. It is hardened flat
in ASAP7 at 1.41 GHz with 44 SRAM macros, as revision A0, as revision
B0, which an ECO re-closes to tighter hold and transition limits, and as
revision C0, laid out to B0's limits on a 7% smaller outline. Revision
C1, for release 1.2, adds a sticky saturation status bit and spare cells
to C0's routed database by a functional ECO. Revision C3 carries C1's
function with a mend that keeps a started matrix on the shape of its
START through a ctl reset or register writes, laid out anew on C0's
floorplan. The
specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst` and
the release notes in `doc/release_notes.rst`.

![Routed layout of run r16, A0](runs/r16_routed.png)

![Routed layout of run r22, C0](runs/r22_routed.png)

![Cells of run r32, C1: the ECO's cells in red, its repair buffers in yellow, the spare groups in cyan](runs/r32_routed.png)

![Routed layout of run r64, C3](runs/r64_routed.png)

## Targets and results

The tables below give each revision against its targets. Every figure is
from the recorded sign-off of release 1.2, made by `make signoff` from a
clean checkout of commit ba89aca with an empty build folder
(`runs/c1_signoff.rst`), or from the project's own checks in the same
run. Its layouts are run r16 (A0, and B0 by its ECO), run r22 (C0) and
run r32 (C1, by its ECO on C0), and A0's, B0's and C0's figures equal
those that release 1.1 recorded. Setup is read at SS (0.63 V, 100 C) and
hold at FF, with extracted parasitics and 5% on-chip variation.

| Target | A0 limit | A0 (r16) | B0 limit | B0 (r16, ECO) | C0 limit | C0 (r22) | Source |
|---|---|---|---|---|---|---|---|
| Setup WNS, func and shift, all corners | at least 0 | +7.9 ps | at least 0 | +7.5 ps | at least 0 | +20.4 ps | sign-off, slack |
| Hold, every corner and mode | met with 5 ps | +8.3 ps | met with 10 ps | +3.9 ps | met with 10 ps | +5.4 ps | sign-off, slack |
| Max transition on data nets | 120 ps | met | 90 ps | met | 90 ps | met | sign-off, electrical |
| SLVT share of cells | at most 28% | 6.7% | at most 28% | 6.7% | at most 28% | 8.6% | `make check-vt` |
| Hold buffers, share of cell area | under 7% | 4.39% | under 7% | 4.39% | under 7% | 1.52% | `make check-hold-buffers` |
| Instances added or resized | n/a | n/a | at most 3% | 0.033% (48 of 144,694) | n/a | n/a | `make b0`, sign-off, frozen |
| Latency, last index read to result beat | at most 16 cycles | 15 cycles | same RTL | 15 cycles | same RTL | 15 cycles | `make check-latency` |
| Cycles per 8-row group, 8,192 columns | 2,048 | 2,048 | same RTL | 2,048 | 2,048 | 2,048 | testbench workload |
| Static IR drop per rail | 3% (block share 1.5%) | 1.38% | same | 1.38% | same | 1.26% | sign-off, ir; `make check-ir-share` |
| Clock-tree pin slew, every corner and mode | 60 ps | 49.4 ps (SS) | 60 ps | 49.4 ps (SS) | 60 ps | 49.1 ps (SS) | `make check-clock-slew` |
| ctl_clk against core_clk's mean arrival | within 20 ps | +10.6 / -5.8 / -17.5 ps | same tree | same | within 20 ps | +4.0 / -6.8 / -14.8 ps | sign-off, clocks (SS / TT / FF) |
| Die area (locked goal) | at most 73,100 um2 | 73,044.6 um2 | same | 73,044.6 um2 | at most 67,900 um2 | 67,898.5 um2 | sign-off, goals |
| Synthesized cells | about 82,000 (estimate) | 97,790 standard cells | same netlist | same | about 82,000 | 99,103 standard cells | synthesis |
| Macros | 44 | 44 | 44 | 44 | 44 | 44 | synthesis |

| Target | C1 limit | C1 (r32, ECO) | Source |
|---|---|---|---|
| Setup WNS, func and shift, all corners | at least 0 | +5.6 ps | sign-off, slack |
| Hold, every corner and mode | met with 10 ps | +0.6 ps | sign-off, slack |
| Max transition on data nets | 90 ps | met | sign-off, electrical |
| SLVT share of cells | at most 28% | 8.8% | `make check-vt` |
| Hold buffers, share of cell area | under 7% | 1.50% | `make check-hold-buffers` |
| Instances added or resized, spares apart | at most 0.5% of C0's | 0.459%, 631 of 137,395 | `make build/c1/counts.rpt` |
| Existing cells moved | only to legalize | none | `make build/c1/counts.rpt`, sign-off, frozen |
| Clock tree, pins, pin order, outline | C0's | unchanged but for the 16 new flops and the 108 spare flops, whose clock pins are tied low | sign-off, frozen |
| Spare cells | about 0.5% to 1% | 1,350, 0.98% | `runs/c1_spares.csv` |
| Farthest row point from a spare group | at most 40 um | 30.6 um | `make check-spares` |
| Latency, last index read to result beat | at most 16 cycles | 15 cycles | `make check-latency` |
| Cycles per 8-row group, 8,192 columns | 2,048 | 2,048 | testbench workload |
| Static IR drop per rail | 3% (block share 1.5%) | 1.26% | sign-off, ir; `make check-ir-share` |
| Clock-tree pin slew, every corner and mode | 60 ps | 49.1 ps (SS) | `make check-clock-slew` |
| ctl_clk against core_clk's mean arrival | within 20 ps | +4.0 / -6.8 / -14.7 ps | sign-off, clocks (SS / TT / FF) |
| Die area (locked goal) | at most 67,900 um2 | 67,898.5 um2 | sign-off, goals |
| Pin order and supply grid | C0's | equal | `make check-pin-order-c1`, `make check-grid-c1` |
| Equivalence with the patched RTL | proved | proved | `make lec_c1` on r32's netlist at ba89aca; sign-off, equiv |
| Synthesized cells of the patched RTL | about 82,000 | 96,651 standard cells | synthesis |
| Macros | 44 | 44 | synthesis |
| Power on the workload, TT | estimate | 291.1 mW | sign-off, power |

The table below gives C3 against the same targets, from its sign-off of
run r65 at commit 551a9f6 (`runs/c3_eco.rst`), with C1's limits.

| Target | C3 limit | C3 (r65) | Source |
|---|---|---|---|
| Setup WNS, func and shift, all corners | at least 0 | +9.3 ps | sign-off, slack |
| Hold, every corner and mode | met with 10 ps | +3.6 ps | sign-off, slack |
| Max transition on data nets | 90 ps | met | sign-off, electrical |
| SLVT share of cells | at most 28% | 8.8% | `make own-checks-c3` (check-vt) |
| Hold buffers, share of cell area | under 7% | 1.51% | `make own-checks-c3` (check-hold-buffers) |
| Latency, last index read to result beat | at most 16 cycles | 15 cycles | `make own-checks-c3` (check-latency) |
| Cycles per 8-row group, 8,192 columns | 2,048 | 2,048 | testbench workload |
| Static IR drop per rail | 3% (block share 1.5%) | 1.42% | sign-off, ir; `make own-checks-c3` |
| Clock-tree pin slew, every corner and mode | 60 ps | 49.1 ps (SS) | `make own-checks-c3` (check-clock-slew) |
| Die area (locked goal) | at most 67,900 um2 | 67,898.5 um2 | sign-off, goals |
| Pins and pin order, M7 feed points | C0's | equal | `make own-checks-c3` (check-pin-order-c3, check-feeds) |
| Equivalence with the C3-patched RTL | proved | proved | `make lec_c3`; sign-off, equiv |
| Synthesized cells of the patched RTL | about 82,000 | 98,029 standard cells | synthesis |
| Power on the workload, TT | estimate | 289.9 mW | sign-off, power |

The cell count misses the estimate by 19% (21% for C0, whose synthesis
takes B0's constraints). C1's synthesis of the patched RTL with C0's
settings and constraints gives 96,651 cells, 18% over and 2,452 fewer
than C0's. Both runs read the same script, Liberty and constraints, and
their netlists part only at the timing-driven mapping and sizing, which
leave C1's with 3,201 fewer LVT cells and a worst slack of -181 ps against
-146 ps, also in modules that the patch does not touch. Why those steps
map the patched design smaller is not known (the runs record, revision C1
ECO, section 6.4). C1's layout holds C0's cells with the patch, not that
netlist. The lane count stays at eight, because fewer lanes would cut
the chip's index bandwidth (see the specification, section 9.1). The
locked limits' `cells` figure is the size check's bar, set at twice the
planned count, and is not the estimate. Figures that involve the SRAMs
(their timing, power and the drop) rest on the macro's typical-only,
abstract model and are estimates.

## Status

Release 1.2 is the current release. The recorded `make signoff` from a
clean checkout of commit ba89aca, with an empty build folder, rebuilt all
four revisions and gave SIGNOFF PASS for `gemv_slice` (A0),
`gemv_slice_b0` (B0), `gemv_slice_c0` (C0) and `gemv_slice_c1` (C1), and
the own checks passed on all four, in 2 h 47 min. A0's, B0's and C0's
final DEF files equal those of release 1.1 by sha256. It added C1's figures to
`runs/signoff.csv`. A second `make signoff` with `--release`, on the same
build at commit 431c8e8, which declares release 1.2, gave SIGNOFF PASS
for all four with every planted fault caught and every figure within the
record, and the own checks passed again. `runs/c1_signoff.rst` records
both runs. `signoff/pending` is empty.

Revision C3 mends two faults that every revision from A0 to C2 keeps, and
which the release notes list as known limits: a ctl reset or a write of
`COLS` while `BUSY` hung a started matrix at its vector's length check,
and a START taken at the third ctl_clk edge of a ctl reset started a
matrix of zero size. It is C1's function with `eco/c3/rtl.patch` and its
bench cases (`eco/c3/tb.patch`), laid out anew with C0's flow (`make c3`,
run r64) and its setup repaired on the routed database (run r65). Its whole sign-off with `--record` (`make signoff-level-c3` at commit 551a9f6, 1 h 55 min while CI shared the machine, peak 26.71 GB) gave SIGNOFF PASS for `gemv_slice_c3`, with setup +9.3 ps and hold +3.6 ps, and added its figures to `runs/signoff.csv`; its own checks passed. Its supply grid is drawn by C0's script on its own placement, so its segments are not C0's; its M7 supply feed points are.
C3 holds none of C1's spare cells, is not part of a release, and reads
REVISION 0x00 as A0 to C1 do. The functional ECO on C1's database that
runs r57 to r63 tried first (`make c3-eco`, outside `make signoff` and
CI) rebuilds run r63 at commit 04b70a1.

Revision C2, a metal-only ECO on C1 that adds `SAT_MASK` (CTRL bit 2) and
`REVISION` (ID bits 15 to 8, 0xC2) with C1's spare cells, is not signed
off and not released. `make c2` builds it from C1's final database
(section 9.6 of the specification); its layout is run r51
(`runs/c2_eco.rst`), which the scripts of commit facc3f1 rebuild and which changes only M1 to M4
and V1 to V3, takes 23 spares and adds, removes, moves and resizes no
cell. Its whole sign-off passed 29 checks, with setup +5.6 ps and hold
+0.6 ps, C1's figures, and the frozen check's 14 items, and failed
electrical on four nets over the 90 ps transition limit, worst 333 ps,
which `signoff/pending` lists with their cause, and record, since C2 has
no recorded run yet. C2's own checks passed 9 of 9. `make signoff` covers
C2 as a fifth level, where the pending row leaves electrical open and
record fails until a run with `--record`;
`make signoff SIGNOFF_LEVELS="a0 b0 c0 c1"` signs off release 1.2's
four revisions.

Revision C1 is C0's routed database after a functional ECO that adds the
sticky `SATURATED` bit (STATUS bit 12) and 1,350 spare cells in 54 groups
(`runs/c1_eco.rst`). `make c1` builds it under `build/c1/`. C1's ECO runs
in `make signoff` and not in CI, which runs its patched RTL, model and
bench; with the ECO, CI would take about 45 minutes.

C0 lays out the same RTL as A0 on a die of 317.52 x 213.84 um, 7.0% under
A0's, to B0's hold and transition limits. It is built by `make c0` under
`build/c0/` from its own settings and scripts (`flow/c0/`), and its
floorplan is derived in the specification, section 9.4. B0 is made by
`make b0` on A0's final database (`runs/b0_eco.rst`).

Open points are recorded in the release notes: C1's thin hold margin and
its use of the change budget, two untested edge cases of bit 12, the cell
count's miss of the estimate, C0's 4.7% more cell area than A0's, the
register tree's root delay, which two tap structures could not remove
(`runs/r12_clock_structure.rst`), and the surviving mutants.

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
floorplan, scan, SLVT, hold-buffer and clock-slew checks, the equivalence
of the synthesized and the routed netlists with the RTL, B0's ECO with
its gate, equivalence and own checks, C0's flow at full size with its
gate, early sign-off, floorplan targets, equivalence and own checks, C3's
flow and setup repair with the same steps, and C1's, C2's and C3's
patched RTL, model and testbench under sign-off's design and bench
checks.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | A0's flow stages, under `build/flow/` |
| `make b0`, `make b0-gate` | B0 by its ECO on A0's final database, under `build/b0/`, and its gate |
| `make c0`, `make REV=c0 STAGE` | C0's flow to GDS, or to one stage, under `build/c0/` |
| `make own-checks-c0`, `make lec-c0` | the own checks of C0 and the equivalence of its netlists with the RTL |
| `make a0-stamps` | A0's stage stamps written afresh, with a digest of each |
| `make gds-digests` | the sha256 of each revision's GDS with its dates zeroed |
| `make signoff` | A0 to GDS, B0, C0, C1, C2 and C3, the whole sign-off of each, and the own checks of each; `SIGNOFF_LEVELS` names fewer levels, `SIGNOFF_PARALLEL` signs off that many side by side (default 1) |
| `make c3`, `make own-checks-c3`, `make lec_c3` | C3 laid out from its patched RTL with C0's flow under `build/c3/flow/`, its setup repair under `build/c3/fix/`, its own checks and the equivalence of its netlist with the C3-patched RTL |
| `make c3-eco` | the functional ECO on C1's final database that runs r57 to r63 tried for C3, under `build/c3/`, outside `make signoff` |
| `make clock-offsets` | the offset of ctl_clk's pin against core_clk's that the crossings of A0, B0, C0, C1 and C3 allow, from a sign-off slack run of each |
| `make c2`, `make c2-layout`, `make lec_c2` | C2 by its metal-only ECO on C1's final database, under `build/c2/`, and the equivalence of its netlist with the C2-patched RTL |
| `make c1`, `make own-checks-c1`, `make lec_c1` | C1 by its ECO on C0's final database, under `build/c1/`, its own checks and the equivalence of its netlist with the patched RTL |
| `make own-checks`, `make own-checks-b0` | the project's own checks on A0 and on B0 |
| `make lec`, `make lec_final`, `make lec_b0` | equivalence of the synthesized, A0's and B0's netlists with the RTL |
| `make views` | hand-off views of A0, B0, C0, C1, C2 and C3 under `build/views/`, each read back |
| `make pin-order` | writes the pin order table again and fails if it moved |
| `make added-cells` | the cells that layout adds beyond synthesis, by cause |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

A stage reruns only when the content of its inputs or settings changes,
the thread count included, which is 8. The GDS is merged again only when
its DEF, `flow/gds.py` or a kit file that the merge reads changes in
content. Every file that a stage writes and a later step reads is a target
of that stage, so make may run A0, B0 and C0 side by side. From an empty
build folder, `make -j 4 gds b0 c0` took 6 minutes and wrote the released
DEF of each, as did `-j 2` and `-j 8`. `-j 2` to `-j 8` are supported, and
`-j 4` is enough, since at most three layouts can run at once. The
sign-offs themselves run one after the other, whatever `-j` is given,
unless `SIGNOFF_PARALLEL` is raised. One sign-off of C2 peaked at 25.86 GB
of resident memory over its process tree (run r51, measured by
`scripts/peak_rss.py`, which `make signoff` now runs round each level),
so two side by side would pass the machine's 47 GB, and
`SIGNOFF_PARALLEL=1` is the only supported value. `build/` may be a link to a
cache folder. The sign-off runs of `make signoff` stand on a recipe line
of their own, so `make -n signoff` lists them without running them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step that each runs.
OpenROAD draws the layout pictures, writes netlists and reads back the
views, KLayout merges the GDS, and Verilator runs the testbench.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the macro and clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model tests, generated cases, lane-count, four-state, latency, scan tests and the planted faults of the own checks |
| `constraints/` | timing constraints by mode, A0's and B0's (which C0 shares) |
| `flow/` | layout stages, floorplan scripts and view writers; C0's own under `flow/c0/` |
| `eco/` | B0's ECO, its violation classes and change counts; C1's patches, ECO, spare groups and counts; C2's patches, map and metal-only route; C3's patches, its setup repair and its ECO trial |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configurations of A0, B0, C0, C1, C2 and C3, locked limits and pending items |
| `doc/` | specification, interface, design review, verification plan, integration notes, pin order, release notes |
| `runs/` | the runs table, run records and layout pictures |
| `tools/` | tool include, synthesis script, equivalence job and tool notes |
