==================================================
signoff-06: release 1.0 from a clean checkout
==================================================

Release 1.0 was built from commit 27d8b7b. A fresh clone with no build folder and an empty
HOME ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``, which rebuilt the netlist and
the layout, ran the whole sign-off with ``--release``, both power variants beside it, the
project's checks and the hand-off set. It took 56.6 minutes and ended::

  SIGNOFF PASS knysna_bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  sign-off: 0 failed

The report records ``"release": true``. The record check compared 22 figures with
``runs/signoff.csv`` and passed. lock had nothing to compare, since the clone stood outside
the folder that holds the locked limits; signoff-05 passed lock on the same limits. The
layout is pd-05 again: the final DEF and netlist have the same hashes (3d5eee92 and
9469d4dd).

Results
=======

::

  PASS  slack        57 of 57 items passed, 430 s
  PASS  gatesim      22 of 22 items passed, 1085 s
  PASS  ir           2 of 2 items passed, 1253 s
  PASS  clocks       18 of 18 items passed, 3007 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  power_func   PASS power, ir   power_mw=68.95
  power_shift  PASS power, ir   power_mw=10.73
  PASS shift_timing: SS setup +685.6 ps at scan_out[10] ...; FF hold +8.6 ps at
       g_append[6].u_append_bank.g_entry[23].entry[10]$_DFF_P_/SI ..., 17267 of 17267 scan flops on tclk
  PASS scan_shift: 16 of 16 chains shift end to end; the worst tclk edge clocks 4317 of 17267
       scan flops (25.0%), limit 27%
  project checks: 0 failed
  PASS handoff: 14 files in build/handoff, listed in MANIFEST.rst

Every figure equals signoff-05's: setup +11.7 / +30.1 / +818.6 ps at SS and hold +8.8 /
+8.8 / +13.3 ps at FF in func, capture and shift; static drop 1.49% / 1.89% at 68.95 mW in
function and 0.13% / 0.22% at 10.73 mW in shift. The sign-off's shift figures cover only
the ungated registers; the shift timing check above covers the chains.

Hand-off set
============

``MANIFEST.rst`` of the run lists these files (size in bytes, first digits of the SHA-256):

==================================  ===========  ============
File                                Bytes        SHA-256
==================================  ===========  ============
knysna_bin.gds                      89,863,158   1411e108013c
knysna_bin.lef                      1,762,312    c07bf2eba9c1
knysna_bin.v                        8,394,948    9469d4dd8d1c
knysna_bin.spef                     68,395,409   41cac0cf51fb
knysna_bin.func.sdc                 243,837      cee8dce32777
knysna_bin.capture.sdc              248,055      32c1555e9a4e
knysna_bin.shift.sdc                4,440,901    7cd967c61dc7
knysna_bin_func_SS.lib              1,224,204    405d039d2118
knysna_bin_func_FF.lib              1,251,714    5a31d2709a88
knysna_bin_capture_SS.lib           1,316,678    ba785d6d07c4
knysna_bin_capture_FF.lib           1,340,264    38625ad4d88c
knysna_bin_shift_SS.lib             1,041,109    35656a623195
knysna_bin_shift_FF.lib             1,069,120    4b86548bd7ad
power.csv                           3,832        2608f9c96bdb
==================================  ===========  ============

The GDS differs from earlier builds only in its timestamps. The abstract holds 530 signal
pins on M4 and M5, VDD on 32 and VSS on 33 straps on M9, and obstructions on M1 to M9.
The SDCs hold only SDC commands, with no source line or helper procedure.

What was not judged
===================

- Shift timing of the scan chains by the sign-off command, which clocks none of them in
  shift; the project's shift timing check stands in (``signoff/pending``).
- drc: the deck ran on 60 of the die's 300 windows, and 75,019 markers in 13 rules that
  stock blocks break too were not judged.
- rtl: 96 of 53,788 compare points rest on 20,000 random cycles, not on a proof.
- The register file's timing view is typical only, and its power is its Liberty figure plus
  the specification's fixed figure, so paths through it and all power figures are estimates.
- antenna: the kit has no antenna rules. Six mutants survive (``tests/README.rst``).
