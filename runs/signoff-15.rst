============================================================
signoff-15: the first whole sign-off of the new base layer (pd-12)
============================================================

``make signoff THREADS=8`` on commit 6aea040, with pd-12 already built, started the whole sign-off of
the 1.1 GHz grade (``signoff/knysna_bin.toml``, locked limits, with the cell-power goal) and its two
power variants. The make run was stopped after the grade's first 22 groups had reported, because
they had found the fault below, which needs a new layout; the sign-off process of the grade itself
went on without its make run (see the end). The 1.2 GHz grade, the project's checks and the hand-off
set did not run.

Groups that reported (sign-off 1.6d)::

  PASS  lock, placement, size, design, structure, grid, macros, bench (17 of 17), crossings (12 of 12),
        coverage, equiv (6 of 6), lvs (7 of 7), electrical (19 of 19), parasitics, slack (57 of 57),
        corners, rtl (7 of 7), drc (3 of 3), routing (6 of 6), power (4 of 4), ir (2 of 2)
  FAIL  gatesim      23 of 24 items passed, 1528 s
        fail final/test=shift: fails from seed1, seed2, seed3, ones: ... shift from power-up:
        outputs changed on phases 1011, fewer than 4
  OPEN  mutants      1 of 2 items passed (25 of 30, under the pending row of that commit)
  N/A   rebuilt, frozen, antenna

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
