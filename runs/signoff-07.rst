==================================================
signoff-07: whole sign-off of the shift-phase ECO
==================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at commit f3841ce on the layout eco-01
(``runs/eco-01.rst``), which the command found up to date. It ran the whole sign-off of
``signoff/knysna_bin_eco.toml`` with both power variants beside it, the project's checks on
eco-01 and the shift group check on the ECO's RTL, then built the hand-off set. It took 49.6
minutes and ended::

  SIGNOFF PASS knysna_bin_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  ECO sign-off: 0 failed

``--record`` wrote the run's 20 main figures to ``runs/signoff.csv`` under knysna_bin_eco,
beside release 1.0's rows, so record was not compared in this run.

Results
=======

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        16 of 16 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 293 s
  PASS  slack        57 of 57 items passed, 359 s
  PASS  frozen       10 of 10 items passed, 366 s
  PASS  rtl          7 of 7 items passed, 859 s
  PASS  gatesim      22 of 22 items passed, 995 s
  PASS  drc          3 of 3 items passed, 1094 s
  PASS  ir           2 of 2 items passed, 1179 s
  PASS  mutants      2 of 2 items passed, 1189 s
  PASS  clocks       18 of 18 items passed, 2648 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       8 of 8 items passed, 270 s
  power_func_eco   PASS power, ir   power_mw=68.95
  power_shift_eco  PASS power, ir   power_mw=10.725
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4316 to
       4317 of 17267 scan flops (25.0% at most, limit 27%, and none may clock 0); 16 of 16 chains
       shift end to end from 4 of 4 start states
  PASS shift_groups: build/eco/src/rtl, 4 start states of u_shift_phase (phase), 1179 clock gates
       (groups 296/295/294/282, 12 held), exactly one group on every edge in order, group 0 first
       after scan_en low
  project checks: 0 failed
  PASS handoff: 14 files in build/eco/handoff, listed in MANIFEST.rst

The frozen check found no change to ports, pins, pin order, outline, placement, clock tree
or the M8, V8 and M9 layers beyond the ten cells that its exception list names, and the
ECO's goals passed: 10 cells added, 10 removed, none moved or resized, 25 nets routed
again (at most 30). The faults check planted the eight faults of ``eco/faults/``: the bench
failed on six and the shift group check on the two in groups 1 and 3.

Setup is +11.7 / +30.1 / +818.6 ps at SS and hold +8.8 / +8.8 / +13.0 ps at FF in func,
capture and shift; the static drop is 1.49% / 1.89% at 68.95 mW in function and 0.13% /
0.22% at 10.73 mW in shift. The mutants check drew 26 of 30 and 18 of 20 caught; its
survivors are listed in ``tests/README.rst``, two of them in the shift-phase logic and a
clock gate, which the RTL's ports cannot show and the shift group check catches.

What was not judged
===================

- Shift timing of the scan chains by the sign-off command, which clocks 12 registers in
  shift and no scan flop; the project's shift timing check stands in (``signoff/pending``).
- drc: the deck ran on 60 of the die's 300 windows; 75,029 markers in rules that stock
  blocks break too were not judged (75,019 on pd-05).
- rtl: 96 of 53,788 compare points rest on 20,000 random cycles, not on a proof, as in
  release 1.0.
- The equivalence checks compare with ``scan_en`` at 0 only.
- The register file's timing view is typical only, and its power is its Liberty figure plus
  the specification's fixed figure, so paths through it and all power figures are estimates.
