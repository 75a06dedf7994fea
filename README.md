# Knysna-BIN

Knysna-BIN is the hierarchical-tile binner of a desktop GPU, one per graphics cluster.
It takes set-up triangles on a 256-bit valid/ready port, walks their 512x512-pixel
coarse bins, tests the 16 fine 128x128-pixel bins of each coarse bin at once, appends
each primitive index to its fine bin's open batch of four in eight append banks, and
writes full batches and one descriptor per bin to the L2 slice. It is one flat block
in ASAP7 with a register port on a 200 MHz clock, memory BIST on its twelve
register-file macros, and full scan in four staggered shift groups. One layout serves
two speed grades: gclk at 1.1 GHz (909 ps) and at 1.2 GHz (833 ps). It carries spare
cells for changes made in metal alone.

**This commit's layout, pd-15, is signed off at both grades.** `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 2dcb19c, whose sources, flow, checks
and configurations are this commit's, with an empty build folder and HOME (signoff-17,
`runs/signoff-17.rst`), rebuilt pd-15 and ended with 0 failed steps: SIGNOFF PASS at
1.1 GHz and at 1.2 GHz, every power variant, every project check, the shift group check
and the hand-off set. Its figures equal those of signoff-16 (`runs/signoff-16.rst`), the
first whole sign-off of pd-15 at commit 8be2fbd, which also compared the locked limits
(lock passed); there only the mean arrival check's own failing demonstration failed,
mended in commit 50abd90. pd-15 is the new base layer of release 3.0, with release 2.2's
function and about a quarter less cell power; no release run of it has been made, so the
last release is still 2.2 (tag v2.2). `signoff/pending` holds one tool item, as in every
release (see Open).

<img src="doc/layout.png" width="420" alt="Routed layout of knysna_bin">

The picture is pd-15's routed layout (`make layout-image`), with the spare-cell groups in
green. The batch macros stand along the north and south edges of the middle third and the
replay macros in the east third. The front end fills the west third and the flush writer
the east third.

## Targets and results

Figures are from signoff-16 and the project's checks in it, on pd-15, unless the row names
another run; signoff-17 gave the same figures. Those that rest on the register file's typical-only timing view or on the
specification's fixed macro power are estimates.

| Target | 1.1 GHz limit | 1.1 GHz measured | 1.2 GHz limit | 1.2 GHz measured | Run |
|---|---|---|---|---|---|
| Throughput, small triangles | 1,000 per 1,000 cycles | 1,000 | 1,000 per 1,000 cycles | 1,000 | bench `workload` |
| Port to flush write | 14 cycles | 10 | 14 cycles | 10 | bench `latency` |
| Cell power at TT over the workload | at most 12.663 mW | 11.008 mW (-26.1% from 2.2) | at most 13.755 mW | 11.941 mW (-26.2%) | goals |
| Setup at SS, func / capture | 0 ps | +100.0 / +171.9 ps | 0 ps | +24.0 / +95.9 ps | slack |
| Hold at FF, func / capture | 0 ps | +4.0 / +3.4 ps | 0 ps | +4.0 / +3.4 ps | slack |
| Setup at SS, shift (chains, scan and reset pins) | 0 ps | +133.0 ps | 0 ps | +133.0 ps | shift timing check |
| Hold at FF, shift (chains) | 0 ps | +4.4 ps | 0 ps | +4.4 ps | shift timing check |
| `scan_en` in capture, setup SS / hold FF | 0 ps | +264.7 / +61.9 ps | 0 ps | same | pd-15, layout timer (`runs/pd-15.rst`) |
| Reset pins to every register | one gclk period | +182.1 ps | one gclk period | +106.1 ps | pd-15, layout timer; slack |
| First gclk edge after `rst_n` falls resets every register; STATUS never reads BUSY and PASS_DONE both 0 | holds | 0 of 16 falls, 0 of 140 reads (RTL) | holds | not run | edge bench (`make check-edges`) |
| gclk insertion / skew at SS | 350 / 80 ps | 292.4 / 42.5 ps | 350 / 80 ps | 292.4 / 42.5 ps | clock tree check |
| Port-register skew at SS | 45.5 ps | 9.0 ps | 41.7 ps | 9.0 ps | clocks |
| Mean gclk arrival at the flops, SS / FF | 260.4 / 157.9 ps within 5 | 256.4 / 161.6 ps | same | same | mean arrival check |
| Utilization of the routed design | 53% within 1 | 52.74% | 53% within 1 | 52.74% | utilization check |
| Outline, die area | 28,022 to 28,025 um2 | 28,023 um2 (198.072 x 141.480 um) | same | 28,023 um2 | goals |
| SLVT share of cells | 28% | 0.26% (152) | 28% | 0.26% | SLVT check |
| Hold buffers, share of cell area | under 8% | 0.78% (976) | under 8% | 0.78% | hold buffer check |
| Synchronizer stages, farthest pair | under 5 um | 0.27 um | under 5 um | 0.27 um | synchronizer check |
| Static IR drop in function at SS, VDD / VSS | 2.4% (3% at 1.25x) | 2.04% / 1.71% at 66.05 mW (estimate) | 2.4% (3% at 1.25x) | 2.13% / 1.79% at 69.43 mW (estimate) | `power_func`, `power_func_1200` |
| Static IR drop in shift at SS, VDD / VSS | 2.4% (3% at 1.25x) | 0.25% / 0.21% at 10.75 mW (estimate) | 2.4% (3% at 1.25x) | 0.26% / 0.22% at 10.77 mW (estimate) | `power_shift`, `power_shift_1200` |
| Scan flops clocked by one tclk edge | 27% | 25.0% (4,317 of 17,268) from every start state of the phase count | 27% | same netlist | scan shift simulation |
| Register-file paths at SS, read / write (estimate) | 0 ps | +218.4 / +129.7 ps; what-if +100.9 / +105.2 ps | 0 ps | +142.4 / +53.7 ps; what-if +24.9 / +29.2 ps | pd-15, `make report-macro-paths` |
| Memory BIST in final-netlist simulation | passes | passes | passes | passes | gatesim |
| Spare cells | about 90 groups, about 133 um2 | 109 groups, 1,583 cells, 161.2 um2 | same | same layout | spare-cell check |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | routing |
| Placed instances (planned size) | about 50,000 | 62,600 cells and macros, 1,583 of them spares | | same layout | utilization check |

Cell power is the sign-off power check's `power_mw` less `macro_power_mw` at TT over the
workload window, against release 2.2's 14.898 and 16.183 mW (`runs/power-01.rst`). The drop
is fed from one 50 um bump array that both rails share, VDD and VSS on alternate sites, with
the block's centre on a VDD bump (45 VDD and 42 VSS source points,
`signoff/power_sources.toml`). The shift power is taken over 4,400 tclk edges of random data
after every chain is full. The reset bound and `scan_en` rows are the layout tool's figures
on its own extraction; the sign-off's slack group, which passed, holds the same paths but
reports only the worst of each check. The shift rows come from the project's shift timing
check, which stands in for the sign-off in shift (see Open); its worst setup is the bound
from `rst_n`, and the chains' worst is +677.9 ps at `scan_out[6]` (clock and slack report).
The edge bench runs on the RTL at the 1.1 GHz period. The register-file what-if slows the
macro's delays and setup checks by 1.490, the kit's SS-to-TT ratio of a scan flop. The
spare-cell limits are the plan's.

CI (`make ci`) passes on a clean checkout with an empty HOME: 9 passed in 11.6 minutes on
commit 50abd90 and in 11.3 minutes on commit 4238f5a, whose sources, flow and checks are this
commit's.

## Closed

- Reset. The gclk domain reset is the synchronizer's output joined with the 32-cycle hold
  (`rtl/reset_hold.sv`), so the first gclk edge after `rst_n` falls resets every register,
  and no word or credit is taken after it. The path from each reset pin through its
  synchronizer's set and clear pins to the registers is bounded to one gclk period in
  function and capture, and to 833 ps in shift, with hold not timed; the timer follows
  those arcs by `sta_preset_clear_arcs_enabled`.
- STATUS. The pass sequencer's and BIST's done pulses count as busy (`rtl/config_regs.sv`),
  so BUSY falls on the edge that sets PASS_DONE or BIST_DONE, and a start or set-up write in
  that cycle is refused as while BUSY.
- The edge bench (`tb/knysna_bin_edges_tb.sv`, `make check-edges`, in CI and the project's
  checks) fails both tests on the RTL before these mends and passes on this one
  (`runs/pd-15.rst`).
- `scan_en`. Capture times it as a tclk input that settles 1.1 ns after an edge, in the
  layout's repairs and in sign-off. The flow takes synthesis' repeaters off it and builds
  kept trees for it and its complement behind four delay cells and a BUFx12f at the pin.
  The integration notes give the settle time.
- The drop on one shared 50 um bump array, run in function and in shift at both grades,
  within 2.4% at the measured power with the grid unchanged.
- Release 3.0's power and area goals. Cell power is 26% under release 2.2's at both grades,
  utilization is inside its band, and hold buffers fell from 7,242 cells on pd-14 to 976,
  since every hold repair of the flow now mends only misses and the chains follow the clock
  gates (`runs/trial-05.rst`).

## Open

- `signoff/pending`, tool item: in shift the sign-off timer holds every clock gate's output
  at 0, because its functional enable is constant there although its test enable toggles,
  so it clocks 12 registers and none of the 17,268 scan flops. Tried again on pd-15 at both
  grades in signoff-16 and signoff-17, with the same result. The project's shift timing check
  (`make check-shift-timing`) stands in, and the sign-off times chain hold in capture.
- The release run of pd-15 (`SIGNOFF_FLAGS=--release` on a clean checkout) has not been made.
- Margins: hold inside the block is +3.4 ps at FF, on a chain link; setup at 833 ps is
  +24.0 ps; the 1.2 GHz register-file what-if is +24.9 ps (an estimate); the FF mean arrival
  is 1.3 ps inside its band.
- Not run or not covered: the edge bench on a netlist, a `cfg_rst_n` fall, the 1.2 GHz grade
  and test mode (`tests/README.rst`); a drop at another phase of the bump array; DRC on
  240 of the die's 300 windows (it ran on 60); 96 of 53,791 compare points of the RTL check rest on random
  cycles; the equivalence checks compare with `scan_en` at 0 only; power without glitches.
- Five mutants survive the bench (27 of 30 and 18 of 20 caught at both grades); their
  reasons and better tests are in `tests/README.rst`.
- The saturation run preloads a bin's count through the register-file model and never fills
  one through the port in the sign-off; `+port_fill` does so outside it. No run checks a pass
  of exactly 65,536 primitives.

## Changes since release 2.2

- Release 2.2's STATUS bit 7 SATURATED is ordinary RTL: the flag is a register behind its
  own clock gate on shift group 3's test enable, in a chain like any other.
- Power. Each append bank has four table gates above its bin and entry gates, enabled by
  `clear`, `hit_valid` or `draining`, all registers, and open in shift; the queue entries and
  head register take a new entry only on a push (`runs/power-01.rst`, `runs/pd-10.rst`).
- Clock tree. A clock gate that clocks only gates is moved to their middle before the tree,
  the gclk multiplexer takes the SLVT flavour, and the ECO stage turns the root path's
  cells to SLVT, level by level, from the measured arrival at SS and FF until the flops' mean
  is within 5 ps of the published figures (`runs/pd-13.rst`, `runs/trial-05.rst`).
- Synchronizers. Both stages of each are fixed side by side after placement.
- The reset, STATUS, `scan_en` and bump-array changes under Closed.
- Routing holds back a fifth of each layer's tracks for detailed routing, not a quarter,
  since two gcell edges went one track over at a quarter (`runs/pd-15.rst`).

## Earlier releases

Release 2.2 (commit 6a1a53a, tag v2.2) added STATUS bit 7 SATURATED as a metal-only change
on release 2.1's layout pd-09, wired from 16 of its spare cells with no cell added, removed,
moved or resized (`runs/eco-02.rst`), signed off at both grades by signoff-13 and released by
signoff-14. Its patches, layout script, make include and picture script stay in `eco/`, and
its sign-off configurations in `signoff/*_eco*.toml`; they run at commit 6a1a53a, and this
commit's make and CI leave them out (`eco/README.rst`). Release 2.1 (commit df15018, tag
v2.1) is release 2.0's RTL in the layout pd-09 with 109 groups of spare cells
(`runs/pd-09.rst`, signoff-11, signoff-12). Release 2.0 (commit 00282e6, tag v2.0) is the
layout pd-07 of release 1.1's RTL, reached at 1.2 GHz by threshold swaps (`runs/pd-06.rst`,
signoff-09, signoff-10). Releases 1.0 and 1.1 are tags v1.0 and v1.1. `flow/clock_eco.tcl`
is the clock ECO that was run on pd-01's routed database at commit 5c92c91 and was replaced
by a rebuilt tree (`runs/pd-02.rst`); make and CI leave it out.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (plan, floorplan, clocking, sizes and margins), interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file; top `knysna_bin` |
| `sim/` | simulation models of the register-file macro and the kit cells used by the wrappers |
| `model/` | reference model (Python) and the Murphi protocol models |
| `tb/`, `tests/` | self-checking testbench, the directed reset-edge and STATUS bench, generated test cases, planted faults of the shift-phase logic and the saturation flag, bad layouts and a bad used-spare list for the spare-cell check, test notes |
| `constraints/` | SDC by mode and grade: `func.sdc`, `capture.sdc` (1.1 GHz), `func_1200.sdc`, `capture_1200.sdc` (1.2 GHz), `shift.sdc` (both) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, spare cells, scan, placement, threshold swaps, clock tree, routing, ECO, finishing, views, the SDC of each grade |
| `scripts/` | the project's own checks (floorplan, spare cells, clock tree, SLVT, hold buffers, utilization, synchronizers, mean arrival, shift timing, four-state reset, reset edge and STATUS, scan shift, shift groups) and their failing demonstrations, the clock, endpoint and register-file reports, and the hand-off script |
| `signoff/` | sign-off configurations of both grades (`knysna_bin.toml`, `knysna_bin_1200.toml`, each with its grade's design, files and modes in `*.grade.toml`) and their power variants, the locked limits and the 1.2 GHz grade's limits, bump sources, open items |
| `runs/` | table of runs and a record of each run that decided something, with `signoff.csv`, the sign-off's recorded figures |
| `eco/` | release 2.2's metal-only change, which runs at commit 6a1a53a and which make and CI leave out |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools are installed on the machine: the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout,
rumur (for `make model`), and the sign-off command `signoff`, which the project
needs and does not contain. `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutant and planted-fault checks at 1.1 GHz, and its lock, design and bench checks at 1.2 GHz; the shift group check and the reset-edge and STATUS bench on the RTL; synthesis; the flow through placement; the equivalence proof of the placed netlist; the early sign-off of both grades on the placed DEF; the floorplan and scan check and the spare-cell check on the placed layout |
| `make synth` | the netlist of the RTL at 909 ps in `build/synth/` |
| `make views` | the layout, every stage to the final database, GDS, netlist, SPEF, LEF, Liberty of each mode at SS and FF, and the SDC of each mode for each grade in `build/pd/` |
| `make checks` | the project's checks on the final layout and the RTL, with their failing demonstrations |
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
builds pd-09 (final DEF bd0feb83) and signs it off at both grades. After `git checkout v2.0` it builds release 2.0's layout pd-07, without spare cells.
After `git checkout v1.1` it builds release 1.0's layout, applies the shift-phase ECO to it
and signs off the result, with the ECO's patches, layout script and sign-off configuration
of that commit. After `git checkout v1.0` it builds and signs off release 1.0's layout.
`SIGNOFF_FLAGS=--release` gives the release run in each.
