=====================================================
eco-trials: the ECO's failed and partial runs
=====================================================

Before signoff-07, the ECO's layout and sign-off configuration were tried with ``--only``
groups of ``signoff/knysna_bin_eco.toml``. Each run below failed or was partial, and
each decided a change.

The frozen check
================

Three runs of ``--only frozen`` on the first ECO layouts:

- The start database was release 1.0's ``.odb``, which the sign-off's OpenROAD cannot read::

    ERROR frozen  error run: openroad exited with 1: Error: incompatible database schema
    revision 0.139 > 0.129

  The frozen table now starts from release 1.0's final DEF (``build/eco/pd/0_base.def``).
- The ECO named a new cell and a new net ``eco_phase_next_0``, which the sign-off's
  netlist reader refused::

    ERROR frozen  error run: yosys exited with 1: ... Cannot add cell `\eco_phase_next_0'
    because a signal with the same name was already created

  The flops' data nets became ``eco_phase_d0`` and ``eco_phase_d1``.
- With that fixed, the check failed as expected on the ECO's own changes, and showed one
  more::

    FAIL frozen  7 of 9 items passed
      fail placement: 9 changes: _057835_ (removed), _057839_ (removed), ... and 4 more
      fail clock_tree: 7 changes: clkbuf_leaf_2_tclk (removed), u_shift_phase.phase[0]$_SDFF_PP0_
      (added), ...

  ``clkbuf_leaf_2_tclk`` had clocked only ring bits 1 and 2 and was left without a sink.
  The ECO now removes that buffer and its net, and the table lists the ten changed cells
  with a reason. The first version of that step removed every clock net with a single
  terminal, which took pre-existing sinkless leaves and, before the new flops were
  connected, the leaf of the phase flops; the ECO stage then stopped (exit 2). It now
  looks only at the ring's own clock nets, after the new cells are connected.

Logic, layout, timing and decks
===============================

``--only logic,layout,timing,decks,goals`` on eco-01 (48 minutes)::

  SIGNOFF FAIL knysna_bin_eco (not signed off): 22 passed; failed: goals

Every check passed; goals failed only on the bench figures, which that run did not
measure (``this run measured no figure bench_triangles_per_kcycle``). The ECO's own goals
passed there: 10 cells added, 10 removed, none moved or resized, 25 nets routed again.
The run also showed that the sign-off timer still clocks no scan flop in shift: 12
registers, the ten synchronizer flops and the two phase flops (``signoff/pending``).

Function
========

``--only design,bench,coverage,mutants,gatesim,faults`` with the first version of the
testbench patch::

  FAIL  gatesim  21 of 22 items passed
    fail final/test=shift: fails from seed1, seed2, seed3, ones: ... shift from power-up:
    scan_out[0] changed on phases 1001
  PASS  mutants  26 of 30 caught, 18 of 20 caught
  PASS  faults   6 of 6 items passed

The shift run set ``test_mode`` and ``scan_en`` and read the outputs in the same time step,
before the final netlist's ``scan_out`` gates had settled, so the change that ``test_mode``
itself makes was counted on the first tclk edge. The RTL and the synthesized netlist tie
``scan_out`` low, so they passed. The bench now reads the starting outputs an eighth of a
tclk period later. A probe of the 1,179 clock gate latches at the first two edges found
none that differed from its enable, so their random start state was not a cause. With
the fix, the final netlist passes from all ones and random starts 1 to 6, release 1.0's
final netlist still fails, and signoff-07 passed gatesim 22 of 22.
