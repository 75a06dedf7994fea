=====================================================
pd-06 and pd-07: one layout for both speed grades
=====================================================

Both layouts take release 1.1's netlist (synthesis at 909 ps, sha256 ceade598, the same netlist
as release 1.1's) through the whole flow against the 1.2 GHz constraints (``func_1200.sdc``,
``capture_1200.sdc``, ``shift.sdc``), with 8 pinned threads. The flow is the release 1.1 flow with
three changes: all three threshold flavours are read, ``flow/vt_swap.tcl`` swaps thresholds ahead
of each setup repair after placement, after the clock tree, after global routing and in the ECO
stage, and the scan stitch matches each clock gate's test enable to its group by the logic values
of the two-bit phase count. pd-06 took eight minutes from floorplan to GDS. pd-07 is pd-06 from
its routed database on, with one more swap pass in the ECO stage for the register-file paths.
``make layout-final layout-views`` from a clean build folder then gave pd-07 again (final DEF
b494d8ff, netlist 1126dfeb) in 6 minutes 18 seconds, synthesis included.

Cause
=====

trial-03 listed 515 endpoints under +76 ps at 909 ps on release 1.1's layout, 377 of them in a
bank's decision loop, and showed that swaps on about 1% of the cells close 833 ps in the layout's
timer. Two hold delay cells (79 and 126 ps) sat on the two worst paths, put there at 909 ps while
setup had room. So the layout was built again against 833 ps rather than patched, so that hold
repair sees the tighter setup, with the swaps as a flow step.

Placement
=========

Before the swaps the placed design (ideal clocks, placement parasitics, SS) had 19 endpoints
under 0 at 833 ps, the worst at -106.5 ps from the coarse walker into the fine tester. Four rounds
of swaps took the placed slack to +21.0 ps with TNS 0, within 5% of the period, before the
clock tree was built::

  vt_swap place round 1: 97 paths under 20 ps, worst -116.1 ps, 200 cells swapped
  vt_swap place round 2: 24 paths under 20 ps, worst -89.3 ps, 200 cells swapped
  vt_swap place round 3: 7 paths under 20 ps, worst -4.4 ps, 89 cells swapped
  vt_swap place round 4: 2 paths under 20 ps, worst 7.2 ps, 23 cells swapped
  vt_swap place: 231 cells to LVT, 281 to SLVT; SLVT share 0.50% (281 of 55972 cells), cap 27%

Endpoints under +41.7 ps (5% of 833) after the swaps, from ``make report-endpoints
REPORT_STAGE=4_placed``:

==================  =========  ==========  ==================================================
Class               Endpoints  Worst (ps)  Worst path
==================  =========  ==========  ==================================================
Bank decision loop  51         +21.0       ``head[1]`` to ``head_entry[10]``, bank 2
Register files      24         +21.5       ``holds_entry`` of bank 7 to ``u_replay[1]``'s
                                           read address
Clock-gate enables  0          -           -
Ports               0          -           -
Other pipeline      17         +22.6       ``u_coarse_walker.walk[157]`` to
                                           ``u_fine_tester.hits[32]``
==================  =========  ==========  ==================================================

The placement of each bank's decision logic was left to the timing-driven placer, since the loop
closed by swaps alone. Global routing had no overflow at any stage.

Where the SLVT share went
=========================

==========================  =============  ==============  ==============
Step                        To LVT         To SLVT         SLVT after it
==========================  =============  ==============  ==============
Placement                   231            281             281 (0.50%)
Clock tree                  36             348             629 (1.12%)
Repairs after the tree      -              -306            323
Global route                49             162             485 (0.80%)
Repairs on global routes    -              -89             396
ECO stage                   0              0               396 (0.64%)
Register-file pass (pd-07)  3              6               402 (0.63%)
==========================  =============  ==============  ==============

The setup repair after the tree and again on global routes resizes cells for slack and area
together, and it handed 306 and 89 SLVT cells back to low threshold where their slack allowed
(``tools/README.rst`` quotes its summary line). Every SLVT cell is combinational, none drives a
register file input, and no flop or clock cell changed flavour by the swaps.

The register-file pass
======================

On pd-06, ``make report-macro-paths`` found the read path from ``u_replay[1]``'s data to
``u_mbist.fail[9]`` at +103.5 ps with the derated view but -14.0 ps with the what-if, the macro's
delays slowed by 1.490 (the kit's SS-to-TT ratio of ``SDFHx1``'s clock-to-output, averaged over
its tables) on top of the 10% derate and its setup checks by 1.490. pd-07's ECO stage sets that
what-if, swaps until its paths meet, and takes the derate back::

  vt_swap register_file round 1: 1 paths under 0 ps, worst -14.1 ps, 9 cells swapped
  vt_swap register_file: 3 cells to LVT, 6 to SLVT; SLVT share 0.64% (402 of 62340 cells)

=============================  ================  ================  ================
Worst register-file path (ps)  eco-01            pd-06             pd-07
=============================  ================  ================  ================
Read, 833 ps, derated          +103.7            +103.5            +135.9
Read, 833 ps, what-if          -13.8             -14.0             +18.4
Write, 833 ps, derated         +0.0              +48.7             +48.7
Write, 833 ps, what-if         -24.5             +24.2             +24.2
Read / write, 909 ps, what-if  +62.2 / +51.5     +62.0 / +100.2    +94.4 / +100.2
=============================  ================  ================  ================

These are estimates on the typical-only view.

Result
======

Sign-off slack is ``signoff run --only slack,electrical`` on pd-06 at each grade and the whole run
signoff-09 on pd-07. The project's checks ran on each final database. Power and drop are the sign-off
command's power variants (eco-01: signoff-07; pd-07: signoff-09, the 833 ps figure from
``power_func_1200``), estimates since the register file counts its typical power plus a fixed
figure. Slack at TT and FF by mode is in ``runs/signoff-09.rst``.

=========================================  ==========================  ======================  ======================
Figure                                     eco-01 (release 1.1)        pd-06                   pd-07
=========================================  ==========================  ======================  ======================
Setup func / capture / shift, SS, 909 ps   +11.7 / +30.1 / +818.6      +58.6 / +96.7 / +955.7  +58.6 / +96.7 / +955.7
Setup func / capture / shift, SS, 833 ps   -72.6 (layout timer, func)  +12.6 / +20.7 / +955.7  +12.6 / +20.7 / +955.7
Hold func / capture / shift, FF            +8.8 / +8.8 / +13.0         +8.5 / +8.5 / +12.7     +8.5 / +8.5 / +12.7
Flow slack after the ECO, setup / hold     +3.4 / +8.6 (909 ps)        +9.9 / +8.5 (833 ps)    +9.9 / +8.5 (833 ps)
Shift chains, setup SS / hold FF           +685.6 / +8.6               +663.6 / +8.5           +663.6 / +8.5
SLVT share                                 0%                          0.62% (396)             0.63% (402)
Hold buffers, share of cell area           2.80% (4,321)               4.70% (7,333)           4.70% (7,333)
gclk insertion / skew at SS                308.3 / 52.0                306.3 / 54.2            306.3 / 54.2
Register files ahead of the flops' mean    8 ps                        16 ps                   16 ps
Utilization (cell area, um2)               52.67% (14,376)             53.68% (14,651)         53.68% (14,651)
Router violations, overflow                0, 0                        0, 0                    0, 0
Power in function at SS, 909 ps (mW)       68.95                       -                       68.89
Drop in function at 909 ps, VDD / VSS      1.49% / 1.89%               -                       1.49% / 1.89%
Power in function at SS, 833 ps (mW)       -                           -                       72.52
Drop in function at 833 ps, VDD / VSS      -                           -                       1.56% / 1.98%
Power in shift at SS (mW), drop VDD / VSS  10.73, 0.13% / 0.22%        -                       10.76, 0.13% / 0.19%
=========================================  ==========================  ======================  ======================

At 833 ps the tightest setup of pd-06 in sign-off is the ``tri_valid`` input into the intake's
head clock gate (+12.6 ps), and the bank loop no longer binds: the layout tool's worst internal
path on pd-07 runs from ``u_tri_intake.head[141]`` to ``u_coarse_walker.first[229]`` (+9.9 ps).

Cell area grew by 275 um2, 76% of the 360 um2 that the utilization check leaves. All of it is
hold repair and sizing: the hold buffers rose from 4,321 to 7,333, because the faster cells on the
critical cones shorten their short paths too and because the layout tool pads endpoints that meet
hold narrowly (1,153 delay cells in the ECO stage with no hold miss left). The swaps took no area.

The register files sit 16 ps ahead of the flops' mean against release 1.1's 8 ps. The flow's
macro clock step leaves a lead between 5 and 40 ps, and the twelve macros came out between -12.6
and +39.1 ps. A larger lead helps the reads and costs the writes; both stay positive in the
what-if.

Failed attempts
===============

Two stage runs of pd-06 stopped before it finished, and one check failed on its placed layout:

- The first placement stopped in the scan stitch: ``clock gate test enable _025292_ depends on
  shift-phase bits {0 1}, not one``. The stitch still matched groups by release 1.0's one-hot ring,
  where each enable read one ring bit; each enable of the count decodes both bits. It now matches
  them by the timer's logic values with the count held at each of its four states.
- The first routing stage stopped at fill (``DPL-0050 No fillers found for SLVTN``), because the
  rows were to be filled with regular and low threshold cells only; SLVT cells need SLVT fill
  beside them, and the fill takes all three flavours again.
- The floorplan check on the placed layout could not run (``STA-2141``, no Liberty read), since
  the new group match needs the cells' functions; it now reads the slow libraries and passes.

Not run on pd-06: the whole sign-off, the power and drop runs, and the netlist simulations. pd-07
is the layout of signoff-09, where they all pass (``runs/signoff-09.rst``).
