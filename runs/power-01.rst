==================================================================
power-01: release 2.2's cell power by kind and by unit, and the plan
==================================================================

Release 3.0 is to draw 15% less cell power than release 2.2 at each grade. Cell power is the
sign-off power check's ``power_mw`` less its ``macro_power_mw``, at the check's default corner (TT),
over the workload window (``workload_start_ns`` to ``workload_end_ns`` of ``+test=workload``), which
both grades' main configurations now take. Before any change we measured release 2.2 with exactly
these settings and split its cell power by kind and by unit.

Baseline
========

Release 2.2 was rebuilt from tag v2.2 in a folder of its own (pd-09 and the change eco-02, final DEFs
bd0feb83 and 44761c8c, as in signoff-14). Its two ECO configurations were given the four ``[power]``
lines of this commit's main configurations in that folder only, and ``signoff run ... --only power``
ran at each grade (sign-off 1.6d, about 17 minutes each)::

  knysna_bin_eco       figures: power_mw=47.822  (macro_power_mw 32.924)
  knysna_bin_1200_eco  figures: power_mw=51.734  (macro_power_mw 35.551)
  note: activity is counted from 878 to 5585 ns of the run's 8550.74
  note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything,
        so power and IR drop are estimates

==========================  ============  ============
Figure (mW)                 1.1 GHz       1.2 GHz
==========================  ============  ============
power_mw                    47.822        51.734
macro_power_mw (estimate)   32.924        35.551
**cell power**              **14.898**    **16.183**
target, 85% of it           12.663        13.755
clock_power_mw              6.094         6.638
sequential_power_mw         4.672         5.067
combinational_power_mw      4.132         4.477
==========================  ============  ============

The register files' figure rests on their typical-only view, which charges every clock edge, so it
is an estimate and is kept apart from every target. The cells' leakage at TT is 0.034 mW; nearly all
of the check's ``leakage_power_mw`` (1.586 mW) is the register files'.

Breakdown
=========

``scripts/power_breakdown.py`` reads a power run's instance table (``power/instances.tsv``), its
final netlist and its activity file. A named register, clock gate or macro belongs to its unit by
instance prefix. Every other cell (synthesized logic, repair buffers, clock buffers) takes the mean of
its loads' shares, so logic and the clock tree are split among the units whose registers and gates
they feed. Hold buffers, spares and the scan enable tree are kept apart. The script fails when the
cells do not add up to the check's figure within 1%; here they add up exactly.

By kind (mW, 1.1 GHz; the 1.2 GHz figures are 8.6% higher in every row):

=====================  ========  =========  =======  ======
Kind                   Internal  Switching  Leakage  Total
=====================  ========  =========  =======  ======
Clock buffers          1.577     3.522      0.002    5.101
Clock gates            0.808     0.177      0.005    0.990
Flip-flops             4.355     0.309      0.009    4.672
Logic                  1.330     2.782      0.024    4.135
**Cells**                                            14.898
=====================  ========  =========  =======  ======

By unit (mW):

=================  =============  ===========  =====  =====  =======  =======
Unit               Clock buffers  Clock gates  Flops  Logic  1.1 GHz  1.2 GHz
=================  =============  ===========  =====  =====  =======  =======
Append banks 0-7   3.933          0.800        2.340  2.290  9.365    10.183
Coarse walker      0.279          0.034        0.956  0.529  1.798    1.949
Flush writer       0.436          0.038        0.620  0.324  1.418    1.538
Hit crossbar       0.175          0.090        0.324  0.102  0.691    0.750
Triangle intake    0.101          0.006        0.345  0.077  0.528    0.573
Fine tester        0.045          0.005        0.069  0.392  0.511    0.554
Hold buffers       -              -            -      0.367  0.367    0.398
Config side        0.090          0.008        0.008  0.001  0.107    0.115
Pass sequencer     0.026          0.007        0.010  0.006  0.048    0.052
Ports              -              -            -      0.041  0.041    0.045
Memory BIST        0.011          0.002        -      0.005  0.018    0.020
Spares             0.004          0.001        -      0.001  0.006    0.006
=================  =============  ===========  =====  =====  =======  =======

Each bank draws 1.12 to 1.22 mW at 1.1 GHz, of which 0.44 to 0.53 mW is clock buffers.

Clock gates
-----------

Each gate's enabled share is its GCLK toggles over its CLK toggles in the window; the change share is
how often its registers' outputs change per cycle. The gates that matter, grouped (1.1 GHz):

======================================  =====  =======  =====  ======  ========  ==========
Gates                                   Count  Enabled  Flops  Change  Gates mW  Flops mW
======================================  =====  =======  =====  ======  ========  ==========
bank queue entries (``u_cg_entry``)     512    0.12%    8,192  0.05%   0.360     1.096
bank bins (``u_cg_bin``)                576    0.40%    5,184  0.10%   0.323     0.321
bank control (``u_cg_control``)         8      100%     312    9.9%    0.056     0.510
bank free words (``u_cg_free``)         8      30.8%    1,024  0.11%   0.037     0.411
walker first and walk                   2      70.5%    445    26%     0.014     0.688
crossbar bank data (``u_cg_bank``)      8      70.5%    184    13.8%   0.069     0.252
intake head (``u_cg_head``)             1      70.5%    190    27.9%   0.002     0.308
flush writer stages b, c, output        3      63.1%    486    9.5%    0.008     0.506
register-file gates                     12     42-45%   -      -       0.029     (apart)
======================================  =====  =======  =====  ======  ========  ==========

The full table is the script's ``clock_gates.csv``. Two findings size the plan:

- The clock tree to the banks' 1,088 bin and entry gates. Splitting each clock buffer's power over the
  gates and registers below it puts 2.02 mW on the entry gates and 1.28 mW on the bin gates, 3.30 of
  the 5.10 mW of clock buffers, and 2.26 mW sits in buffers that feed nothing but those gates. Those
  gates are open in 0.1 to 0.4% of cycles, but their clock pins and the tree to them toggle in every
  cycle. A gate above them, open only in a cycle that can write a bin or an entry, would still that
  tree for most cycles: such a cycle needs ``hit_valid``, ``draining`` or ``clear``, and a bank's
  ``hit_valid`` is high in 25 to 27% of the window's cycles.
- The queue entries' inputs. The 8,192 entry flops are clocked in 0.12% of cycles but draw 1.10 mW,
  because their D pins follow the new-entry bus on every hit (0.16 toggles a cycle against 0.003 on
  the clock pins). The head register (128 flops, 0.24 mW) loads the same bus whenever the queue is
  empty.

Registers that load when their value is unchanged: the bank control group (100% enabled, 9.9% change)
holds the head, tail, count and head entry, whose enables hold the flush writer's grant
(``flush_take``) or the bank decision, and the free words (30.8% enabled, 0.11% change) open while the
queue holds an entry, which keeps the grant off their gate. Both keep their gates for timing, as the
plan requires. The walker, intake and crossbar registers load new data on 70% of cycles and change in
14 to 28% of them, which is their data's own rate.

Recovery-and-repair trial on pd-09
==================================

Before any RTL change, a scratch stage after pd-09's ECO stage (started from its ``7_eco.odb``,
release 2.1's scripts from tag v2.2, 4 threads) recovered power above a margin of +45 ps at 833 ps at SS
and repaired timing again. The margin is the plan's: a clock-gate enable under +45 ps has no room for a
new gate, and a metal-only fix costs about 45 ps; the 27 ps setup uncertainty is inside the slack. Cells
that the threshold swaps keep (flops, clock gates, clock cells, hold cells, drivers of register-file
inputs) and every cell with less than the margin kept their size and flavour (28,997 kept, 34,590
free), and a guard took back changes until no endpoint fell under the margin.

The layout tool's own ``repair_timing -recover_power`` changed no cell on this database, tried nine ways
(margins of 45 and 10 ps and none, percent 50 and 100, several of its options, placement parasitics):
each run printed a setup-repair table, took every move back and left 0 cells resized. OpenROAD's
``repair_timing -recover_power 100`` stood in for the sizing, in a session of its own on the design,
and stopped after a few hundred cells; the stage then moved every free LVT or SLVT cell one flavour
slower, repaired setup at 833 ps and at 909 ps, hold misses only, and routed the changed nets. The
stage took 37 minutes, 30 of them in the sizing. It is not part of the flow on this commit.

=======================================  ==========  ==========
Figure                                   pd-09       Trial
=======================================  ==========  ==========
Cells changed                            -           3,645 (3,572 threshold only, 73 size)
Cell area                                11,254.5    11,253.0 um2 (utilization 53.98% both)
Setup at SS, 833 ps func / capture       +18.3 ps    +17.7 / +17.1 ps
Setup at SS, 909 ps func / capture       +94.3 ps    +93.7 / +93.1 ps
Hold at FF                               +3.1 ps     +3.1 ps
Cell power at 1.1 GHz                    14.895 mW   14.869 mW (-0.17%)
Cell power at 1.2 GHz                    16.180 mW   16.151 mW (-0.18%)
=======================================  ==========  ==========

(The power figures come from the sign-off power check on pd-09 and on the trial's final DEF with this
commit's settings; pd-09 reads 0.003 mW under eco-02, which adds the flag's 16 spares.)

Nearly all of the 0.026 mW is combinational; the cells' leakage at TT is 0.04 mW, so slower thresholds
buy little, and recovery may not touch the clock cells and flops that hold 72% of the cells' power. It
cost slack: endpoints under +60 ps at 833 ps rose from 864 to 1,199, and after the incremental route six
ended under +45 ps (the worst ``u_tri_intake.skid[10]``, +65.0 to +42.6 ps). Recovery therefore sizes
no measure, and the 15% has to come from the clock and the registers.

Plan of measures
================

====  ===============================================  ============  ===========  ========================
No.   Measure                                          Estimate      Area         Reason in the breakdown
====  ===============================================  ============  ===========  ========================
M1    a clock gate per shift group and bank above the  1.5 to 2.5    32 gates,    3.30 mW of clock tree to
      bin and entry gates, enabled by ``clear``,       mW            about 9 um2  gates open 0.1 to 0.4%
      ``hit_valid`` or ``draining`` (registers)
M2    queue entries and head register take the new     0.9 to 1.1    128 AND2,    1.10 + 0.24 mW in flops
      entry only in a cycle that pushes                mW            about 11 um2 whose inputs follow hits
M3    power recovery after routing above +45 ps at     0.03 mW       1.5 um2      logic 4.1 mW, its
      833 ps, then repair at both grades               (trial)       freed        sizes set at 833 ps
====  ===============================================  ============  ===========  ========================

Not taken, with the reason: the bank control and free-word gates (their enables hold the grant or the
bank decision); operand isolation on the fine-test lanes or the edge-equation fan-out (the plan bars
it, and the walker's register is gated already); the crossbar's per-bank data gates, whose true enable
(``bank_take``) comes from the selection logic, for about 0.1 mW; the register files' read on every
edge while a queue holds an entry, which counts only in the register files' figure.
