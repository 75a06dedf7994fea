=========================================================
signoff-13: whole sign-off of release 2.2 at both grades
=========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at commit 279532f on the changed layout
eco-02 (``runs/eco-02.rst``). Its first step, ``make eco-final``, found release 2.1's layout
pd-09, the patched sources, their synthesis and the change up to date and rebuilt nothing but
the patched copy of the sources. It then ran the whole sign-off of
``signoff/knysna_bin_eco.toml`` (1.1 GHz, the locked limits) with ``power_func_eco`` and
``power_shift_eco`` beside it, then that of ``signoff/knysna_bin_1200_eco.toml`` (1.2 GHz, the
grade's limits) with ``power_func_1200_eco`` and ``power_shift_1200_eco``, then the change's
project checks and the hand-off set. The documents were being edited in the working tree. It
took 83.5 minutes, peaked at 36.4 GB of memory, and ended::

  SIGNOFF PASS knysna_bin_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS knysna_bin_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  project checks of the change: 0 failed
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst
  sign-off: 0 failed

``--record`` wrote each grade's 20 main figures to ``runs/signoff.csv`` under the change's
configuration names, so record was not compared in this run; release 2.1's rows stay. Both
grades' frozen checks compared the changed DEF with pd-09's final DEF (ports, pins, pin order,
outline, placement, base layers, the clock tree but for the flag's spare clock gate and flop,
and V7, M8, V8 and M9) and passed, and the goals of 0 cells added, removed, moved and resized
and at most 37 nets rerouted met 0, 0, 0, 0 and 37. Equivalence compared the changed netlist
with the synthesis of the patched RTL, register by register, with ``scan_en`` at 0: 193 of 193
outputs and 17,292 of 17,292 registers' next states proved equal, so the spare flop holds the
RTL's flag.

Results
=======

===========  ========================  =============================
Check        1.1 GHz (knysna_bin_eco)  1.2 GHz (knysna_bin_1200_eco)
===========  ========================  =============================
lock         PASS 2/2, 0 min           PASS 2/2, 0 min
design       PASS 14/14, 3 min         PASS 14/14, 3 min
bench        PASS 17/17, 3 min         PASS 17/17, 3 min
coverage     PASS 3/3, 7 min           PASS 3/3, 6 min
mutants      PASS 2/2, 20 min          PASS 2/2, 19 min
gatesim      PASS 24/24, 17 min        PASS 24/24, 17 min
size         PASS 2/2, 1 min           PASS 2/2, 1 min
equiv        PASS 6/6, 6 min           PASS 6/6, 6 min
rtl          PASS 7/7, 16 min          PASS 7/7, 16 min
structure    PASS 7/7, 1 min           PASS 7/7, 1 min
crossings    PASS 12/12, 6 min         PASS 12/12, 4 min
frozen       PASS 12/12, 6 min         PASS 12/12, 6 min
placement    PASS 4/4, 1 min           PASS 4/4, 1 min
macros       PASS 7/7, 3 min           PASS 7/7, 2 min
grid         PASS 7/7, 1 min           PASS 7/7, 1 min
routing      PASS 6/6, 16 min          PASS 6/6, 16 min
antenna      N/A                       N/A
power        PASS 4/4, 17 min          PASS 4/4, 18 min
ir           PASS 2/2, 20 min          PASS 2/2, 21 min
drc          PASS 3/3, 18 min          PASS 3/3, 17 min
lvs          PASS 7/7, 9 min           PASS 7/7, 8 min
corners      PASS 14/14, 6 min         PASS 14/14, 5 min
parasitics   PASS 3/3, 5 min           PASS 3/3, 5 min
slack        PASS 57/57, 6 min         PASS 57/57, 5 min
clocks       PASS 18/18, 37 min        PASS 18/18, 40 min
electrical   PASS 19/19, 5 min         PASS 19/19, 5 min
sdc          PASS 34/34, 37 min        PASS 34/34, 40 min
constrained  PASS 26/26, 37 min        PASS 26/26, 40 min
exceptions   PASS 3/3, 37 min          PASS 3/3, 40 min
rebuilt      N/A                       N/A
levels       N/A                       N/A
goals        PASS 9/9, 0 min           PASS 9/9, 0 min
faults       PASS 5/5, 3 min           PASS 5/5, 3 min
record       N/A                       N/A
===========  ========================  =============================

Times are when each check ended, from the start of that grade's run. The figures of both
grades, against signoff-11 on pd-09:

==============================================  =======================  =======================
Figure                                          1.1 GHz, signoff-11 to   1.2 GHz, signoff-11 to
                                                signoff-13               signoff-13
==============================================  =======================  =======================
Setup func at SS (ps)                           +101.9 to +97.8          +27.9 to +27.9
Setup func at TT / FF (ps)                      +210.5 / +270.1 to       +172.5 / +232.1, the
                                                +210.6 / +270.0          same
Setup capture, SS / TT / FF (ps)                +101.0 / +360.8 /        +25.0 / +284.8 / +411.6,
                                                +487.6, the same         the same
Setup shift, SS (ps, 12 registers)              +910.0, the same         +910.0, the same
Hold func and capture, SS / TT / FF (ps)        +12.7 / +9.8 / +3.2 to   the same as 1.1 GHz
                                                +12.9 / +9.9 / +3.2
Hold shift, SS / TT / FF (ps, 12 registers)     +42.1 / +24.6 / +12.3,   the same
                                                the same
Port-register skew, gclk at SS (ps)             11.8, the same           11.8, the same
gclk mean arrival at SS / FF (ps)               260.4 / 158.1, the same  the same
Power in function at SS (mW)                    69.24, the same          72.89 to 72.90
Drop in function, VDD / VSS                     1.49% / 1.89%, the same  1.56% / 1.98%, the same
Power in shift at SS (mW)                       10.91, the same          10.91, the same
Drop in shift, VDD / VSS                        0.12% / 0.22%, the same  0.13% / 0.23%, the same
Cells placed, cell area (um2)                   63,575, 11,254.5, the    the same
                                                same
Nets rerouted by the change                     37                       37
Throughput, flush latency                       1,000 per 1,000 cycles,  the same
                                                10 cycles, the same
==============================================  =======================  =======================

The 4.1 ps at the 1.1 GHz grade's worst setup is not a path that the change loads. The
sign-off sets each port budget against the mean gclk arrival through a reference flop whose
arrival lies nearest that mean. The flag's flop moved the mean by 0.01 ps, and the reference
became ``g_append[6].u_append_bank.g_entry[44].entry[1]`` in place of
``g_append[2].u_append_bank.hit_ready``, so the ``l2_credit`` input path into
``u_flush_writer.credit_in`` reads +97.8 ps against +101.9 ps, and the ``l2_wr_addr[28]``
output path +181.5 ps against +177.5 ps. The layout tool's timer, with the project's
constraints, reads the credit path at +98.9 ps on pd-09 and +99.0 ps on eco-02. Hold at FF
stays +3.2 ps on release 2.1's chain link inside bank 2, and the 1.2 GHz worst setup stays
inside, from ``u_reset_hold.holding`` into the pass sequencer's accept clock gate, and
``cfg_rst_n`` in capture.

The power runs take the workload's activity from the bench's run on the changed RTL, where
the flag never toggles, so function power rose by 0.01 mW at 1.2 GHz only. They count each
register file's typical Liberty power plus the specification's fixed figure, so power and
drop are estimates.

In shift the sign-off timer again timed 12 clock pins, the ungated registers, and none of
the 17,268 scan flops (the tree item of clocks, "12 clock pins" in shift), as on release 2.1,
so the shift-timing tool item stays in ``signoff/pending``. The project's shift timing check
on eco-02 stands in for it: +731.3 ps of setup at SS and +3.1 ps of hold at FF over 17,268
of 17,268 scan flops on tclk.

Project checks and hand-off
===========================

``make eco-checks`` ran release 2.1's checks on the changed layout with its list of 16 used
spares, the floorplan and scan check on the final layout, the failing demonstrations and the
shift group check on the patched RTL; all 14 passed, as ``runs/eco-02.rst`` gives. The
hand-off set (18 files) was built from ``build/eco/pd`` with the change's power runs; its
spare list marks the 16 used spares in a ``used`` column.

DRC ran the deck on 60 of the die's 300 windows with 0 violations in the judged rules
(75,183 markers in 13 rules that stock blocks break too, as on pd-09). Counted by the end
points of their wire segments in the DEF (a scratch count, not a committed script), 15 of the 37 rerouted nets have wire inside those windows:
window 6 (x 157.9 to 169.0 um, y 37.1 to 47.8 um) holds part of the flag's group and its
set, enable, clear-or-reset and flag nets, and window 35 (x 39.0 to 50.1, y 1.1 to 10.0) the
read register's new input ``status_bit_7`` and the STATUS select and write nets there. The
long clear and flag nets between the groups lie mostly outside the windows.

Not run here: the release run (``--release`` on a clean checkout) and the register-file
what-if (``make report-macro-paths``) on the changed layout.
