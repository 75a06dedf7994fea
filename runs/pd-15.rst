==========================================================================
pd-15: the reset edge, STATUS at a pass end, scan_en timed, one bump array
==========================================================================

pd-15 is the layout of commit 8be2fbd, built from nothing on 8 threads in 3 minutes from
synthesis to the final database and one more for the views (final DEF sha256 6eb7ab4d). It takes
four changes together: the gclk reset asserts on the first edge after ``rst_n`` falls, BUSY
stays high until PASS_DONE or BIST_DONE is set, ``scan_en`` is timed in capture and gets kept
buffer trees in the layout, and the drop is run from one 50 um bump array shared by both rails.
The flow is trial-05's t6 with the global route's layer adjustment at 0.20 (at 0.25 two gcell
edges south of the centre went one track over, both with free tracks).

The reset and STATUS faults
===========================

The directed bench ``tb/knysna_bin_edges_tb.sv`` (``make check-edges``, ``tests/README.rst``) was
run at this commit with ``rtl/`` from before the mend (the parent of commit 263ffa4), with each
mend alone and with both::

  before   FAIL reset_edge: RTL, 16 falls at 0.30 to 0.93 of a gclk period before edge 1, 16 missed;
                16 of 128 samples in reset with an output high; 16 words, 5 credits and 0 writes on
                edge 2 or later
           FAIL status_end: RTL, pass end 70 reads at -35 to 34 edges from the last descriptor, 1 with
                BUSY and PASS_DONE clear (BUSY last at 2, PASS_DONE first at 4); BIST end 70 reads at
                740 to 809 edges after the start, 1 with BUSY and BIST_DONE clear (BUSY last at 776,
                BIST_DONE first at 778)
  after    PASS reset_edge: ... 0 missed; 0 of 128 samples in reset with an output high; 0 words,
                0 credits and 0 writes on edge 2 or later
           PASS status_end: ... 0 with BUSY and PASS_DONE clear (BUSY last at 3, PASS_DONE first at 4);
                ... 0 with BUSY and BIST_DONE clear (BUSY last at 777, BIST_DONE first at 778)

=========================  ==========  ==========
RTL                        reset_edge  status_end
=========================  ==========  ==========
Before the mend            FAIL        FAIL
Reset mend alone           PASS        FAIL
BUSY mend alone            FAIL        PASS
Both (this commit)         PASS        PASS
=========================  ==========  ==========

The BIST end had the same gap as the pass end: BUSY fell on the edge that registered
``bist_done``, one edge before BIST_DONE was set. The mend covers both done pulses.

The layout
==========

The flow's own timer after the ECO stage, at 833 ps on the layout's extraction::

  eco: mean gclk arrival 275.7 ps at SS and 166.9 ps at FF, against 260.4 and 157.9
  eco: 10 of 10 clock buffers to SLVT (clkbuf_leaf_0__019213_), mean gclk arrival 256.4 ps at SS and 161.6 ps at FF
  eco: 364 nets rerouted
  eco: 0 router violations, 0 wiring faults
  worst slack max 17.2
  worst slack min 4.4

Placement took ``scan_en`` off synthesis' nine repeaters and gave it two kept trees behind four
HB4 delay cells and a BUFx12f at the pin: 755 buffers for the 17,311 loads that take it and 57
for the 1,274 that take its complement. The chains keep 16 of 1,079 or 1,080 flops in four groups of
4,317, now ordered by clock gate and then by place, and 109 spare groups of 1,583 cells stand as
before. The clock and slack report (``make report-clocks``, with ``REPORT_GRADE=_1200``) reads
292.4 ps of latest gclk arrival at SS, +17.2 ps of setup in function at 833 ps and +93.2 ps at
909 ps, and +4.4 ps of hold at FF on a chain link between two banks.

The project's checks on pd-15, in signoff-16::

  PASS clock_tree: insertion 292.4 ps, skew 42.5 ps over 17198 flops and 24 macro pins at SS (SPEF),
       macros 19 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS slvt: 0.26% of cells are SLVT (152 of 58838), limit 28%
  PASS hold_buffers: 0.78% of cell area in 976 hold buffers, limit under 8%
  PASS utilization: 52.74% of the core (14395 of 27294 um2, 62600 cells and macros), target 53% within 1
  PASS shift_timing: SS setup +133.0 ps at u_flush_writer.b_replay[8]$_SDFF_PP0_/D over 53664 endpoints,
       17268 of 17268 scan flops on tclk; FF hold +4.4 ps at ...g_entry[22].entry[5]$_DFF_P_/SI
  PASS spares: 109 groups, 1583 cells, 161.2 um2, 1583 tied, 0 used, farthest logic cell 11.9 um from a
       group (limit 12), 0 faults
  PASS synchronizers: 5 pairs, farthest u_cfg_port.u_sync.g_bit[1] at 0.27 um, limit under 5 um
  PASS reset_x: 8_final.v, tri_ready, l2_wr_valid, l2_link_up, cfg_ack and cfg_err known in all 600 gclk
       cycles from 60000 ps
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4317 to 4317
       of 17268 scan flops (25.0% at most, limit 27%, and none may clock 0); at least 16 of 16 chains
       shift end to end on their group's edges, all of them from 4 of 4 start states
  PASS mean_arrival: SS 256.4 ps over 17198 flops (-4.0 from 260.4), FF 161.6 ps over 17198 flops
       (+3.7 from 157.9); within 5 ps

Against pd-14, utilization fell from 54.53% to 52.74% and hold buffers from 7,242 cells (4.74%) to
976 (0.78%), since the repairs after the tree and on global routes now mend only misses and the
chains follow the clock gates. Utilization is inside its band for the first time since release
2.1.

scan_en and the reset pins
==========================

The layout's timer on pd-15 with its own extraction, from ``scan_en`` in capture with the 1.2 GHz
grade's constraints (tclk is the same in both), one corner a session::

  SS  g_append[0].u_append_bank.g_entry[37].u_cg_entry.u_icg/ENA  10127.27  9862.61  264.66 (MET)
  FF  u_replay[2].u_ram.u_macro/wen_in (fakeregfile_128x64)        264.99   326.93   61.93 (MET)

``scan_en`` arrives 8.6 ns after the edge (1.4 ns before the next one), passes the four delay cells
and the BUFx12f in 522 ps at SS and 175 ps at FF, and meets setup by 264.7 ps at SS and hold by
61.9 ps at FF, the hold at a register file's write enable (an estimate) and more at every flop.

From ``rst_n`` through the gclk synchronizer's clear pin and the reset hold to the registers, the
same timer reads 702.1 ps at SS, against the one-period bound (+182.1 ps at 909 ps, +106.1 ps at
833 ps)::

  rst_n (in) -> rebuffer134 -> load_slew5131 -> u_gclk_reset_sync.u_second/QN -> u_gclk_reset_sync.u_bypass
    -> ... -> u_flush_writer.b_replay[8]$_SDFF_PP0_/D       702.1 ps, max_delay 833.0, slack 106.1

The sign-off passed both grades with these paths inside its slack group (signoff-16).

The drop on one bump array
==========================

Both rails share one 50 um array, VDD and VSS on alternate sites, with the block's centre on a VDD
bump (``flow/bumps.tcl``). Seven VDD and eight VSS bumps fall over the block and give 45 VDD and 42
VSS source points. The drop at the measured power, from signoff-16's power variants (estimates,
since the register files count the specification's fixed power):

========  ========  ==========  ==============  ==============
Grade     Mode      Power (mW)  VDD drop        VSS drop
========  ========  ==========  ==============  ==============
1.1 GHz   function  66.05       2.04%           1.71%
1.1 GHz   shift     10.75       0.25%           0.21%
1.2 GHz   function  69.43       2.13%           1.79%
1.2 GHz   shift     10.77       0.26%           0.22%
========  ========  ==========  ==============  ==============

The limit is 2.4% at the measured power (3% at 1.25 times it). The worst VDD point is the register
file ``u_bank[5]``, about 30 um from its nearest VDD bump. The drop is within the limit at both
grades, so the grid was not changed.

Not run
=======

- The register-file what-if (``make report-macro-paths``) and the endpoint report were not run
  on pd-15.
- No drop was run at another phase of the bump array.
- The edge bench runs on the RTL in the project's checks; it was not run on pd-15's netlist.
