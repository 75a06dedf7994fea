=========================================================
trial-03: threshold swaps on release 1.1's routed layout
=========================================================

Before any layout of the 1.2 GHz grade, release 1.1's routed database (eco-01) was timed at SS with
its own parasitics, first against the 1.1 GHz constraints to list every endpoint under +76 ps
(``scripts/report_endpoints.tcl``, threshold 76), then against the 1.2 GHz constraints with the
threshold swaps of ``flow/vt_swap.tcl`` applied in a scratch session. Nothing of it was written back.
The timer is the layout tool's, which read +3.4 ps at 909 ps where sign-off read +11.7 ps.

Endpoints under +76 ps at 909 ps
================================

==================  =========  ==========  ==================================================
Class               Endpoints  Worst (ps)  Worst path
==================  =========  ==========  ==================================================
Bank decision loop  377        +3.4        ``drain_bin[5]`` to ``free_words[6]``, bank 3
Register files      0          -           -
Clock-gate enables  1          +69.0       ``u_hit_crossbar.g_bank[2].addr[3]`` to an entry
                                           gate of bank 2
Ports               2          +37.3       ``tri_data[190]`` to ``u_tri_intake.tri_ready``
Other pipeline      135        +16.9       ``u_coarse_walker.walk[180]`` to
                                           ``u_fine_tester.hits[24]``
==================  =========  ==========  ==================================================

The bank loop holds both halves that the plan names: 72 endpoints from a bank's free-word count to
its bins' word registers (worst +4.1 ps) and the batch-fill decision (``drain_bin``, ``draining``)
into the free-word count and its clock gate (``u_cg_free`` +72.0 ps). Every endpoint of the bank loop
sits in bank 3 or another single bank, so a bank's decision logic is the place to work. The two
worst paths are mostly low-threshold cells, and each carries a hold delay cell (79 ps and 126 ps)
that repair put in at 909 ps while setup had room.

Swaps at 833 ps
===============

At 833 ps the same database read -72.6 ps and -11,141 ps of TNS over 514 endpoints. Four rounds of
swaps, by delay summed over the failing paths, moved 161 regular cells to low threshold and 675 low
threshold cells to SLVT (1.14% of 59,115 cells), after which setup read +0.3 ps and TNS 0, with no
cell moved or resized.

::

  vt_swap test round 1: 514 paths under 0 ps, worst -72.6 ps, 514 cells swapped
  vt_swap test round 2: 82 paths under 0 ps, worst -59.1 ps, 200 cells swapped
  vt_swap test round 3: 21 paths under 0 ps, worst -40.8 ps, 112 cells swapped
  vt_swap test round 4: 3 paths under 0 ps, worst -3.1 ps, 10 cells swapped

So the grade needs swaps on about 1% of the cells and no new synthesis. Hold at FF, the other modes
and sign-off's timer were not run on this scratch state; pd-06 does that on a layout of its own.
