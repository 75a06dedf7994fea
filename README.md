# Knysna-BIN

Knysna-BIN is the hierarchical-tile binner of a desktop GPU, one per graphics cluster.
It takes set-up triangles on a 256-bit valid/ready port, walks their 512x512-pixel
coarse bins, tests the 16 fine 128x128-pixel bins of each coarse bin at once, appends
each primitive index to its fine bin's open batch of four in eight append banks, and
writes full batches and one descriptor per bin to the L2 slice. It is one flat block
in ASAP7 with a register port on a 200 MHz clock, memory BIST on its twelve
register-file macros, and full scan in four staggered shift groups. One layout serves
two speed grades: gclk at 1.1 GHz (909 ps) and at 1.2 GHz (833 ps).

<img src="doc/layout.png" width="420" alt="Routed layout of knysna_bin">

The picture is the routed layout of release 2.0, pd-07 (`make layout-image`): the batch
macros stand along the north and south edges of the middle third and the replay macros
in the east third. The front end fills the west third and the flush writer the east
third.

## Release 2.0

Release 2.0 is one layout, pd-07, of release 1.1's RTL, signed off at both speed
grades. The whole sign-off run signoff-09 (`make signoff SIGNOFF_FLAGS=--record`, commit
b5c4ea0, 117.5 minutes for both grades) gives SIGNOFF PASS at 1.1 GHz
(`signoff/knysna_bin.toml`, the locked limits) and at 1.2 GHz
(`signoff/knysna_bin_1200.toml`, the grade's limits), 29 checks passed in each; all four
power variants, every project check and the shift group check pass beside them
(`runs/signoff-09.rst`). The layout is recorded in `runs/pd-06.rst`.

Release 2.0 is commit 00282e6 (tag v2.0). One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it, with an empty build folder and HOME (run signoff-10,
`runs/signoff-10.rst`, 107.2 minutes), rebuilt the same layout (final DEF b494d8ff) and gave
SIGNOFF PASS with `--release` at both grades: 29 checks passed in each, the record among them
(22 of 22 figures against `runs/signoff.csv`); all four power variants, every project check
and the shift group check passed, and the hand-off set of 17 files was built in
`build/handoff/` with a manifest that says which file serves which grade. Releases 1.0 and
1.1 stay buildable from their commits (below).

### What changed from release 1.1, and why

- The GPU's faster speed grade runs gclk at 1.2 GHz. Release 1.1 met 909 ps with
  +11.7 ps of setup at SS and no SLVT cell, and read -72.6 ps at 833 ps in the layout's
  timer (trial-03). The grade is reached in the layout, with release 1.1's RTL and
  netlist unchanged: `flow/vt_swap.tcl` swaps combinational cells on failing cones to a
  faster threshold of the same footprint after placement, after the clock tree, after
  global routing and in the routed ECO stage, ahead of each setup repair, under a count
  of the 28% SLVT share. Flops, clock gates, clock cells and drivers of register-file
  inputs keep their flavour, since their hold margins are 8.5 ps. 402 cells (0.63%)
  ended on SLVT.
- The ECO stage also swaps the register-file paths until they meet with the macro's
  delays and checks slowed by the kit's SS-to-TT ratio of a scan flop (1.490), since
  the macro has a typical-only view.
- The layout is built against the 1.2 GHz constraints, which are tighter at every port
  and crossing, and signed off at both grades, each with its own constraints, limits
  and power runs. Hold is the same at both.
- Release 1.1's shift-phase change now lives in `rtl/` and `tb/`; the ECO's patches,
  layout script and frozen check have left the repository. Its planted faults stay,
  as patches on `rtl/` in `tests/faults/`.
- Cell area grew by 275 um2 (of the 360 um2 that the utilization check leaves), all of
  it hold repair and sizing; hold buffers went from 2.80% to 4.70% of cell area.

## Status

**Signed off at both grades, with one tool item open.** The figures below are from
pd-07 and signoff-09 at commit b5c4ea0 unless a row names another run. `signoff/pending`
holds one tool item, as in releases 1.0 and 1.1: in shift the sign-off timer holds every
clock gate's output at 0, because its functional enable is constant there although its
test enable toggles, so it clocks 12 registers and none of the 17,267 scan flops. It was
tried again on pd-07 at both grades with the same result. The project's shift timing check
(`make check-shift-timing`) stands in for it, and the sign-off times chain hold in capture
as well.

CI (`make ci`) passes on a clean checkout (8 passed, 19 minutes, on commit aeca4d8). What
stays open is listed in the run records: six mutants
survive the bench (`tests/README.rst`), two of them in the shift-phase logic and a clock
gate, which the project's shift group check catches; DRC ran on 60 of the die's 300
windows; 96 of 53,788 compare points of the RTL check rest on random cycles; the
equivalence checks compare with `scan_en` at 0 only. The 1.2 GHz grade's setup margin at SS
is +12.6 ps in function and +20.7 ps in capture, both at ports, and the register files
stand 16 ps ahead of the flops' mean where release 1.1 had 8 ps.

| Target | 1.1 GHz limit | 1.1 GHz measured | 1.2 GHz limit | 1.2 GHz measured | Run |
|---|---|---|---|---|---|
| Throughput, small triangles | 1,000 per 1,000 cycles | 1,000 | 1,000 per 1,000 cycles | 1,000 | signoff-09, bench `workload` |
| Port to flush write | 14 cycles | 10 | 14 cycles | 10 | signoff-09, bench `latency` |
| Setup at SS, func / capture | 0 ps | +58.6 / +96.7 ps | 0 ps | +12.6 / +20.7 ps | signoff-09 |
| Setup at SS, shift (scan chains) | 0 ps | +663.6 ps | 0 ps | +663.6 ps | pd-07, shift timing check |
| Hold at FF, func / capture | 0 ps | +8.5 / +8.5 ps | 0 ps | +8.5 / +8.5 ps | signoff-09 |
| Hold at FF, shift (scan chains) | 0 ps | +8.5 ps | 0 ps | +8.5 ps | pd-07, shift timing check |
| gclk insertion / skew at SS | 350 / 80 ps | 306.3 / 54.2 ps | 350 / 80 ps | 306.3 / 54.2 ps | pd-07, clock tree check |
| Port-register skew at SS | 45.5 ps | 9.4 ps | 41.7 ps | 9.4 ps | signoff-09, clocks |
| Utilization of the routed design | 53% within 1 | 53.68% | 53% within 1 | 53.68% | pd-07, project check |
| Outline, die area | 28,022 to 28,025 um2 | 28,023 um2 (198.072 x 141.480 um) | as 1.1 GHz | 28,023 um2 | signoff-09, goals |
| SLVT share of cells | 28% | 0.63% (402) | 28% | 0.63% (402) | pd-07, project check |
| Hold buffers, share of cell area | under 8% | 4.70% | under 8% | 4.70% | pd-07, project check |
| Static IR drop in function at SS, VDD / VSS | 2.4% (3% at 1.25x) | 1.49% / 1.89% at 68.89 mW (estimate) | 2.4% (3% at 1.25x) | 1.56% / 1.98% at 72.52 mW (estimate) | signoff-09, power_func, power_func_1200 |
| Static IR drop in shift at SS, VDD / VSS | 2.4% (3% at 1.25x) | 0.13% / 0.19% at 10.76 mW (estimate) | 2.4% (3% at 1.25x) | 0.13% / 0.19% at 10.77 mW (estimate) | signoff-09, power_shift, power_shift_1200 |
| Scan flops clocked by one tclk edge | 27% | 25.0% from every start state of the phase count | 27% | same netlist | pd-07, scan shift simulation |
| Register-file paths at SS, read / write (estimate) | 0 ps | +211.9 / +124.7 ps; what-if +94.4 / +100.2 | 0 ps | +135.9 / +48.7 ps; what-if +18.4 / +24.2 | pd-07, `make report-macro-paths` |
| Memory BIST in final-netlist simulation | passes | passes | passes | passes | signoff-09, gatesim |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | signoff-09, routing |
| Placed instances (planned size) | about 50,000 | 67,255 cells and macros |  | same layout | pd-07 |

The shift power is taken over 4,400 tclk edges of random data after every chain is full.
Figures that rest on the register file's typical-only timing view, and the IR drop, which
counts each macro's typical Liberty power plus the specification's fixed figure, are
estimates. The what-if slows the register file's delays and setup checks by 1.490, the
kit's SS-to-TT ratio of a scan flop. The sign-off command `signoff` is a tool that the
project needs; `make signoff` runs it at both grades with their power variants and the
project's checks, and builds the hand-off set.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (plan, floorplan, clocking, sizes and margins), interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; top `knysna_bin` |
| `sim/` | simulation models of the register-file macro and the kit cells used by the wrappers |
| `model/` | reference model (Python) and the Murphi protocol models |
| `tb/`, `tests/` | self-checking testbench, generated test cases, planted faults of the shift-phase logic, test notes |
| `constraints/` | SDC by mode and grade: `func.sdc`, `capture.sdc` (1.1 GHz), `func_1200.sdc`, `capture_1200.sdc` (1.2 GHz), `shift.sdc` (both) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, scan, placement, threshold swaps, clock tree, routing, ECO, finishing, views, the SDC of each grade |
| `scripts/` | the project's own checks (floorplan, clock tree, SLVT, hold buffers, utilization, shift timing, four-state reset, scan shift, shift groups), the clock, endpoint and register-file reports, and the hand-off script |
| `signoff/` | sign-off configurations of both grades, the locked limits and the 1.2 GHz grade's limits, bump sources, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools are installed on the machine: the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout,
rumur (for `make model`), and the sign-off command `signoff`, which the project
needs and does not contain. `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutant and planted-fault checks at 1.1 GHz, and its lock, design and bench checks at 1.2 GHz; the shift group check of the RTL; synthesis; the flow through placement; the equivalence proof of the placed netlist; the early sign-off of both grades on the placed DEF; the floorplan and scan check |
| `make synth` | the netlist of release 1.1's RTL at 909 ps in `build/synth/` |
| `make views` | the layout, every stage to the final database, GDS, netlist, SPEF, LEF, Liberty of each mode at SS and FF, and the SDC of each mode for each grade in `build/pd/` |
| `make checks` | the project's checks on the final layout |
| `make report-clocks` | clock insertion and slack by path class at SS and FF (`REPORT_GRADE=_1200` for the 1.2 GHz constraints) |
| `make report-endpoints` | setup endpoints under `REPORT_THRESHOLD` ps by class, on the stage `REPORT_STAGE` |
| `make report-macro-paths` | register-file paths at both grades, with the what-if of a slow macro |
| `make signoff` | rebuilds what changed, runs the whole sign-off at 1.1 GHz then at 1.2 GHz, each with its two power variants, then the project's checks and the hand-off set in `build/handoff/`; `SIGNOFF_FLAGS=--release` gives the release run |
| `make handoff` | the hand-off set (GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, SDC of each mode for each grade, power of each grade, manifest); it reads the power runs' reports of `make signoff` |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Building releases 1.0 and 1.1

Each release is built from its own commit: release 1.0 from tag v1.0 (commit 27d8b7b)
and release 1.1 from tag v1.1 (commit 82e162f). After `git checkout v1.1`, `make signoff`
builds release 1.0's layout, applies the shift-phase ECO to it and signs off the
result, with the ECO's patches, layout script and sign-off configuration of that
commit. After `git checkout v1.0` it builds and signs off release 1.0's layout.
`SIGNOFF_FLAGS=--release` gives the release run in both.
