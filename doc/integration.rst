==============================
Knysna-BIN integration notes
==============================

Knysna-BIN is placed six times on the GPU, once per graphics cluster. Each copy is a
flat hard block of 198.072 x 141.480 um in ASAP7, with its own clock tree, power grid
and scan chains. These notes list what the chip must provide and what it may rely on.

Release 2.0 is one layout of release 1.1's RTL that serves two speed grades, gclk at
1.1 GHz and at 1.2 GHz (see Speed grades). The layout is pd-07 (final DEF sha256
b494d8ff, netlist 1126dfeb). It was built against the 1.2 GHz constraints and reached
from release 1.1 by threshold swaps and the flow's repairs, and its outline, macros,
pins, power grid and layers are release 1.1's. The project's SLVT check
(``make check-slvt``) counts 402 SLVT cells of 63,493 on pd-07 (0.63%).

Every figure names the run that made it. The clock and slack figures come from the
clock and slack report (``make report-clocks``) on pd-07, which times the layout on
its own extraction. signoff-09 is the whole sign-off of pd-07 at both grades, with
the power runs beside it. Figures that rest on the register file's typical-only
timing view, or on the fixed macro power, are estimates. Release 1.1's figures are in
the notes of its own commit (tag v1.1).

Clocks and resets
=================

gclk (909 ps, or 833 ps in the 1.2 GHz grade) enters on the north edge. cfg_clk
(5 ns) and tclk enter on the south edge, and cfg_clk is asynchronous to gclk. In
both test modes two clock multiplexers pass tclk in place of gclk and cfg_clk, at
10 ns in capture and 2.5 ns in shift.

The insertion delay is the propagated arrival of the rising edge from the clock port
at each flop and register-file clock pin, with the 5% on-chip variation of the
constraints. We give the earliest early arrival, the mean of the early and late
arrivals, and the latest late arrival. Each corner was timed in a session of its own.
The clock tree does not depend on the grade, and the report gives the same insertion
with the constraints of either grade (pd-07, ``make report-clocks``):

=======  =======  ==============  ======  =========================  =========================
Clock    Mode     Sinks           Count   SS, ps (earliest, mean,    FF, ps (earliest, mean,
                                          latest)                    latest)
=======  =======  ==============  ======  =========================  =========================
gclk     func     flops           17,197  224.6, 266.1, 306.3        135.5, 160.8, 185.0
gclk     func     register files  24      213.2, 253.8, 301.4        127.5, 152.3, 181.8
cfg_clk  func     flops           80      127.1, 142.3, 156.8        75.8, 85.6, 95.1
tclk     capture  flops           17,279  259.7, 306.5, 350.3        160.4, 187.7, 213.8
tclk     capture  register files  24      250.3, 294.4, 345.5        152.5, 179.1, 210.6
tclk     shift    flops           17,279  259.7, 306.5, 350.3        160.4, 187.7, 213.8
=======  =======  ==============  ======  =========================  =========================

The register-file count is the write and read clock pins of the twelve macros.

- The neighbours balance their gclk roots to the mean arrival at the flops, 266.1 ps
  at SS and 160.8 ps at FF, in both grades. The triangle and L2 port budgets are set
  against that mean. The sign-off command measures the mean and the skew at the port
  registers itself (266.1 ps at SS and 161.0 ps at FF in signoff-09, with 9.4 ps of port-register
  skew at SS, against 45.5 ps at 1.1 GHz and 41.7 ps at 1.2 GHz).
- The limit stays at 350 ps to every flop and register-file pin at SS, with 80 ps of
  skew. The project's clock tree check (``make check-clock-tree``) reads 306.3 ps and
  54.2 ps of skew on pd-07, over 17,197 flops and 24 register-file pins, with the
  register files clocked 16 ps ahead of the flops' mean.
- tclk passes its own root buffers ahead of the gclk multiplexer, so it arrives about
  40 ps later than gclk. The 350 ps limit is gclk's.
- In shift the register files see no tclk edge, because their clock gates are held off.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each domain may be
  reset alone. The gclk domain stays in reset for at least 32 gclk cycles after its
  synchronizer releases it, so the register port sees a pulse of any length.

Ports
=====

All signal pins are on M4 and M5, counted from the PINS section of pd-07's final DEF.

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

The block is closed to these budgets, each in its grade. A budget is the external
delay that the chip may use outside the block, from the clock edge at the reference.
The minimum external delay is 0 on every port.

==========  =====================  ========  ========  ===============================  ======
Interface   Ports                  1.1 GHz   1.2 GHz   Reference                        Load
==========  =====================  ========  ========  ===============================  ======
Triangles   ``tri_*``              364 ps    334 ps    gclk mean arrival (tclk mean     4 fF
                                                       in capture)
L2 writes   ``l2_*``               455 ps    417 ps    gclk mean arrival (tclk mean     10 fF
                                                       in capture)
Registers   ``cfg_*``              2.5 ns    2.5 ns    cfg_clk at the pin (tclk in      4 fF
                                                       capture)
Scan        ``scan_in``,           1.1 ns    1.1 ns    tclk at the pin                  4 fF
            ``scan_out``
Resets      ``rst_n``,             909 ps    833 ps    none (a maximum delay, hold
            ``cfg_rst_n``                              not timed)
==========  =====================  ========  ========  ===============================  ======

Every input is driven by ``BUFx4_ASAP7_75t_R``. In shift every port has 1.1 ns on
tclk at the pin. ``test_mode`` and ``scan_en`` are static in each mode.

The L2 slice must grant credits only while ``l2_link_up`` is high, and never more than
32 outstanding. A gclk reset takes every credit away.

Slack at the ports and inside
=============================

The slack that the block leaves comes from the clock and slack report on pd-07
(``make report-clocks``, with ``REPORT_GRADE=_1200`` for the 1.2 GHz grade), with the
derates of the constraints (5% on cells and nets, 10% on the register file). Setup is
at SS and hold at FF, in ps. Only the gclk period differs between the grades, so the
hold columns and the shift column are the same in both.

In the 1.1 GHz grade (909 ps):

======================  ==========  ==========  ==========  ==========  ==========  ==========
Path class              Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                        func        capture     shift       func        capture     shift
======================  ==========  ==========  ==========  ==========  ==========  ==========
Input to register       57.8        87.3        715.4       25.9        20.8        16.4
Register to output      144.0       6,973.6     663.6       41.5        40.3        212.1
Register to register    85.9        9,093.0     1,411.6     8.5         8.5         8.5
Reset pins              168.6       168.6       893.7       none        none        64.8
======================  ==========  ==========  ==========  ==========  ==========  ==========

In the 1.2 GHz grade (833 ps):

======================  ==========  ==========  ==========  ==========  ==========  ==========
Path class              Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                        func        capture     shift       func        capture     shift
======================  ==========  ==========  ==========  ==========  ==========  ==========
Input to register       11.8        11.3        715.4       25.9        20.8        16.4
Register to output      106.0       6,973.6     663.6       41.5        40.3        212.1
Register to register    9.9         9,093.0     1,411.6     8.5         8.5         8.5
Reset pins              92.6        92.6        893.7       none        none        64.8
======================  ==========  ==========  ==========  ==========  ==========  ==========

- In function the worst input path in both grades runs from ``tri_valid`` to the
  enable of the clock gate ``u_tri_intake.u_cg_head``, and the worst output path ends
  at ``l2_wr_addr[29]``. The worst hold at an input is from ``tri_data[104]`` into
  ``u_tri_intake.head[150]``, and at an output on ``l2_wr_data[105]``.
- Inside, setup is tightest in both grades from ``u_tri_intake.head[141]`` into
  ``u_coarse_walker.first[229]``, and hold at the scan input of
  ``g_append[6].u_append_bank.g_entry[13].entry[8]``.
- In capture the worst input path is ``rst_n``, which drives the domain reset directly
  in test mode and is bounded to one gclk period of the grade.
- In shift the tightest register-to-register setup is the test enable of a clock gate,
  from the phase count.
- Flat timing at the chip can read hold inside the block a few ps worse than the block
  alone. The chip should leave that margin and not count on the 8.5 ps in full.

These figures are the layout tool's, on the layout's own extraction. The sign-off
command extracts again and times both grades (signoff-09: setup at SS +58.6 ps in
function and +96.7 ps in capture at 1.1 GHz, +12.6 ps and +20.7 ps at 1.2 GHz, both at
ports, from ``tri_valid`` and ``rst_n``; hold at FF +8.5 ps in every mode and grade). Where the two differ at a port,
the chip should take the smaller figure.

The sign-off timer stops tclk at every clock gate whose functional enable is held low,
which in shift is every gate, so in shift it times only the ungated registers
(12 registers in signoff-09, with +955.7 ps of setup at SS and +12.7 ps of hold at FF).
The shift column above and the project's shift timing check
(``make check-shift-timing``) are therefore the timing of the chains and scan ports at
400 MHz. The check times every scan flop on tclk in shift and stands in for sign-off
there. On pd-07 it reads +663.6 ps of setup at SS, at ``scan_out[3]``, and +8.5 ps of
hold at FF, over 17,267 scan flops. Hold along the chains is also timed by sign-off in
capture, where every group takes the same edge. In the shift column, hold from the
functional inputs to the D pins is left out, because ``scan_en`` holds every scan flop
on its scan input.

Placement and power
===================

The block's centre must lie on a VDD bump of the chip's array. The bumps of each rail
are on a 50 um pitch, and the VSS array is offset from the VDD array by 25 um in x and
in y. In block coordinates the VDD bumps are at x = 99.036 + 50 i um and
y = 70.740 + 50 j um, and the VSS bumps 25 um further in both.

Each bump has a 16 um pad, which feeds the block's M9 straps of its net that cross it,
at their crossings with the M8 straps of the same net. These points are the sources of
the IR analysis. The grid is release 1.1's, and the M8 and M9 straps of pd-07 are
those of pd-05, so the sources are the 88 points under 15 VDD bumps and 72 under 12 VSS
bumps that ``make power-sources`` gave on pd-05. M8 and M9 carry only power inside
the block, and its signals stay on M1 to M7.

Another phase of the array moves the drop, since fewer bumps can fall over the block
and the worst cell can lie further from its nearest bump. No run measured the drop at
another phase, so the chip must keep this one.

Power depends on the grade, because the workload runs at the grade's clock, so each
grade has its own power runs in function and in shift:

=======  ========  ===================================================  ================
Grade    Mode      Power at SS, VDD drop, VSS drop                      Run
=======  ========  ===================================================  ================
1.1 GHz  function  68.89 mW, 1.49%, 1.89%                               ``power_func``
1.1 GHz  shift     10.76 mW, 0.13%, 0.19%                               ``power_shift``
1.2 GHz  function  72.52 mW, 1.56%, 1.98%                               ``power_func_1200``
1.2 GHz  shift     10.77 mW, 0.13%, 0.19%                               ``power_shift_1200``
=======  ========  ===================================================  ================

The drop is static, at SS, from the sources above, and is linear in current. The limit
is 3% per rail at 1.25 times the power, which gives 1.86% and 2.36% at 1.1 GHz and
1.95% and 2.47% at 1.2 GHz in function. The worst points in function lie at the register
files ``u_bank[5]`` (VDD) and ``u_bank[2]`` (VSS) in both grades, and in shift at clock
buffers. All figures are from signoff-09.

Each register file counts the specification's 2 mW in function and 0.2 mW in shift, on
top of its typical Liberty view, so every power figure and drop is an estimate
(the register files take 56.92 of 68.89 mW at 1.1 GHz and 59.55 of 72.52 mW at 1.2 GHz
in function, and 3.95 mW of 10.76 mW in shift; signoff-09). The
shift figure is taken over 4,400 tclk edges of random data, after the chains have been
filled end to end (the testbench's shift run).

The block was closed to the whole 3% on its own grid. The chip's grid and package add
their own drop, which the chip must share out with the block's.

Test
====

``test_mode`` is static: 0 in function, 1 in capture and shift. ``scan_en`` is 1 only
in shift. tclk runs at 100 MHz in capture and at 400 MHz in shift. In test mode each
reset pin drives its domain reset directly.

The 17,267 scan flops form 16 chains, ``scan_in[k]`` to ``scan_out[k]``, in four shift
groups of four chains (pd-07, from its chain list ``scan_chains.txt``):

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
- One tclk edge in shift clocks at most the largest group, 4,317 of the 17,267 scan
  flops (25.0%, against 27%). The shift simulation of pd-07's final netlist
  (``make check-scan-shift``) starts from each of the four states of the phase count
  with ``scan_en`` high before the first edge (4,316 to 4,317 of the
  17,267 scan flops on every edge, and all 16 chains end to end, in signoff-09's project
  checks).
- The register files' enables are held low in shift. Memory BIST runs from the CONTROL
  register in function and reports one fail bit per macro.

Speed grades
============

The two grades share the layout, the pins, the bump rule and every figure of cfg_clk
and tclk. Only the gclk period differs, and with it the triangle and L2 budgets and
the bound on the reset inputs (see Ports). The chip chooses a grade by the
constraints that it times the block with:

=======  ===========================  ================================
Mode     1.1 GHz grade (909 ps)       1.2 GHz grade (833 ps)
=======  ===========================  ================================
func     ``knysna_bin.func.sdc``      ``knysna_bin_1200.func.sdc``
capture  ``knysna_bin.capture.sdc``   ``knysna_bin_1200.capture.sdc``
shift    ``knysna_bin.shift.sdc``     ``knysna_bin_1200.shift.sdc``
=======  ===========================  ================================

The two shift files come from the same constraints, since nothing in shift changes
with the grade. The Liberty views of each mode at SS and FF serve both grades,
because their arcs don't depend on the period, and the chip's own constraints set
the clock. The GDS, LEF, netlist and SPEF are the same for both.

The clock tree does not depend on the grade either, so the insertion delay and the
mean arrival that the neighbours balance to are the same in both (see Clocks and
resets). Power does depend on it, and ``power.csv`` in the hand-off set gives the
power runs of both grades (see Placement and power).

Paths into and out of the register files rest on their typical-only timing view, so
their slack is an estimate. ``make report-macro-paths`` on pd-07 gives their worst
setup slack at SS in func, nominal (the view with its 10% derate) and in a what-if.
The what-if slows the macro's delays by a further factor of 1.490 and its setup
checks by 1.490, the kit's SS-to-TT ratio of a scan flop's clock-to-output. In ps:

=======  =============  ==============  =============  ==============
Grade    Read, nominal  Write, nominal  Read, what-if  Write, what-if
=======  =============  ==============  =============  ==============
1.1 GHz  211.9          124.7           94.4           100.2
1.2 GHz  135.9          48.7            18.4           24.2
=======  =============  ==============  =============  ==============

The worst read runs from ``u_bank[0]`` into the BIST fail flag ``u_mbist.fail[0]``,
and the worst write from ``u_flush_writer.b_older`` into the write data of
``u_replay[0]``. The chip should not count on that slack in full.

Hand-off files
==============

Release 2.0 is handed over from ``build/handoff/``, which ``make signoff`` fills from
the final layout (``build/pd/``) and the sign-off power runs of both grades on it
(``make handoff`` alone). The set is release 1.1's with the three SDC files of the
1.2 GHz grade added. ``MANIFEST.rst`` gives each file's grade, size, checksum, and
the stage and commit that made it. Releases 1.0 and 1.1 are rebuilt and handed over
from their own commits (tags v1.0 and v1.1).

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
``knysna_bin.func.sdc``,               constraints of each mode in the 1.1 GHz   final stage
``knysna_bin.capture.sdc``,            grade, written from the final database,
``knysna_bin.shift.sdc``               standing alone
``knysna_bin_1200.func.sdc``,          constraints of each mode in the 1.2 GHz   final stage
``knysna_bin_1200.capture.sdc``,       grade, written from the final database,
``knysna_bin_1200.shift.sdc``          standing alone
``knysna_bin_<mode>_<corner>.lib``     timing model of one mode (func, capture,  views stage, one
                                       shift) at one corner (SS, FF), written    session a view
                                       without the input driving cell, for both
                                       grades
``power.csv``                          power of each grade in function and       ``make handoff``, from
                                       shift at SS with its parts, the drop on   the power runs
                                       each rail, and the macro figures used
``MANIFEST.rst``                       every file with its grade, size,          ``make handoff``
                                       checksum, stage and source
=====================================  ========================================  ======================

- The shift views leave out the hold check from the functional inputs, as the layout
  does, because ``scan_en`` holds every scan flop on its scan input. The shift SDCs
  hold the same exception, written out per register.
- The SDCs set the input driving cell from the SS library, and the port budgets refer
  to the clock arrival at a flop's clock pin near the port.
- ``tri_data[255:191]`` have no arcs in the views, since the block leaves them unread.
