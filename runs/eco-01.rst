==========================================================
eco-01: the shift-phase ECO on release 1.0's routed layout
==========================================================

Release 1.0's shift-phase ring had no reset and loaded group 0 only on a tclk edge with
``scan_en`` low (design review, row 25). The ECO replaces it by a two-bit phase count
decoded to four enables (``eco/shift_phase.patch``). ``make eco-final`` copied release
1.0's final database (pd-05, DEF 3d5eee92), ran ``eco/shift_phase.tcl`` on it with 8
threads, then the flow's final stage and views in ``build/eco/pd``. The ECO stage took 28
seconds, the final stage and the six views about two minutes.

The change
==========

The script finds the ring by its flops' names and checks its structure before it edits:
four DFFHQNx1 flops, each QN read by one NOR2 with the inverted scan enable that drives its
group's test enable root, and a NAND2 of ``scan_en`` and bit 3 that loads bit 0. It removes
those nine cells and builds the count on the same nets:

- two DFFHQNx1 flops ``u_shift_phase.phase[0]`` and ``[1]`` on the ring's tclk leaf, named
  as synthesis names them in the ECO's netlist;
- two INVx1 for the true phase bits, an AND3x2 and three AND3x1 that drive the four
  existing enable roots, an AND2x2 for the next bit 0 and an OR2x2 of the group 1 and 2
  enables for the next bit 1.

The leaf buffer ``clkbuf_leaf_2_tclk`` clocked ring bits 1 and 2 alone and was left without
a sink, so it went too. The new cells were placed beside the old bits 0 and 3 by the
detailed placer with every other cell locked, after 31 fill cells there gave way. The rows
were filled again, and only the nets whose pins changed lost their wires and were routed
again, incrementally.

============================================  ============================================
Against release 1.0's final DEF               eco-01
============================================  ============================================
Cells removed                                 10 (4 flops, 4 NOR2, 1 NAND2, 1 leaf buffer)
Cells added                                   10 (2 flops, 2 INVx1, 4 AND3, AND2x2, OR2x2)
Cells moved or resized                        0
Fill cells                                    31 taken out, then the gaps filled again
Nets routed again                             19 (the script), 25 (sign-off's count)
Router violations, overflow, wiring faults    0, 0, 0
============================================  ============================================

The sign-off's frozen check (``signoff/knysna_bin_eco.toml``) compares the final layout with
release 1.0's final DEF: ports, pins, pin order, outline, placement, clock tree and the M8,
V8 and M9 layers are unchanged but for the ten cells that its exception list names.

Figures beside release 1.0
==========================

Slack, power and drop are the sign-off command's (release 1.0: signoff-05; eco-01:
signoff-07), clock figures are ``make report-clocks`` and the rest the project's checks.

======================================  =========================  =========================
Figure                                  release 1.0                eco-01
======================================  =========================  =========================
Setup func, SS / TT / FF (ps)           +11.7 / +196.4 / +280.9    +11.7 / +196.4 / +280.9
Setup capture, SS / TT / FF             +30.1 / +311.0 / +461.5    +30.1 / +311.1 / +461.6
Setup shift, SS / TT / FF               +818.6 / +1044.8 /         +818.6 / +1044.8 /
                                        +1164.8                    +1164.8
Hold func, SS / TT / FF                 +29.5 / +18.5 / +8.8       +29.5 / +18.5 / +8.8
Hold capture, SS / TT / FF              +29.5 / +18.5 / +8.8       +29.5 / +18.5 / +8.8
Hold shift, SS / TT / FF                +43.9 / +26.1 / +13.3      +43.2 / +25.7 / +13.0
Shift chains, setup SS / hold FF        +685.6 / +8.6              +685.6 / +8.6
Clock gate test enables, shift, setup   +1446.4                    +1360.1
SS (layout's timer)
Clock gate test enables, shift, hold    +69.1                      +86.5
FF (layout's timer)
gclk insertion SS, latest / skew        308.3 / 52.0               308.3 / 52.0
gclk insertion FF, latest               187.4                      187.4
tclk flops, latest at SS / FF           17,281, 353.3 / 219.0      17,279, 353.3 / 219.0
Utilization                             52.67%                     52.67%
Hold buffers, share of cell area        2.80%                      2.80%
SLVT share                              0%                         0%
Power in function at SS                 68.95 mW                   68.95 mW
Drop in function, VDD / VSS             1.49% / 1.89%              1.49% / 1.89%
Power in shift at SS                    10.73 mW                   10.73 mW
Drop in shift, VDD / VSS                0.13% / 0.22%              0.13% / 0.22%
======================================  =========================  =========================

In capture the test enables are constant, since ``scan_en`` is 0 there by case analysis,
so no path to them is timed in either release. The test enable setup in shift fell by 86
ps, because the decode gates of groups 1 and 2 now sit beside the count, some 25 um from
the NOR2 gates that drove those enables before, and the decode has three inputs. It still
leaves 1.36 ns of the 2.5 ns period. The hold in
shift moved by 0.3 to 0.7 ps on the reset synchronizers' paths, whose tclk branch lost a
leaf. Power and drop did not move: in function the clock tree takes 5.01 mW, flops 3.71,
logic 3.31 and the macros 56.92, and in shift 1.16, 2.99, 2.63 and 3.95 mW. They are
estimates: each macro counts its typical Liberty power plus the specification's fixed
figure.

The new checks on release 1.0
=============================

The netlist scan shift check now starts the phase registers from every state that they can
hold, raises ``scan_en`` before any tclk edge, and counts the scan flops of each edge. On
release 1.0's final netlist (pd-05) it fails, as it should::

  start ring[3:0]=0000: worst edge 18 clocks 4317 of 17267 scan flops (25.0%), fewest edge 1 clocks 0; ...
  start ring[3:0]=0011: worst edge 1 clocks 8634 of 17267 scan flops (50.0%), fewest edge 21 clocks 4316; ...
  start ring[3:0]=0111: worst edge 1 clocks 12951 of 17267 scan flops (75.0%), fewest edge 21 clocks 4316; ...
  start ring[3:0]=1111: worst edge 1 clocks 17267 of 17267 scan flops (100.0%), fewest edge 21 clocks 4316; ...
  FAIL scan_shift: 4 of 16 start states of u_shift_phase.ring[3:0] pass; tclk edges clock 0 to 17267
  of 17267 scan flops (100.0% at most, limit 27%, and none may clock 0); 16 of 16 chains shift end to
  end from 16 of 16 start states

Only the four one-hot states pass. After one edge with ``scan_en`` low every chain shifts end
to end from every state, which is the set-up rule that release 1.0 relied on. On eco-01 all
four states pass, with 4,316 to 4,317 scan flops (25.0%) on every edge and group 0 first
after the edge with ``scan_en`` low.

The shift group check on the RTL fails on release 1.0's RTL in 12 of 16 ring states (no
gate at all from 0000, two to four groups on every edge from the others) and passes on the
ECO's RTL in all four states of the count. The testbench's shift run fails on release 1.0's
RTL from its start of zeros (no output moves in shift).

What was not judged
===================

- The sign-off's equivalence checks compare with ``scan_en`` at 0, where the count only
  clears, so the decode in shift rests on the netlist scan shift check, the gate
  simulation of the shift run and the shift group check on the RTL.
- The sign-off command times no scan flop in shift on eco-01 either: it clocks 12 registers
  there (ten synchronizer flops and the two phase flops), against 14 on release 1.0 with
  the four ring flops (``signoff/pending``).
- The fill cells that the ECO took out and put back are outside the frozen check's count.
