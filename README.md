# Knysna-BIN

Knysna-BIN is the hierarchical-tile binner of a desktop GPU, one per graphics cluster.
It takes set-up triangles on a 256-bit valid/ready port, walks their 512x512-pixel
coarse bins, tests the 16 fine 128x128-pixel bins of each coarse bin at once, appends
each primitive index to its fine bin's open batch of four in eight append banks, and
writes full batches and one descriptor per bin to the L2 slice. It is one flat block
in ASAP7 with a register port on a 200 MHz clock, memory BIST on its twelve
register-file macros, and full scan in four staggered shift groups. One layout serves
two speed grades: gclk at 1.1 GHz (909 ps) and at 1.2 GHz (833 ps), and carries spare
cells for changes made in metal alone.

<img src="doc/layout.png" width="420" alt="Routed layout of knysna_bin">

The picture is the routed layout of release 2.1, pd-09 (`make layout-image`), with the
spare cell groups in green: the batch macros stand along the north and south edges of the
middle third and the replay macros in the east third. The front end fills the west third
and the flush writer the east third.

## Release 2.1

Release 2.1 is release 2.0's RTL in a new layout, pd-09, with 109 groups of tied spare
cells in its base layers, so that the next change can be made in metal and vias alone
(see the integration notes, Metal-only changes). The whole sign-off run signoff-11
(`make signoff SIGNOFF_FLAGS=--record`, commit 3126611, 96.9 minutes for both grades) gives
SIGNOFF PASS at 1.1 GHz (`signoff/knysna_bin.toml`, the locked limits) and at 1.2 GHz
(`signoff/knysna_bin_1200.toml`, the grade's limits), 29 checks passed in each; all four
power variants, every project check (the spare-cell check among them) and the shift group
check pass beside them (`runs/signoff-11.rst`). The layout is recorded in `runs/pd-09.rst`.

Release 2.1 is commit df15018 (tag v2.1). One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it, with an empty build folder and HOME (run signoff-12,
`runs/signoff-12.rst`, 93.5 minutes), rebuilt the same layout (final DEF bd0feb83) and gave
SIGNOFF PASS with `--release` at both grades: 29 checks passed in each, the record among them
(22 of 22 figures against `runs/signoff.csv`); all four power variants, every project check and
the shift group check passed, and the hand-off set of 18 files, the spare list among them, was
built in `build/handoff/` with its manifest. Releases 1.0, 1.1 and 2.0 stay buildable from
their commits (below).

### What changed from release 2.0, and why

- Spare cells (`flow/spares.tcl`). One group of 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5,
  OAI22xp5, XOR2xp5, AO22x1, BUFx4, SDFHx1, TIELO and TIEHI, all LVT, with an ICGx1 in every
  second group, stands on each 15.07 x 15.48 um tile of the core that carries logic, and
  four more beside the register port's cfg_clk logic, the shift-phase count and the gclk
  reset synchronizer: 109 groups, 1,583 cells, 161.2 um2, every logic cell within 11.9 um of
  a group. They are fixed before the logic is legalized, tied to their own group's tie cells
  with outputs open, named `spare_<column>_<row>_<cell>`, and left out of the scan chains,
  the threshold swaps and the scan checks. The scan flops, chains and groups are release
  2.0's.
- A spare-cell check (`make check-spares`, and in CI's floorplan check) holds every spare to
  its listed cell and place, tied or named on a change's list of used spares, and reports
  them by type and unit region; it fails on a moved, joined, resized or removed spare
  (`make check-spares-faults`).
- Area came first. The ECO stage's hold repair had padded 1,153 endpoints that met hold
  with delay cells when no miss was left. It now mends only ends under its 2 ps margin,
  which took hold buffers from 524.6 um2 (4.70% of cell area) to 414.3 um2 (3.68%), 110 um2
  less, and left room for the spares: utilization is 53.98% against 53.68% in release 2.0.
  The cost is hold margin inside the block, +3.2 ps at FF against +8.5 ps.
- The hand-off set gains the spare list (`knysna_bin.spares.csv`), and the integration
  notes give the procedure for a metal-only change and the 227 endpoints at 833 ps that such
  a change cannot reach.

## Status

**Signed off at both grades, with one tool item open.** The figures below are from pd-09 and
signoff-11 at commit 3126611 unless a row names another run. `signoff/pending` holds one
tool item, as in every release: in shift the sign-off timer holds every clock gate's output
at 0, because its functional enable is constant there although its test enable toggles, so
it clocks 12 registers and none of the 17,267 scan flops. It was tried again on pd-09 at both
grades with the same result. The project's shift timing check (`make check-shift-timing`)
stands in for it, and the sign-off times chain hold in capture as well.

CI (`make ci`) passes on a clean checkout (8 passed, 14 minutes, on commit 3126611). What
stays open is listed in the run records:

- The register files stand 13 ps ahead of the flops' mean (release 1.1: 8 ps, release 2.0:
  16 ps). Pulling early macros back needs delay on their own branch, which one clock buffer
  overshoots by far, and the early clock protects the macros' 50 ps input hold and the 1.2 GHz read
  margin (`runs/pd-09.rst`).
- Margins that shrank: hold inside the block is +3.2 ps at FF (release 2.0: +8.5 ps), on a
  chain link inside bank 2, since the ECO no longer pads; the 1.2 GHz register-file read
  what-if is +13.4 ps (+18.4 ps), since the macros are clocked less early. Utilization is 53.98%, 0.02
  points under the top of its band.
- Six mutants survive the bench (`tests/README.rst`), two of them in the shift-phase logic
  and a clock gate, which the project's shift group check catches; DRC ran on 60 of the
  die's 300 windows; 96 of 53,788 compare points of the RTL check rest on random cycles; the
  equivalence checks compare with `scan_en` at 0 only; no drop was run at another bump
  phase.

| Target | 1.1 GHz limit | 1.1 GHz measured | 1.2 GHz limit | 1.2 GHz measured | Run |
|---|---|---|---|---|---|
| Throughput, small triangles | 1,000 per 1,000 cycles | 1,000 | 1,000 per 1,000 cycles | 1,000 | signoff-11, bench `workload` |
| Port to flush write | 14 cycles | 10 | 14 cycles | 10 | signoff-11, bench `latency` |
| Setup at SS, func / capture | 0 ps | +101.9 / +101.0 ps | 0 ps | +27.9 / +25.0 ps | signoff-11 |
| Setup at SS, shift (scan chains) | 0 ps | +731.3 ps | 0 ps | +731.3 ps | pd-09, shift timing check |
| Hold at FF, func / capture | 0 ps | +3.2 / +3.2 ps | 0 ps | +3.2 / +3.2 ps | signoff-11 |
| Hold at FF, shift (scan chains) | 0 ps | +3.1 ps | 0 ps | +3.1 ps | pd-09, shift timing check |
| gclk insertion / skew at SS | 350 / 80 ps | 298.5 / 34.6 ps | 350 / 80 ps | 298.5 / 34.6 ps | pd-09, clock tree check |
| Port-register skew at SS | 45.5 ps | 11.8 ps | 41.7 ps | 11.8 ps | signoff-11, clocks |
| Utilization of the routed design | 53% within 1 | 53.98% | 53% within 1 | 53.98% | pd-09, project check |
| Outline, die area | 28,022 to 28,025 um2 | 28,023 um2 (198.072 x 141.480 um) | as 1.1 GHz | 28,023 um2 | signoff-11, goals |
| Spare cells | about 90 groups, about 133 um2 | 109 groups, 1,583 cells, 161.2 um2 | same | same layout | pd-09, spare-cell check |
| Reach of a spare group | about 11 um | 11.9 um | same | same layout | pd-09, spare-cell check |
| SLVT share of cells | 28% | 0.63% (400) | 28% | 0.63% (400) | pd-09, project check |
| Hold buffers, share of cell area | under 8% | 3.68% | under 8% | 3.68% | pd-09, project check |
| Static IR drop in function at SS, VDD / VSS | 2.4% (3% at 1.25x) | 1.49% / 1.89% at 69.24 mW (estimate) | 2.4% (3% at 1.25x) | 1.56% / 1.98% at 72.89 mW (estimate) | signoff-11, power_func, power_func_1200 |
| Static IR drop in shift at SS, VDD / VSS | 2.4% (3% at 1.25x) | 0.12% / 0.22% at 10.91 mW (estimate) | 2.4% (3% at 1.25x) | 0.13% / 0.23% at 10.91 mW (estimate) | signoff-11, power_shift, power_shift_1200 |
| Scan flops clocked by one tclk edge | 27% | 25.0% from every start state of the phase count | 27% | same netlist | pd-09, scan shift simulation |
| Register-file paths at SS, read / write (estimate) | 0 ps | +206.9 / +159.5 ps; what-if +89.4 / +135.0 | 0 ps | +130.9 / +83.5 ps; what-if +13.4 / +59.0 | pd-09, `make report-macro-paths` |
| Memory BIST in final-netlist simulation | passes | passes | passes | passes | signoff-11, gatesim |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | signoff-11, routing |
| Placed instances (planned size) | about 50,000 | 67,337 cells and macros, 1,583 of them spares |  | same layout | pd-09, utilization check |

The shift power is taken over 4,400 tclk edges of random data after every chain is full.
Figures that rest on the register file's typical-only timing view, and the IR drop, which
counts each macro's typical Liberty power plus the specification's fixed figure, are
estimates. The what-if slows the register file's delays and setup checks by 1.490, the
kit's SS-to-TT ratio of a scan flop. The spare-cell limits are the plan's. The sign-off
command `signoff` is a tool that the project needs; `make signoff` runs it at both grades
with their power variants and the project's checks, and builds the hand-off set.

## Release 2.0

Release 2.0 (commit 00282e6, tag v2.0) is layout pd-07 of the same RTL, without spare cells,
signed off at both grades by signoff-09 and released by signoff-10 (`runs/signoff-09.rst`,
`runs/signoff-10.rst`). It reached 1.2 GHz by threshold swaps in the layout
(`flow/vt_swap.tcl`), with release 1.1's netlist, and a register-file pass in the ECO stage;
`runs/pd-06.rst` records why and how.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (plan, floorplan, clocking, sizes and margins), interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; top `knysna_bin` |
| `sim/` | simulation models of the register-file macro and the kit cells used by the wrappers |
| `model/` | reference model (Python) and the Murphi protocol models |
| `tb/`, `tests/` | self-checking testbench, generated test cases, planted faults of the shift-phase logic, bad layouts for the spare-cell check, test notes |
| `constraints/` | SDC by mode and grade: `func.sdc`, `capture.sdc` (1.1 GHz), `func_1200.sdc`, `capture_1200.sdc` (1.2 GHz), `shift.sdc` (both) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, spare cells, scan, placement, threshold swaps, clock tree, routing, ECO, finishing, views, the SDC of each grade |
| `scripts/` | the project's own checks (floorplan, spare cells, clock tree, SLVT, hold buffers, utilization, shift timing, four-state reset, scan shift, shift groups), the clock, endpoint and register-file reports, and the hand-off script |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutant and planted-fault checks at 1.1 GHz, and its lock, design and bench checks at 1.2 GHz; the shift group check of the RTL; synthesis; the flow through placement; the equivalence proof of the placed netlist; the early sign-off of both grades on the placed DEF; the floorplan and scan check and the spare-cell check on the placed layout |
| `make synth` | the netlist of release 1.1's RTL at 909 ps in `build/synth/` |
| `make views` | the layout, every stage to the final database, GDS, netlist, SPEF, LEF, Liberty of each mode at SS and FF, and the SDC of each mode for each grade in `build/pd/` |
| `make checks` | the project's checks on the final layout, the spare-cell check and its bad layouts among them |
| `make report-clocks` | clock insertion and slack by path class at SS and FF (`REPORT_GRADE=_1200` for the 1.2 GHz constraints) |
| `make report-endpoints` | setup endpoints under `REPORT_THRESHOLD` ps by class, on the stage `REPORT_STAGE` |
| `make report-macro-paths` | register-file paths at both grades, with the what-if of a slow macro |
| `make signoff` | rebuilds what changed, runs the whole sign-off at 1.1 GHz then at 1.2 GHz, each with its two power variants, then the project's checks and the hand-off set in `build/handoff/`; `SIGNOFF_FLAGS=--release` gives the release run |
| `make handoff` | the hand-off set (GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, spare list, SDC of each mode for each grade, power of each grade, manifest); it reads the power runs' reports of `make signoff` |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Building releases 1.0, 1.1 and 2.0

Each release is built from its own commit: release 1.0 from tag v1.0 (commit 27d8b7b),
release 1.1 from tag v1.1 (commit 82e162f) and release 2.0 from tag v2.0 (commit 00282e6).
After `git checkout v2.0`, `make signoff` builds release 2.0's layout pd-07, without spare
cells, and signs it off at both grades. After `git checkout v1.1` it builds release 1.0's
layout, applies the shift-phase ECO to it and signs off the result, with the ECO's patches,
layout script and sign-off configuration of that commit. After `git checkout v1.0` it builds
and signs off release 1.0's layout. `SIGNOFF_FLAGS=--release` gives the release run in each.
