====
Runs
====

Each run that decided something has a record beside this file. Slack is at SS with the sign-off
constraints unless the record says otherwise; a dash means that the stage reached does not give the
figure.

==========  ==========  ==================  ========  ========  ============  ========  =====  ===================================
Run         Date        Stage reached       WNS (ps)  TNS (ps)  Hold (ps)     Overflow  DRC    Area (um2)
==========  ==========  ==================  ========  ========  ============  ========  =====  ===================================
synth-01    2026-12-20  synthesis           0 (est.)  -         -             -         -      12,000 (8,698 + 3,302 macros)
synth-02    2026-12-20  synthesis           0 (est.)  -         -             -         -      12,063 (8,761 + 3,302 macros)
trial-01    2026-12-20  placement           -78.5     -196      -8 (FF)       -         -      11,092 cells, 48.9% placed
trial-02    2026-12-20  final (old RTL)     -2.3      -6.2      -261 (shift)  0         1,690  51.8% routed
pd-01       2026-12-20  final and views     +16.8     0         +8.2          0         0      14,692 (52.2% of the core)
pd-02       2026-12-20  final and views     +23.2     0         +8.9          0         0      14,524 (51.6% of the core)
pd-03       2026-12-20  final and views     +23.2     0         +8.9          0         0      14,550 (51.7% of the core)
signoff-01  2026-12-20  sign-off (partial)  +16.8     0         +8.2          0         0      pd-01: crossings failed, audit cut
signoff-02  2026-12-20  sign-off (partial)  +28.7     0         +8.6          0         0      pd-02: electrical failed, audit cut
pd-04       2026-12-20  final and views     +10.8     0         +8.9          0         0      14,524 (51.6% of the core, 524 rows)
pd-05       2026-12-20  final and views     +3.4      0         +8.6          0         0      14,376 (52.7% of the core, 516 rows)
signoff-03  2026-12-20  sign-off (whole)    +11.7     0         +8.8          0         0      pd-05: SIGNOFF PASS
signoff-04  2026-12-20  make signoff        +11.7     0         +8.8          0         0      pd-05 rebuilt clean: SIGNOFF PASS
signoff-05  2026-12-20  sign-off (whole)    +11.7     0         +8.8          0         0      pd-05, shift window: SIGNOFF PASS
signoff-06  2026-12-20  release 1.0         +11.7     0         +8.8          0         0      pd-05 clean, --release: PASS
eco-01      2026-12-20  functional ECO      +3.4      0         +8.6          0         0      14,376 (52.7%), 10 cells out, 10 in
eco-trials  2026-12-20  sign-off (partial)  +11.7     0         +8.8          0         0      eco-01: frozen errors, gatesim failed
signoff-07  2026-12-20  sign-off (whole)    +11.7     0         +8.8          0         0      eco-01: SIGNOFF PASS
signoff-08  2026-12-20  release 1.1         +11.7     0         +8.8          0         0      eco-01 clean, --release: PASS
trial-03    2026-12-20  routed (eco-01)     -72.6     -11,141   -             -         -      eco-01 at 833 ps: swaps close it
pd-06       2026-12-21  final and views     +9.9      0         +8.5          0         0      14,651 (53.7%), 833 ps, 396 SLVT
pd-07       2026-12-21  final and views     +9.9      0         +8.5          0         0      14,651 (53.7%), 833 ps, 402 SLVT
signoff-09  2026-12-21  sign-off (whole)    +12.6     0         +8.5          0         0      pd-07: PASS at both (+58.6 at 909)
signoff-10  2026-12-21  release 2.0         +12.6     0         +8.5          0         0      pd-07 clean, --release: PASS at both
pd-08       2026-12-21  global route        -         -         -             1         -      first spare stage: stopped
pd-09       2026-12-21  final and views     +17.4     0         +3.1          0         0      14,735 (53.98%), 109 spare groups
pd-09b      2026-12-21  clock tree          -         -         -             -         -      macro clock trim: stopped
pd-09r      2026-12-21  final and views     +9.9      0         +2.4          0         0      14,715 (53.91%): not taken
signoff-11  2026-12-21  sign-off (whole)    +25.0     0         +3.2          0         0      pd-09: PASS at both (+101.0 at 909)
signoff-12  2026-12-21  release 2.1         +25.0     0         +3.2          0         0      pd-09 clean, --release: PASS at both
eco-02      2026-12-21  metal-only ECO      +21.2     0         +9.9          0         0      pd-09, 16 spares used, 37 nets, 0 cells
signoff-13  2026-12-21  sign-off (whole)    +25.0     0         +3.2          0         0      eco-02: PASS at both (+97.8 at 909)
signoff-14  2026-12-21  release 2.2         +25.0     0         +3.2          0         0      eco-02 clean, --release: PASS at both
power-01    2026-12-21  power of eco-02     -         -         -             -         -      cell power 14.898 / 16.183 mW
pd-10       2026-12-21  final and views     +8.5      0         +5.8          0         0      15,020 (55.03%), 11.423 mW, mean +27
trial-04    2026-12-21  clock tree trials   -         -         -             -         -      table gates moved: 4.7 ps earlier
pd-11       2026-12-21  final and views     +16.5     0         +6.5          0         0      14,833 (54.35%), mean +8.7 ps at SS
pd-12       2026-12-21  final and views     +17.5     0         +7.4          0         0      14,936 (54.72%), 11.385 mW, mean +2.5
signoff-15  2026-12-21  sign-off (partial)  -         -         -             0         0      pd-12: gatesim shift failed
pd-13       2026-12-21  global route        -         -         -             2         -      overflow in bank 3: stopped
pd-13b      2026-12-21  global route        -35.6     -         -             2         -      routability-driven: not taken
pd-13c      2026-12-21  final and views     +9.4      0         +5.8          0         0      14,885 (54.53%), mean +13.9, shift PASS
pd-14       2026-12-21  final and views     +9.5      0         +3.3          0         0      14,885 (54.53%), mean -0.2 / +4.9
trial-05    2026-12-22  final (t1 to t6)    +28.6     0         -             0         0      t6: 52.73%, 980 hold cells
pd-15       2026-12-22  final and views     +17.2     0         +4.4          0         0      14,395 (52.74%), 11.008 mW, mean -4.0
signoff-16  2026-12-22  sign-off (whole)    +24.0     0         +3.4          0         0      pd-15: PASS at both (+100.0 at 909)
signoff-17  2026-12-22  make signoff        +24.0     0         +3.4          0         0      pd-15 clean clone: PASS, 0 failed
==========  ==========  ==================  ========  ========  ============  ========  =====  ===================================

Sign-off runs are recorded as signoff-NN; their verdicts by check are in the records. eco-01 is the
shift-phase ECO of release 1.1 on pd-05's final database, signoff-07 its sign-off and signoff-08 the
release run of 1.1, all at commits of release 1.1 (tag v1.1). trial-03 timed eco-01 at 833 ps with
threshold swaps in a scratch session. pd-06 and pd-07 are the layouts of release 2.0, built against
833 ps, and share one record (``pd-06.rst``); pd-07 is the layout that ``make`` builds, signed off at
both grades by signoff-09 and released by signoff-10 (release 2.0). pd-08, pd-09 and the trials
pd-09b and pd-09r of release 2.1 share one record (``pd-09.rst``); pd-09, with spare cells, is the
layout that ``make`` builds, signed off at both grades by signoff-11 and released by signoff-12
(release 2.1). pd-04 and pd-05 share one
record (``pd-05.rst``). Slack in the pd and trial rows is the layout tool's own figure after the ECO
(trial-03: before the swaps), at 833 ps from pd-06 on, and in the signoff rows the sign-off
command's, at 833 ps with the 909 ps figure where the row has both. ``signoff.csv`` held the main
figures of signoff-11 (knysna_bin and knysna_bin_1200) and of signoff-13 (knysna_bin_eco and
knysna_bin_1200_eco), written by the sign-off command's ``--record``. eco-02 is release 2.2's
metal-only change on pd-09's final database (``eco-02.rst``; its slack is the layout tool's
worst over the endpoints that the change loads or creates, at 833 ps, and its hold the worst
of those at FF, with the table in ``eco-02.paths.csv``), signoff-13 its whole sign-off at
both grades, and signoff-14 the release run of 2.2 at commit 6a1a53a (tag v2.2). The hold column of the signoff rows is the sign-off command's; in shift it times no
scan flop, and the project's shift timing check gives +3.1 ps there on pd-09.

power-01 measured release 2.2's cell power at both grades with the main configurations' settings,
split it by kind and unit and sized the measures of release 3.0 (``power-01.rst``). pd-10, pd-11 and
pd-12 are the first layouts of the sources with the table gates and the held queue data; pd-10 has its
own record, and pd-11 and pd-12 share ``pd-11.rst``. signoff-15 is the part of pd-12's whole sign-off
that reported before the fault that it found was mended; pd-13, pd-13b, pd-13c and pd-14, with the table
gates open in shift, share ``pd-13.rst`` (pd-13b's slack is at placement); pd-14 is pd-13c with the ECO
stage's trim of the mean arrival. trial-04 holds the clock tree trials between
pd-10 and pd-11. Their slack and hold are the layout tool's figures after the ECO stage at 833 ps, and
their area column gives the utilization check's cell area with the macros and the cell power at
1.1 GHz where it was measured.

trial-05 holds the trial layouts t1 to t6 that timed ``scan_en``, cut the hold cells and bounded the
reset's assertion, each in a build folder of its own (its slack is t6's; its record gives no hold
figure). pd-15 is the layout of commit 8be2fbd's sources with the reset and STATUS
mends, ``scan_en`` timed and the drop from one shared bump array, and signoff-16 its whole sign-off
at both grades (``pd-15.rst``, ``signoff-16.rst``); signoff-17 repeated it from a clean clone at
commit 2dcb19c with 0 failed steps and the same figures (``signoff-17.rst``). From signoff-16 on, ``signoff.csv`` holds
signoff-16's figures under knysna_bin and knysna_bin_1200, with ``cell_power_mw`` added, and
signoff-13's under the change's names; the hold column of signoff-16 is the sign-off command's, and
the project's shift timing check gives +4.4 ps on pd-15.
