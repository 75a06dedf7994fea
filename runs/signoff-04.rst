==============================================
signoff-04: make signoff from a clean checkout
==============================================

``make signoff`` ran on a fresh clone of commit 08f100b with an empty build folder and an
environment of only PATH, HOME (an empty folder), FLOW_HOME, PDK_ROOT and TMPDIR. It rebuilt
the netlist and the layout to the hand-off views, then ran the whole sign-off, both power
variants and the project's checks.

Cause
=====

A first attempt at commit f9e6e75 stopped at the final stage::

  Error: finish.tcl, 41 can't read "::env(PYTHON_EXE)": no such element in array

The GDS merge read PYTHON_EXE unguarded, which the session's shell sets and a clean
environment does not. CI stops at placement, so it never reached the merge. The final stage
now falls back to ``python3``, which has the klayout module on this machine.

Result
======

::

  PASS  lvs          7 of 7 items passed, 385 s
  PASS  drc          3 of 3 items passed, 826 s
  PASS  sdc          34 of 34 items passed, 2615 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS knysna_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- The rebuilt layout equals pd-05: its final DEF and netlist have the same sha256 (3d5eee92...
  and 9469d4dd...), and KLayout's layout comparison finds the GDS identical in cells, layers
  and shapes. The two streams still differ byte for byte, in the same length.
- The record check passed 20 of 20 items against ``runs/signoff.csv`` from signoff-03, and the
  run's line of main figures is the same as signoff-03's to the last digit.
- Power variants: function 68.95 mW, 1.89% of static drop; shift 16.6 mW, 0.38%. Both
  equal signoff-03's, and both are estimates.
- Project checks: all six pass with pd-05's figures (clock tree 308.3 / 52.0 ps, SLVT 0%,
  hold buffers 2.80%, utilization 52.67%, reset check, scan shift 25.0%)::

    project checks: 0 failed
    sign-off: 0 failed

The whole sign-off took about 44 minutes, and the target as a whole 70 minutes of wall time.
