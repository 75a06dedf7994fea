==========================================================================
trial-05: scan_en timed, hold cells, reset padding and the mean arrival
==========================================================================

pd-14 left utilization at 54.53%, and timing ``scan_en`` and the reset's assertion was still to
come. We rebuilt pd-14's flow on commit e850c20 (``final0``: 54.56%, 7,171 hold cells, the
same as pd-14 within 0.03 points) and then ran trial layouts t1 to t6, each from synthesis to
the final database in 5 to 8 minutes on 6 or 8 threads, each in a build folder of its own. The
figures are the project's checks on each final database and the flow's own slack after the ECO
stage at 833 ps.

scan_en
=======

Left free in capture on final0's tree (placement parasitics), ``scan_en`` missed hold at FF by up
to 128.5 ps at 126 clock gate enables and by up to 86.5 ps at 9,237 SE pins, because the tester
may change it at the tclk edge and its loads are clocked about 200 ps later. Setup at SS missed
by 223.2 ps, through a chain of 11 buffers that placement's repair had built on its complement
while the timer saw it as a constant::

  scan_en (in) -> _052922_/Y (INVx1) -> rebuffer160 ... rebuffer143 (11 BUFx2 and BUFx3)
    -> _052937_/Y (AND2x2) -> ... -> u_bank[7].u_ram.u_cg_macro.u_icg/ENA    slack -223.23

The flow now builds two kept trees, one for the loads that take ``scan_en`` and one behind an
inverter for those that take its complement, and feeds them through a chain of delay cells at
the pin. Six HB4 cells (t1 to t3) gave +196 ps of hold at FF and +112 ps of setup at SS, and the
last one drove the trees' tops with 443 ps of slew at SS against 320. Four HB4 cells and a
BUFx12f (t4 on) keep both.

Hold cells
==========

On final0 the hold cells sat on scan links between flops of different clock gates (1,497
links), on the inputs (tri_data 469, cfg_wdata 292, scan_in 120), and on the reset tree. The
flow's repairs after the tree and on global routes padded ends that met the margin as well
(``tools/README.rst``). ``cfg_wdata[5]`` had nine delay cells and +105.8 ps of hold at FF in
capture.

=====  =========================================================  ===========  ==========  ==========
Run    Change                                                     Utilization  Hold cells  Setup (ps)
=====  =========================================================  ===========  ==========  ==========
final0 pd-14's flow rebuilt                                       54.56%       7,171       -
t1     scan_en trees, capture times scan_en                       55.22%       7,779       +15.4
t2     t1, hold repair of misses only after the tree and on GRT   54.47%       4,763       +13.3
t3     t2, chains ordered by clock gate                           53.60%       2,748       +9.2
t6     t3 with the reset changes (see below)                      52.73%       980         +28.6
=====  =========================================================  ===========  ==========  ==========

final0's slack was not kept (pd-14's was +9.5 ps). t3 passed the sign-off's slack group at both grades (setup at SS +86.6 ps at 1.1 GHz and +15.9
ps at 1.2 GHz, hold +3.9 ps).

Reset
=====

With the reset asserted from the synchronizer's output, the timer must follow the synchronizers'
set and clear arcs, which it does only with ``sta_preset_clear_arcs_enabled``. On t3 the path from
``rst_n`` to the bank entries then took 1,474 ps at SS against the 833 ps bound: 6 delay cells on
the clear pin, padded for its removal check in shift, and 12 more on the reset tree, padded for
the layout-only hold check from the reset pins to D pins in shift. t6 dropped both paddings; it
met the bound by +126.6 ps in the sign-off's slack group but failed shift hold at the
synchronizers' first stages (removal at ``u_cfg_reset_sync.u_first/SETN`` -343.3 ps, hold at
``u_cfg_port.u_sync.g_bit[1].u_first/D`` -119.4 ps at SS), because the layout had dropped their
checks with the D pins. pd-15's first builds kept the first stages' removal checks. The repair
after the tree then found 548 hold ends from the reset pins in shift, where the sign-off timer on
the same database finds four (the first stages' set pins and the second stages' D pins), and the
delay cells that it put on the reset pins' shared wire slowed the assertion: -36.9 ps through
``u_cfg_reset_sync.u_first`` in function and -171.1 ps through the bypass in capture at 833 ps.
Both synchronizer stages are bypassed in test mode, and the shift constraints dropped hold from the
reset pins to them and to the cfg side's first stage of the gclk reset. The sign-off's early run in
CI then failed its constrained group (``port_hold: 2 ports are timed against a clock for setup, with
hold cut``), so in shift the reset pins are now asynchronous as in the other modes, bounded to
833 ps with hold not timed. The layout drops hold through the bypasses as well.

Mean arrival
============

The ECO stage's trim of pd-14 stops within 2.5 ps of 260.4 ps at SS. The tree's latency before the
trim ranged from 274.6 to 284.3 ps at SS over these runs, and the SLVT flavour gains about a third
as much at FF as at SS, so the FF mean ended at 162.9 (final0), 164.5 (t3) and 166.1 ps (t4),
+5.0 to +8.2 ps against 157.9 ps. Routing the clock on M6 and M7 only (t5) made the tree later
(284.3 / 173.7 ps before the trim), and a script to take out the one buffer below each table gate
found no such buffer (t6). The trim now reads both corners and steps level by level below the
root while the larger miss shrinks; on t6 it ended at 256.5 / 161.7 ps, -3.9 / +3.8 ps.
