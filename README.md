# Knysna-BIN

Knysna-BIN is the hierarchical-tile binner of a desktop GPU, one per graphics cluster.
It takes set-up triangles on a 256-bit valid/ready port, walks their 512x512-pixel
coarse bins, tests the 16 fine 128x128-pixel bins of each coarse bin at once, appends
each primitive index to its fine bin's open batch of four in eight append banks, and
writes full batches and one descriptor per bin to the L2 slice. It is one flat block
in ASAP7 at 1.1 GHz (gclk, 909 ps), with a register port on a 200 MHz clock, memory
BIST on its twelve register-file macros, and full scan in four staggered shift
groups.

<img src="doc/layout.png" width="420" alt="Routed layout of knysna_bin">

The picture is the routed layout of release 1.1, eco-01 (`make layout-image` in the
ECO's layout folder): the batch macros stand along the north and south edges of the
middle third and the replay macros in the east third. The front end fills the west
third and the flush writer the east third.

## Release 1.1

Release 1.1 is commit 82e162f (tag v1.1). It is release 1.0 with one functional ECO, whose
reason is the design review's row 25. Release 1.0's shift-phase ring had no reset and
loaded group 0 only on a tclk edge with `scan_en` low, so a tester that raised
`scan_en` before any tclk edge, or an upset ring flop, could shift two to four groups
on one edge (up to 100% of the scan flops, the current step that the stagger exists
to prevent) or none. Release 1.1 decodes a two-bit phase count to the four shift
enables: every state enables exactly one group, and an edge with `scan_en` low still
selects group 0 first, so the group order and the edges of a pattern stay as they
were. The frozen RTL and flow stay in `rtl/` and `flow/` and rebuild release 1.0's
database; the change is a patch in `eco/` that make applies to a copy of the RTL, and
a script on that database (run eco-01, `runs/eco-01.rst`): ten cells out and ten in,
no other cell moved, 19 nets routed again.

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 82e162f, with an
empty build folder and HOME (run signoff-08, `runs/signoff-08.rst`, 53 minutes), rebuilt
release 1.0's layout (same final DEF as pd-05), applied the ECO (same final DEF as
eco-01) and gave SIGNOFF PASS with `--release`: 30 checks passed, the record among them;
both power variants, every project check and the shift group check passed, and the
hand-off set was built in `build/eco/handoff/`.

| Exit criterion | Result | Run |
|---|---|---|
| Setup and hold closed in all three modes | setup +11.7 / +30.1 / +818.6 ps at SS, hold +8.8 / +8.8 / +13.0 ps at FF (func, capture, shift) | signoff-08, slack |
| ... including the scan chains and paths between shift groups in shift | setup +685.6 ps, hold +8.6 ps, all 17,267 scan flops on tclk | signoff-08, shift timing check |
| No tclk edge clocks more than 27% of the scan flops | 25.0% from every start state of the phase count, group 0 first after an edge with `scan_en` low, 16 of 16 chains shift end to end in the final netlist | signoff-08, scan shift check |
| One group on each tclk edge, in order, in the RTL | every start state, 1,179 clock gates | signoff-08, shift group check |
| Release 1.0's layout kept | 10 cells out, 10 in, none moved or resized; ports, pins, outline, clock tree and M8/M9 unchanged but for the listed cells | signoff-08, frozen and goals |
| IR drop within 3% on both rails at 1.25x, function | 1.87% / 2.36% (1.49% / 1.89% at 68.95 mW, estimate) | signoff-08, power_func_eco |
| IR drop within 3% on both rails at 1.25x, shift | 0.17% / 0.27% (0.13% / 0.22% at 10.73 mW, estimate) | signoff-08, power_shift_eco |
| Memory BIST passes in final-netlist simulation | passes from three random starts and all ones | signoff-08, gatesim |
| Handed over: GDS, LEF, timing models at both corners, final netlist, macro power figures | 14 files in `build/eco/handoff/` with `MANIFEST.rst`, Liberty of each mode at SS and FF, SPEF and SDC of each mode | signoff-08, hand-off |

What was not judged stays open: the sign-off command does not time the scan chains in
shift (a tool item in `signoff/pending`, for which the project's shift timing check
stands in), its DRC ran on 60 of the die's 300 windows, 96 of 53,788 compare points of
the RTL check rest on random cycles, the equivalence checks hold `scan_en` at 0, and the
register file has only a typical timing view and counts at its Liberty power plus the
specification's fixed figure. The hand-off files are listed in the integration notes.

Release 1.0 (commit 27d8b7b, tag v1.0, run signoff-06) stays buildable from its commit.

## Status

**Signed off, with one tool item open.** The whole sign-off run signoff-07 of release
1.1 (the layout eco-01, `signoff/knysna_bin_eco.toml`, at commit f3841ce) gives SIGNOFF
PASS: 30 checks passed, the frozen check against release 1.0's final DEF, the ECO's
own targets, the outline's die-area goal and eight planted faults among them (antenna,
rebuilt, levels and record not applicable, record because the run wrote the figures).
Both power variants pass beside it, and every project check passes (`make eco-checks`).
The release run signoff-08 at commit 82e162f rebuilt the same layouts with the same
figures. Release 1.0 (pd-05) was signed off by signoff-05 and its release run
signoff-06. The
RTL is frozen (specification, RTL freeze) but for the shift-phase ECO, and the outline
is fixed at 198.072 x 141.480 um.

`signoff/pending` holds one tool item. In shift the sign-off timer holds every clock
gate's output at 0, because the gate's functional enable is constant there although its
test enable toggles, so it clocks 12 registers (14 in release 1.0) and none of the
17,267 scan flops; a try on eco-01 gave the same. The project's shift timing check
(`make check-shift-timing`) stands in for it, with +685.6 ps of setup at SS and +8.6 ps
of hold at FF on eco-01; the sign-off times chain hold in capture as well.

CI (`make ci`) passes on a clean checkout. What stays open is listed in the run
records: six mutants survive the bench (`tests/README.rst`), two of them in the shift
phase logic and a clock gate, which no port of the RTL shows and which the project's
shift group check catches; DRC ran on 60 of the die's 300 windows; 96 of 53,788
compare points of the RTL check rest on random cycles; the equivalence checks compare
with `scan_en` at 0 only, so the decode in shift rests on the project's simulations.
The functional setup margin at SS is +11.7 ps, and paths through the register files
rest on their typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, small triangles | 1,000 per 1,000 cycles | 1,000 (sustained, full-screen layers and sliver layer) | signoff-07, bench `workload` |
| Port to flush write | 14 cycles | 10 | signoff-07, bench `latency` |
| Setup, func / capture at SS | 0 ps | +11.7 / +30.1 ps | signoff-07 |
| Setup, shift at SS (scan chains) | 0 ps | +685.6 ps | eco-01, shift timing check |
| Hold, func / capture at FF | 0 ps | +8.8 / +8.8 ps | signoff-07 |
| Hold, shift at FF (scan chains) | 0 ps | +8.6 ps | eco-01, shift timing check |
| gclk insertion at SS | 350 ps | 308.3 ps | eco-01, project check |
| gclk skew at SS | 80 ps | 52.0 ps | eco-01, project check |
| Utilization of the routed design | 53% | 52.7% | eco-01, project check |
| Outline | 1.4:1, rectangular, die 28,022 to 28,025 um2 | 198.072 x 141.480 um (1.400), die 28,023 um2 | signoff-07, goals |
| SLVT share of cells | 28% | 0% | eco-01, project check |
| Hold buffers, share of cell area | under 8% | 2.80% | eco-01, project check |
| Static IR drop in function, SS (VDD / VSS) | 2.4% (3% at 1.25x) | 1.49% / 1.89% at 68.95 mW (estimate) | signoff-07, power_func_eco |
| Static IR drop in shift, SS (VDD / VSS) | 2.4% (3% at 1.25x) | 0.13% / 0.22% at 10.73 mW (estimate) | signoff-07, power_shift_eco |
| Scan flops clocked by one tclk edge | 27% | 25.0% from every start state of the phase count (release 1.0: up to 100%) | eco-01, scan shift simulation |
| Memory BIST in final-netlist simulation | passes | passes | signoff-07, gatesim |
| Signal layers | M1 to M7 | M1 to M7 | signoff-07, routing |
| Placed instances (planned size) | about 50,000 | 62,877 cells and macros | eco-01 |
| ECO: cells moved / resized against release 1.0 | 0 / 0 | 0 / 0 (10 added, 10 removed, 25 nets routed again) | signoff-07, frozen and goals |

The shift power is taken over 4,400 tclk edges of random data after every chain is
full; shift draws less than function. Figures that rest on the register file's
typical-only timing view, and the IR drop, which counts each macro's typical Liberty
power plus the specification's fixed figure, are estimates. The sign-off command
`signoff` is a tool that the project needs; `make signoff` runs it with both power
variants and the project's checks, and builds the hand-off set.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (plan, floorplan, clocking, sizes and margins), interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; top `knysna_bin` |
| `sim/` | simulation models of the register-file macro and the kit cells used by the wrappers |
| `model/` | reference model (Python) and the Murphi protocol models |
| `tb/`, `tests/` | self-checking testbench, generated test cases, test notes |
| `constraints/` | SDC by mode: `func.sdc`, `capture.sdc`, `shift.sdc` |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing, views |
| `eco/` | the shift-phase ECO of release 1.1: RTL and testbench patches, the layout script on release 1.0's database, its make rules, design file and planted faults |
| `scripts/` | the project's own checks (floorplan, clock tree, SLVT, hold buffers, utilization, shift timing, four-state reset, scan shift, shift groups), the clock report and the hand-off script |
| `signoff/` | sign-off configurations, the locked limits, bump sources, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools are installed on the machine: the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout,
rumur (for `make model`), and the sign-off command `signoff`, which the project
needs and does not contain. `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on release 1.0's RTL and, with the planted faults, on the ECO's; the shift group check of the ECO's RTL; synthesis; the flow through placement; the equivalence proof of the placed netlist; the early sign-off on the placed DEF; the floorplan and scan check |
| `make synth` | release 1.0's netlist in `build/synth/` |
| `make views` | release 1.0's layout, every stage to the final database, GDS, netlist, SPEF, LEF, SDC and Liberty of each mode at SS and FF in `build/pd/` |
| `make eco-final` | release 1.1: the patched sources in `build/eco/src/`, their netlist in `build/eco/synth/`, and the ECO on release 1.0's final database with the final stage and views in `build/eco/pd/` |
| `make eco-checks` | the project's checks on release 1.1 |
| `make signoff` | rebuilds what changed, runs the whole sign-off of release 1.1 (`signoff/knysna_bin_eco.toml`), both power variants and the project's checks, then builds the hand-off set in `build/eco/handoff/`; `SIGNOFF_FLAGS=--release` gives the release run |
| `make eco-handoff` | release 1.1's hand-off set in `build/eco/handoff/` (GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, SDC of each mode, power figures, manifest); it reads the power runs' reports of `make signoff` |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
