=================================================================
signoff-05: shift power over loaded chains, and a whole sign-off
=================================================================

The layout is pd-05, unchanged. The testbench's shift run was rebuilt so that the shift
power variant measures shifting alone, and the whole sign-off ran again on the new bench
with the frozen outline among the limits (die area 28,022 to 28,025 um2). The whole run
(``signoff run signoff/knysna_bin.toml --record``, commit 56a1768) took 49.4 minutes and
gave::

  SIGNOFF PASS knysna_bin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared

Both power variants ran beside it with ``--only power,ir`` and passed. A first whole run on
commit 300478e was stopped after 20 minutes, with every check so far passing, once the
shift power window showed that the bench did not shift (below); its bench, gatesim,
mutants and power no longer applied.

Shift power window
==================

signoff-03 took shift activity from the whole shift run: 600 tclk edges, which move each
chain by 150 of its 1,080 flops, then a capture, a reset and a functional pass, all in
one window (16.6 mW). The run now shifts 4,400 edges, which fills the longest chain, then
4,400 more between ``FIGURE shift_window_start_ns`` (11,069 ns) and
``FIGURE shift_window_end_ns`` (22,069 ns). The power variant takes those as ``from_ns``
and ``to_ns``. The eleven runs of the bench take 23 to 30 s together, within the 40 s
budget.

The first run with the window gave 5.78 mW, with 0.10 mW in the flops. Its activity file
showed ``scan_out`` constant through the window. The shift-phase ring has no reset and
loads group 0 only on a tclk edge with ``scan_en`` low, and the run raised ``scan_en``
before tclk's first edge. The netlist's ring therefore kept its random start value, and
from zeros no group shifted. The run now gives two tclk edges with ``scan_en`` low
first, as the netlist scan shift check does with four. In the second run every
``scan_out`` toggles at about 50 M transitions/s (100 MHz shifts of random data). The
design review lists the ring's missing reset, and the integration notes give the tester
the rule.

======================  ======================  ======================  ======================
Figure (SS)             signoff-03, whole run   signoff-05, first       signoff-05
======================  ======================  ======================  ======================
Shift power             16.61 mW                5.78 mW                 10.73 mW
Clock tree              2.07 mW                 1.17 mW                 1.17 mW
Flops                   1.21 mW                 0.10 mW                 2.99 mW
Logic                   1.63 mW                 0.57 mW                 2.63 mW
Macros                  11.70 mW                3.95 mW                 3.95 mW
Drop VDD / VSS          0.28% / 0.38%           0.11% / 0.19%           0.13% / 0.22%
======================  ======================  ======================  ======================

Function gives 68.95 mW (5.01 mW clock tree, 3.71 mW flops, 3.31 mW logic, 56.92 mW
macros) and 1.49% on VDD and 1.89% on VSS, as in signoff-03. Shift therefore draws less
than function: the cells take 6.8 mW in shift against 12.0 mW in function, since each
group shifts at 100 MHz and the register files are idle. The worse rail leaves 0.51
points of the 2.4% limit in function and 2.18 in shift. The macro figures hold each
register file's typical Liberty power plus the specification's fixed figure (2 mW in
function, 0.2 mW in shift), so all power and drop figures are estimates.

Timing
======

Slack is the same as in signoff-03, since the layout is the same:

=========  ==========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Setup FF    Hold FF
=========  ==========  ==========  ==========  ==========
func       +11.7       +29.5       +280.9      +8.8
capture    +30.1       +29.5       +461.5      +8.8
shift      +818.6      +43.9       +1164.8     +13.3
=========  ==========  ==========  ==========  ==========

A reading of the shift figures found that the sign-off timer clocks only 14 registers in
shift (``clocks``: ``tree/shift | 14 clock pins``). Every clock gate's functional enable
is constant 0 in shift, and the timer then holds the gate's output at 0 although the
test enable toggles. A session of the open timer on the sign-off's own database showed
it::

  ENA sim=0  SE sim=X  GCLK sim=0 clocks=none
  g_append[6].u_append_bank.g_entry[23].entry[10]$_DFF_P_/CLK sim=0 clocks=none

So the shift column above covers the synchronizers and the ring, and none of the scan
chains. The project's check ``make check-shift-timing`` times shift with the layout's
timer, one corner a session, and fails unless every flop of the chain list is on tclk:

::

  PASS shift_timing: SS setup +685.6 ps at scan_out[10] over 35875 endpoints, 17267 of 17267
  scan flops on tclk; FF hold +8.6 ps at g_append[6].u_append_bank.g_entry[23].entry[10]$_DFF_P_/SI
  over 35836 endpoints, 17267 of 17267 scan flops on tclk

It failed as intended with a 500 ps tclk (setup -1314.4 ps), with a chain list that names
an unknown flop, and without the SPEF. The item stands in ``signoff/pending`` as a tool
item, and the check stands in for sign-off's shift timing. Chain hold is also timed by
sign-off in capture, where every group takes the same edge (+8.8 ps at FF).

What was not judged
===================

- antenna: the kit has no antenna rules. frozen, rebuilt, levels and faults list nothing.
- drc: the deck ran on 60 of the die's 300 windows, and 75,019 markers in 13 rules that
  stock blocks break too were not judged.
- rtl: 96 of 53,788 compare points rest on 20,000 random cycles, not on a proof.
- Shift timing of the scan chains by the sign-off command (above).
- Six mutants survive (four of all, two in control logic), listed in ``tests/README.rst``.
