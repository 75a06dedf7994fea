==============================
Knysna-BIN integration notes
==============================

Knysna-BIN is placed six times on the GPU, once per graphics cluster. Each copy is a
flat hard block of 198.072 x 141.480 um in ASAP7, with its own clock tree, power grid
and scan chains. These notes list what the chip must provide and what it may rely on.

These notes describe the layout pd-15 (final DEF sha256 6eb7ab4d, netlist f16497fb), built
from this commit's sources against the 1.2 GHz constraints and serving both speed grades, gclk at
1.1 GHz and at 1.2 GHz (see Speed grades). It keeps the outline, pins, macros, power grid and
layers of releases 1.1 to 2.2, carries release 2.2's STATUS bit 7 as an ordinary register and 109
groups of spare cells, and draws about a quarter less cell power than release 2.2. It is signed
off at both grades (signoff-16) and is not yet a release. The project's SLVT check
(``make check-slvt``) counts 152 SLVT cells of 58,838 (0.26%). Release 2.2 is built from tag
v2.2, and the notes of that tag describe it.

Every figure names the run that made it. The clock and slack figures come from the clock and
slack report (``make report-clocks``), which times a layout on its own extraction, one corner a
session. signoff-16 is the whole sign-off of pd-15 at both grades, with the power runs beside it.
Figures that rest on the register file's typical-only timing view, or on the fixed macro power,
are estimates. The figures of releases 1.1 to 2.2 are in the notes of their own commits (tags
v1.1, v2.0, v2.1 and v2.2).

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
with the constraints of either grade (pd-15, ``make report-clocks``):

=======  =======  ==============  ======  =========================  =========================
Clock    Mode     Sinks           Count   SS, ps (earliest, mean,    FF, ps (earliest, mean,
                                          latest)                    latest)
=======  =======  ==============  ======  =========================  =========================
gclk     func     flops           17,198  219.2, 256.4, 292.4        140.1, 161.6, 184.8
gclk     func     register files  24      211.6, 240.0, 274.9        136.3, 155.6, 177.6
cfg_clk  func     flops           80      123.0, 136.9, 149.5        74.4, 82.3, 89.7
tclk     capture  flops           17,280  261.8, 302.5, 342.3        166.5, 190.1, 216.5
tclk     capture  register files  24      254.2, 286.0, 324.2        162.6, 184.1, 208.1
tclk     shift    flops           17,280  261.8, 302.5, 342.3        166.5, 190.1, 216.5
=======  =======  ==============  ======  =========================  =========================

The register-file count is the write and read clock pins of the twelve macros.

- The neighbours balance their gclk roots to the published mean arrival at the flops,
  260.4 ps at SS and 157.9 ps at FF, in both grades. The triangle and L2 port budgets
  are set against the block's mean. The ECO stage trims the root path's flavour until
  the mean lies within 5 ps of the published figures, and the project's mean arrival
  check holds it there (256.4 ps at SS and 161.6 ps at FF on pd-15, -4.0 and +3.7 ps).
  The sign-off command measures the mean and the skew at the port registers itself
  (256.1 ps at SS and 161.7 ps at FF in signoff-16, with 9.0 ps of port-register skew
  at SS, against 45.5 ps at 1.1 GHz and 41.7 ps at 1.2 GHz).
- The limit stays at 350 ps to every flop and register-file pin at SS, with 80 ps of
  skew. The project's clock tree check (``make check-clock-tree``) reads 292.4 ps and
  42.5 ps of skew on pd-15, over 17,198 flops and 24 register-file pins, with the
  register files clocked 19 ps ahead of the flops' mean.
- tclk passes its own root buffers ahead of the gclk multiplexer, so it arrives about
  45 ps later than gclk (342.3 ps at the latest flop). The 350 ps limit is gclk's.
- In shift the register files see no tclk edge, because their clock gates are held off.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each domain may be
  reset alone. The gclk domain stays in reset for at least 32 gclk cycles after its
  synchronizer releases it, so the register port sees a pulse of any length.

Ports
=====

All signal pins are on M4 and M5, counted from the PINS section of pd-15's final DEF
(the same pins as releases 1.1 to 2.2).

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
Scan        ``scan_en``,           1.1 ns    1.1 ns    tclk at the pin                  4 fF
            ``scan_in``,
            ``scan_out``
Resets      ``rst_n``,             909 ps    833 ps    none (a maximum delay, hold
            ``cfg_rst_n``                              not timed)
==========  =====================  ========  ========  ===============================  ======

Every input is driven by ``BUFx4_ASAP7_75t_R``. In shift every port has 1.1 ns on
tclk at the pin, apart from the reset pins, which are asynchronous in every mode and
bounded to 833 ps in shift at both grades.
``test_mode`` is static in each mode. ``scan_en`` must settle within
1.1 ns of a tclk edge at the pin, that is 1.4 ns before the next edge at the 2.5 ns shift
period, both when it rises before the first shift edge and when it falls before the
capture edge, and it must not change before the edge itself. Capture mode times it so,
in the layout's repairs and in sign-off.

``rst_n`` must fall at least one gclk period (909 ps, or 833 ps at 1.2 GHz) before the
gclk edge that is to reset every register. An edge that comes sooner after the fall may
reset only part of them, and the next edge resets all of them, so no word or credit is
taken after that edge.

The L2 slice must grant credits only while ``l2_link_up`` is high, and never more than
32 outstanding. A gclk reset takes every credit away.

Slack at the ports and inside
=============================

The slack that the block leaves comes from the clock and slack report on pd-15
(``make report-clocks``, with ``REPORT_GRADE=_1200`` for the 1.2 GHz grade), with the
derates of the constraints (5% on cells and nets, 10% on the register file). Setup is
at SS and hold at FF, in ps. Only the gclk period differs between the grades, so the
hold columns and the shift column are the same in both.

In the 1.1 GHz grade (909 ps):

======================  ==========  ==========  ==========  ==========  ==========  ==========
Path class              Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                        func        capture     shift       func        capture     shift
======================  ==========  ==========  ==========  ==========  ==========  ==========
Input to register       124.9       163.8       133.0       20.0        16.1        18.5
Register to output      132.0       6,912.1     677.9       36.7        36.8        230.9
Register to register    93.2        9,132.1     1,684.2     4.4         4.4         4.4
Reset pins              846.7       846.7       770.7       none        none        none
======================  ==========  ==========  ==========  ==========  ==========  ==========

In the 1.2 GHz grade (833 ps):

======================  ==========  ==========  ==========  ==========  ==========  ==========
Path class              Setup,      Setup,      Setup,      Hold,       Hold,       Hold,
                        func        capture     shift       func        capture     shift
======================  ==========  ==========  ==========  ==========  ==========  ==========
Input to register       78.9        87.8        133.0       20.0        16.1        18.5
Register to output      94.0        6,912.1     677.9       36.7        36.8        230.9
Register to register    17.2        9,132.1     1,684.2     4.4         4.4         4.4
Reset pins              770.7       770.7       770.7       none        none        none
======================  ==========  ==========  ==========  ==========  ==========  ==========

- In function the worst input path runs from ``tri_valid`` into the triangle intake's
  skid clock gate, and the worst output path ends at ``l2_wr_addr[26]``. The worst hold
  at an input is from ``tri_data[31]`` into ``u_tri_intake.skid[71]``, and at an output
  on ``l2_wr_data[5]``.
- Inside, setup is tightest in both grades from ``u_coarse_walker.walk[133]`` into
  ``u_fine_tester.hits[28]``, and hold at the scan input of
  ``g_append[4].u_append_bank.g_entry[22].entry[5]``, a chain link between two banks.
- The reset row is the recovery check at the synchronizers' first stages. The path
  from each reset pin through its synchronizer's clear pin and the reset hold to the
  registers is bounded to one gclk period of the grade. It falls in the input rows: in
  function the same report reads 702.1 ps at SS from ``rst_n`` to
  ``u_flush_writer.b_replay[8]`` (+182.1 ps at 909 ps, +106.1 ps at 833 ps), and in
  shift, where the pins have an 833 ps bound and tclk's period is 2.5 ns, that path is
  the worst input path.
- In capture the worst input path is ``cfg_rst_n``, which drives the domain reset
  directly in test mode. ``scan_en`` is timed there as a tclk input with 8.6 ns of
  external delay and meets setup by 264.7 ps at SS and hold by 61.9 ps at FF, at a
  register file's write enable (pd-15, layout timer).
- In shift the tightest register-to-register setup is the test enable of a clock gate,
  from the phase count, and the chains' worst output is ``scan_out[6]``.
- Flat timing at the chip can read hold inside the block a few ps worse than the block
  alone. The block keeps only 4.4 ps, because the flow pads no endpoint that meets hold,
  so the chip should time the block's chain links flat at FF and not count on that
  margin.

These figures are the layout tool's, on the layout's own extraction. The sign-off
command extracts again and times both grades (signoff-16: setup at SS +100.0 ps in
function and +171.9 ps in capture at 1.1 GHz, and +24.0 ps and +95.9 ps at 1.2 GHz, inside
from ``u_coarse_walker.walk[92]`` into ``u_fine_tester.hits[29]`` in function and from
``cfg_rst_n`` in capture; hold at FF +4.0 ps in function and +3.4 ps in capture at both
grades). Where the two differ at a port, the chip should take the smaller figure.

The sign-off timer stops tclk at every clock gate whose functional enable is held low,
which in shift is every gate, so in shift it times only the ungated registers
(12 registers in signoff-16). The shift column above and the project's shift timing
check (``make check-shift-timing``) are therefore the timing of the chains and scan ports
at 400 MHz. The check times every scan flop on tclk in shift and stands in for sign-off
there. On pd-15 it reads +133.0 ps of setup at SS, on the bound from ``rst_n``, and +4.4
ps of hold at FF, over 17,268 scan flops. Hold along the chains is also timed by sign-off
in capture, where every group takes the same edge. In the shift column, hold from the
functional inputs to the D pins is left out, because ``scan_en`` holds every scan flop
on its scan input, and hold from the reset pins is not timed in any mode.

Placement and power
===================

The block's centre must lie on a VDD bump of the chip's array. Both rails share that
array: its sites are 50 um apart in x and y, and VDD and VSS alternate from site to
site in both directions. In block coordinates the site at x = 99.036 + 50 i um and
y = 70.740 + 50 j um is VDD when i + j is even and VSS when it is odd. Seven VDD and
eight VSS bumps then fall over the block, six of them half beyond its west and east
edges (x = -0.964 and 199.036 um).

Each bump has a 16 um pad, which feeds the block's M9 straps of its net that cross it,
at their crossings with the M8 straps of the same net. These 45 VDD and 42 VSS points
are the sources of the IR analysis (``make power-sources``, committed as
``signoff/power_sources.toml``). M8 and M9 carry only power inside the block, and its
signals stay on M1 to M7.

Another phase of the array moves the drop, since fewer bumps can fall over the block
and the worst cell can lie further from its nearest bump. No run measured the drop at
another phase, so the chip must keep this one.

Power depends on the grade, because the workload runs at the grade's clock, so each
grade has its own power runs in function and in shift:

=======  ========  ===================================================  ================
Grade    Mode      Power at SS, VDD drop, VSS drop                      Run
=======  ========  ===================================================  ================
1.1 GHz  function  66.05 mW, 2.04%, 1.71%                               ``power_func``
1.1 GHz  shift     10.75 mW, 0.25%, 0.21%                               ``power_shift``
1.2 GHz  function  69.43 mW, 2.13%, 1.79%                               ``power_func_1200``
1.2 GHz  shift     10.77 mW, 0.26%, 0.22%                               ``power_shift_1200``
=======  ========  ===================================================  ================

The drop is static, at SS, from the sources above, and is linear in current. The limit
is 3% per rail at 1.25 times the power, which gives 2.55% and 2.14% at 1.1 GHz and
2.67% and 2.24% at 1.2 GHz in function. The worst points in function lie at the register
files ``u_bank[5]`` (VDD) and ``u_bank[7]`` (VSS) in both grades, and in shift at clock
buffers. All figures are from signoff-16 on pd-15.

Each register file counts the specification's 2 mW in function and 0.2 mW in shift, on
top of its typical Liberty view, so every power figure and drop is an estimate
(the register files take 56.93 of 66.05 mW at 1.1 GHz and 59.55 of 69.43 mW at 1.2 GHz
in function, and 3.95 mW of about 10.76 mW in shift; signoff-16). The
shift figure is taken over 4,400 tclk edges of random data, after the chains have been
filled end to end (the testbench's shift run).

The block was closed to the whole 3% on its own grid. The chip's grid and package add
their own drop, which the chip must share out with the block's.

Test
====

``test_mode`` is static: 0 in function, 1 in capture and shift. ``scan_en`` is 1 only
in shift. tclk runs at 100 MHz in capture and at 400 MHz in shift. In test mode each
reset pin drives its domain reset directly.

The 17,268 scan flops form 16 chains, ``scan_in[k]`` to ``scan_out[k]``, in four shift
groups of four chains (pd-15, from its chain list ``scan_chains.txt``). Within a chain the
flops follow their clock gates and then their places. The spare flops are in no chain:

=====  ========  ===============================  ==========
Group  Chains    Lengths (flops)                  Scan flops
=====  ========  ===============================  ==========
0      0 to 3    1,080, 1,079, 1,079, 1,079       4,317
1      4 to 7    1,080, 1,079, 1,079, 1,079       4,317
2      8 to 11   1,080, 1,079, 1,079, 1,079       4,317
3      12 to 15  1,080, 1,079, 1,079, 1,079       4,317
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
- One tclk edge in shift clocks one group, 4,317 of the 17,268 scan flops (25.0%,
  against 27%). The shift simulation of the final netlist (``make check-scan-shift``)
  starts from each of the four states of the phase count with ``scan_en`` high before
  the first edge (4,317 scan flops on every edge and all 16 chains end to end, in
  signoff-16's project checks).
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
their slack is an estimate. ``make report-macro-paths`` on pd-15 gives their worst
setup slack at SS in func, nominal (the view with its 10% derate) and in a what-if.
The what-if slows the macro's delays by a further factor of 1.490 and its setup
checks by 1.490, the kit's SS-to-TT ratio of a scan flop's clock-to-output. In ps:

=======  =============  ==============  =============  ==============
Grade    Read, nominal  Write, nominal  Read, what-if  Write, what-if
=======  =============  ==============  =============  ==============
1.1 GHz  218.4          129.7           100.9          105.2
1.2 GHz  142.4          53.7            24.9           29.2
=======  =============  ==============  =============  ==============

The worst read runs from ``u_bank[3]`` into the BIST fail flag ``u_mbist.fail[3]``,
and the worst write from ``u_flush_writer.b_newer`` into the write data of
``u_replay[1]``. The chip should not count on that slack in full.

Metal-only changes
==================

The base layers carry 109 groups of tied spare cells, so that a fix
found after the base layers are made can be wired in metal and vias alone. A change
of that kind may add and remove wires on M2 to M7 and vias V1 to V6. The cells, their
M1, the fill, the places of every cell and the M8 and M9 supply mesh stay as they are.

Each group holds 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, AO22x1,
BUFx4, one SDFHx1, one TIELOx1 and one TIEHIx1, all LVT, and 57 of the groups also an
ICGx1. One group stands on each 15.07 x 15.48 um tile of the core that carries logic, two
beside the register port's cfg_clk registers, one beside the shift-phase count and one
beside the gclk reset synchronizer. Cells are named ``spare_<column>_<row>_<cell>`` by
tile (a letter after the row marks the four extra groups), and
``knysna_bin.spares.csv`` in the hand-off set gives each one's cell and place. Every
input is tied to its own group's TIELO or TIEHI and every output is open; the flop's
clock is tied low. The groups by the unit whose cells stand nearest (pd-15,
``make check-spares``):

=======================================  ======  ======================================
Region                                   Groups  Where
=======================================  ======  ======================================
append banks 0 to 7                      92      the banks' logic in the west, middle
                                                 and east thirds, 8 to 15 a bank
triangle intake, coarse walker, fine     10      west third
tester
register port                            2       south edge, west third, beside the
                                                 cfg_clk logic
flush writer and replay                  5       east third, beside the replay macros
=======================================  ======  ======================================

Every logic cell lies within 11.9 um of a group. The groups take 161.2 um2, 1.4% of the
cell area.

A gate fix reconnects the spare's inputs from its tie net to the logic and its output
to the load, and leaves the rest of the group tied. A fix that needs a register uses a
spare SDFHx1 clocked through a spare ICGx1, never from a gclk leaf, because every
register of the block sits behind a clock gate with its own enable and the register
port's side has none:

- the ICG's clock input joins the ungated tree of the register's own domain, the net
  that feeds that domain's clock gates (gclk or cfg_clk); a register that takes data
  from the other domain needs a synchronizer made of two such flops;
- the ICG's test enable joins the shift enable of the shift group whose chain the flop
  will join, and its enable is the fix's own;
- the flop joins the nearest chain of that group that is not the group's longest, so
  that the chains stay balanced to one flop, and the chain file lists it.

A fix adds at least one gate and up to about 11 um of wire, about 45 ps at SS. The
layout cannot swap, size or buffer in a metal-only change, so a fix on a path with less
slack than that at 833 ps needs new base layers. On pd-15, 80 endpoints are such paths:
77 in the pipeline from the triangle intake through the coarse walker to the fine tester
(worst +17.2 ps) and 3 in the banks' decision loop (+33.3 ps). No clock-gate enable, no
path into the register files and no port is among them (``make report-endpoints
REPORT_THRESHOLD=45``). At 909 ps every endpoint has at least +93 ps (the clock and slack
report).

A metal-only change is an ECO on the routed database with its own sign-off
configuration, with a [frozen] table that keeps the base layers, pins and outline.
Both grades' whole sign-offs judge it, with the clock tree, crossings, slack and scan
checks among them, and so do the project's checks with the change's list of used
spares (``USED_SPARES``): the spare-cell check, which holds every input of a used spare
to a logic net or its own group's tie cell and fails on any other spare that is moved,
resized or joined to logic, the clock tree check, the shift timing check, the scan
shift simulation from every start state and the floorplan and scan check, which take
a used spare flop as a scan flop of its chain, and the four-state reset check.

The first such change was release 2.2's STATUS bit 7 on pd-09 (``eco/saturation.tcl``, run
eco-02), which used 16 spares of two groups and rerouted 37 nets with no cell added, removed,
moved or resized. The scripts and patches of that change stay in ``eco/`` and run at commit
6a1a53a (tag v2.2). On pd-15 the flag is an ordinary register, and every spare is unused.

Hand-off files
==============

The layout is handed over from ``build/handoff/``, which ``make signoff`` fills from the
final layout (``build/pd/``) and the sign-off power runs of both grades on it (``make
handoff`` alone). ``MANIFEST.rst`` gives each file's grade, size, checksum, and the stage and
commit that made it. Releases 1.0 to 2.2 are rebuilt and handed over from their own commits
(tags v1.0, v1.1, v2.0, v2.1 and v2.2).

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
``knysna_bin.spares.csv``              name, cell, place and orientation of      final stage
                                       every spare cell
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
- Every SDC sets ``sta_preset_clear_arcs_enabled``, so that the timer follows the
  synchronizers' set and clear pins and the reset pins' bound reaches every register. A
  timer that does not take that setting times the reset pins only to the synchronizers.
