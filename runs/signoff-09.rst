=====================================================
signoff-09: whole sign-off of pd-07 at both grades
=====================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at commit b5c4ea0 on the layout pd-07
(``runs/pd-06.rst``), which the command found up to date. It ran the whole sign-off of
``signoff/knysna_bin.toml`` (1.1 GHz) with ``power_func`` and ``power_shift`` beside it, then the
whole sign-off of ``signoff/knysna_bin_1200.toml`` (1.2 GHz) with ``power_func_1200`` and
``power_shift_1200``, then the project's checks, the shift group check and the hand-off set. Two
commits landed while it ran (the grade option of the clock report and the floorplan check's
libraries); neither touches the layout or the sign-off configuration. It took
117.5 minutes and ended::

  SIGNOFF PASS knysna_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS knysna_bin_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  sign-off: 0 failed

``--record`` wrote each grade's 20 main figures to ``runs/signoff.csv``, so record was not compared
in this run. The 1.2 GHz grade's lock check had no locked limits of its own to compare, since its
limits are the project's; the 1.1 GHz grade's lock passed on the locked limits.

Results
=======

===========  ====================  =========================
Check        1.1 GHz (knysna_bin)  1.2 GHz (knysna_bin_1200)
===========  ====================  =========================
frozen       N/A                   N/A
rebuilt      N/A                   N/A
lock         PASS 3/3, 0 min       PASS 2/2, 0 min
antenna      N/A                   N/A
placement    PASS 4/4, 0 min       PASS 4/4, 0 min
size         PASS 2/2, 0 min       PASS 2/2, 0 min
structure    PASS 7/7, 1 min       PASS 7/7, 0 min
design       PASS 14/14, 1 min     PASS 14/14, 1 min
grid         PASS 7/7, 1 min       PASS 7/7, 1 min
macros       PASS 7/7, 2 min       PASS 7/7, 1 min
bench        PASS 16/16, 2 min     PASS 16/16, 2 min
crossings    PASS 12/12, 4 min     PASS 12/12, 3 min
equiv        PASS 6/6, 4 min       PASS 6/6, 3 min
coverage     PASS 3/3, 5 min       PASS 3/3, 4 min
electrical   PASS 19/19, 8 min     PASS 19/19, 6 min
parasitics   PASS 3/3, 8 min       PASS 3/3, 6 min
corners      PASS 14/14, 8 min     PASS 14/14, 6 min
slack        PASS 57/57, 8 min     PASS 57/57, 6 min
lvs          PASS 7/7, 8 min       PASS 7/7, 6 min
routing      PASS 6/6, 17 min      PASS 6/6, 14 min
drc          PASS 3/3, 20 min      PASS 3/3, 17 min
gatesim      PASS 22/22, 20 min    PASS 22/22, 16 min
power        PASS 4/4, 21 min      PASS 4/4, 16 min
rtl          PASS 7/7, 21 min      PASS 7/7, 16 min
mutants      PASS 2/2, 22 min      PASS 2/2, 19 min
ir           PASS 2/2, 24 min      PASS 2/2, 19 min
exceptions   PASS 3/3, 56 min      PASS 3/3, 52 min
clocks       PASS 18/18, 56 min    PASS 18/18, 52 min
constrained  PASS 26/26, 56 min    PASS 26/26, 52 min
sdc          PASS 34/34, 56 min    PASS 34/34, 52 min
levels       N/A                   N/A
goals        PASS 4/4, 0 min       PASS 4/4, 0 min
faults       PASS 8/8, 3 min       PASS 8/8, 4 min
record       N/A                   N/A
===========  ====================  =========================

Times are when each check ended, from the start of that grade's run. The figures of both grades:

===========================================  =======================  =======================
Figure                                       1.1 GHz                  1.2 GHz
===========================================  =======================  =======================
Setup func, SS / TT / FF (ps)                +58.6 / +205.5 / +283.0  +12.6 / +159.5 / +237.0
Setup capture, SS / TT / FF (ps)             +96.7 / +345.4 / +475.0  +20.7 / +269.4 / +399.0
Setup shift, SS (ps, 12 registers)           +955.7                   +955.7
Hold func and capture, SS / TT / FF (ps)     +31.3 / +18.7 / +8.5     +31.3 / +18.7 / +8.5
Hold shift, SS / TT / FF (ps, 12 registers)  +43.0 / +25.3 / +12.7    +43.0 / +25.3 / +12.7
Port-register skew, gclk at SS (ps)          9.4 (limit 45.5)         9.4 (limit 41.7)
Power in function at SS (mW)                 68.89                    72.52
Drop in function, VDD / VSS                  1.49% / 1.89%            1.56% / 1.98%
Power in shift at SS (mW)                    10.76                    10.77
Drop in shift, VDD / VSS                     0.13% / 0.19%            0.13% / 0.19%
Bench, triangles per 1,000 cycles / latency  1,000 / 10               1,000 / 10
Mutants caught, all / control                26 of 30 / 18 of 20      26 of 30 / 18 of 20
Planted faults caught                        8 of 8                   8 of 8
===========================================  =======================  =======================

The worst setup at both grades is at a port: ``tri_valid`` into the intake's head clock gate
in function and ``rst_n`` into the coarse walker in capture, whose bound is one gclk period.
Inside the block the bank loop no longer binds. The register files take 56.92 mW of the
1.1 GHz function power and 59.55 mW of the 1.2 GHz one, as their typical Liberty power plus
the specification's 2 mW each, so power and drop are estimates. The 1.2 GHz function drop is
2.47% on VSS at 1.25 times the power, against the 3% limit.

The project's checks on pd-07::

  PASS clock_tree: insertion 306.3 ps, skew 54.2 ps over 17197 flops and 24 macro pins at SS (SPEF),
       macros 16 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS slvt: 0.63% of cells are SLVT (402 of 63493), limit 28%
  PASS hold_buffers: 4.70% of cell area in 7333 hold buffers, limit under 8%
  PASS utilization: 53.68% of the core (14651 of 27294 um2, 67255 cells and macros), target 53% within 1
  PASS shift_timing: SS setup +663.6 ps at scan_out[3] over 35873 endpoints, 17267 of 17267 scan
       flops on tclk; FF hold +8.5 ps at g_append[6].u_append_bank.g_entry[13].entry[8]$_DFF_P_/SI
  PASS reset_x: 8_final.v, tri_ready, l2_wr_valid, l2_link_up, cfg_ack and cfg_err known in all 600
       gclk cycles from 60000 ps
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4316 to
       4317 of 17267 scan flops (25.0% at most, limit 27%, and none may clock 0)
  project checks: 0 failed
  PASS shift_groups: rtl, 4 start states of u_shift_phase (phase), 1179 clock gates (groups
       296/295/294/282, 12 held), exactly one group on every edge in order, group 0 first after scan_en low
  PASS handoff: 17 files in build/handoff, listed in MANIFEST.rst

Clock insertion at FF and the slack by path class come from ``make report-clocks`` on pd-07, one
corner a session, with each grade's constraints: gclk at the flops 135.5 / 160.8 / 185.0 ps
(earliest, mean, latest) at FF and 224.6 / 266.1 / 306.3 ps at SS, the same at both grades. The
register-file paths (``make report-macro-paths``) are in the pd-06 record.

What was not judged
===================

- In shift the sign-off timer clocks 12 registers and no scan flop (``signoff/pending``, a tool
  item); the shift timing check above stands in for it.
- DRC ran on 60 of the die's 300 windows and did not judge 75,965 markers in 14 rules that stock
  blocks break too.
- The RTL check rests 96 of 53,788 compare points on 20,000 random cycles, and the equivalence
  checks compare with ``scan_en`` at 0.
- Power comes from a run without cell delays, so glitch power is left out, and the register file
  has only a typical view.
- The hand-off set of this run was built from a working tree with uncommitted documents; the
  release run builds it from a clean checkout.
