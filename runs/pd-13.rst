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
