==================================================================
pd-13: table gates open in shift, a global route overflow and density 0.58
==================================================================

pd-13 builds the sources with the table gates on ``scan_en`` (signoff-15's fix) and the flow of this
commit. Three runs:

- pd-13 stopped at the route stage's first global route::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (166.4, 88.9) (168.7, 91.2) um: 100% of what detailed routing can fill
    global_route: global route overflows on 2 gcell edges, listed in .../global_route_congestion.rpt

  Both edges lie in bank 3's logic (242 logic cells, 23 of the bank's registers and 23 repair buffers
  within 4 um), with no fixed cell or blockage near them.
- pd-13b added ``-routability_driven`` to the timing-driven placement. The same two edges overflowed,
  and the placed slack fell to -35.6 ps. Not taken.
- pd-13c lowered the placement's density target from 0.60 to 0.58 (``flow/place.tcl``). The global
  route had no overflow, the placed slack was +15.4 ps, and the flow ran to the views in about 12
  minutes on 8 threads (final DEF 66a329e3, netlist eb700eb1). Its RTL differs from this commit's in
  one comment of ``rtl/append_bank.sv``.

Project checks on pd-13c
========================

::

  PASS clock_tree: insertion 314.8 ps, skew 44.5 ps over 17198 flops and 24 macro pins at SS (SPEF),
       macros 16 ps ahead of the flops' mean; limits 350 and 80 ps
  FAIL utilization: 54.53% of the core (14885 of 27294 um2, 69472 cells and macros), target 53% within 1
  PASS hold_buffers: 4.74% of cell area in 7242 hold buffers, limit under 8%
  PASS slvt: 0.44% of cells are SLVT (291 of 65710), limit 28%
  FAIL mean_arrival: SS 274.3 ps over 17198 flops (+13.9 from 260.4), FF 166.5 ps over 17198 flops
       (+8.6 from 157.9); within 5 ps; off at SS and FF
  PASS synchronizers: 5 pairs, farthest u_cfg_port.u_sync.g_bit[1] at 0.27 um, limit under 5 um
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4317 to 4317
       of 17268 scan flops (25.0% at most, limit 27%, and none may clock 0); at least 16 of 16 chains
       shift end to end on their group's edges, all of them from 4 of 4 start states

The scan shift check passes again: every tclk edge clocks exactly one group of 4,317 scan flops, from
every start state. The flow's own timer read +9.4 ps of setup at 833 ps and +5.8 ps of hold after the
ECO stage.

What is still open
==================

- The mean arrival. The tree of pd-13c's placement came 11.4 ps later at SS than pd-12's, with the
  same flow for the tree, so the multiplexer's 6.2 ps is not enough on every placement. The tree
  builder's latency moves by about 10 ps between placements and none of its options moved it the
  right way (trial-04). The next step is a trim on the routed database from the measured arrival, with
  the cells on the path that every flop shares (the root buffer and the port buffer, about 4.9 and 3.8
  ps in a trial tree), or a tree one level shallower above the table gates.
- Utilization, 54.53% against 54% at most. Cell area by kind against pd-09 (LEF sizes, macros left
  out): clock buffers +28.9 um2 (426 against 322), clock gates +10.9, hold buffers +126.0 (7,242
  against 5,727), repair buffers +13.6, other logic -29.2; 150.0 um2 in all, 146 um2 over the band.
  The hold buffers lie on the scan links and logic between branches of the two-level tree.

Power and the final netlist's shift run
=======================================

``signoff run signoff/knysna_bin.toml --only power,goals`` and the same for the 1.2 GHz grade, and
``--only gatesim`` at 1.1 GHz, on pd-13c::

  knysna_bin       figures: power_mw=44.443 cell_power_mw=11.515   goal cell_power_mw: 11.515 (at most 12.663)
  knysna_bin_1200  figures: power_mw=48.046 cell_power_mw=12.491   goal cell_power_mw: 12.491 (at most 13.755)
  PASS  gatesim      24 of 24 items passed, 804 s

Cell power is 22.7% and 22.8% under release 2.2's at the two grades, against the 15% asked. The goals group reported an error for its other three goals, whose figures come from groups
that these runs left out. The final netlist's shift run, which failed on pd-12, passes from all four
starts.

pd-14: the mean arrival trimmed on the routed database
======================================================

pd-14 is pd-13c's placement, tree and routes with a new step at the head of the ECO stage
(``flow/eco.tcl``, commit 0d3a1f2), so ``make`` redid only the ECO stage, the final stage and the views
(final DEF 302b7a12, netlist 41735623). The step measures the flops' mean gclk arrival at SS on the
extracted routed database, over every fourth flop as the mean of early and late arrival, and turns the
cells on the path that every flop shares to SLVT one level at a time until the mean is within 2.5 ps of
260.4 ps::

  eco: mean gclk arrival at SS 274.2 ps against 260.4
  eco: 1 root path cells to SLVT (clkbuf_0__019213_), mean gclk arrival at SS 269.7 ps
  eco: 1 root path cells to SLVT (clkbuf_0_gclk), mean gclk arrival at SS 265.9 ps
  eco: 3 root path cells to SLVT (clkbuf_2_0__f__019213_), mean gclk arrival at SS 260.1 ps

The stage's 274.2 ps matches the check's 274.3 ps on pd-13c. The project's checks on pd-14::

  PASS clock_tree: insertion 299.7 ps, skew 44.5 ps over 17198 flops and 24 macro pins at SS (SPEF),
       macros 16 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS mean_arrival: SS 260.2 ps over 17198 flops (-0.2 from 260.4), FF 162.8 ps over 17198 flops
       (+4.9 from 157.9); within 5 ps
  PASS scan_shift: 4 of 4 start states ... tclk edges clock 4317 to 4317 of 17268 scan flops
  PASS synchronizers: 5 pairs, farthest u_cfg_port.u_sync.g_bit[1] at 0.27 um, limit under 5 um
  PASS slvt: 0.45% of cells are SLVT (296 of 65710), limit 28%
  PASS hold_buffers: 4.74% of cell area in 7242 hold buffers, limit under 8%
  FAIL utilization: 54.53% of the core (14885 of 27294 um2, 69472 cells and macros), target 53% within 1
  PASS shift_timing: SS setup +642.0 ps at scan_out[11] over 35876 endpoints, 17268 of 17268 scan flops
       on tclk; FF hold +3.3 ps at u_cfg_port.cfg_rdata[17]$_DFF_P_/SI over 35837 endpoints

The mean arrival passes at both corners, with 0.1 ps to spare at FF: SLVT cells gain less at FF than
at SS, and the step judges SS alone, because a session with both corners loaded does not time the fast
one on its own delays. The flow's timer read +9.5 ps of setup at 833 ps and +3.3 ps of hold after the
stage. Utilization is unchanged, since a flavour keeps the footprint.

The sign-off's slack, power and goals groups on pd-14 (``--only slack`` and ``--only power,goals`` at
each grade)::

  knysna_bin       PASS slack 57 of 57; setup at SS func +68.2, capture +101.3 ps; TT +223.6, FF +284.6 ps;
                   hold at FF func +6.6, capture +2.7 ps; figures: power_mw=44.457 cell_power_mw=11.53
  knysna_bin_1200  PASS slack 57 of 57; setup at SS func +15.8, capture +25.3 ps; TT +177.6, FF +246.6 ps;
                   hold at FF func +6.6, capture +2.7 ps; figures: power_mw=48.062 cell_power_mw=12.507

Cell power is 22.6% and 22.7% under release 2.2's. The trim's five SLVT clock cells added 0.015 mW at
both grades against pd-13c. Setup at SS at 909 ps is 29.6 ps under release 2.2's (+97.8 ps); its worst
path is now an input port, ``tri_data[89]`` into ``u_tri_intake.head[183]``, whose budget the sign-off
takes against the tree's mean arrival. The worst hold at FF is a scan link in each mode: from the
crossbar into a bin of bank 0 in function (+6.6 ps) and from the config registers into the register
port in capture (+2.7 ps). No other group of the sign-off ran on pd-14.

``runs/pd-14.png`` is pd-14's final layout as ``make layout-image`` draws it (``flow/image.tcl``,
reduced to 16 colours with ImageMagick's ``convert``): cells in grey, spare groups in green, the batch
macros along the north and south edges of the middle and the replay macros in the east.
