=====================================================
signoff-16: whole sign-off of pd-15 at both grades
=====================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at commit 8be2fbd on pd-15
(``runs/pd-15.rst``), on a machine whose build folder had been emptied, so its first step built
the layout from synthesis on. It then ran the whole sign-off of ``signoff/knysna_bin.toml``
(1.1 GHz, the locked limits) with ``power_func`` and ``power_shift`` beside it, then that of
``signoff/knysna_bin_1200.toml`` (1.2 GHz, the grade's limits) with ``power_func_1200`` and
``power_shift_1200``, then the project's checks, the shift group check and the hand-off set. It
took 78.4 minutes, and its largest process held 9.8 GB. It ended::

  SIGNOFF PASS knysna_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS knysna_bin_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  FAIL mean_arrival_faults: the mean arrival check missed 1 of 2 moved reports
  project checks: 1 failed
  PASS shift_groups: rtl, 4 start states of u_shift_phase (phase), 1212 clock gates ...
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst
  sign-off: 1 failed

The one failure was the mean arrival check's own demonstration, not the layout. It moved the
layout's mean 6 ps earlier at FF, and pd-15's FF mean lies +3.7 ps from 157.9 ps, so the copy
stood at -2.3 ps, inside the band, and the check passed it::

  mean moved -6 ps at FF: PASS mean_arrival: SS 256.4 ps ... FF 155.6 ps over 17198 flops (-2.3 from 157.9)

Commit 50abd90 sets the bad copies from the published figures (+28 ps at SS, -6 ps at FF). Run
alone on pd-15 (``make check-mean-arrival-faults``), it fails on both and passes::

  PASS mean_arrival_faults: the mean arrival check failed on both bad reports

``--record`` wrote each grade's 21 figures to ``runs/signoff.csv``, so record was not compared.
The new figure is ``cell_power_mw``, each grade's goal.

Results
=======

===========  ========================  ========================
Check        1.1 GHz (knysna_bin)      1.2 GHz (knysna_bin_1200)
===========  ========================  ========================
lock         PASS 3/3, 0 min           PASS 2/2, 0 min
design       PASS 14/14, 1 min         PASS 14/14, 1 min
bench        PASS 17/17, 2 min         PASS 17/17, 3 min
coverage     PASS 3/3, 3 min           PASS 3/3, 3 min
mutants      PASS 2/2, 13 min          PASS 2/2, 14 min
gatesim      PASS 24/24, 12 min        PASS 24/24, 12 min
size         PASS 2/2, 1 min           PASS 2/2, 1 min
equiv        PASS 6/6, 3 min           PASS 6/6, 3 min
rtl          PASS 7/7, 12 min          PASS 7/7, 11 min
structure    PASS 7/7, 1 min           PASS 7/7, 1 min
crossings    PASS 12/12, 3 min         PASS 12/12, 3 min
frozen       N/A                       N/A
placement    PASS 4/4, 0 min           PASS 4/4, 0 min
macros       PASS 7/7, 2 min           PASS 7/7, 3 min
grid         PASS 7/7, 1 min           PASS 7/7, 1 min
routing      PASS 6/6, 10 min          PASS 6/6, 11 min
antenna      N/A                       N/A
power        PASS 4/4, 13 min          PASS 4/4, 13 min
ir           PASS 2/2, 14 min          PASS 2/2, 14 min
drc          PASS 3/3, 11 min          PASS 3/3, 11 min
lvs          PASS 7/7, 5 min           PASS 7/7, 5 min
corners      PASS 14/14, 5 min         PASS 14/14, 5 min
parasitics   PASS 3/3, 5 min           PASS 3/3, 5 min
slack        PASS 54/54, 5 min         PASS 54/54, 5 min
clocks       PASS 15/15, 36 min        PASS 15/15, 38 min
electrical   PASS 19/19, 5 min         PASS 19/19, 5 min
sdc          PASS 34/34, 36 min        PASS 34/34, 38 min
constrained  PASS 26/26, 36 min        PASS 26/26, 38 min
exceptions   PASS 3/3, 36 min          PASS 3/3, 38 min
rebuilt      N/A                       N/A
levels       N/A                       N/A
goals        PASS 5/5, 0 min           PASS 5/5, 0 min
faults       PASS 13/13, 2 min         PASS 13/13, 2 min
record       N/A                       N/A
===========  ========================  ========================

Times are when each check ended, from the start of that grade's run. The figures, against
release 2.2's sign-off signoff-13 on eco-02:

=====================================  ====================  ====================
Figure                                 1.1 GHz, signoff-13   1.2 GHz, signoff-13
                                       to signoff-16         to signoff-16
=====================================  ====================  ====================
Setup func at SS (ps)                  +97.8 to +100.0       +27.9 to +24.0
Setup capture at SS (ps)               +101.0 to +171.9      +25.0 to +95.9
Hold func / capture at FF (ps)         +3.2 / +3.2 to        same
                                       +4.0 / +3.4
Cell power at TT, workload (mW)        14.898 to 11.008      16.183 to 11.941
Power in function at SS (mW)           69.24 to 66.05        72.90 to 69.43
Drop in function, VDD / VSS            1.49 / 1.89% to       1.56 / 1.98% to
                                       2.04 / 1.71%          2.13 / 1.79%
Power in shift at SS (mW)              10.91 to 10.75        10.91 to 10.77
Drop in shift, VDD / VSS               0.12 / 0.22% to       0.13 / 0.23% to
                                       0.25 / 0.21%          0.26 / 0.22%
Cell area (um2)                        11,254.5 to 10,914.5  same
Exceptions, excepted endpoints         16, 37,094 to         same
                                       17, 75,082
=====================================  ====================  ====================

Release 2.2's drop came from a bump lattice of its own for each rail. signoff-16's comes from one
50 um array shared by both rails (45 VDD and 42 VSS source points, ``signoff/power_sources.toml``),
whose worst points lie at the register files ``u_bank[5]`` (VDD) and ``u_bank[7]`` (VSS) in
function and at clock buffers in shift::

  power_func_1200  drop/VDD: 2.1343 % (at most 2.4), 13.4 mV at u_bank[5].u_ram.u_macro (78.96, 17.736)
                   drop/VSS: 1.79 % (at most 2.4), 11.3 mV at u_bank[7].u_ram.u_macro (127.506, 18.12)

The worst setup path in capture is still the one from ``cfg_rst_n``, which drives its domain
reset directly in test mode, into the register port's request clock gate, now with 70.9 ps more
slack than in signoff-13. The worst setup paths in function run from ``u_coarse_walker.walk[92]`` into ``u_fine_tester.hits[29]``; the worst hold
at FF is a chain link from bank 5 into the register port's request flop in capture (+3.4 ps) and
from bank 0 into bank 4 in function (+4.0 ps)::

  setup/func/SS: 0.023952 ns (at least 0), u_coarse_walker.walk[92]$_DFF_P_/QN to u_fine_tester.hits[29]$_DFF_P_/D
  setup/capture/SS: 0.095897 ns (at least 0), cfg_rst_n to u_cfg_port.u_cg_request.u_icg/ENA
  hold/capture/FF: 0.003364 ns (at least 0), g_append[5].u_append_bank.g_bin[52].bin_fill[1]$_DFF_P_/QN to u_cfg_port.request$_DFF_P_/SI

The reset pins are timed by their maximum delay alone in every mode (constrained: "timed by
set_max_delay alone, with no port budget: cfg_rst_n, rst_n"), and exceptions passed 17 of 17
with reasons, none blanket.

In shift the sign-off timer still clocks 12 registers and none of the scan flops (clocks:
``tree/shift: 12 clock pins``), as on every earlier layout, so ``signoff/pending`` keeps its
tool row. The project's shift timing check on pd-15 stands in::

  PASS shift_timing: SS setup +133.0 ps at u_flush_writer.b_replay[8]$_SDFF_PP0_/D over 53664 endpoints,
       17268 of 17268 scan flops on tclk; FF hold +4.4 ps at g_append[4]...g_entry[22].entry[5]$_DFF_P_/SI

The other project checks passed (the figures are in ``runs/pd-15.rst``).

Not run or not judged
=====================

- DRC ran on 60 of the die's 300 windows, and 73,400 markers in 12 rules that stock blocks also
  break were not judged. LVS traced metal to the cells' pins and extracted no device.
- The register files' timing and power rest on their typical-only view and the specification's
  fixed power, so their paths, every power figure and every drop are estimates.
- Equivalence and the RTL check compare with ``scan_en`` at 0, and 96 of 53,791 compare points
  of the RTL check rest on 20,000 random cycles.
- Power is taken without glitches, and no drop was run at another phase of the bump array.
- The mutant draws caught 27 of 30 and 18 of 20 at both grades. The five survivors (the BIST
  write address's reset value, the gclk multiplexer's test select, a bin word, the fine
  tester's skid flag in reset, a batch macro's read enable) are those that ``tests/README.rst``
  lists with their reasons and better tests.
- The 1.2 GHz grade's limits are the project's own, so its lock check has nothing locked to
  compare.
