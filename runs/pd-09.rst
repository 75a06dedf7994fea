===================================================
pd-08 and pd-09: spare cells and the hold padding
===================================================

pd-09 is release 2.0's layout built again from the same netlist (synthesis at 909 ps, sha256
ceade598) against the 1.2 GHz constraints, with 8 pinned threads, with two changes to the flow:
groups of tied spare cells in the base layers (``flow/spares.tcl``), and hold repair in the ECO
stage that mends only the ends under its margin. RTL, testbench, constraints, outline, pins,
macros and their places, grid and layers are release 2.0's. ``make layout-final layout-views``
from the committed scripts gave pd-09 again (final DEF bd0feb83, netlist 181f0b54) in 7.0
minutes, so pd-09 is the layout that ``make`` builds.

The hold padding
================

On pd-07 the router's hold repair in the ECO stage found no hold miss, then padded 1,273 endpoints
that met hold narrowly, as a reserve against coupling and variation, with 1,153 delay cells. That
reserve is for estimated parasitics. The ECO stage times extracted ones and holds its own 2 ps
margin, so the padding bought nothing there but area. The flow's hold repair in the ECO stage now
goes through ``repair_hold_misses``, which the layout hook keeps to the ends under the margin. On
pd-09 the ECO stage added no hold cell::

  eco: delay cells put at 0 hold ends, 0 left to the report

==========================  ================  ================
Hold buffers                pd-07             pd-09
==========================  ================  ================
Cells                       7,333             5,727
Area (um2)                  524.6             414.3
Share of cell area          4.70%             3.68%
==========================  ================  ================

That is 110 um2 less. The tree and global-route stages keep the plain repair, since each has
real misses and works on estimated parasitics. Two trials of the narrower repair there are below.

Spare cells
===========

One group (2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, AO22x1, BUFx4, SDFHx1,
TIELOx1, TIEHIx1, all LVT, 1.341 um2, and an ICGx1 in every second group) stands on each tile of
13 x 9 tiles of 15.07 x 15.48 um with at least 10% of its area in rows that carry logic, at the
nearest place to the tile's centre that is free of taps, macros, halos, soft blockages and the
core's 2 um edge, in two neighbouring rows, with no M1 pin under an M5 strap. Rows under a soft
blockage count as logic rows, since repair puts cells there. 105 groups stand on tiles; 12 tiles
inside the macro columns have none. After global placement, two more groups go beside the
register port's cfg_clk registers, and one each beside the shift-phase count and the gclk reset
synchronizer. All inputs are tied to the group's own TIELO or TIEHI (NAND, AOI and AO inputs
high, the rest low, so the flop's clock is low), and outputs stay open.

The spare-cell check on pd-09 (``make check-spares``)::

  PASS spares: 109 groups, 1583 cells, 161.2 um2, 1583 tied, 0 used, farthest logic cell 11.9 um
  from a group (limit 12), 0 faults
  cfg_clk     88 cells around (33.5, 4.2): spare_02_00b at 1.2 um, spare_02_00a at 2.6 um
  shift_phase   2 cells around (52.1, 16.6): spare_03_01a at 1.9 um, spare_03_01 at 7.7 um
  gclk_reset_sync   7 cells around (71.5, 63.0): spare_04_03a at 1.4 um, spare_04_04 at 8.2 um

Cells: 218 each of INVx2, NAND2xp5 and NOR2xp33, 109 each of AOI22xp5, OAI22xp5, XOR2xp5,
AO22x1, BUFx4, SDFHx1, TIELOx1 and TIEHIx1, and 57 ICGx1. The farthest logic cells (11.3 to
11.9 um) stand at the core's east edge and beside the halos of the batch and replay macros.
``make check-spares-faults`` built two bad copies of pd-09 and the check failed on each::

  moved: FAIL spares: ... 1583 tied, 0 used, ..., 1 faults
    spare_00_00_ao22 stands at 9.396 8.640 R0, listed at 9.288 8.640 R0
  joined: FAIL spares: ... 1582 tied, 0 used, ..., 1 faults
    spare_00_00_inv0/Y is joined to _052318_/Y {port l2_wr_addr[11]} on net l2_wr_addr[11]

The scan stitch, the shift-enable match, the threshold swaps, the floorplan check and the scan
shift check leave the spare prefix out: pd-09 has 17,267 scan flops in 16 chains of 1,079 and
1,080, in four groups of 25.00%. The proof of the placed netlist against the RTL passes with the
spares in it (they drive nothing). The first design of the stage failed in three ways:

- Whole cells kept clear of the M5 straps found no room: the VDD and VSS straps stand 1.35 um
  apart with 0.23 um kept on each, which leaves 1.12 um, and SDFHx1 is 1.35 um wide. Only the
  M1 pins are now kept off the straps, where the router drops its vias.
- With soft blockages counted against a tile, and tiles under 25% free left out, 93 groups
  stood on tiles and the farthest logic cell was 13.9 um away, in the pin strips beside the
  batch macros (94 cells over 11 um). Counting those rows as logic rows gave 12 more groups and
  11.9 um.
- The groups beside the crossing logic were first placed from a scratch placement in the
  floorplan stage. Timing-driven placement then moved the shift-phase count by 24 um and the
  gclk reset synchronizer by 33 um away from their groups, so the groups are now placed after
  global placement, and legalization moves the few cells under them.

Register-file clock advance
===========================

The tree of pd-09 put the twelve register files between +6.7 and +18.5 ps ahead of the flops'
mean at the tree stage (pd-07: -12.6 to +39.1 ps). The clock tree check reads 13 ps on the final
layout (``make check-clock-tree``, release 1.1 8 ps, pd-07 16 ps), and the clock report 10 ps
on the mean of early and late arrivals. The flow's macro step only lifts a late macro one level
up its branch; it was not changed to pull early ones back, for these reasons:

- A macro clocked later needs delay on its own branch. A trial on pd-09's tree put a BUFx4f at
  ``u_bank[0]``'s clock pins: where the buffer lands before legalization it added 67 ps, far
  beyond the 5 to 10 ps wanted (pd-09b below).
- Every ps of advance given up is taken from the register files' 50 ps input hold, which costs
  hold cells at about 140 inputs a macro, and from the read paths, whose 1.2 GHz what-if is the
  thinnest figure of the layout (+13.4 ps).

Reach of a metal-only fix
=========================

A fix made in metal alone adds a gate and up to about 11 um of wire, about 45 ps at SS. The
endpoints of pd-09 at 833 ps with less slack than that (``make report-endpoints
REPORT_THRESHOLD=45``, routed, SS, propagated clocks) need new base layers:

==================  =========  ==========  ==================================================
Class               Endpoints  Worst (ps)  Worst path
==================  =========  ==========  ==================================================
Bank decision loop  53         +25.4       ``free_words[2]`` to ``g_bin[37].bin_word[1]``,
                                           bank 6
Register files      0          -           -
Clock-gate enables  13         +21.2       ``u_reset_hold.holding`` to the pass sequencer's
                                           accept gate
Ports               0          -           -
Other pipeline      161        +18.3       ``u_coarse_walker.walk[53]`` to
                                           ``u_fine_tester.hits[34]``
==================  =========  ==========  ==================================================

At placement (ideal clocks) 59 endpoints stood under +41.7 ps, 32 of them in the bank loop.

Trials that were not taken
==========================

- pd-08 ran the first design of the spare stage with hold repair kept to misses after the tree
  and on global routes as well. After the tree, 186 of the hold fixes took setup slack, and a
  second setup round started from -108.7 ps; hold cells rose from 4,485 (pd-07) to 5,186 at that
  stage. Global routing then overflowed on one gcell edge among clock nets at the die's centre, and the
  run stopped there.
- pd-09b took pd-09's placement with a trim of early macros by clock buffers. The buffers
  could not be found again by name after insertion and the first version stopped; the
  standalone trial above then showed the delay to be far too coarse, and the run was stopped.
- pd-09r took pd-09's tree with the narrower hold repair on global routes too: 322 fewer hold
  cells (5,405, 3.51%) and utilization 53.91%, but setup after the ECO at 833 ps fell from
  +17.4 to +9.9 ps in the layout's timer. Not taken.

Result
======

Sign-off slack is the whole run signoff-11 on pd-09 at each grade (``runs/signoff-11.rst``) and
signoff-09 on pd-07. Power and drop are the sign-off command's power variants, estimates since the
register file counts its typical power plus a fixed figure. Register-file paths are
``make report-macro-paths`` (estimates), the rest the project's checks.

=========================================  ==========================  ==========================
Figure                                     pd-07 (release 2.0)         pd-09
=========================================  ==========================  ==========================
Setup func / capture / shift, SS, 909 ps   +58.6 / +96.7 / +955.7      +101.9 / +101.0 / +910.0
Setup func / capture, TT, 909 ps           +205.5 / +345.4             +210.5 / +360.8
Setup func / capture, FF, 909 ps           +283.0 / +475.0             +270.1 / +487.6
Setup func / capture, SS, 833 ps           +12.6 / +20.7               +27.9 / +25.0
Setup func / capture, TT, 833 ps           +159.5 / +269.4             +172.5 / +284.8
Setup func / capture, FF, 833 ps           +237.0 / +399.0             +232.1 / +411.6
Hold func and capture, SS / TT / FF        +31.3 / +18.7 / +8.5        +12.7 / +9.8 / +3.2
Hold shift, SS / TT / FF (12 registers)    +43.0 / +25.3 / +12.7       +42.1 / +24.6 / +12.3
Shift chains, setup SS / hold FF           +663.6 / +8.5               +731.3 / +3.1
Flow slack after the ECO, 833 ps           +9.9 / +8.5                 +17.4 / +3.1
Hold buffers                               7,333, 524.6 um2, 4.70%     5,727, 414.3 um2, 3.68%
Spare cells                                none                        109 groups, 1,583 cells,
                                                                       161.2 um2
Utilization                                53.68% (14,651 um2)         53.98% (14,735 um2)
gclk insertion / skew at SS                306.3 / 54.2                298.5 / 34.6
Register files ahead of the flops' mean    16 ps                       13 ps
Port-register skew, gclk at SS             9.4                         11.8
SLVT share                                 0.63% (402)                 0.63% (400)
Power in function, 909 / 833 ps (mW)       68.89 / 72.52               69.24 / 72.89
Drop in function, VDD / VSS, 909 ps        1.49% / 1.89%               1.49% / 1.89%
Drop in function, VDD / VSS, 833 ps        1.56% / 1.98%               1.56% / 1.98%
Power in shift, 909 / 833 ps (mW)          10.76 / 10.77               10.91 / 10.91
Drop in shift, VSS, 909 / 833 ps           0.19% / 0.19%               0.22% / 0.23%
Register-file read / write, 833 ps,        +18.4 / +24.2               +13.4 / +59.0
what-if
=========================================  ==========================  ==========================

Slack in ps. The margins that shrank, by their paths:

- Hold at FF in function and capture, +8.5 to +3.2 ps, and on the chains +8.5 to +3.1 ps: the
  scan link from ``g_append[2].u_append_bank.g_entry[23].entry[4]`` to the scan input of
  ``g_entry[47].entry[1]`` in the same bank. The ECO stage no longer pads links that meet hold,
  so they keep what the tree and global-route repairs left with their 5 ps margin on estimated
  wires. Hold at SS fell from +31.3 to +12.7 ps for the same reason, on a link into bank 7.
- Shift setup of the 12 ungated registers, +955.7 to +910.0 ps: ``rst_n`` to the first stage of
  the register port's synchronizer ``u_cfg_port.u_sync.g_bit[1]``, which stands at (72.0, 65.6)
  um, 55 um from its second stage (pd-07: 70 um). The first stage sits near its gclk-side
  source in both layouts, so the wire between the two stages eats into the synchronizer's
  resolution time; the crossing check passes, and the placement of that pair was not
  constrained in either release.
- Port-register skew, 9.4 to 11.8 ps (limits 45.5 and 41.7): ``u_tri_intake.skid[78]``, 11.8 ps
  after the mean of the port registers.
- 833 ps register-file read what-if, +18.4 to +13.4 ps: ``u_bank[6]`` into ``u_mbist.fail[6]``.
  pd-07's worst macro was clocked 38 ps ahead of the flops; pd-09's macros 6.7 to 18.5 ps, so reads
  lose what writes gain (+24.2 to +59.0 ps).
- Power rose by 0.35 mW in function and 0.15 mW in shift, which the runs do not split between
  the spares' leakage and the changed repairs; the drop in shift on VSS rose from 0.19% to
  0.22%, at the gclk root buffer.

Setup at SS improved at both grades: the worst 1.2 GHz function path is now inside, from
``u_reset_hold.holding`` into the pass sequencer's accept clock gate, not at ``tri_valid``.

Not run or not checked: the drop at another bump phase; the power check's activity on the
spares' open outputs (they are tied, so they do not toggle); hold at FF on a chain link made in
metal; where DRC windows would fall on a change.
