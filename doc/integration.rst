==============================
Knysna-BIN integration notes
==============================

Knysna-BIN is placed six times on the GPU, once per graphics cluster. Each copy is a
flat hard block of 198.072 x 141.480 um in ASAP7, with its own clock tree, power grid
and scan chains. These notes list what the chip must provide and what it may rely on.

Every figure names the run that made it. Release 1.1 is the layout eco-01, the
shift-phase ECO on release 1.0's routed layout pd-05, from which it differs in ten
cells and the nets around them. Where the notes give a pd-05 figure, the clock and
slack report (``make report-clocks``) on eco-01 gives the same one, and figures that
moved are given for both. signoff-07 is the whole sign-off run on eco-01 and signoff-05
the last one on pd-05, each with the power runs beside it. Figures that rest on the
register file's typical-only timing view, or on the fixed macro power, are estimates.

Clocks and resets
=================

gclk (909 ps) enters on the north edge. cfg_clk (5 ns) and tclk enter on the south
edge, and cfg_clk is asynchronous to gclk. In both test modes two clock multiplexers
pass tclk in place of gclk and cfg_clk, at 10 ns in capture and 2.5 ns in shift.

The insertion delay is the propagated arrival of the rising edge from the clock port
at each flop and register-file clock pin, with the 5% on-chip variation of the
constraints. We give the earliest early arrival, the mean of the early and late
arrivals, and the latest late arrival. Each corner was timed in a session of its own.

=======  =======  ==============  ======  =========================  =========================
Clock    Mode     Sinks           Count   SS, ps (earliest, mean,    FF, ps (earliest, mean,
                                          latest)                    latest)
=======  =======  ==============  ======  =========================  =========================
gclk     func     flops           17,197  232.2, 270.7, 308.3        141.6, 164.1, 187.4
gclk     func     register files  24      219.1, 265.5, 296.3        134.6, 160.3, 177.1
cfg_clk  func     flops           80      130.0, 145.3, 165.9        77.2, 87.5, 103.2
tclk     capture  flops           17,279  269.9, 312.0, 353.3        166.4, 190.9, 219.0
tclk     capture  register files  24      256.9, 306.9, 341.3        159.5, 187.2, 205.8
tclk     shift    flops           17,279  269.9, 312.0, 353.3        166.4, 190.9, 219.0
=======  =======  ==============  ======  =========================  =========================

All figures are from pd-05 and equal on eco-01, whose tclk count is two lower (17,281
on pd-05), since two phase flops replaced the four ring flops. The register-file count
is the write and read clock pins of the twelve macros.

- The neighbours balance their gclk roots to the mean arrival at the flops, 270.7 ps
  at SS and 164.1 ps at FF. The triangle and L2 port budgets are set against that mean.
  signoff-05 measures it at 271.6 ps and 164.8 ps.
- The limit stays at 350 ps to every flop and register-file pin at SS, with 80 ps of
  skew. The project's clock tree check reads 308.3 ps and 52.0 ps of skew on pd-05.
- tclk passes its own root buffers ahead of the gclk multiplexer, so it arrives about
  40 ps later than gclk. The 350 ps limit is gclk's.
- In shift the register files see no tclk edge, because their clock gates are held off.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each domain may be
  reset alone. The gclk domain stays in reset for at least 32 gclk cycles after its
  synchronizer releases it, so the register port sees a pulse of any length.

Ports
=====

All signal pins are on M4 and M5, counted from the final DEF of pd-05.

=====  =====  ===================================================  ====  ===================
Edge   Layer  Ports                                                Pins  Span (um)
=====  =====  ===================================================  ====  ===================
west   M4     ``tri_data[255:0]``                                  256   y 2.41 to 140.12
west   M4     ``tri_valid``, ``tri_ready``                         2     y 1.36 to 1.88
east   M4     ``l2_wr_data[127:0]``                                128   y 49.64 to 105.52
east   M4     ``l2_wr_addr[31:4]``                                 28    y 37.31 to 49.16
east   M4     ``l2_credit``, ``l2_link_up``, ``l2_wr_valid``       3     y 35.96 to 36.88
south  M5     ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``             64    x 8.41 to 45.52
south  M5     ``cfg_addr[5:0]``                                    6     x 4.91 to 7.84
south  M5     ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,             6     x 1.36 to 4.33
              ``cfg_ack``, ``cfg_err``, ``cfg_write``
south  M5     ``scan_in[15:0]``, ``scan_out[15:0]``                32    x 47.87 to 66.11
south  M5     ``tclk``, ``test_mode``, ``scan_en``                 3     x 46.09 to 47.24
north  M5     ``gclk``, ``rst_n``                                  2     x 97.84 to 100.24
=====  =====  ===================================================  ====  ===================

That makes 258 pins on the west edge, 159 on the east, 111 on the south and 2 on the
north, 530 in all. VDD and VSS are pins on the M9 straps.

The block was closed to these budgets. A budget is the external delay that the chip
may use outside the block, from the clock edge at the reference. The minimum external
delay is 0 on every port.

==========  =====================  ========  ===============================  ======
Interface   Ports                  Budget    Reference                        Load
==========  =====================  ========  ===============================  ======
Triangles   ``tri_*``              364 ps    gclk mean arrival (tclk mean     4 fF
                                             in capture)
L2 writes   ``l2_*``               455 ps    gclk mean arrival (tclk mean     10 fF
                                             in capture)
Registers   ``cfg_*``              2.5 ns    cfg_clk at the pin (tclk in      4 fF
                                             capture)
Scan        ``scan_in``,           1.1 ns    tclk at the pin                  4 fF
            ``scan_out``
Resets      ``rst_n``,             909 ps    none (a maximum delay, hold
            ``cfg_rst_n``                    not timed)
==========  =====================  ========  ===============================  ======

Every input is driven by ``BUFx4_ASAP7_75t_R``. In shift every port has 1.1 ns on
tclk at the pin. ``test_mode`` and ``scan_en`` are static in each mode.

The L2 slice must grant credits only while ``l2_link_up`` is high, and never more than
32 outstanding. A gclk reset takes every credit away.

Slack at the ports and inside
=============================

The slack that the block leaves comes from the clock and slack report on eco-01, with
the derates of the constraints (5% on cells and nets, 10% on the register file).

Setup is at SS and hold at FF, in ps:

======================  ==========  ==========  ==========  ==========  ==========  ==========
Path class              Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                        func        capture     shift       func        capture     shift
======================  ==========  ==========  ==========  ==========  ==========  ==========
Input to register       37.8        17.0        693.7       18.2        13.9        23.4
Register to output      170.1       6,935.5     685.6       36.3        39.2        230.2
Register to register    3.4         9,094.4     1,360.1     8.6         8.6         8.6
Reset pins              142.3       142.3       891.7       none        none        83.5
======================  ==========  ==========  ==========  ==========  ==========  ==========

- In function the worst input path runs from ``tri_data[190]`` to
  ``u_tri_intake.tri_ready``, and the worst output path ends at ``l2_wr_valid``. The
  worst hold at an input is from ``tri_data[25]`` into ``u_tri_intake.head[65]``, and
  at an output on ``l2_wr_data[48]``.
- Inside, setup is tightest at ``g_append[3].u_append_bank.free_words[6]`` and hold at
  the scan input of ``g_append[6].u_append_bank.g_entry[23].entry[10]``.
- In capture the worst input path is ``rst_n``, which drives the domain reset directly
  in test mode and is bounded to 909 ps.
- In shift the tightest register-to-register setup is the test enable of a clock gate,
  from the phase count. On pd-05 it read 1,446.4 ps from the ring.
- The same report on pd-05 read 36.2, 161.8, 17.4, 35.5, 13.5 and 38.9 ps in the port
  rows that moved. The sign-off command reads the same port slack on both layouts.
- Flat timing at the chip can read hold inside the block a few ps worse than the block
  alone. The chip should leave that margin and not count on the 8.6 ps in full.

These figures are the layout tool's, on the layout's own extraction. signoff-07
extracts again and reads +11.7 ps of setup and +8.8 ps of hold inside the block,
within 8.3 ps of ours. Its port paths read up to 33 ps more than ours, and we give the
smaller figures.

The sign-off timer stops tclk at every clock gate whose functional enable is held low,
which in shift is every gate. signoff-07 therefore times only the 12 ungated registers
in shift (+818.6 ps setup, +13.0 ps hold), 14 with the ring on pd-05, and the shift column above is the only
timing of the chains and scan ports at 400 MHz. The project's shift timing check
(``make check-shift-timing``) times every scan flop on tclk in shift and stands in for
sign-off there. Hold along the chains is also timed by sign-off in capture, where every
group takes the same edge. In the shift column, hold
from the functional inputs to the D pins is left out, because ``scan_en`` holds every
scan flop on its scan input.

Placement and power
===================

The block's centre must lie on a VDD bump of the chip's array. The bumps of each rail
are on a 50 um pitch, and the VSS array is offset from the VDD array by 25 um in x and
in y. In block coordinates the VDD bumps are at x = 99.036 + 50 i um and
y = 70.740 + 50 j um, and the VSS bumps 25 um further in both.

Each bump has a 16 um pad, which feeds the block's M9 straps of its net that cross it,
at their crossings with the M8 straps of the same net. These points are the sources of
the IR analysis. On pd-05 and eco-01 there are 88 points under 15 VDD bumps and 72 under 12 VSS
bumps (``make power-sources``). M8 and M9 carry only power inside the block, and its
signals stay on M1 to M7.

Another phase of the array moves the drop, since fewer bumps can fall over the block
and the worst cell can lie further from its nearest bump. No run measured the drop at
another phase, so the chip must keep this one.

========  ==============  =============  =============  =============
Mode      Power at SS     VDD drop       VSS drop       Run
========  ==============  =============  =============  =============
function  68.95 mW        1.49%          1.89%          signoff-07 (signoff-05 equal)
shift     10.73 mW        0.13%          0.22%          signoff-07 (signoff-05 equal)
========  ==============  =============  =============  =============

The drop is static, at SS, from the sources above. In function the worst points are
9.4 mV at ``u_bank[5]`` on VDD and 11.9 mV at ``u_bank[2]`` on VSS. Static drop is
linear in current, so at 1.25 times the power the function drop is 1.87% on VDD and
2.36% on VSS, and the shift drop is 0.17% on VDD and 0.27% on VSS. The limit is 3% at
1.25 times the power.

Each register file counts the specification's 2 mW in function and 0.2 mW in shift, on
top of its typical Liberty view, so both power figures and all drops are estimates. In
function the twelve macros come to 56.9 mW of the 68.95 mW (32.9 mW from the Liberty
view and 24 mW from the fixed figure), and in shift to 3.9 mW of the 10.73 mW.

The shift figure is taken over 4,400 tclk edges of random data, after the chains have
been filled end to end (the testbench's shift run). Shift draws less than function:
the cells alone take 6.8 mW in shift (1.2 mW clock tree, 3.0 mW flops, 2.6 mW logic)
against 12.0 mW in function, since each group shifts at 100 MHz and the register
files are idle.

The block was closed to the whole 3% on its own grid. The chip's grid and package add
their own drop, which the chip must share out with the block's.

Test
====

``test_mode`` is static: 0 in function, 1 in capture and shift. ``scan_en`` is 1 only
in shift. tclk runs at 100 MHz in capture and at 400 MHz in shift. In test mode each
reset pin drives its domain reset directly.

The 17,267 scan flops form 16 chains, ``scan_in[k]`` to ``scan_out[k]``, in four shift
groups of four chains (pd-05, unchanged in eco-01):

=====  ========  ===============================  ==========
Group  Chains    Lengths (flops)                  Scan flops
=====  ========  ===============================  ==========
0      0 to 3    1,080, 1,079, 1,079, 1,079       4,317
1      4 to 7    1,080, 1,079, 1,079, 1,079       4,317
2      8 to 11   1,080, 1,079, 1,079, 1,079       4,317
3      12 to 15  1,079, 1,079, 1,079, 1,079       4,316
=====  ========  ===============================  ==========

A two-bit phase count selects one group on each tclk edge in shift, and a tclk edge
with ``scan_en`` low clears it to group 0. Counted from the first tclk edge with
``scan_en`` high after such an edge, group *g* shifts on edges *g* + 1, *g* + 5,
*g* + 9 and so on. After power-up the tester gives one tclk edge with ``scan_en`` low
before the first shift, as every capture edge also does. That edge fixes the group
order only: from any start state of the count, each tclk edge shifts exactly one
group, so the current step stays at a quarter of the scan flops (release 1.0, whose
one-hot ring had no reset, needed the edge for that too).
The longest chain holds 1,080 flops, so the load of a pattern needs 4,319 edges. We
give the tester 4,320 shift edges a pattern (1,080 times 4), which also unload the
previous pattern. ``scan_en`` then falls, and one capture edge follows in capture mode,
where all groups capture together.

- Each scan flop passes its scan input to its inverted output, so data leaves a chain
  inverted once per flop. ``scan_out[k]`` is the last flop's output gated by
  ``test_mode``, and stays 0 in function.
- No tclk edge clocks more than 4,317 of the 17,267 scan flops (25.0%, against 27%),
  in the shift simulation of the final netlist of eco-01, from each of the four start
  states of the phase count with ``scan_en`` high before the first edge. On pd-05 the
  same simulation clocked up to all 17,267 from a ring with four ones.
- The register files' enables are held low in shift. Memory BIST runs from the CONTROL
  register in function and reports one fail bit per macro.

Hand-off files
==============

Release 1.1 is handed over from ``build/eco/handoff/``, which ``make signoff`` fills
from the final layout of the functional ECO (``build/eco/pd/``) and the sign-off power
runs on it (``make eco-handoff`` alone). The set has the same 14 files as release 1.0,
whose ``make handoff`` still collects release 1.0's layout in ``build/handoff/``.
``MANIFEST.rst`` in each folder gives each file's checksum and the stage and commit
that made it.

=====================================  ========================================  ======================
File                                   Content                                   Made by
=====================================  ========================================  ======================
``knysna_bin.gds``                     layout, with the register files as their  final stage
                                       LEF abstracts
``knysna_bin.lef``                     abstract with signal pins on M4 and M5,   final stage
                                       VDD and VSS pins on the M9 straps where
                                       the bumps land, obstructions on M1 to M9
``knysna_bin.v``                       final netlist without taps, fill and      final stage
                                       decaps
``knysna_bin.spef``                    parasitics of the final layout, one       final stage
                                       extraction for both corners
``knysna_bin.func.sdc``,               constraints of each mode, written from    final stage
``knysna_bin.capture.sdc``,            the final database, standing alone
``knysna_bin.shift.sdc``
``knysna_bin_<mode>_<corner>.lib``     timing model of one mode (func, capture,  views stage, one
                                       shift) at one corner (SS, FF), written    session a view
                                       without the input driving cell
``power.csv``                          power in function and shift at SS with    ``make handoff``, from
                                       its parts, the drop on each rail, and     the power runs
                                       the macro figures used
``MANIFEST.rst``                       every file with its size, checksum,       ``make handoff``
                                       stage and source
=====================================  ========================================  ======================

- The shift views leave out the hold check from the functional inputs, as the layout
  does, because ``scan_en`` holds every scan flop on its scan input. The shift SDC
  holds the same exception, written out per register.
- The SDCs set the input driving cell from the SS library, and the port budgets refer
  to the clock arrival at a flop's clock pin near the port.
- ``tri_data[255:191]`` have no arcs in the views, since the block leaves them unread.
