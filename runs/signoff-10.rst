==================================================
signoff-10: release 2.0 from a clean checkout
==================================================

Release 2.0 was built from commit 00282e6 (tag v2.0). A fresh clone with no build folder and an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``. It synthesized the RTL, built
the layout through the final stage, the views and the SDC of each grade, then ran the whole
sign-off at 1.1 GHz and at 1.2 GHz with ``--release``, each with its two power variants beside
it, the project's checks, the shift group check and the hand-off set. It took 107.2 minutes and
ended::

  SIGNOFF PASS knysna_bin: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS knysna_bin_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  sign-off: 0 failed

Both reports record ``"release": true``. The record check compared each grade's 22 figures with
``runs/signoff.csv`` and passed. lock had nothing to compare, since the clone stood outside the
folder that holds the locked limits; signoff-09 passed lock on the same limits. The layout came out
as pd-07 (final DEF b494d8ff, netlist 1126dfeb), and every figure equals signoff-09's. The GDS
hash differs from signoff-09's hand-off, since the stream carries its write time; the sign-off's
GDS checks passed on it.

Results
=======

::

  1.1 GHz (knysna_bin)
  PASS  bench        16 of 16 items passed, 171 s
  PASS  slack        57 of 57 items passed, 452 s
  PASS  gatesim      22 of 22 items passed, 1026 s
  PASS  drc          3 of 3 items passed, 1064 s
  PASS  mutants      2 of 2 items passed, 1185 s
  PASS  clocks       18 of 18 items passed, 3002 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 124 s
  PASS  record       22 of 22 items passed, 0 s
  1.2 GHz (knysna_bin_1200)
  PASS  bench        16 of 16 items passed, 160 s
  PASS  slack        57 of 57 items passed, 430 s
  PASS  gatesim      22 of 22 items passed, 923 s
  PASS  drc          3 of 3 items passed, 915 s
  PASS  mutants      2 of 2 items passed, 1101 s
  PASS  clocks       18 of 18 items passed, 2716 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 157 s
  PASS  record       22 of 22 items passed, 0 s
  power_func        PASS power, ir   power_mw=68.889
  power_shift       PASS power, ir   power_mw=10.764
  power_func_1200   PASS power, ir   power_mw=72.52
  power_shift_1200  PASS power, ir   power_mw=10.765
  PASS clock_tree: insertion 306.3 ps, skew 54.2 ps over 17197 flops and 24 macro pins at SS (SPEF),
         macros 16 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS slvt: 0.63% of cells are SLVT (402 of 63493), limit 28%
  PASS hold_buffers: 4.70% of cell area in 7333 hold buffers, limit under 8%
  PASS utilization: 53.68% of the core (14651 of 27294 um2, 67255 cells and macros), target 53% within
         1
  PASS shift_timing: SS setup +663.6 ps at scan_out[3] over 35873 endpoints, 17267 of 17267 scan flops
         on tclk; FF hold +8.5 ps at g_append[6].u_append_bank.g_entry[13].entry[8]$_DFF_P_/SI over
         35834 endpoints, 17267 of 17267 scan flops on tclk
  PASS reset_x: 8_final.v, tri_ready, l2_wr_valid, l2_link_up, cfg_ack and cfg_err known in all 600 gclk cycles from 60000 ps
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4316 to 4317
         of 17267 scan flops (25.0% at most, limit 27%, and none may clock 0); at least 16 of 16
         chains shift end to end on their group's edges, all of them from 4 of 4 start states
  project checks: 0 failed
  PASS shift_groups: rtl, 4 start states of u_shift_phase (phase), 1179 clock gates (groups
         296/295/294/282, 12 held), exactly one group on every edge in order, group 0 first after
         scan_en low
  PASS handoff: 17 files in build/handoff, listed in MANIFEST.rst

Hand-off set
============

``MANIFEST.rst`` of the run lists these files (size in bytes, first digits of the SHA-256):

===========================  =======  ==========  ============
File                         Grade    Bytes       SHA-256
===========================  =======  ==========  ============
knysna_bin.gds               both     93,811,308  fed8f22a7c2c
knysna_bin.lef               both     1,971,145   ca8c8f37340a
knysna_bin.v                 both     8,728,331   1126dfeb57cd
knysna_bin.spef              both     69,813,726  db676df06d54
knysna_bin.func.sdc          1.1 GHz  231,899     ace0ad1ee66f
knysna_bin.capture.sdc       1.1 GHz  235,283     97fd66d0051f
knysna_bin.shift.sdc         1.1 GHz  4,441,355   1d5eb7d9bca8
knysna_bin_1200.func.sdc     1.2 GHz  231,899     67b9a02fec18
knysna_bin_1200.capture.sdc  1.2 GHz  235,283     7172753cd67d
knysna_bin_1200.shift.sdc    1.2 GHz  4,441,355   1d5eb7d9bca8
knysna_bin_func_SS.lib       both     1,176,876   cc2ff73ca782
knysna_bin_func_FF.lib       both     1,213,002   21e9bd0eb3d9
knysna_bin_capture_SS.lib    both     1,271,266   12c49df15302
knysna_bin_capture_FF.lib    both     1,298,066   9593256ae461
knysna_bin_shift_SS.lib      both     996,128     c8da53dc8e56
knysna_bin_shift_FF.lib      both     1,026,460   e24bf1f799df
power.csv                    both     8,940       29264f5dc2bb
===========================  =======  ==========  ============

The GDS, LEF, netlist, SPEF and the six Liberty views serve both grades; the SDC files and the
power rows are per grade, as the manifest's Grade column says.
