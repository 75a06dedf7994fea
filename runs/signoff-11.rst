=====================================================
signoff-11: whole sign-off of pd-09 at both grades
=====================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at commit 3126611's flow and sign-off
configuration on the layout pd-09 (``runs/pd-09.rst``), which ``make layout-final
layout-views`` had built from the committed scripts just before. It ran the whole sign-off of
``signoff/knysna_bin.toml`` (1.1 GHz) with ``power_func`` and ``power_shift`` beside it, then the
whole sign-off of ``signoff/knysna_bin_1200.toml`` (1.2 GHz) with ``power_func_1200`` and
``power_shift_1200``, then the project's checks, the shift group check and the hand-off set. It
started at commit 917d49f; the spare-cell check's two further bad layouts and the test notes
(3126611) landed while it ran and were in the tree when its project checks ran, and neither
touches the layout or the sign-off configuration. The documents were being edited in the working
tree. It took 96.9 minutes and ended::

  SIGNOFF PASS knysna_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS knysna_bin_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  sign-off: 0 failed

``--record`` wrote each grade's 20 main figures to ``runs/signoff.csv``, so record was not compared
in this run. The 1.1 GHz grade's lock passed on the locked limits; the 1.2 GHz grade's limits are
the project's. The spare cells needed no entry in the sign-off tables: structure, equiv, lvs,
electrical, power and the rest passed with them in the netlist and the layout.

Results
=======

===========  ====================  =========================
Check        1.1 GHz (knysna_bin)  1.2 GHz (knysna_bin_1200)
===========  ====================  =========================
frozen       N/A                   N/A
rebuilt      N/A                   N/A
lock         PASS 3/3, 0 min       PASS 2/2, 0 min
antenna      N/A                   N/A
placement    PASS 4/4, 1 min       PASS 4/4, 1 min
size         PASS 2/2, 1 min       PASS 2/2, 1 min
structure    PASS 7/7, 1 min       PASS 7/7, 1 min
grid         PASS 7/7, 1 min       PASS 7/7, 1 min
design       PASS 14/14, 1 min     PASS 14/14, 1 min
bench        PASS 16/16, 3 min     PASS 16/16, 2 min
macros       PASS 7/7, 3 min       PASS 7/7, 2 min
equiv        PASS 6/6, 4 min       PASS 6/6, 4 min
crossings    PASS 12/12, 5 min     PASS 12/12, 4 min
coverage     PASS 3/3, 5 min       PASS 3/3, 5 min
electrical   PASS 19/19, 7 min     PASS 19/19, 6 min
parasitics   PASS 3/3, 7 min       PASS 3/3, 6 min
corners      PASS 14/14, 8 min     PASS 14/14, 6 min
slack        PASS 57/57, 8 min     PASS 57/57, 6 min
lvs          PASS 7/7, 8 min       PASS 7/7, 7 min
rtl          PASS 7/7, 13 min      PASS 7/7, 11 min
power        PASS 4/4, 16 min      PASS 4/4, 19 min
gatesim      PASS 22/22, 16 min    PASS 22/22, 16 min
drc          PASS 3/3, 17 min      PASS 3/3, 16 min
routing      PASS 6/6, 17 min      PASS 6/6, 16 min
ir           PASS 2/2, 19 min      PASS 2/2, 22 min
mutants      PASS 2/2, 20 min      PASS 2/2, 19 min
exceptions   PASS 3/3, 47 min      PASS 3/3, 41 min
clocks       PASS 18/18, 47 min    PASS 18/18, 41 min
constrained  PASS 26/26, 47 min    PASS 26/26, 41 min
sdc          PASS 34/34, 47 min    PASS 34/34, 41 min
levels       N/A                   N/A
goals        PASS 4/4, 0 min       PASS 4/4, 0 min
faults       PASS 8/8, 4 min       PASS 8/8, 4 min
record       N/A                   N/A
===========  ====================  =========================

Times are when each check ended, from the start of that grade's run. The figures of both grades:

===========================================  =======================  =======================
Figure                                       1.1 GHz                  1.2 GHz
===========================================  =======================  =======================
Setup func, SS / TT / FF (ps)                +101.9 / +210.5 / +270.1 +27.9 / +172.5 / +232.1
Setup capture, SS / TT / FF (ps)             +101.0 / +360.8 / +487.6 +25.0 / +284.8 / +411.6
Setup shift, SS (ps, 12 registers)           +910.0                   +910.0
Hold func and capture, SS / TT / FF (ps)     +12.7 / +9.8 / +3.2      +12.7 / +9.8 / +3.2
Hold shift, SS / TT / FF (ps, 12 registers)  +42.1 / +24.6 / +12.3    +42.1 / +24.6 / +12.3
Port-register skew, gclk at SS (ps)          11.8 (limit 45.5)        11.8 (limit 41.7)
Power in function at SS (mW)                 69.24                    72.89
Drop in function, VDD / VSS                  1.49% / 1.89%            1.56% / 1.98%
Power in shift at SS (mW)                    10.91                    10.91
Drop in shift, VDD / VSS                     0.12% / 0.22%            0.13% / 0.23%
Bench, triangles per 1,000 cycles / latency  1,000 / 10               1,000 / 10
Mutants caught, all / control                26 of 30 / 18 of 20      26 of 30 / 18 of 20
Planted faults caught                        8 of 8                   8 of 8
===========================================  =======================  =======================

The worst setup at 1.1 GHz is at ports, ``l2_credit`` into ``u_flush_writer.credit_in`` in
function and ``cfg_rst_n`` into ``u_cfg_port.cfg_ack`` in capture. At 1.2 GHz it is inside in
function, from ``u_reset_hold.holding`` into the enable of ``u_pass_sequencer.u_cg_accept``, and
``cfg_rst_n`` in capture, whose bound is one gclk period. Hold at FF is +3.2 ps at both grades, on
the scan link from ``g_append[2].u_append_bank.g_entry[23].entry[4]`` to ``g_entry[47].entry[1]``
(the pd-09 record explains the fall from +8.5 ps). The register files take 56.92 mW of the
1.1 GHz function power and 59.55 mW of the 1.2 GHz one, as their typical Liberty power plus the
specification's 2 mW each, so power and drop are estimates. The 1.2 GHz function drop is 2.48%
on VSS at 1.25 times the power, against the 3% limit.

The project's checks on pd-09::

  PASS clock_tree: insertion 298.5 ps, skew 34.6 ps over 17197 flops and 24 macro pins at SS (SPEF),
       macros 13 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS slvt: 0.63% of cells are SLVT (400 of 63575), limit 28%
  PASS hold_buffers: 3.68% of cell area in 5727 hold buffers, limit under 8%
  PASS utilization: 53.98% of the core (14735 of 27294 um2, 67337 cells and macros), target 53% within 1
  PASS shift_timing: SS setup +731.3 ps at scan_out[10] over 35873 endpoints, 17267 of 17267 scan
       flops on tclk; FF hold +3.1 ps at g_append[2].u_append_bank.g_entry[47].entry[1]$_DFF_P_/SI
  PASS spares: 109 groups, 1583 cells, 161.2 um2, 1583 tied, 0 used, farthest logic cell 11.9 um
       from a group (limit 12), 0 faults
  PASS spares_faults: the spare-cell check failed on all 4 bad layouts
  PASS reset_x: 8_final.v, tri_ready, l2_wr_valid, l2_link_up, cfg_ack and cfg_err known in all 600
       gclk cycles from 60000 ps
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4316 to
       4317 of 17267 scan flops (25.0% at most, limit 27%, and none may clock 0)
  project checks: 0 failed
  PASS shift_groups: rtl, 4 start states of u_shift_phase (phase), 1179 clock gates (groups
       296/295/294/282, 12 held), exactly one group on every edge in order, group 0 first after scan_en low
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst

The hand-off set is release 2.0's with ``knysna_bin.spares.csv`` added. ``make
check-power-sources`` passed on pd-09: the committed bump sources match its grid.

What was not judged
===================

- In shift the sign-off timer clocks 12 registers and no scan flop (``signoff/pending``, a tool
  item, tried again here); the shift timing check above stands in for it.
- DRC ran on 60 of the die's 300 windows and did not judge 75,183 markers in 13 rules that stock
  blocks break too.
- The RTL check rests 96 of 53,788 compare points on 20,000 random cycles, and the equivalence
  checks compare with ``scan_en`` at 0.
- Power comes from a run without cell delays, so glitch power is left out, and the register file
  has only a typical view.
- The hand-off set of this run was built from a working tree with uncommitted documents; the
  release run builds it from a clean checkout.
