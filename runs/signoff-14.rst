==================================================
signoff-14: release 2.2 from a clean checkout
==================================================

Release 2.2 was built from commit 6a1a53a (tag v2.2). A fresh clone on a newly set-up machine,
with no build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
with the sign-off command at version 1.6d. It synthesized release 2.1's RTL and built pd-09
through the final stage, applied the patches to a copy of the sources and synthesized it, ran
the change ``eco/saturation.tcl`` on pd-09's final database and the final stage and views
after it, then ran the whole sign-off of the changed layout at 1.1 GHz and at 1.2 GHz with
``--release``, each with its two power variants beside it, the change's project checks and the
hand-off set. The layouts were built after 9 minutes; the whole run took 150 minutes, of which
the first 44 shared the machine with a dry run of CI on another clone, and ended::

  SIGNOFF PASS knysna_bin_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS knysna_bin_1200_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  project checks of the change: 0 failed
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst
  sign-off: 0 failed

Both reports record ``"release": true``. The record check compared each grade's 22 figures
with ``runs/signoff.csv`` (signoff-13's rows) and passed; every recorded figure equals
signoff-13's to the file's rounding. lock had nothing to compare, since the clone stood outside
the folder that holds the locked limits; signoff-13 passed lock on the same limits. The layouts
came out as pd-09 (final DEF bd0feb83, netlist 181f0b54) and eco-02 (final DEF 44761c8c,
netlist 2251be96), the sha256 prefixes of the earlier builds. The hand-off manifest names
commit 6a1a53a.

An earlier release run of the same commit, on the machine before, was cut off by that
machine's shutdown during the 1.1 GHz sign-off, after its layouts had rebuilt identically and
coverage had passed. It reached no verdict, its folder was lost with the machine, and this run
replaces it.

Results
=======

===========  ========================  =============================
Check        1.1 GHz (knysna_bin_eco)  1.2 GHz (knysna_bin_1200_eco)
===========  ========================  =============================
lock         N/A                       N/A
design       PASS 14/14, 4 min         PASS 14/14, 4 min
bench        PASS 17/17, 4 min         PASS 17/17, 5 min
coverage     PASS 3/3, 11 min          PASS 3/3, 11 min
mutants      PASS 2/2, 27 min          PASS 2/2, 32 min
gatesim      PASS 24/24, 24 min        PASS 24/24, 26 min
size         PASS 2/2, 2 min           PASS 2/2, 2 min
equiv        PASS 6/6, 9 min           PASS 6/6, 9 min
rtl          PASS 7/7, 24 min          PASS 7/7, 29 min
structure    PASS 7/7, 2 min           PASS 7/7, 2 min
crossings    PASS 12/12, 8 min         PASS 12/12, 9 min
frozen       PASS 12/12, 10 min        PASS 12/12, 10 min
placement    PASS 4/4, 1 min           PASS 4/4, 2 min
macros       PASS 7/7, 3 min           PASS 7/7, 5 min
grid         PASS 7/7, 2 min           PASS 7/7, 2 min
routing      PASS 6/6, 18 min          PASS 6/6, 28 min
antenna      N/A                       N/A
power        PASS 4/4, 22 min          PASS 4/4, 30 min
ir           PASS 2/2, 26 min          PASS 2/2, 33 min
drc          PASS 3/3, 26 min          PASS 3/3, 30 min
lvs          PASS 7/7, 14 min          PASS 7/7, 16 min
corners      PASS 14/14, 9 min         PASS 14/14, 10 min
parasitics   PASS 3/3, 8 min           PASS 3/3, 9 min
slack        PASS 57/57, 9 min         PASS 57/57, 10 min
clocks       PASS 18/18, 65 min        PASS 18/18, 66 min
electrical   PASS 19/19, 8 min         PASS 19/19, 9 min
sdc          PASS 34/34, 65 min        PASS 34/34, 66 min
constrained  PASS 26/26, 65 min        PASS 26/26, 66 min
exceptions   PASS 3/3, 64 min          PASS 3/3, 66 min
rebuilt      N/A                       N/A
levels       N/A                       N/A
goals        PASS 9/9, 0 min           PASS 9/9, 0 min
faults       PASS 5/5, 2 min           PASS 5/5, 3 min
record       PASS 22/22, 0 min         PASS 22/22, 0 min
===========  ========================  =============================

Times are when each check ended, from the start of that grade's run (goals, faults and record
from the end of the others). The power variants passed power and ir at both grades:

=====================  ===========================  =================
Variant                Power at SS (mW, estimate)   Checks
=====================  ===========================  =================
power_func_eco         69.238                       power 4/4, ir 2/2
power_shift_eco        10.908                       power 5/5, ir 2/2
power_func_1200_eco    72.896                       power 4/4, ir 2/2
power_shift_1200_eco   10.915                       power 5/5, ir 2/2
=====================  ===========================  =================

Main figures, equal to signoff-13's: setup at SS in function +97.8 ps at 1.1 GHz and +27.9 ps
at 1.2 GHz, in capture +101.0 and +25.0 ps; hold at FF +3.2 ps in function and capture and
+12.3 ps in shift (12 registers) at both; DRC 0 violations in the judged rules (75,183 markers in the rules
that stock blocks break too, as before); 0 cells added, removed, moved and resized, 37 nets
rerouted.

The shift-timing tool item was tried again here: the tree item of clocks reads "12 clock pins"
in shift at both grades, the ungated registers, and none of the 17,268 scan flops, so the item
stays in ``signoff/pending``. The project's shift timing check in this run stands in, as
below.

Project checks of the change (``make eco-checks``, excerpt)::

  PASS clock_tree: insertion 298.5 ps, skew 38.8 ps over 17198 flops and 24 macro pins at SS (SPEF), macros 13 ps ahead of the flops' mean; limits 350 and 80 ps
  PASS slvt: 0.63% of cells are SLVT (400 of 63575), limit 28%
  PASS hold_buffers: 3.68% of cell area in 5727 hold buffers, limit under 8%
  PASS utilization: 53.98% of the core (14735 of 27294 um2, 67337 cells and macros), target 53% within 1
  PASS shift_timing: SS setup +731.3 ps at scan_out[10] over 35876 endpoints, 17268 of 17268 scan flops on tclk; FF hold +3.1 ps at g_append[2].u_append_bank.g_entry[47].entry[1]$_DFF_P_/SI over 35837 endpoints, 17268 of 17268 scan flops on tclk
  PASS spares: 109 groups, 1583 cells, 161.2 um2, 1567 tied, 16 used, farthest logic cell 11.9 um from a group (limit 12), 0 faults
  PASS spares_faults: the spare-cell check failed on all 4 bad layouts
  PASS reset_x: 8_final.v, tri_ready, l2_wr_valid, l2_link_up, cfg_ack and cfg_err known in all 600 gclk cycles from 60000 ps
  PASS scan_shift: 4 of 4 start states of u_shift_phase.phase[1:0] pass; tclk edges clock 4317 to 4317 of 17268 scan flops, 1 of them used spares (25.0% at most, limit 27%, and none may clock 0); at least 16 of 16 chains shift end to end on their group's edges, all of them from 4 of 4 start states
  PASS floorplan: die 198.1 x 141.5 um, utilization 54.0%, 17268 scan flops in 16 chains
  PASS spares_used_faults: the spare-cell check failed on all 4 used-spare faults
  PASS scan_used_faults: both scan checks failed on spare_10_02_flop left out of the chain file
  PASS shift_groups: build/eco/src/rtl, 4 start states of u_shift_phase (phase), 1180 clock gates (groups 296/295/294/283, 12 held), exactly one group on every edge in order, group 0 first after scan_en low
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst

Power and drop rest on each register file's typical Liberty power plus the specification's
fixed figure, so they are estimates. Not run here: the register-file what-if
(``make report-macro-paths``) on the changed layout, and memory use was not measured.
