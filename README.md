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

The picture is the routed layout of run pd-05 (`make layout-image`): the batch
macros stand along the north and south edges of the middle third and the replay
macros in the east third. The front end fills the west third and the flush writer
the east third.

## Release 1.0

Release 1.0 is commit 27d8b7b. One `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of it, with an empty build folder and HOME (run signoff-06, `runs/signoff-06.rst`),
rebuilt the layout pd-05 and gave SIGNOFF PASS with `--release`, 28 checks passed; both
power variants and every project check passed, and the hand-off set was built.

| Exit criterion of the specification | Result | Run |
|---|---|---|
| Setup and hold closed in all three modes | setup +11.7 / +30.1 / +818.6 ps at SS, hold +8.8 / +8.8 / +13.3 ps at FF (func, capture, shift) | signoff-06, slack |
| ... including the scan chains and paths between shift groups in shift | setup +685.6 ps, hold +8.6 ps, all 17,267 scan flops on tclk | signoff-06, shift timing check |
| No tclk edge clocks more than 27% of the scan flops | 25.0%, 16 of 16 chains shift end to end in the final netlist | signoff-06, scan shift check |
| IR drop within 3% on both rails at 1.25x, function | 1.86% / 2.36% (1.49% / 1.89% at 68.95 mW, estimate) | signoff-06, power_func |
| IR drop within 3% on both rails at 1.25x, shift | 0.17% / 0.27% (0.13% / 0.22% at 10.73 mW, estimate) | signoff-06, power_shift |
| Memory BIST passes in final-netlist simulation | passes from three random starts and all ones | signoff-06, gatesim |
| Handed over: GDS, LEF, timing models at both corners, final netlist, macro power figures | 14 files in `build/handoff/` with `MANIFEST.rst`, Liberty of each mode at SS and FF, SPEF and SDC of each mode | signoff-06, hand-off |

What was not judged stays open: the sign-off command does not time the scan chains in
shift (a tool item in `signoff/pending`, for which the project's shift timing check
stands in), its DRC ran on 60 of the die's 300 windows, 96 of 53,788 compare points of
the RTL check rest on random cycles, and the register file has only a typical timing
view and counts at its Liberty power plus the specification's fixed figure. The hand-off
files are listed in the integration notes.

## Status

**Signed off, with one tool item open.** The whole sign-off run signoff-05 on the layout
pd-05 gives SIGNOFF PASS (28 checks passed, the outline's die-area goal among them;
frozen, antenna, rebuilt, levels, faults and record not applicable), and both power
variants pass beside it. pd-05 was built at commit 1f2dd83 and signoff-05 ran at commit
56a1768. `make signoff` on a clean checkout (signoff-04) rebuilt the same layout, with
the same DEF, netlist and GDS geometry, and so did the release run signoff-06 at
commit 27d8b7b, with the same figures. The RTL is frozen (specification, RTL freeze)
and the outline is fixed at 198.072 x 141.480 um.

`signoff/pending` holds one tool item. In shift the sign-off timer holds every clock
gate's output at 0, because the gate's functional enable is constant there although its
test enable toggles, so it clocks 14 registers and none of the 17,267 scan flops. The
project's shift timing check (`make check-shift-timing`) stands in for it, with +685.6
ps of setup at SS and +8.6 ps of hold at FF on pd-05; the sign-off times chain hold in
capture as well.

Every project check passes on pd-05 (`make checks`), and CI (`make ci`) passes on a
clean checkout. What stays open is listed in the run records: six mutants survive
for lack of a port-level view (`tests/README.rst`), DRC ran on 60 of the die's 300
windows, and 96 of 53,788 compare points of the RTL check rest on random cycles.
The functional setup margin at SS is +11.7 ps, and paths through the register files
rest on their typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, small triangles | 1,000 per 1,000 cycles | 1,000 (sustained, full-screen layers and sliver layer) | signoff-05, bench `workload` |
| Port to flush write | 14 cycles | 10 | signoff-05, bench `latency` |
| Setup, func / capture at SS | 0 ps | +11.7 / +30.1 ps | signoff-05 |
| Setup, shift at SS (scan chains) | 0 ps | +685.6 ps | pd-05, shift timing check |
| Hold, func / capture at FF | 0 ps | +8.8 / +8.8 ps | signoff-05 |
| Hold, shift at FF (scan chains) | 0 ps | +8.6 ps | pd-05, shift timing check |
| gclk insertion at SS | 350 ps | 308.3 ps | pd-05, project check |
| gclk skew at SS | 80 ps | 52.0 ps | pd-05, project check |
| Utilization of the routed design | 53% | 52.7% | pd-05, project check |
| Outline | 1.4:1, rectangular, die 28,022 to 28,025 um2 | 198.072 x 141.480 um (1.400), die 28,023 um2 | signoff-05, goals |
| SLVT share of cells | 28% | 0% | pd-05, project check |
| Hold buffers, share of cell area | under 8% | 2.80% | pd-05, project check |
| Static IR drop in function, SS (VDD / VSS) | 2.4% (3% at 1.25x) | 1.49% / 1.89% at 68.95 mW (estimate) | signoff-05, power_func |
| Static IR drop in shift, SS (VDD / VSS) | 2.4% (3% at 1.25x) | 0.13% / 0.22% at 10.73 mW (estimate) | signoff-05, power_shift |
| Scan flops clocked by one tclk edge | 27% | 25.0% | pd-05, scan shift simulation |
| Memory BIST in final-netlist simulation | passes | passes | signoff-05, gatesim |
| Signal layers | M1 to M7 | M1 to M7 | signoff-05, routing |
| Placed instances (planned size) | about 50,000 | 62,877 cells and macros | pd-05 |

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
| `scripts/` | the project's own checks (floorplan, clock tree, SLVT, hold buffers, utilization, shift timing, four-state reset, scan shift), the clock report and the hand-off script |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; synthesis; the flow through placement; the equivalence proof of the placed netlist; the early sign-off on the placed DEF; the floorplan and scan check |
| `make synth` | netlist in `build/synth/` |
| `make views` | every layout stage to the final database, GDS, netlist, SPEF, LEF, SDC and Liberty of each mode at SS and FF in `build/pd/` |
| `make handoff` | the hand-off set in `build/handoff/` (GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, SDC of each mode, power figures, manifest); it reads the power runs' reports |
| `make signoff` | rebuilds what changed, runs the whole sign-off, both power variants and the project's checks, then builds the hand-off set; `SIGNOFF_FLAGS=--release` gives the release run |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
