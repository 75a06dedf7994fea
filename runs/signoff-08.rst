==================================================
signoff-08: release 1.1 from a clean checkout
==================================================

Release 1.1 was built from commit 82e162f (tag v1.1). A fresh clone with no build folder and
an empty HOME ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``. It synthesized the
frozen RTL, rebuilt release 1.0's layout, patched a copy of the sources, synthesized it,
ran the ECO on release 1.0's final database, the final stage and views, then the whole
sign-off of ``signoff/knysna_bin_eco.toml`` with ``--release``, both power variants
beside it, the project's checks, the shift group check and the hand-off set. It took 53.0
minutes and ended::

  SIGNOFF PASS knysna_bin_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  ECO sign-off: 0 failed

The report records ``"release": true``. The record check compared 22 figures with
``runs/signoff.csv`` and passed. lock had nothing to compare, since the clone stood
outside the folder that holds the locked limits; signoff-07 passed lock on the same
limits. Release 1.0's layout came out as pd-05 (final DEF 3d5eee92), and the ECO's as
eco-01 (final DEF 292f37c0, netlist 3733fb84).

Results
=======

::

  PASS  bench        16 of 16 items passed, 173 s
  PASS  slack        57 of 57 items passed, 356 s
  PASS  frozen       10 of 10 items passed, 380 s
  PASS  gatesim      22 of 22 items passed, 1012 s
  PASS  clocks       18 of 18 items passed, 2488 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       8 of 8 items passed, 154 s
  PASS  record       22 of 22 items passed, 0 s
  power_func_eco   PASS power, ir
  power_shift_eco  PASS power, ir
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4316 to
       4317 of 17267 scan flops (25.0% at most, limit 27%, and none may clock 0); 16 of 16 chains
       shift end to end from 4 of 4 start states
  project checks: 0 failed
  PASS shift_groups: build/eco/src/rtl, 4 start states of u_shift_phase (phase), 1179 clock gates
       (groups 296/295/294/282, 12 held), exactly one group on every edge in order, group 0 first
       after scan_en low
  PASS handoff: 14 files in build/eco/handoff, listed in MANIFEST.rst

Every figure equals signoff-07's: setup +11.7 / +30.1 / +818.6 ps at SS and hold +8.8 /
+8.8 / +13.0 ps at FF in func, capture and shift; static drop 1.49% / 1.89% at 68.95 mW in
function and 0.13% / 0.22% at 10.73 mW in shift; the shift timing check +685.6 ps of
setup and +8.6 ps of hold on every scan flop.

Hand-off set
============

``MANIFEST.rst`` of the run lists these files (size in bytes, first digits of the SHA-256):

==================================  ===========  ============
File                                Bytes        SHA-256
==================================  ===========  ============
knysna_bin.gds                      89,865,354   92fc2539ca18
knysna_bin.lef                      1,762,403    e3adccf28c74
knysna_bin.v                        8,395,043    3733fb8499e6
knysna_bin.spef                     68,379,264   748778fcbb7e
knysna_bin.func.sdc                 243,837      cee8dce32777
knysna_bin.capture.sdc              248,055      32c1555e9a4e
knysna_bin.shift.sdc                4,440,783    e2cef59176a4
knysna_bin_func_SS.lib              1,224,255    aa3e748fa620
knysna_bin_func_FF.lib              1,251,589    74b0a0eb9ce7
knysna_bin_capture_SS.lib           1,316,698    ccbccaef82de
knysna_bin_capture_FF.lib           1,340,244    b54a4fa2171c
knysna_bin_shift_SS.lib             1,041,109    40604d1dbc9d
knysna_bin_shift_FF.lib             1,069,131    620bbce4d8bc
power.csv                           3,992        bd09a0c35f04
==================================  ===========  ============

The functional and capture SDCs equal release 1.0's; the shift SDC and the views differ
where the phase flops replaced the ring flops.

What was not judged
===================

- Shift timing of the scan chains by the sign-off command, which clocks 12 registers in
  shift and no scan flop; the project's shift timing check stands in (``signoff/pending``).
- drc: the deck ran on 60 of the die's 300 windows, and 75,029 markers in 13 rules that
  stock blocks break too were not judged.
- rtl: 96 of 53,788 compare points rest on 20,000 random cycles, not on a proof. The
  equivalence checks compare with ``scan_en`` at 0 only.
- The register file's timing view is typical only, and its power is its Liberty figure plus
  the specification's fixed figure, so paths through it and all power figures are estimates.
- antenna: the kit has no antenna rules. Six mutants survive the bench (``tests/README.rst``).
