============================================================
signoff-15: the first whole sign-off of the new base layer (pd-12)
============================================================

``make signoff THREADS=8`` on commit 6aea040, with pd-12 already built, started the whole sign-off of
the 1.1 GHz grade (``signoff/knysna_bin.toml``, locked limits, with the cell-power goal) and its two
power variants. Once the grade's groups had found the fault below, which needs a new layout, the make
run and the power variants were stopped; the grade's own sign-off ran on to its verdict in 96
minutes. The 1.2 GHz grade, the project's checks and the hand-off set did not run.

Its verdict (sign-off 1.6d)::

  PASS  lock, placement, size, design, structure, grid, macros, bench (17 of 17), crossings (12 of 12),
        coverage, equiv (6 of 6), lvs (7 of 7), electrical (19 of 19), parasitics, slack (57 of 57),
        corners, rtl (7 of 7), drc (3 of 3), routing (6 of 6), power (4 of 4), ir (2 of 2),
        exceptions (3 of 3), clocks (18 of 18), constrained (26 of 26), sdc (34 of 34),
        goals (5 of 5), faults (13 of 13)
  FAIL  gatesim      23 of 24 items passed, 1528 s
        fail final/test=shift: fails from seed1, seed2, seed3, ones: ... shift from power-up:
        outputs changed on phases 1011, fewer than 4
  FAIL  record       19 of 22 items passed
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cell_power_mw
        fail excepted_endpoints: 37138, recorded as 37094 (within 0.02)
        fail power_mw: 44.309, recorded as 41.857 (within 0.837)
  OPEN  mutants      1 of 2 items passed (25 of 30, under the pending row of that commit)
  SIGNOFF FAIL knysna_bin (not signed off): 27 passed; failed: gatesim, record; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels

The record check compares with release 2.1's recorded figures, and the power figure now covers the
workload window alone; a ``--record`` run of the release's layout rewrites them. The cell-power goal
passed at 11.385 mW against 12.663 mW, and the five planted faults of the saturation flag, now on
``rtl/``, were caught with the rest.

The fault
=========

In the final netlist's shift run no scan output changed on one phase of four. The project's scan shift
check on pd-12 (``make check-scan-shift``) then found 12 of the 16 chains unshifted from every start
state, with 1,645 to 1,720 of 17,268 scan flops clocked by each tclk edge::

  FAIL scan_shift: 0 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 1645 to 1720
       of 17268 scan flops (10.0% at most, limit 27%, and none may clock 0)

The RTL's shift group check had passed, because in the RTL every bin and entry gate sits in the same
group as its table gate. After placement the flow gives each gate that clocks scan flops the shift
enable of the group that balances the groups and spreads them over the die (``flow/scan.tcl``), so the
bin and entry gates below one table gate landed in all four groups while the table gate kept its own:
a gate below it opened only on the edges of its new group, and the table gate above it only on those
of another. The table gates now take ``scan_en`` as their test enable and stay open in shift, so the
gates below them pick the group, as every other gate does; the flow leaves gates on ``scan_en`` out of
its groups, and the shift group check lists them apart (commit of this record). In the layout that
follows, pd-13, the scan shift check and the final netlist's shift run are to show the fix.
