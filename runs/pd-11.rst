=======================================================================
pd-11 and pd-12: synchronizers side by side, table gates moved, root multiplexer
=======================================================================

Both layouts build the same sources as pd-10 (the table gates and the held queue data) with the flow of
this commit in two steps. ``make views`` took about 10 minutes for each on 8 threads.

- pd-11 adds the synchronizer constraint (``flow/synchronizers.tcl``), which fixes both stages of each
  of the five synchronizers side by side after the timing-driven placement, and the move of every
  clock gate that clocks only gates to the middle of them before the tree (trial-04).
- pd-12 adds the SLVT flavour of the gclk multiplexer after the tree (``flow/cts.tcl``), because pd-11
  still came late at SS. Its placement and tree are pd-11's.

Project checks
==============

``make check-clock-tree check-utilization check-hold-buffers check-slvt check-mean-arrival
check-synchronizers`` on each final layout:

========================  ================  ================  ================
Check                     pd-10             pd-11             pd-12
========================  ================  ================  ================
gclk insertion / skew SS  328.4 / 40.3 ps   308.4 / 46.3 ps   302.8 / 47.7 ps
Mean arrival SS / FF      +27.0 / +16.7 ps  +8.7 / +3.9 ps    **+2.5 / +1.5 ps**
Synchronizers, farthest   62.1 um (no       0.27 um           0.27 um
                          constraint)
Utilization               55.03%            54.35%            **54.72%**
Hold buffers              6.06% (9,641)     4.35% (6,955)     4.32% (6,992)
SLVT                      0.56%             0.42%             0.17%
Setup at 833 ps, flow's   +8.5 ps           +16.5 ps          +17.5 ps
own figure after the ECO
Hold, flow's own figure   +5.8 ps           +6.5 ps           +7.4 ps
========================  ================  ================  ================

The mean arrival passes on pd-12::

  PASS mean_arrival: SS 262.9 ps over 17198 flops (+2.5 from 260.4), FF 159.4 ps over 17198 flops
       (+1.5 from 157.9); within 5 ps

The multiplexer gave 6.2 ps at SS, as its trial had said (6.3 ps), and 2.4 ps at FF. The root buffer and
the port buffer in SLVT would have given 4.9 and 3.8 ps more at SS in the trial, and all three 15.0 ps,
which would have put the flops about 6 ps early. The register files stand 22 ps ahead of the flops'
mean, within the plan's 40 ps.

Utilization
===========

Utilization is over its band on every layout of the table gates. Cell area by kind on the final
netlists (LEF sizes, macros left out):

=================  =============  =============  ======
Kind (um2)         pd-09          pd-12          Change
=================  =============  =============  ======
Clock buffers      90.8 (322)     114.5 (406)    +23.7
Clock gates        460.8 (1,179)  476.1 (1,212)  +15.3
Flip-flops         6,316.6        6,317.6        +1.0
Hold buffers       414.3 (5,727)  495.3 (6,992)  +81.0
Repair buffers     327.0 (3,948)  451.4 (4,742)  +124.4
Other logic        3,406.8        3,362.5        -44.3
Scan enable tree   77.1           77.1           0
Spares             161.2          161.2          0
**Total**          11,254.5       11,455.8       +201.3
=================  =============  =============  ======

The table gates and the tree below them take 39 um2, as estimated. The rest is repair: hold buffers on
the scan links and logic between branches of the two-level tree, and buffers of the setup repair,
which in pd-12 also kept fewer SLVT cells (115 against 400) than pd-09. The band's top is 14,739 um2 of
the core, so pd-12 is 197 um2 over. The power recovery's own trial on pd-09 freed 1.2 um2 (power-01),
so it will not cover this. This is open for the next layout.

Table gate enables
==================

Every new gate enable with its setup slack at 833 ps at SS, from ``scripts/report_endpoints.tcl``
(``REPORT_THRESHOLD=1000``) on pd-12's placed database (placement parasitics, ideal clocks) and on its
final database (extracted, propagated clocks, where a table gate is clocked earlier than the
gates below it). ``runs/pd-12.gate_enables.csv`` lists the 32, written from those two listings with
grep and awk:

=================  ===================  ===================
Stage              Worst                Best
=================  ===================  ===================
placed (pd-12)     +269.9 ps (bank 2)   +443.7 ps
final (pd-12)      +83.4 ps (bank 6)    +229.1 ps
=================  ===================  ===================

The worst path of each starts at the domain reset (``u_reset_hold.holding``), which the clock gate
wrapper ORs into every enable. None is under +45 ps, so no gate was dropped. No gate was moved or
merged, and the bin and entry gates keep their enables.
