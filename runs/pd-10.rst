==============================================================
pd-10: the first layout with the table gates and the held queue data
==============================================================

pd-10 is the first layout of the sources with release 2.2's flag in the RTL and measures M1 and M2 of
power-01 (commit dbe885f): four clock gates per bank above the bin and entry gates, and the queue's
entries and head register loaded from a bus that moves only on a push. The flow was release 2.1's,
without the synchronizer constraint. ``make views`` built it in 10.3 minutes on 8 threads. It was run
to measure the measures, and it is not the layout of a release.

Before the layout, the locked testbench passed (17 of 17 runs, the saturation run among them), the
shift group check passed with 1,212 clock gates (groups 304, 303, 302 and 291, 12 held), the
synthesized netlist was proved equal to the RTL, and the mutants ran (see Mutants below).

Power
=====

``signoff run signoff/knysna_bin.toml --only power`` and the same for ``knysna_bin_1200.toml``, with
the workload window, and ``scripts/power_breakdown.py`` on each run:

=================  ===========  =======  ======  ===========  =======  ======
mW                 1.1 GHz                       1.2 GHz
-----------------  ----------------------------  ----------------------------
Kind               Release 2.2  pd-10    Change  Release 2.2  pd-10    Change
=================  ===========  =======  ======  ===========  =======  ======
Clock buffers      5.101        3.303    -1.798  5.556        3.586    -1.970
Clock gates        0.990        0.639    -0.352  1.079        0.693    -0.386
Flip-flops         4.672        3.819    -0.852  5.067        4.143    -0.924
Logic              4.135        3.662    -0.473  4.481        3.968    -0.513
**Cell power**     14.898       11.423   -23.3%  16.183       12.390   -23.4%
=================  ===========  =======  ======  ===========  =======  ======

The banks fell from 9.36 to 5.68 mW at 1.1 GHz. The clock tree and the gates give 2.15 mW (M1,
estimated at 1.5 to 2.5 mW) and the flops and logic 1.32 mW (M2, estimated at 0.9 to 1.1 mW; the new-
entry bus's wires switch less too). Hold buffers rose from 0.367 to 0.623 mW.

What failed
===========

``make checks`` in part, on the final layout::

  PASS clock_tree: insertion 328.4 ps, skew 40.3 ps over 17198 flops and 24 macro pins at SS (SPEF),
       macros 16 ps ahead of the flops' mean; limits 350 and 80 ps
  FAIL utilization: 55.03% of the core (15020 of 27294 um2, 71886 cells and macros), target 53% within 1
  PASS hold_buffers: 6.06% of cell area in 9641 hold buffers, limit under 8%
  PASS slvt: 0.56% of cells are SLVT (383 of 68124), limit 28%
  FAIL mean_arrival: SS 287.4 ps over 17198 flops (+27.0 from 260.4), FF 174.6 ps over 17198 flops
       (+16.7 from 157.9); within 5 ps; off at SS and FF
  FAIL synchronizers: u_cfg_port.u_sync.g_bit[1] 62.1 um apart; 5 pairs, limit under 5 um

The synchronizer miss was expected, since pd-10's flow had no constraint yet. The other two come from
the tree:

- The tree came 29 ps later (the tree builder's latency 295.7 to 323.2 ps against pd-09's 266.6 to
  291.4) with 403 buffers against 301 and 37.6 mm of wire against 34.3. The path to an entry flop has
  as many cells as pd-09's, but two of them are clock gates: three buffers after the multiplexer, the
  table gate (37.2 ps), a leaf buffer (28.1 ps) and the entry gate (22.9 ps), 248 ps in all against
  226 ps. The builder balances every branch to the latest, so every flop came later.
- Hold buffers almost doubled (9,641 against 5,727), mostly on scan links into the queue entries
  (2,011 against 1,248) and the bins (746 against 125), and on logic inputs. The repair after the tree
  met 2,658 hold ends against 1,684 in pd-09.
- The placer had put each table gate by its enable logic, 20 to 44 um from the middle of the 34 gates
  that it clocks.

Fix for the next layout: the flow moves a clock gate that clocks only gates to the middle of them
before the tree is built (``flow/cts.tcl``), and the synchronizer constraint joins the placement. The
tree trials behind that choice are in trial-04.

Mutants
=======

``signoff run signoff/knysna_bin.toml --only mutants`` on commit dbe885f, with the locked testbench:
25 of 30 caught over all modules (bar 26) and the control draw passed. The draw moved with the edit and
brought in survivor 18, the gclk multiplexer's test select stuck at 1 at its AND-OR, which changes an
output only while tclk toggles in function mode, which no run does. It is listed in
``signoff/pending`` with its better test. The others are the kinds that ``tests/README.rst`` argues:
an entry gate's test enable and a group compare bit, seen only in shift on the netlist and caught by
the shift group check; the BIST write address at reset and a bin's word after its drain, replaced
before use; the fine tester's skid flag at reset; a batch macro's read enable stuck high. No mutant
was drawn in the table gates' enables or the held queue data.
