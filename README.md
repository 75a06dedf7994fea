# Knysna-BIN

Knysna-BIN is the hierarchical-tile binner of a desktop GPU, one per graphics cluster.
It takes set-up triangles on a 256-bit valid/ready port, walks their 512x512-pixel
coarse bins, tests the 16 fine 128x128-pixel bins of each coarse bin at once, appends
each primitive index to its fine bin's open batch of four in eight append banks, and
writes full batches and one descriptor per bin to the L2 slice. It is one flat block
in ASAP7 with a register port on a 200 MHz clock, memory BIST on its twelve
register-file macros, and full scan in four staggered shift groups. One layout serves
two speed grades: gclk at 1.1 GHz (909 ps) and at 1.2 GHz (833 ps). It carries spare
cells for changes made in metal alone, and release 2.2 was the first such change.

This commit is not a release. Its sources take release 2.2's change in as ordinary RTL and
build a new base layer for release 3.0, which is to draw 15% less cell power at both grades;
that layout is not signed off yet (see Toward release 3.0). The picture and the targets table
of release 2.2 below come from tag v2.2.

<img src="doc/layout.png" width="420" alt="Routed layout of knysna_bin">

The picture is the routed layout of release 2.2, eco-02 (`make eco-image` at tag v2.2), with the spare
cell groups in green and the nets of the metal-only change in cyan, between the flag's group
beside the flush writer and the read group beside the config registers. The batch macros
stand along the north and south edges of the middle third and the replay macros in the east
third. The front end fills the west third and the flush writer the east third.

## Toward release 3.0

Release 3.0 is to be a new base layer of the same block, with the same outline, pins,
macros, power grid and layers and the same limits at both grades, that draws 15% less cell
power than release 2.2. It is not reached on this commit. The latest layout, pd-14, meets the
cell-power goals of both grades by a wide margin, meets setup and hold in all three modes at
both grades in the sign-off's slack group, shifts every chain on its group's edges, places the
synchronizers side by side and holds the published mean clock arrival, but its cells fill
54.53% of the core, over the band of 53% within one point. No whole sign-off of it has run.
The targets table further down is release 2.2's; pd-14's picture is `runs/pd-14.png`.

| Figure | Target | Release 2.2 (eco-02) | pd-12 | pd-14 | Run |
|---|---|---|---|---|---|
| Cell power at 1.1 GHz | at most 12.663 mW | 14.898 mW | 11.385 mW | 11.530 mW (-22.6%) | power-01; sign-off power and goals on each layout |
| Cell power at 1.2 GHz | at most 13.755 mW | 16.183 mW | 12.349 mW | 12.507 mW (-22.7%) | as above |
| Setup at SS, func / capture, 1.1 GHz | 0 ps | +97.8 / +101.0 ps | passed | +68.2 / +101.3 ps | sign-off slack group |
| Setup at SS, func / capture, 1.2 GHz | 0 ps | +27.9 / +25.0 ps | - | +15.8 / +25.3 ps | sign-off slack group |
| Hold at FF, func / capture | 0 ps | +3.2 / +3.2 ps | passed | +6.6 / +2.7 ps | sign-off slack group |
| Mean gclk arrival at the flops, SS / FF | 260.4 / 157.9 ps within 5 | 260.4 / 157.9 ps | 262.9 / 159.4 ps | 260.2 / 162.8 ps | mean arrival check |
| Scan flops per tclk edge, chains shifting | 27%, all 16 | 25.0%, 16 | **10.0%, 0** | 25.0% (4,317), 16 | scan shift check |
| Final-netlist shift run | passes | passes | **fails** | passes (pd-13c) | sign-off gatesim |
| Synchronizer stages, farthest pair | under 5 um | 55.8 um | 0.27 um | 0.27 um | synchronizer check |
| gclk insertion / skew at SS | 350 / 80 ps | 298.5 / 38.8 ps | 302.8 / 47.7 ps | 299.7 / 44.5 ps | clock tree check |
| Utilization | 53% within 1 | 53.98% | **54.72%** | **54.53%** | utilization check |
| Hold buffers | under 8% | 3.68% | 4.32% | 4.74% | hold buffer check |
| SLVT | 28% | 0.63% | 0.17% | 0.45% | SLVT check |

Cell power is the sign-off power check's `power_mw` less `macro_power_mw` at TT over the
workload window; both grades' configurations hold it to 85% of release 2.2's. The register
files' power rests on their typical-only view, is reported apart as an estimate and counts
toward no target. pd-12 passed 27 groups of the 1.1 GHz sign-off, slack, electrical, DRC,
LVS, IR, clocks and goals among them, and failed the final netlist's shift run
(`runs/signoff-15.rst`). pd-14 ran only the slack, power and goals groups at both grades, and
its placement, tree and routes are pd-13c's, whose final netlist passed the gatesim group.
pd-12 was built from commit 18c30ec, before the table gates stayed open in shift; pd-13c from
commit 39d1126's flow with the RTL of commit 65ca485, which differs from this commit's in one
comment; pd-14 is pd-13c with commit 0d3a1f2's ECO stage (`runs/pd-13.rst`). CI (`make ci`)
passes on a clean checkout with an empty HOME: 8 passed in 30 minutes on commit 39d1126 on a
loaded machine, and 8 passed in 22.6 minutes on commit 5e6ad0c, whose flow and sources are this
commit's.

What changed on this commit, and why:

- The sources. `rtl/` and `tb/` hold release 2.2's change: the saturation flag is an ordinary
  register behind its own clock gate on shift group 3's test enable, and the testbench is
  release 2.2's patched testbench, with the run `test=saturation` in both grades' bench lists.
  The five planted faults of the flag patch `rtl/` (`tests/faults/`). Release 2.2's patches,
  layout script, ECO configurations and make targets stay at tag v2.2.
- The measures, from the breakdown of release 2.2's cell power (`runs/power-01.rst`). 63% of
  it is in the append banks, and 3.3 mW of the 5.1 mW of clock buffers feeds the banks' 1,088
  bin and entry gates, which are open in under 0.4% of cycles. Each bank now has four table
  gates above those gates, enabled by `clear`, `hit_valid` or `draining`, all registers, and
  open in shift, where the gates below them pick the group; and the queue entries and head
  register take the new entry only on a push, so their inputs no longer follow every hit.
  pd-10 measured 2.15 mW and 1.32 mW for the two at 1.1 GHz (`runs/pd-10.rst`). The layout
  tool's own power recovery changed no cell in a trial on pd-09, and a stand-in freed
  0.026 mW, so it is not in the flow.
- The clock tree. The second clock gate put the flops 27 ps after the published mean
  arrival (pd-10). The flow moves a clock gate that clocks only gates to the middle of them
  before the tree, and the gclk multiplexer takes the SLVT flavour (`runs/trial-04.rst`,
  `runs/pd-11.rst`). The tree's latency still moved by about 10 ps between placements, so the
  ECO stage measures the flops' mean arrival on the routed database and turns the root path's
  cells to SLVT one level at a time until it is within 2.5 ps of 260.4 ps (`runs/pd-13.rst`).
  The project's mean arrival check holds the mean within 5 ps of 260.4 ps at SS and 157.9 ps
  at FF; pd-14 passes it with 0.1 ps to spare at FF.
- The synchronizers. Both stages of each of the five synchronizers are fixed side by side
  after the timing-driven placement (`flow/synchronizers.tcl`), and the project's
  synchronizer check measures every pair. On release 2.1's layout it fails at
  `u_cfg_port.u_sync.g_bit[1]`, 55.8 um apart.
- Placement density 0.58, since two gcell edges of bank 3 overflowed at 0.60 (`runs/pd-13.rst`).
- Power is judged over the workload window in both grades' main configurations, with a
  cell-power goal in each.

Open on this commit: utilization, 146 um2 over the band, mostly hold buffers between
branches of the two-level tree; the mean arrival's margin at FF (0.1 ps), which the ECO
stage's trim does not judge; the power recovery stage after routing, which the layout tool's
own recovery cannot serve; the whole sign-off of the release's layout at both grades with the
project's checks and power variants, `--record`, the hand-off set, the integration notes for
3.0 and the release run.

## Release 2.2

Release 2.2 adds STATUS bit 7 SATURATED (`doc/interface.rst`, Registers): it is set when an
update finds a bin already at 32,767 batches, so software can tell that a pass ran past the
65,536-primitive limit and that a descriptor's counts saturated. It is a metal-only change
on release 2.1's routed layout (pd-09), wired from 16 of its spare cells with no cell added,
removed, moved or resized (`runs/eco-02.rst`). At tag v2.2, release 2.1's RTL, testbench, constraints
and flow scripts are unchanged, so `make` there builds pd-09; the RTL and testbench changes
are patches in `eco/` that make applies to a copy in `build/eco/src`, and the layout change
is `eco/saturation.tcl` on pd-09's final database.

Release 2.2 is commit 6a1a53a (tag v2.2). Its release run signoff-14, one `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout with an empty build folder and HOME, rebuilt
pd-09 and the change identically (final DEFs bd0feb83 and 44761c8c) and gives SIGNOFF PASS at
both grades, with every recorded figure equal to signoff-13's (`runs/signoff-14.rst`).
The whole sign-off run signoff-13 (`make signoff SIGNOFF_FLAGS=--record`, commit 279532f,
83.5 minutes for both grades) gives SIGNOFF PASS on the changed layout at 1.1 GHz
(`signoff/knysna_bin_eco.toml`, the locked limits) and at 1.2 GHz
(`signoff/knysna_bin_1200_eco.toml`, the grade's limits), 30 checks passed in each, frozen
and goals among them (0 cells added, removed, moved or resized, 37 nets rerouted); all four
power variants, every project check of the change and the shift group check of the patched
RTL pass beside them, and the hand-off set is built from the change (`runs/signoff-13.rst`).

### What changed from release 2.1, and why

- The function. STATUS bit 7 is set on the edge after a record-and-replay update of a bin
  that already holds 32,767 batches, the first update that saturates either count. It is
  sticky, cleared by an accepted START_PASS and by a W1C write of bit 7, and a set wins over a
  clear in the same cycle. The descriptor format is unchanged. The flush writer gives a
  one-cycle pulse from its update stage, and the config registers hold the flag behind its
  own clock gate (`eco/flush_writer.patch`, `eco/config_regs.patch`, `eco/knysna_bin.patch`).
- The layout. The flag register is the spare flop of group `spare_10_02`, 10 um from the
  batch count's all-ones gate, clocked through that group's spare ICG from a gclk leaf, with
  its test enable on shift group 3's enable and its enable built as the clock gate wrapper
  builds it, (set or clear or reset) and not `scan_en`. It joins chain 15, so every shift
  group holds 4,317 scan flops. The clear and read terms are built beside the config
  registers from group `spare_03_00` and cross the die as flop-to-flop paths. 37 nets were
  rerouted on M1 to M7, and M8, M9 and their vias are untouched. The new paths have +62.2 ps
  or more at 833 ps at SS and +12.8 ps or more of hold at FF (layout timer,
  `make eco-report-paths`).
- The test. The testbench's run `test=saturation` (`eco/testbench.patch`) brings a bin to
  exactly 32,767 batches and one further, and checks START_PASS, a refused START_PASS, W1C,
  a set and a W1C clear on the same edge, and reset. A bin of 32,767 batches needs 131,068
  triangles, so the register-file model stores a preloaded count in place of the pass's
  clear of that word when a plusarg asks for it. Five planted faults of the patched RTL are
  each caught (`tests/README.rst`).
- The checks. The project's checks take the change's list of used spares (`USED_SPARES`):
  the spare-cell check holds every input of a used spare to logic or its own group's tie
  cell, and the floorplan and scan check and the scan shift check take the used flop as a
  scan flop of its chain. Each is shown failing on a bad input (`make eco-checks`).

## Status of release 2.2

**Signed off and released at both grades, with one tool item open.** The figures below are
from the changed layout eco-02 and signoff-13 at commit 279532f unless a row names another
run; the release run signoff-14 at commit 6a1a53a (tag v2.2) gave the same figures.
`signoff/pending` holds one tool item, as in every release: in shift the sign-off timer
holds every clock gate's output at 0, because its functional enable is constant there
although its test enable toggles, so it clocks 12 registers and none of the 17,268 scan
flops. It was tried again on eco-02 at both grades, in signoff-13 and in the release run
signoff-14, with the same result. The project's
shift timing check (`make check-shift-timing`) stands in for it, and the sign-off times
chain hold in capture as well.

CI (`make ci`) passes on a clean checkout with an empty HOME: 9 passed in 12.5 minutes on
commit 279532f, and 9 passed in 21 minutes on commit 432e228 on the machine of the release
run. The release run of 2.2 (signoff-14) passed at both grades with `"release": true`.
What stays open is listed in the run records:

- Base-layer items that metal cannot mend stay for the next base-layer release: the
  register files stand 13 ps ahead of the flops' mean (`runs/pd-09.rst`), and the register
  port synchronizer's first stage `u_cfg_port.u_sync.g_bit[1].u_first` sits 55 um from its
  second stage, a placement that nothing constrains.
- Margins: hold inside the block is +3.2 ps at FF, on a chain link inside bank 2 (release
  2.1's); the 1.2 GHz register-file read what-if is +13.4 ps; utilization is 53.98%, 0.02
  points under the top of its band. The change took 25.8 ps from the replay macros' write
  data paths (+77.2 ps left at 833 ps, layout timer), whose all-ones net it loads.
- The saturation run preloads a bin's count through the register-file model and never
  fills one through the port in the sign-off; `+port_fill` does so outside it. No run
  checks a pass of exactly 65,536 primitives.
- Six mutants survive the bench (`tests/README.rst`), two of them in the shift-phase logic
  and a clock gate, which the project's shift group check catches; DRC ran on 60 of the
  die's 300 windows; 96 of 53,788 compare points of the RTL check rest on random cycles; the
  equivalence checks compare with `scan_en` at 0 only; no drop was run at another bump
  phase.

| Target | 1.1 GHz limit | 1.1 GHz measured | 1.2 GHz limit | 1.2 GHz measured | Run |
|---|---|---|---|---|---|
| Throughput, small triangles | 1,000 per 1,000 cycles | 1,000 | 1,000 per 1,000 cycles | 1,000 | signoff-13, bench `workload` |
| Port to flush write | 14 cycles | 10 | 14 cycles | 10 | signoff-13, bench `latency` |
| Setup at SS, func / capture | 0 ps | +97.8 / +101.0 ps | 0 ps | +27.9 / +25.0 ps | signoff-13 |
| Setup at SS, shift (scan chains) | 0 ps | +731.3 ps | 0 ps | +731.3 ps | eco-02, shift timing check |
| Hold at FF, func / capture | 0 ps | +3.2 / +3.2 ps | 0 ps | +3.2 / +3.2 ps | signoff-13 |
| Hold at FF, shift (scan chains) | 0 ps | +3.1 ps | 0 ps | +3.1 ps | eco-02, shift timing check |
| gclk insertion / skew at SS | 350 / 80 ps | 298.5 / 38.8 ps | 350 / 80 ps | 298.5 / 38.8 ps | eco-02, clock tree check |
| Port-register skew at SS | 45.5 ps | 11.8 ps | 41.7 ps | 11.8 ps | signoff-13, clocks |
| Utilization of the routed design | 53% within 1 | 53.98% | 53% within 1 | 53.98% | eco-02, project check |
| Outline, die area | 28,022 to 28,025 um2 | 28,023 um2 (198.072 x 141.480 um) | as 1.1 GHz | 28,023 um2 | signoff-13, goals |
| Cells added, removed, moved, resized by the change | 0 | 0, 0, 0, 0 | 0 | same layout | signoff-13, goals |
| Spare cells | about 90 groups, about 133 um2 | 109 groups, 1,583 cells, 161.2 um2; 16 used | same | same layout | eco-02, spare-cell check |
| SLVT share of cells | 28% | 0.63% (400) | 28% | 0.63% (400) | eco-02, project check |
| Hold buffers, share of cell area | under 8% | 3.68% | under 8% | 3.68% | eco-02, project check |
| Static IR drop in function at SS, VDD / VSS | 2.4% (3% at 1.25x) | 1.49% / 1.89% at 69.24 mW (estimate) | 2.4% (3% at 1.25x) | 1.56% / 1.98% at 72.90 mW (estimate) | signoff-13, power_func_eco, power_func_1200_eco |
| Static IR drop in shift at SS, VDD / VSS | 2.4% (3% at 1.25x) | 0.12% / 0.22% at 10.91 mW (estimate) | 2.4% (3% at 1.25x) | 0.13% / 0.23% at 10.91 mW (estimate) | signoff-13, power_shift_eco, power_shift_1200_eco |
| Scan flops clocked by one tclk edge | 27% | 25.0% (4,317 of 17,268) from every start state of the phase count | 27% | same netlist | eco-02, scan shift simulation |
| Register-file paths at SS, read / write (estimate) | 0 ps | +206.9 / +159.5 ps; what-if +89.4 / +135.0 | 0 ps | +130.9 / +83.5 ps; what-if +13.4 / +59.0 | pd-09, `make report-macro-paths` |
| Memory BIST in final-netlist simulation | passes | passes | passes | passes | signoff-13, gatesim |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | signoff-13, routing |
| Placed instances (planned size) | about 50,000 | 67,337 cells and macros, 1,583 of them spares |  | same layout | eco-02, utilization check |

The shift power is taken over 4,400 tclk edges of random data after every chain is full.
Figures that rest on the register file's typical-only timing view, and the IR drop, which
counts each macro's typical Liberty power plus the specification's fixed figure, are
estimates. The what-if slows the register file's delays and setup checks by 1.490, the
kit's SS-to-TT ratio of a scan flop; it was not run again on eco-02, whose change touches no
register-file path but the replay macros' write data. The spare-cell limits are the plan's.
The sign-off command `signoff` is a tool that the project needs; `make signoff` runs it at
both grades with their power variants and the project's checks, and builds the hand-off set.

## Release 2.1

Release 2.1 (commit df15018, tag v2.1) is release 2.0's RTL in a new layout, pd-09, with
109 groups of tied spare cells in its base layers, signed off at both grades by signoff-11
and released by signoff-12 (`runs/signoff-11.rst`, `runs/signoff-12.rst`, `runs/pd-09.rst`).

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
| `tb/`, `tests/` | self-checking testbench, generated test cases, planted faults of the shift-phase logic and the saturation flag, bad layouts and a bad used-spare list for the spare-cell check, test notes |
| `constraints/` | SDC by mode and grade: `func.sdc`, `capture.sdc` (1.1 GHz), `func_1200.sdc`, `capture_1200.sdc` (1.2 GHz), `shift.sdc` (both) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, spare cells, scan, placement, threshold swaps, clock tree, routing, ECO, finishing, views, the SDC of each grade |
| `scripts/` | the project's own checks (floorplan, spare cells, clock tree, SLVT, hold buffers, utilization, shift timing, four-state reset, scan shift, shift groups) and their used-spare demonstrations, the clock, endpoint and register-file reports, and the hand-off script |
| `signoff/` | sign-off configurations of both grades (`knysna_bin.toml`, `knysna_bin_1200.toml`, each with its grade's design, files and modes in `*.grade.toml`) and their power variants, the locked limits and the 1.2 GHz grade's limits, bump sources, open items |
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
| `make synth` | the netlist of the RTL at 909 ps in `build/synth/` |
| `make views` | the layout, every stage to the final database, GDS, netlist, SPEF, LEF, Liberty of each mode at SS and FF, and the SDC of each mode for each grade in `build/pd/` |
| `make checks` | the project's checks on the final layout, the spare-cell check and its bad layouts among them |
| `make report-clocks` | clock insertion and slack by path class at SS and FF (`REPORT_GRADE=_1200` for the 1.2 GHz constraints) |
| `make report-endpoints` | setup endpoints under `REPORT_THRESHOLD` ps by class, on the stage `REPORT_STAGE` |
| `make report-macro-paths` | register-file paths at both grades, with the what-if of a slow macro |
| `make signoff` | builds the layout, runs the whole sign-off at 1.1 GHz then at 1.2 GHz, each with its two power variants, then the project's checks, the shift group check and the hand-off set in `build/handoff/`; `SIGNOFF_FLAGS=--release` gives the release run |
| `make handoff` | the hand-off set (GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF, spare list, SDC of each mode for each grade, power of each grade, manifest); it reads the power runs' reports of `make signoff` |
| `make model` | the Murphi models (outside CI) |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Building releases 1.0 to 2.2

Each release is built from its own commit: release 1.0 from tag v1.0 (commit 27d8b7b),
release 1.1 from tag v1.1 (commit 82e162f), release 2.0 from tag v2.0 (commit 00282e6),
release 2.1 from tag v2.1 (commit df15018) and release 2.2 from tag v2.2 (commit 6a1a53a).
After `git checkout v2.2`, `make signoff` builds pd-09 from release 2.1's sources, applies
the metal-only change to it (`make eco-final`) and signs off the changed layout at both
grades with `signoff/knysna_bin_eco.toml` and `knysna_bin_1200_eco.toml`, with its project
checks and hand-off set. After `git checkout v2.1`, `make signoff`
builds pd-09 and signs it off at both grades; on this commit `make views` builds the same
layout (final DEF bd0feb83), and `signoff/knysna_bin.toml` and `knysna_bin_1200.toml` sign it
off. After `git checkout v2.0` it builds release 2.0's layout pd-07, without spare cells.
After `git checkout v1.1` it builds release 1.0's layout, applies the shift-phase ECO to it
and signs off the result, with the ECO's patches, layout script and sign-off configuration
of that commit. After `git checkout v1.0` it builds and signs off release 1.0's layout.
`SIGNOFF_FLAGS=--release` gives the release run in each.
