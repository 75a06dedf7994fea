=======================================
signoff-03: whole sign-off run on pd-05
=======================================

The whole sign-off command ran on pd-05 (``signoff run signoff/knysna_bin.toml --record``),
built at commit 1f2dd83, with every time-out stretched four times (``patience = 4``). It took
43.5 minutes of wall time and gave the verdict::

  SIGNOFF PASS knysna_bin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote ``runs/signoff.csv`` (18 figures) and compared nothing, as a run with
``--record`` does. The two power variants ran beside it with ``--only power,ir``.

::

  PASS  electrical   19 of 19 items passed, 310 s
  PASS  slack        57 of 57 items passed, 314 s
  PASS  lvs          7 of 7 items passed, 360 s
  PASS  rtl          7 of 7 items passed, 625 s
  PASS  gatesim      22 of 22 items passed, 762 s
  PASS  drc          3 of 3 items passed, 849 s
  PASS  mutants      2 of 2 items passed, 956 s
  PASS  exceptions   3 of 3 items passed, 2599 s
  PASS  clocks       18 of 18 items passed, 2599 s
  PASS  constrained  26 of 26 items passed, 2600 s
  PASS  sdc          34 of 34 items passed, 2600 s
  PASS  goals        2 of 2 items passed, 0 s

Worst slack by mode and corner, from the run's timing reports (ps):

=========  ==========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Setup FF    Hold FF
=========  ==========  ==========  ==========  ==========
func       +11.7       +29.5       +280.9      +8.8
capture    +30.1       +29.5       +461.5      +8.8
shift      +818.6      +43.9       +1164.8     +13.3
=========  ==========  ==========  ==========  ==========

The worst setup path runs from a bank's free-word count to a bin's word register
(``g_append[3].u_append_bank.free_words[2]`` to ``g_bin[51].bin_word[1]``). Paths
through the register files rest on their typical-only timing view and are estimates.

==========================================  =======================  =======================
Figure                                      signoff-02 on pd-02      signoff-03 on pd-05
==========================================  =======================  =======================
Verdict                                     cut short (audit)        SIGNOFF PASS
Electrical, port buffers                    3 ports fail             pass
clocks, sdc, constrained, exceptions        not reached              pass
Setup, func SS                              +28.7 ps                 +11.7 ps
Hold, FF                                    +8.6 ps                  +8.8 ps
gclk port-register skew, func SS            not reached              14.5 ps (limit 45.5)
Coverage, lines / branches                  100% / 99.3%             100% / 99.55%
Mutants, all / control                      26 of 30 / 18 of 20      26 of 30 / 18 of 20
Static drop in function, SS                 1.43% at 68.8 mW         1.89% at 69.0 mW
Static drop in shift, SS                    0.27% at 16.5 mW         0.38% at 16.6 mW
==========================================  =======================  =======================

The shift variant gives 16.6 mW and 0.28% on VDD and 0.38% on VSS over the whole shift run
of the bench, whose window also holds a reset and a functional pass. The function variant
gives 68.95 mW and a static drop of 1.49% on VDD and 1.89% on VSS
(11.9 mV, at ``u_bank[2]``) from 88 VDD and 72 VSS bump points, against 2.4%. The smaller
die has fewer bumps than pd-02's, so the drop rose. It counts each macro at the
specification's fixed power, so both figures are estimates.

What was not judged
===================

- antenna: the kit has no antenna rules. frozen, rebuilt, levels and faults list nothing.
- drc: the deck ran on 60 of the die's 300 windows, and 75,019 markers in 13 rules that
  stock blocks break too were not judged.
- rtl: 96 of 53,788 compare points rest on 20,000 random cycles, not on a proof.
- equiv and rtl compare with ``scan_en`` = 0 and leave out ``scan_out``; the project's
  scan shift simulation covers the chains.
- Six mutants survive (four of all, two in control logic), listed in ``tests/README.rst``.
