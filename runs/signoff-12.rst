==================================================
signoff-12: release 2.1 from a clean checkout
==================================================

Release 2.1 was built from commit df15018 (tag v2.1). A fresh clone with no build folder and an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``. It synthesized the RTL, built
the layout through the final stage with its spare cells, the views and the SDC of each grade, then
ran the whole sign-off at 1.1 GHz and at 1.2 GHz with ``--release``, each with its two power
variants beside it, the project's checks, the shift group check and the hand-off set. It took
93.5 minutes and ended::

  SIGNOFF PASS knysna_bin: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS knysna_bin_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  sign-off: 0 failed

Both reports record ``"release": true``. The record check compared each grade's 22 figures with
``runs/signoff.csv`` and passed. lock had nothing to compare, since the clone stood outside the
folder that holds the locked limits; signoff-11 passed lock on the same limits. The layout came out
as pd-09 (final DEF bd0feb83, netlist 181f0b54), and every figure of both grades and of the four
power variants equals signoff-11's. Every hand-off file but the GDS and the manifest equals
signoff-11's byte for byte; the GDS carries its write time, and the manifest names the commit.

Results
=======

::

  1.1 GHz (knysna_bin)
  PASS  bench        16 of 16 items passed, 149 s
  PASS  slack        57 of 57 items passed, 362 s
  PASS  gatesim      22 of 22 items passed, 873 s
  PASS  drc          3 of 3 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 1052 s
  PASS  clocks       18 of 18 items passed, 2614 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 138 s
  PASS  record       22 of 22 items passed, 0 s
  1.2 GHz (knysna_bin_1200)
  PASS  bench        16 of 16 items passed, 152 s
  PASS  slack        57 of 57 items passed, 377 s
  PASS  drc          3 of 3 items passed, 844 s
  PASS  gatesim      22 of 22 items passed, 892 s
  PASS  mutants      2 of 2 items passed, 995 s
  PASS  clocks       18 of 18 items passed, 2306 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 137 s
  PASS  record       22 of 22 items passed, 0 s
  power_func        PASS power, ir   power_mw=69.236
  power_shift       PASS power, ir   power_mw=10.907
  power_func_1200   PASS power, ir   power_mw=72.893
  power_shift_1200  PASS power, ir   power_mw=10.913
  PASS clock_tree: insertion 298.5 ps, skew 34.6 ps over 17197 flops and 24 macro pins at SS (SPEF),
         macros 13 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS utilization: 53.98% of the core (14735 of 27294 um2, 67337 cells and macros), target 53% within
         1
  PASS spares: 109 groups, 1583 cells, 161.2 um2, 1583 tied, 0 used, farthest logic cell 11.9 um
         from a group (limit 12), 0 faults
  PASS spares_faults: the spare-cell check failed on all 4 bad layouts
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4316 to
         4317 of 17267 scan flops (25.0% at most, limit 27%, and none may clock 0)
  project checks: 0 failed
  PASS shift_groups: rtl, 4 start states of u_shift_phase (phase), 1179 clock gates (groups
         296/295/294/282, 12 held), exactly one group on every edge in order, group 0 first after scan_en low
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst

The other project checks (SLVT, hold buffers, shift timing, four-state reset) passed with
signoff-11's figures. The hand-off set is in the clone's ``build/handoff/``: GDS, LEF, netlist,
SPEF, the spare list, Liberty of each mode at SS and FF, the SDC of each mode for each grade,
``power.csv`` and ``MANIFEST.rst`` ("Built from commit df15018a37e2").

What was not judged is as in signoff-11: the sign-off timer's shift timing (``signoff/pending``),
DRC outside 60 of 300 windows, 96 RTL compare points on random cycles, equivalence with
``scan_en`` at 0 only, and glitch power.
