===============================
Knysna-BIN design review
===============================

The plan was reviewed before any design work, from the requirements and the plan
alone, and the specification was reviewed the same way after it changed the append
bank. The plan of the 1.2 GHz speed grade had a review of its own. Each row gives
the failing case, its severity, what was done, and the testbench run, model, script
or run record that covers it. Runs are named by their plusargs (``+test=NAME``), and
the protocol models are described in the protocol models note.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A replay half with an absolute pointer, an overflow bit and a 3-bit batch
       count wrapped after 8 batches, and the descriptor said 0.
     - serious
     - Regions of 2^R records per bin; the half holds a 15-bit batch count, which is
       also the list index, and a 17-bit primitive count.
     - ``workload`` (bins with more than 8 batches, descriptors checked), ``overflow``
       (region sizes)
   * - 2
     - A bank stopped its input only on a full flush queue, so two fourth appends on
       consecutive cycles could find no slot and lose four indices.
     - moderate
     - The bank lowers its registered ready while free words could run out; every
       decided flush already owns its queue entry.
     - ``collisions`` with credits withheld, ``workload`` (every bin filling on one
       layer); bank pipeline model
   * - 3
     - The drain waited only for empty queues, so the descriptor of a one-triangle pass
       read the replay word on the edge of its own write-back and said 0 batches.
     - moderate
     - Descriptors wait until no flush is left anywhere and read through the flush
       pipeline and its bypass.
     - ``collisions`` (one-triangle pass); bank pipeline model
   * - 4
     - Both rails on one 50 um checkerboard gave about 4.9% of drop against 2.4%.
     - serious
     - Both rails share one 50 um array as the requirement states, VDD and VSS
       alternating, with the block's centre on a VDD bump (7 VDD and 8 VSS bumps over
       the block). The M8 and M9 meshes stand at the densest that the wide-metal rule
       allows, and the drop is measured on the routed design, not scaled from power
       density. Releases 1.0 to 2.2 read 50 um as each rail's pitch, which gave each
       rail about twice the bumps.
     - IR estimate on the placed design; sign-off ir in func and shift at both grades on
       pd-15 (signoff-16: worst 2.13% on VDD in function at 1.2 GHz, an estimate)
   * - 5
     - Sizing the outline from synthesis alone left out scan and routing growth.
     - moderate
     - 53% is of the routed design; the outline is fixed at RTL freeze, estimated
       until then with a growth factor of 1.3.
     - utilization script on the routed design
   * - 6
     - A batch dropped for region overflow kept its credit, and 32 drops deadlocked
       the block before its descriptors.
     - serious
     - A dropped batch returns its credit in the cycle that drops it.
     - ``overflow`` (one-record regions, more than 32 drops, pass completes);
       credit link model
   * - 7
     - Credits granted during the reset synchronizer's last edges were lost, leaving
       29 to 31 credits for good.
     - serious
     - ``l2_link_up`` rises one cycle after the gclk domain leaves reset; the L2
       grants only while it is high.
     - ``resets`` (release at several gclk phases, L2 model checks its own count);
       credit link model
   * - 8
     - START during BIST, or both start bits, let the pass and the march test drive
       the same macros.
     - moderate
     - One busy flag; such a start starts nothing and sets ERR_START.
     - ``registers``
   * - 9
     - A clock gate enabled only by the write strobe kept a register's value through
       a synchronous reset.
     - moderate
     - The gate's functional enable is the enable or the domain reset.
     - ``resets`` (reset values without an access); four-state reset simulation
   * - 10
     - A gclk reset inside the acknowledge window of a START write cleared the setup,
       and the write was applied again after the reset.
     - moderate
     - The cfg side sees the gclk reset and ends the transfer with ``cfg_err``; after
       its reset the gclk side waits for the request to be low.
     - ``resets`` (rst_n in the acknowledge window of START_PASS)
   * - 11
     - The drop depends on where the bump array falls on the block.
     - moderate
     - The block is placed with its centre on a VDD bump (integration notes).
     - sign-off ir with sources placed by that rule

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A gclk reset shorter than a cfg_clk period was never seen by the cfg side,
       which then waited for an acknowledge that the reset had lost.
     - serious
     - The gclk domain reset is held for at least 32 gclk cycles, so the cfg side's
       synchronizer always sees it.
     - ``resets`` (one-cycle rst_n pulse during a transfer)
   * - 13
     - Bins (0,0) and (1,0) share replay word 0; back-to-back flushes read the word
       while the first writes its half, and the bypass compared bins only.
     - serious
     - The bypass compares macro and word and forwards the whole word; the macro
       model returns unknown data on a same-word read and write.
     - ``collisions`` (two bins of one word on consecutive cycles); bank pipeline
       model
   * - 14
     - Every bin of the target filling on the same layer needs 432 waiting batches;
       short queues cut throughput to about 600 triangles per 1,000 cycles.
     - serious
     - Full batches stay in their macro word and queue there; the bin takes a free
       word, so 56 batches a bank can wait.
     - ``workload`` (repeated full-screen layers of 2x2 triangles)
   * - 15
     - The bin number behind list and descriptor addresses was undefined for
       targets narrower than 32 bins.
     - moderate
     - The bin number is 32*fy + fx for every target.
     - ``random`` (1920x1080 target)
   * - 16
     - A setup write during a pass had no defined effect.
     - moderate
     - A setup write while busy changes nothing, sets ERR_SETUP and ends with
       ``cfg_err``.
     - ``registers`` (setup write during a drain)

Review of the specification
===========================

The specification replaced the planned read-on-fourth-append bank with a word table
and a free list, and settled several open points. It was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - With a credit gap, bin 0's write-back and bin 1's read of the same replay
       word fall on one edge, after bin 0 has left stage 8; with three flushes in a
       row the third needs the second's word, not the first's.
     - serious
     - The bypass compares against stage 8 and the word written on the read's own
       edge, the youngest match first.
     - ``collisions`` (credit gaps between the two bins of a word); bank pipeline
       model
   * - 18
     - A request raised during the 32-cycle gclk reset hold was high when the gclk
       side left reset, so it waited for the request to fall and the master waited
       for an acknowledge.
     - serious
     - The cfg side keeps its request to the gclk side low while it sees the gclk
       reset, and serves the request once afterwards.
     - ``resets`` (a write raised inside the 32-cycle hold on an idle port, and the
       access in the first cycle after ``rst_n`` in mid-traffic)
   * - 19
     - Slivers on even rows fill banks 0 to 3 first; round-robin then returns words to
       banks 4 to 7 only every eighth cycle, and a layer takes about 200 cycles
       instead of 144.
     - moderate
     - Banks short of free words are granted first.
     - ``workload`` (sliver layer, ``FIGURE sliver_layer_cycles``)
   * - 20
     - START_PASS with a zero-size target had no descriptor to end the pass, so BUSY
       never fell.
     - moderate
     - Such a pass ends after its drain.
     - ``registers`` (start with width 0)
   * - 21
     - The stated latency of t + 9 could not be reached, since the flush read cannot
       share the slot-3 write's edge.
     - minor
     - The specification gives about ten cycles and the measured figure.
     - ``latency``
   * - 22
     - 131,072 appends to one bin wrapped its batch count and lost the overflow mark.
     - minor
     - Both counts saturate; a pass is limited to 65,536 primitives.
     - not tested: the run would take too long for the bench's time budget
   * - 23
     - A W1C write and a hardware set of the same bit in one cycle had no outcome.
     - minor
     - The set wins.
     - ``registers``
   * - 24
     - After ``cfg_rst_n`` a request still held by the master is taken again, and a
       START_PASS that had acted returns ``cfg_err`` with ERR_START.
     - minor
     - None: the interface description states this outcome, since the master that
       was reset cannot know whether its write acted.
     - ``resets``

Found in the shift power analysis
=================================

A reading of the shift run on the final netlist found one more case. The
architecture is unchanged, since the specification already states the ring's rule.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The shift-phase ring has no reset and loads group 0 only on a tclk edge with
       ``scan_en`` low. A tester that raises ``scan_en`` before any tclk edge after
       power-up shifts with the ring's random start value: all four groups on one
       edge (100% of the scan flops instead of 25%), or none.
     - moderate
     - Release 1.1, by a functional ECO, and in the RTL itself from release 2.0 on:
       the ring became a two-bit count decoded to four enables, so every state of its
       flops enables exactly one group, and an edge with ``scan_en`` low still selects
       group 0 first (specification, RTL freeze). Release 1.0 relied on the test
       set-up alone.
     - ``shift`` (``scan_en`` raised before any tclk edge, one group an edge seen at
       the outputs), netlist scan shift check (every start state of the phase
       flops, which fails on release 1.0's netlist), planted faults in the phase
       logic and the clock gate

Review of the 1.2 GHz speed grade
=================================

Release 2.0 adds the 1.2 GHz grade on one layout of release 1.1's RTL. Its plan was
reviewed against the requirements, release 1.1's run records, constraints, flow
scripts and the kit's Liberty, looking for budgets that fail. The plan was fixed for
each row below, and no target was eased. The same review found the drop at the
faster clock, the port-register skew limit at 833 ps, the scan modes and the gclk
reset hold against a cfg_clk period sound, and found that one layout can serve both
grades, since 833 ps is tighter at every port and crossing and hold does not change.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 833 ps release 1.1's worst path, a bank's free-word count into a bin's
       word register, reads about -64 ps. It forms a loop with the batch-fill
       decision into the clock-gate enable of that count, and release 1.1 leaves 28 ps
       of skew and 42 ps of insertion headroom, so useful skew cannot close it and
       skew lent to one half is taken from the other.
     - moderate
     - Every endpoint under +76 ps at 909 ps is listed by class first. Skew is used
       only within the headroom, and the loop is closed by threshold swaps and the
       placement of the bank's decision logic.
     - endpoints by class at 909 ps on release 1.1's layout (trial-03) and at 833 ps
       on the placed layout (pd-06 record, ``make report-endpoints``);
       ``make check-clock-tree`` on pd-07 (signoff-09)
   * - S2
     - Register-file paths rest on a typical-only view: a read takes about 240 ps with
       the derate and the inputs need 50 ps of setup, and neither moves with swaps or
       sizing. The kit's scan flop is 1.48 times slower at SS than at TT, so a macro
       path that passes at 833 ps may hide a miss of some 80 ps.
     - moderate
     - Macro paths are reported apart, as estimates, with a what-if that slows the
       macro's delays and checks by the kit's SS-to-TT ratio for a scan flop (1.490),
       and the ECO stage swaps their cones until the what-if meets too. The register
       files came out 16 ps ahead of their flops (8 ps in release 1.1), which helps
       the reads and costs the writes.
     - ``make report-macro-paths`` on pd-06 and pd-07 (pd-06 record, signoff-09
       record); the estimate note of the specification (Speed grade 1.2 GHz)
   * - S3
     - An SLVT scan flop's clock-to-output at FF is about 9 ps shorter than an RVT
       one's, more than the 8.6 to 8.8 ps of hold margin inside the block, and in
       shift the chains' hold is timed only by the project's own check. Hold delay in
       front of a macro input costs about twice as much setup at SS.
     - serious
     - Only combinational cells are swapped. Flops, clock gates, clock cells, hold
       delay cells, held cells and drivers of macro inputs keep their flavour.
     - sign-off hold at FF in func and capture at both grades (signoff-09);
       ``make check-shift-timing`` on pd-07
   * - S4
     - The routed design fills 52.67% of a fixed core, and the utilization check
       allows 53% within one point: about 360 um2, 3.3% of the cell area. Doubled hold
       buffers alone would take most of it, and synthesis at a tighter clock grows
       the area.
     - serious
     - Swaps go first, since they keep footprints. Sizing, hold buffers and skew
       buffers share the 360 um2, and synthesis stays at 909 ps.
     - ``make check-utilization`` on pd-06 and pd-07 (pd-06 record)
   * - S5
     - The flow kept SLVT out of every repair and the clock tree, so SLVT could enter
       only at synthesis, whose worst paths (L2 outputs charged with the clock tree's
       delay) are not the layout's (a bank's fan-out to 504 word-register inputs).
     - serious
     - A script swaps thresholds from the layout's own slack after placement, after
       the clock tree, after global routing and in the routed ECO stage, under a
       count of the 28% share.
     - SLVT share after each swap step (``vt_swap`` lines of the layout logs, quoted
       in the pd-06 record); ``make check-slvt`` on pd-07 (signoff-09)

Review of the spare cells
=========================

Release 2.1 is release 2.0 with spare cells in the base layers. The plan's spare-cell
section was reviewed against the requirements, release 2.0's run records, flow
scripts, scan stitch and checks, the clock gate wrapper, the sign-off command's help
and the kit's LEF and Liberty. The plan was fixed for each row below, and no target
was eased. The same review found that a group takes 1.341 um2, that 93 tiles lie
clear of the macros and halos, that tiles fitted to the core with halo groups moved
to the halo's edge keep every logic cell within about 11 um of a group, that the
timer reads a tied flop clock as a constant with no unconstrained endpoint, and that
one used spare flop keeps each tclk edge at 25.0% of the scan flops.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare SDFHx1 placed before global placement is taken by the scan stitch as a
       chain flop, which stops on it because its clock is a tie and not behind a clock
       gate. Added after the stitch, it shows in the floorplan check as a scan flop in
       no chain and off the scan-enable tree, and the scan shift check stops on it.
     - serious
     - Cells with the spare prefix stay out of the stitch, the shift-enable match, the
       floorplan check and the scan shift check while they are tied. A used spare flop
       is listed in the chain file.
     - placement of pd-09 (17,267 scan flops, 16 chains of 1,079 and 1,080);
       ``make check-floorplan`` and ``make check-scan-shift`` on pd-09; the spare-cell
       check
   * - M2
     - Tied spares raise no structure finding, since that check judges the design's
       ports, so an allow entry for the prefix matches nothing and fails sign-off. In a
       metal-only change the frozen check compares cell type and place, so a frozen
       exception for spares matches nothing either. A spare check that fails on any
       connection but ties would fail the planned change itself.
     - serious
     - The sign-off tables carry no spare entry. The spare-cell check passes a tied
       spare or one named on the change's list of used spares.
     - sign-off of both grades on pd-09 (signoff-11); the spare-cell check failing on a
       moved spare and on a spare joined to a logic net (``make check-spares-faults``)
   * - M3
     - Every register sits behind a clock gate with its own enable, only 13 of 1,179
       gates are always on, and the register port's side has none. A spare flop on the
       nearest gclk leaf would load only with its neighbour's enable, and one beside
       the register port would make a gclk to cfg_clk crossing with no synchronizer.
     - serious
     - An ICGx1 in every second group and in the four groups beside the clock-crossing
       logic. A used spare flop is clocked through a spare ICG from the ungated tree of
       its own domain, with its test enable on the shift enable of the group that it
       joins, and the clock tree, crossing, shift timing and scan shift checks run again.
     - the procedure in the integration notes (Metal-only changes); release 2.2's
       change (eco-02), whose flag is clocked through a spare ICG from a gclk leaf with
       its test enable on group 3's shift enable, and its checks and whole sign-off at
       both grades (signoff-13)
   * - M4
     - At 833 ps the layout of release 2.0 has +12.6 ps at SS and 92 placed endpoints
       under 41.7 ps, most in the bank decision loop. An RVT NAND2xp5 takes 27 to 41 ps
       at SS before an 11 um detour, and a metal-only fix cannot swap, size or buffer,
       so no such fix on those paths closes at 1.2 GHz.
     - serious
     - Spares are LVT. A fix is budgeted at about 45 ps, and the layout record lists
       the endpoints at 833 ps under that by class, as paths that need new base layers.
     - the pd-09 record (227 endpoints under +45 ps on pd-09); the integration notes
   * - M5
     - The chains hold 1,080 or 1,079 flops. A used spare stitched into its nearest
       chain makes 1,081 against 1,079 and breaks the one-flop balance that the
       floorplan check holds.
     - moderate
     - A used spare flop joins the nearest chain of its shift group that is not the
       group's longest.
     - the procedure in the integration notes; the floorplan check of release 2.2's
       change (group 3's four chains held 1,079 flops each, and chain 15 now 1,080, so
       every group holds 4,317)

Review of the saturation flag
=============================

Release 2.2 adds STATUS bit 7 SATURATED as a metal-only change on release 2.1's routed
layout. The plan's section for it was reviewed against the requirements, the whole plan
and release 2.1 as landed (RTL, interface, integration notes and the pd-09 record),
looking for what breaks in operation, at the limits, at mode changes and against the
budgets. The plan was fixed for each row below, and no target was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare clock gate's enable was planned as the set, clear and reset terms
       alone. In shift those terms carry shifted data, and the W1C term is 1 in about
       one state of 2,048, so over a 4,320-edge load the flag's gate opens on about 1.6
       edges of other groups and doubles one bit of its chain. The scan shift check would
       see X on the enable from the first edge. Equivalence, which holds scan_en at 0,
       and the sign-off timer, whose shift view is a tool item, would not see it.
     - high
     - The enable is (set or clear or reset) and not scan_en, as the clock gate wrapper
       builds it.
     - the change's script, whose AO22 takes the inverted scan enable into both terms;
       the scan shift check on the changed netlist from every start state of the phase
       count (``make eco-checks``); the shift group check on the patched RTL
   * - E2
     - The floorplan and scan check and the scan shift check dropped every ``spare_``
       flop, used or not. With the used flop in the chain file both fail on a flop that
       is not a scan flop, and without it both find its chain one flop longer than
       listed.
     - medium
     - The project's checks, which build nothing, take the change's list of used spares
       and count a used spare flop as a scan flop of its chain.
     - both checks passing on the changed layout with the list, and failing on it with
       the flag's flop left out of the chain file (``make check-scan-used-faults``)
   * - E3
     - Planted faults with one saturation condition missing, or with the sum compared at
       131,070, cannot be caught. The primitive count is at most four times the batch
       count, so a sum of 131,071 or more needs 32,767 batches, when the batch condition
       already sets the flag.
     - medium
     - The set term is the batch count's all-ones condition alone. The faults set the
       flag at 32,766 batches and on a descriptor read, and a bin runs to exactly 32,767
       batches and one batch further.
     - the testbench's saturation run; the five planted faults of the patched RTL in
       the sign-off's faults check (5 of 5 caught in signoff-13)
   * - E4
     - The spare-cell check skipped every spare on the used list, so a used NOR2 with an
       input left open passed, and the planned failing demonstration could not succeed.
     - medium
     - The check holds every input of a used spare to a logic net or its own group's tie
       cell.
     - ``make check-spares-used-faults`` on the changed layout: a list naming a logic
       cell, and a used input left open, on another group's tie cell or on an unused
       spare's output, each failing
   * - E5
     - The [frozen] table started from the final database, which the sign-off cannot
       read (schema 0.139 against 0.129), as release 1.1's change found.
     - low
     - The frozen table starts from release 2.1's final DEF.
     - the sign-off's frozen check of both grades on the changed layout (signoff-13,
       12 of 12 items, 0 changes outside the flag's spare clock gate and flop)

Review of the power recovery
============================

Release 3.0 is a new base layer that is to draw 15% less cell power at both grades. The
plan's section for it was reviewed against the requirements, the whole plan, release 2.2 as
landed (the clock gate wrapper, append banks, fine tester and flush writer, the interface and
integration notes, the records trial-01, pd-09, eco-02 and signoff-13, the sign-off
configurations) and the sign-off command's help, looking for what breaks in operation, at the
limits and mode changes, and against the budgets. The plan was fixed for each row, and no
target was eased. A row's cover names the run or check that covers it on this commit; rows
whose cover is still to come say so.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A target of 10% of ``power_mw`` over the whole run falls mostly on the register
       files' typical-only view, which charges every clock edge (32.9 of 41.86 mW), and
       splitting their clock gate by port would meet it with no real saving. The whole
       run also counts reset, set-up and the drain.
     - high
     - The target is on cell power (``power_mw`` less ``macro_power_mw``) over the
       workload window in both grades' main configurations, 15% under release 2.2 measured
       first with the same settings. The register files and any macro gate split are
       reported apart as estimates, and a macro gate keeps its test enable at 0.
     - power-01 (release 2.2: 14.898 and 16.183 mW); pd-10 (11.423 and 12.390 mW); the
       cell-power goals of both grades' configurations (pd-15: 11.008 and 11.941 mW in
       signoff-16); no macro gate was split
   * - P2
     - Gating by true enables puts the flush writer's grant (``flush_take``) on clock-gate
       enables across the die, which failed by 78.5 ps at 909 ps in trial-01, and moving
       gates toward the root clocks them earlier still.
     - high
     - Registers whose true enable holds the grant or the bank decision keep their gates.
       Every new or moved gate enable is listed with its slack at 833 ps at SS from a
       placed trial, and one under +45 ps is dropped.
     - power-01 (the bank control and free-word gates kept); the table gates' enables come
       from registers (``clear``, ``hit_valid``, ``draining``), and all 32 have +83.4 ps or more
       at 833 ps on pd-12's routed database (``runs/pd-12.gate_enables.csv``)
   * - P3
     - With the testbench locked, a power enable held open changes no output and its
       mutant survives, and the score is at its bar. The saturation run's preload depends
       on the pass clear.
     - high
     - Mutants run with the locked testbench after each RTL change and before its layout.
       A survivor that changes an output is listed as pending with its better test; one
       that changes no output is shown equivalent or argued. No measure is withdrawn and
       no draw changed for a mutant. The pass clear stays as it is.
     - the mutant runs on commits dbe885f (25 of 30, before the table gates stayed open in
       shift) and 65ca485 (27 of 30 and 18 of 20, two scan-mode survivors set aside); the
       gclk multiplexer's survivor is a bench gap with its better test in ``tests/README.rst``;
       the pass clear unchanged; the saturation run passes
   * - P4
     - Utilization stands 0.02 points under the top of its band, and operand isolation of
       the lanes' edge bits costs 84 to 202 um2 and is itself a gate on the edge-equation
       fan-out.
     - medium
     - No operand isolation on the lanes or the edge fan-out. Each measure has an area
       estimate, and a recovery-and-repair trial on pd-09 measures what downsizing frees.
     - power-01; the utilization check (pd-10 55.03% and pd-11 54.35%, both over the band;
       pd-15 52.74% in signoff-16)
   * - P5
     - The neighbours balance to the published mean gclk arrival (260.4 ps at SS, 157.9 ps
       at FF). A buffer level moves it by about 28 ps, and the port checks re-reference to
       the block's own mean, so nothing would catch it.
     - medium
     - The mean arrival is held within 5 ps of the published figures as a target of the
       project's own check.
     - ``make check-mean-arrival`` and its failing demonstration; pd-10 (+27.0 ps) and
       pd-11 (+8.7 ps) failed it, pd-12 passed (+2.5 ps) with the multiplexer's flavour,
       pd-13c failed again (+13.9 ps), and pd-14 passes (-0.2 ps at SS, +4.9 ps at FF) with
       the ECO stage's trim from the measured arrival (``runs/pd-13.rst``); pd-15 passes
       (-4.0 and +3.7 ps, signoff-16) with the trim reading both corners

Reset, status and scan enable
=============================

Two faults of release 2.2's RTL and two constraints weaker than the requirements were found
after pd-14, and the layout pd-15 takes the fixes of all four together. The drop's bump map is
row 4 above.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` falls between gclk edges 0 and 1 in mid-pass. The domain reset came from
       the registered hold, so ``tri_ready`` and ``l2_link_up`` still read 1 before edge 2,
       and the word and credit taken on edge 2 were cleared by the same edge.
     - minor
     - The synchronizer's output joins the hold (``reset_in | holding``). Each reset pin's
       path through its synchronizer's set and clear pins to every register is bounded
       to one gclk period, with the timer told to follow those arcs. Both bypassed
       synchronizer stages drop their hold checks from the pins in shift, so that no
       delay cell on the pins slows the assertion.
     - ``make check-edges`` (reset_edge, 16 falls); sign-off slack in function and capture
       (signoff-16); the bound's slack on pd-15, +106.1 ps at 833 ps (``runs/pd-15.rst``)
   * - R2
     - A STATUS read sampled between the edge on which the pass sequencer leaves
       FINISHING and the next edge read BUSY 0 and PASS_DONE 0 (also BUSY 0 and
       BIST_DONE 0 at the end of BIST).
     - minor
     - The done pulses count as busy, so BUSY falls on the edge that sets the flag, and a
       start or set-up write in that cycle is refused as while BUSY.
     - ``make check-edges`` (status_end, 70 reads each at the pass and BIST ends)
   * - R3
     - Every mode held ``scan_en`` constant, so no timer bounded its rise before the
       first shift edge, its fall before the capture edge, or its trees. Freed on
       pd-14's tree, hold missed by 128.5 ps at FF and setup by 223 ps at SS.
     - moderate
     - Capture times ``scan_en`` as a tclk input that settles 1.4 ns before the next
       edge. The flow builds kept trees for it and its complement behind four delay
       cells and a strong buffer at the pin.
     - sign-off slack in capture (signoff-16); +264.7 ps of setup and +61.9 ps of hold from
       ``scan_en`` on pd-15 (``runs/pd-15.rst``); integration notes, Ports
