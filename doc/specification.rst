=====================================
Knysna-BIN specification
=====================================

Knysna-BIN bins set-up triangles into 128x128-pixel fine bins and writes, for each
bin, an ordered list of primitive indices to the L2 slice. It is one flat block in
ASAP7, top module ``knysna_bin``, clocked by gclk at 1.1 GHz (909 ps). The same
layout also serves the GPU's faster speed grade at 1.2 GHz (833 ps), which has targets
of its own (see Speed grade 1.2 GHz). The GPU has six binners, one per graphics
cluster. This document is the plan that the RTL, the
testbench, the reference model and the flow are built from. The ports and registers
are specified in the interface description (Knysna-BIN interface).

Data flow
=========

A triangle enters on the west edge, its coarse bins are walked in row order, the 16
fine bins of each coarse bin are tested at once, and the hits cross to eight append
banks. Full batches leave on the east edge. Every unit boundary is valid/ready with a
registered ready, so no stall signal crosses the die in one cycle.

=====  ==================  ==========================================================
Stage  Unit                Work
=====  ==================  ==========================================================
0      ``tri_intake``      port skid buffer, field decode, 2A, 3A, 2B and 3B per edge
1      ``coarse_walker``   clip the box to the target, coarse range, E at first corner
2      ``coarse_walker``   one coarse bin a cycle in row order, E stepped by 4A or 4B
3      ``fine_tester``     ``LANES`` lanes of three edges, box masks, 16-bit hit mask
4      ``hit_crossbar``    up to four hits a cycle, at most one a bank, in lane order
5      ``append_bank``     append decision and masked write, full batch queued
6      ``flush_writer``    round-robin grant over banks with a credit, macro reads
7      ``flush_writer``    batch and replay data registered
8      ``flush_writer``    L2 address and record, replay write-back with bypass
9      ``flush_writer``    ``l2_wr_valid`` from a register
=====  ==================  ==========================================================

A triangle accepted at the port on clock edge *t* gives its first full batch on
``l2_wr_valid`` about ten edges later when nothing waits ahead of it: stage 0 holds
the word from edge *t*, the slot-3 write lands at the end of stage 5, and the flush
read cannot share that edge. The requirement is 14 cycles. The latency run of the
testbench measures the figure, which the results table gives.

Formats
=======

Triangle word
-------------

==========  =====================================================
Bits        Field
==========  =====================================================
11:0        edge 0 A, signed
23:12       edge 0 B, signed
41:24       edge 0 C, signed
83:42       edge 1 (same layout)
125:84      edge 2 (same layout)
137:126     box x min, pixels
149:138     box x max, pixels (inclusive)
161:150     box y min, pixels
173:162     box y max, pixels (inclusive)
189:174     primitive index
190         end of pass; the word carries no triangle
255:191     reserved, not read
==========  =====================================================

Edge functions are in fine-bin units. E(x, y) = A*x + B*y + C is taken at a fine bin
corner, x in 0..32 and y in 0..18. For fine bin (fx, fy) each edge is tested at the
corner x = fx + (A >= 0 ? 1 : 0), y = fy + (B >= 0 ? 1 : 0), which is the corner
where E is largest. The fine bin is hit when all three values are at least 0, the
bin overlaps the box, and the bin lies inside the render target. With 12-bit A and
B and 18-bit C every value fits in 20 signed bits, which the datapath uses.

Bins
----

The box gives the fine range fx = xmin/128 .. xmax/128 and fy = ymin/128 ..
ymax/128. The render target gives tw = ceil(width/128) and th = ceil(height/128),
each limited to 32 and 18. The range is clipped to fx < tw and fy < th. A triangle
whose clipped range is empty, or whose box has xmin > xmax or ymin > ymax, hits
nothing and costs at most one cycle at the port. Coarse bins are 4x4 fine bins, cx = fx/4 and
cy = fy/4, at most 8x5.

The bin number is 32*fy + fx for every target size, 0 to 575. It sets the list and
descriptor addresses, so a target narrower than 32 bins leaves unused regions and
descriptor slots.

Banks
-----

Fine bin (fx, fy) is held by bank ``4*(fy mod 2) + ((fx + fy/2) mod 4)`` at bank
address ``8*(fy/2) + fx/4``, 0 to 71. Every bank holds exactly 72 bins. Any 2x2, 1x4
or 4x1 group of fine bins falls into four different banks. Replay state of the bin
lies in replay macro ``bank/2`` at the same address, in the 32-bit half ``bank mod 2``
(half 0 is bits 31:0).

Replay word half
----------------

=======  ==================================================================
Bits     Field
=======  ==================================================================
14:0     batch count: batches formed for the bin this pass, dropped ones too
31:15    primitive count: appends to the bin this pass
=======  ==================================================================

L2 layout
---------

Addresses are in 16-byte units (``l2_wr_addr[31:4]``). Each bin owns a region of
2^R records, R being the list stride register (a value above 14 acts as 14). The
batch count before a batch is its index in the region, so the record goes to
``LIST_BASE + (bin << R) + index``. The list then occupies 576 * 2^R * 16 bytes
from LIST_BASE. A batch whose index is 2^R or more is dropped, counted in DROP_COUNT
and still counted in the bin's batch count, so the descriptor shows the overflow.
Descriptors go to ``DESC_BASE + bin``, a table of 576 * 16 = 9,216 bytes.
Record and descriptor addresses wrap at 2^28.

Record (128 bits): slots 0 to 3 in bits 63:0 (slot *k* in bits 16k+15:16k), the
bin number in 73:64, the valid count (1 to 4) in 76:74, zero above. Slots beyond
the valid count are zero.

Descriptor (128 bits): batch count in 14:0, primitive count in 31:15, overflow
(batch count above 2^R) in 32, zero in 63:33, the bin number in 73:64, zero above.

Units
=====

Every gclk unit takes ``clk``, the domain's synchronous reset ``reset`` (active
high), ``scan_en`` and ``shift_enable[3:0]`` for its clock gates. Boundaries below
are named from the producer's side.

tri_intake
  Two-entry skid buffer on the port. ``tri_ready`` is a register and is high only
  while the pass sequencer allows input (``accept``) and the buffer has room. An
  end-of-pass word is consumed here and reported to the pass sequencer
  (``end_of_pass``, one cycle); it goes no further and ``accept`` falls with it.
  The stage register holds A, B, C of each edge, the box, the primitive index and
  2A, 3A, 2B and 3B of each edge.

coarse_walker
  Stage 1 clips the box against the target (``target_bins_x``, ``target_bins_y``),
  forms the fine and coarse ranges and computes E of each edge at the first coarse
  bin's origin corner (4*cx, 4*cy moved to each edge's test corner). Stage 2 emits
  one coarse bin per cycle (two with 8 lanes) in row order, with E at its corner and
  the fine range, so the tester can mask the box.

fine_tester, fine_lane
  Lane (i, j) of the coarse bin takes E + i*A + j*B for each edge from the corner
  value and the multiples, and hits when all three are non-negative and the bin is
  in the fine range. With ``LANES`` = 8, rows 0 and 1 are tested in the first cycle
  and rows 2 and 3 in the second. Hit mask bit 4*j + i is fine bin (4cx + i, 4cy + j).

hit_crossbar
  Each cycle it takes, in lane order, the remaining hits of the current coarse bin
  until four are taken, skipping a hit whose bank is already taken this cycle. Each
  taken hit goes to its bank's input register with the bank address and the
  primitive index. A coarse bin with up to four hits in distinct banks takes one
  cycle.

append_bank
  The bank keeps, in flip-flops, each bin's fill count (0 to 3) and the number of
  the macro word that holds the bin's open batch. At pass start bin *a* owns word
  *a* and words 72 to 127 are free. In one cycle an append selects the bin's count
  and word among 72 and writes the index into slot ``count`` under the bit mask.
  When the write fills slot 3, the word joins the bank's flush queue with the bin
  address and a count of 4, and the bin takes the next free word, so the next batch
  opens in the next cycle without waiting for the flush. Words return to the free
  list when ``flush_writer`` has read them. The flush queue holds 64 entries, and
  up to 56 full batches a bank can wait. The bank lowers its input ready while
  fewer free words remain than appends that could still reach it. On drain it queues
  each bin's partial batch (count 1 to 3) as space allows. The macro's read port
  serves only flushes, so an append and a flush never compete.

flush_writer
  One grant per cycle and only with a credit. Banks whose free words have run low
  (eight or fewer) go first, round-robin among them; otherwise round-robin over banks
  whose queue is not empty. Without the priority, one half of the banks could wait
  for words while the other half hold most of the queued batches. The grant pops the entry and reads the batch word and the bin's
  replay word. A cycle later both words are registered. The next cycle forms the
  record and its address, increments the counts and writes the replay word back.
  A later flush whose replay read hits the same macro and word as a flush in stage 8,
  or as the write-back on the read's own edge, takes the whole updated word from the
  bypass, the youngest match first, and its macro read is not used. The two bins of
  one word are then safe at every distance that a credit gap can make. Both counts
  saturate, so a pass beyond 65,536 primitives cannot wrap a bin's list. An update
  that finds the bin's batch count already at 32,767 sends a one-cycle ``saturate``
  pulse to ``config_regs`` (release 2.2). A dropped batch returns its credit in the
  cycle that drops it. Credits: a counter that starts at zero after reset, holds 32
  at most, sets a sticky error on a credit beyond that and drops it.
  ``l2_link_up`` rises one cycle after the gclk domain leaves reset.

pass_sequencer
  On a start it clears the 72 used words of all four replay macros (72 cycles, all
  at once), the fill counts and the word tables, then allows input. After the
  end-of-pass word it waits until every hit has been appended, drains the banks,
  waits until no flush entry is left in queues or ``flush_writer`` stages, and then
  sends one descriptor request per bin of the target through ``flush_writer``,
  which reads the replay word through the same bypass and writes the descriptor.
  A target of zero width or height has no descriptors, and the pass ends after the
  drain.

cfg_port, config_regs
  Four-phase request and acknowledge on cfg_clk, crossed to gclk by two-flop
  synchronizers; address, write flag and data are held stable from the request
  until the acknowledge. The registers are in the interface description. Each
  STATUS flag is set by its event and cleared by a W1C write of its bit. PASS_DONE,
  OVERFLOW and SATURATED are also cleared by an accepted START_PASS, and BIST_DONE
  by an accepted START_BIST. An event in the same cycle as a clear leaves the flag
  set. SATURATED (bit 7, release 2.2) holds the ``saturate`` pulse behind its own
  clock gate in shift group 3.

mbist
  March test through both ports of all twelve macros at once, started from the
  control register while idle. The BIST multiplexers sit in the macro wrappers.

Wrappers
  ``regfile_128x64`` (``fakeregfile_128x64`` with the BIST multiplexers and the
  shift-mode enable block), ``clock_gate``, ``clock_mux``, ``sync_2ff``,
  ``reset_sync``. No other module instantiates a kit cell.

Memories
========

Twelve ``fakeregfile_128x64``: two ports, 128 words of 64 bits, bit write mask,
read and write clocks both on gclk. The batch macros are ``u_bank[0]`` to
``u_bank[7]``, the replay macros ``u_replay[0]`` to ``u_replay[3]``. The kit has
only a typical Liberty view and no layout for it, so its timing carries a 10%
derate, it is a black box in DRC and LVS, and every figure that rests on it is an
estimate. Read data follow 218 ps after the read clock. Inputs need 50 ps of setup
and of hold. A read of the word that is written on the same edge returns unknown
data in the project's model, since the kit states nothing about it.

Clocks, resets and modes
========================

=========  ==========================  ===============================================
Clock      Period                      Use
=========  ==========================  ===============================================
gclk       909 ps (833 ps in the       binning logic, BIST, registers (func)
           1.2 GHz grade)
cfg_clk    5.0 ns                      register port (func), asynchronous to gclk
tclk       10.0 ns capture, 2.5 ns     every register in the test modes
           shift
=========  ==========================  ===============================================

- Modes ``func``, ``capture`` and ``shift``. ``test_mode`` is 0 in func and 1 in
  both test modes; ``scan_en`` is 1 only in shift. Each mode's SDC fixes ``test_mode``
  by case analysis, and ``scan_en`` in func and shift. Capture leaves ``scan_en`` free
  and times it as a tclk input that settles 1.4 ns before the next tclk edge (1.1 ns
  of the 2.5 ns shift period is the tester's), which covers both its rise before the
  first shift edge and its fall before the capture edge. There are no generated clocks.
- Two ``clock_mux`` instances select tclk in place of gclk and of cfg_clk when
  ``test_mode`` is 1.
- Every register sits behind a ``clock_gate`` (ICG). Its functional enable is the
  register's enable or its domain's reset, forced low while ``scan_en`` is 1. Its
  test enable is ``shift_enable[g]`` of its shift group *g*, which is 1 when
  ``scan_en`` is 1 and the shift phase equals *g*. Synchronizers, reset
  synchronizers and the shift phase count are on ungated clocks.
- ``shift_phase`` is a two-bit count in two non-scan flops on the tclk pin, decoded
  to the four enables. It counts up on every tclk edge with ``scan_en`` high and
  clears on an edge with ``scan_en`` low, so group 0 shifts on the first edge after
  ``scan_en`` rises. Each group therefore shifts on every fourth tclk edge, one edge
  after the group before it, and all groups capture together. Every value of the
  count enables exactly one group, so no start state shifts two groups on one edge
  or none, and the count needs no reset. Release 1.0 had a one-hot ring of four
  flops here (see RTL freeze).
- Each group holds 25% of the scan flops, within 1%, spread over the die. Groups
  are assigned to clock gates by the flow after placement. No chain crosses
  between groups. There are 16 chains, four per group, balanced to one flop and
  ordered by placement. The macros' enables are held low in shift.
- ``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
  passes a ``reset_sync`` (asynchronous assertion, two-flop synchronous release);
  every other register has a synchronous reset. In ``test_mode`` the pin drives the
  domain reset directly, so scan controls it.
- The gclk domain's reset is held for at least 32 gclk cycles (29 ns) after the
  synchronizer releases it, so that the cfg side, which samples it through a
  two-flop synchronizer on cfg_clk, sees every gclk reset, even a pulse of one cycle.
  The hold register only stretches the release: the synchronizer's output joins it
  (``reset_in | holding``), so the first gclk edge after ``rst_n`` falls resets every
  register. The path from each reset pin through its synchronizer's set and clear
  pins to every register of the domain is bounded to one gclk period, so ``rst_n``
  must fall at least that long before the edge that is to reset everything.

Shift timing
------------

The phase count advances on every tclk edge while ``scan_en`` is 1. Group *g*
shifts on the edge after the count holds *g*. A chain link from group *g* into group *g+1*
would capture a value that its source shifted one edge before, so chains never
cross groups. At 2.5 ns each group therefore shifts at 100 MHz, and no tclk edge
clocks more than a quarter of the scan flops.

Floorplan
=========

Data flow west to east. ``tri_intake``, ``coarse_walker`` and ``fine_tester`` take
the west third next to the triangle pins, ``hit_crossbar`` the middle of the central
band, ``flush_writer`` the east third next to the L2 pins. The batch macros stand in
two rows against the north and south edges of the middle third (banks 0 to 3 north,
4 to 7 south) in back-to-back pairs, each macro's pin edge facing its own bank
logic. The replay macros stand at the north and south edges of the east third with
their pins facing ``flush_writer``. The central band stays free of macros. A gap in
the north row lets the gclk root in. Signals route on M1 to M7; M8 and M9 carry
only power.

The outline is 1.4:1 at 53% utilization of the routed design (cells, buffers,
clock tree, taps and macros over the core). It is fixed at RTL freeze from the
first full pass. Until then it is the first synthesis's cell area times 1.3 for
scan, placement and routing growth, plus the macros, over 0.53.

Power
=====

The grid runs from M1 and M2 rails through M5, M6 and M7 straps to M8 and M9
straps, with a macro grid on M5 over the macros' M4 supply pins. The M8 and M9
straps are 2 um wide and 1 um apart, the densest mesh that the wide-metal spacing
rule allows. Both rails share one bump array of 50 um pitch, VDD and VSS on
alternate sites, and the block is placed with its centre on a VDD bump (see the
integration notes), so 7 VDD and 8 VSS bumps fall over it. Each bump feeds the M9
straps of its net under its 16 um pad at their crossings with the M8 straps of that
net, and those points are the power sources for IR analysis. The requirement is 3%
of static drop per rail at 1.25 times the workload's power, that is 2.4% at the
measured power, at SS. Each macro counts 2 mW in function and 0.2 mW in shift.

Sizes and margins
=================

The figures below come from the runs named beside them (see the run records).

Lanes and size
--------------

Sixteen lanes test a coarse bin in one cycle, which the throughput requirement
needs, and eight lanes would take two cycles a coarse bin. At synthesis eight lanes
also came out larger (51,309 cells against 50,691, run synth-02), because the lane
adders are a small part of the block: the eight append banks hold 14,768 of the
17,281 registers, mostly the flush queues and word tables. ``LANES`` therefore stays
at 16. The planned size of about 50,000 placed instances is corrected to about
64,000 (the first routed trial), since the queues that let every bin fill on one
layer cost about 1,800 flip-flops a bank.

Flush queues
------------

A 4096x2304 target has 576 bins, 72 a bank. When every bin fills on the same layer
of small triangles, 432 batches must wait while the L2 port writes one a cycle, that
is 54 a bank. Each bank has 56 spare words, so a full batch waits in its own word
and the layer runs at one triangle a cycle. A partial batch queued at the drain
keeps its word until the next clear, so the queue has 64 entries.

Latency
-------

Ten cycles from the acceptance edge to the edge that samples ``l2_wr_valid`` (the
testbench's latency run), against the limit of 14. The limit of 14 applies without
contention, that is with no other triangle or batch ahead of it in the block and a
credit at hand. Four cycles are spent to the
crossbar output, one in the append decision, one to the grant and macro read, and
three to the output register.

Append decision
---------------

The decision selects a 2-bit count and a 7-bit word among 72 bins, decodes the slot
into the 64-bit write mask and drives the macro's write pins, which need 50 ps of
setup with the 10% derate of the typical-only view. The bank ready is registered and
does not wait for the writer's grant, so no path crosses from one bank to another
within a cycle.

Clock
-----

The gclk budget is 350 ps of insertion and 80 ps of skew at SS. It holds the clock
multiplexer, the root buffers, one clock gate and the leaf buffers. The routed
layout pd-05 gives 308.3 ps and 52.0 ps. Its register files are 8 ps ahead of the
mean of their flops, less than the plan's lead of up to 40 ps, and hold repair covers
their 50 ps input hold. The tree's root buffer must stand beside its
clock multiplexer: 30 um of wire between them cost every sink about 27 ps in pd-01.

Power grid
----------

The static drop limit is 3% at 1.25 times the workload's power, so 2.4% at the
measured power. With the shared array the worst point is the register file
``u_bank[5]`` in the south row, about 30 um from its nearest VDD bump, because the
twelve register files draw most of the power. About half of its drop is the lateral
spread in M8 and M9 from the bumps, and the rest the macro's own M5 and M6
connection. The figures of the current layout are in the README and the run records.
They are estimates, since they rest on the specification's fixed macro power and the
register file's typical-only view.

Shift power is taken from the testbench's shift run, over 4,400 tclk edges of random
data after every chain has been filled end to end. The run signoff-05 gives:

========  ========  ========  ========  ========  ========  =======  =======
Mode      Total     Clock     Flops     Logic     Macros    VDD      VSS
========  ========  ========  ========  ========  ========  =======  =======
function  68.95 mW  5.01 mW   3.71 mW   3.31 mW   56.92 mW  1.49%    1.89%
shift     10.73 mW  1.17 mW   2.99 mW   2.63 mW   3.95 mW   0.13%    0.22%
========  ========  ========  ========  ========  ========  =======  =======

The macro column holds each register file's typical Liberty power plus the fixed
figure. Shift draws less than function, so the risk that random shift data draws more
does not arise here: each group shifts at 100 MHz and the macros are idle. Function
leaves 0.51 points of the 2.4% limit on VSS, and shift 2.18. The earlier shift figure
of 16.6 mW was taken over the whole shift run, whose chains were never loaded.

RTL freeze
==========

The RTL is frozen at commit 00fbb18, after its first full pass to the final layout
(run pd-01). The outline was first sized from that pass at 524 rows, where the routed
design filled 52.2%. The next pass needed less hold repair and filled 51.6%, so the
outline moved to the next smaller 1.4:1 die on the track grid: a die of
198.072 x 141.480 um (28,023 um2, 1.400:1) and a core of 195.912 x 139.320 um
(27,295 um2), which the routed design of pd-05 fills to 52.7%. Later changes to the
RTL or the outline need a reason from a report, a review or a failing test.

Release 1.0 is that frozen RTL on the layout pd-05. Release 1.1 changed one module,
as a functional ECO on release 1.0's routed database (layout eco-01), so that only
the cells of the change moved:

- ``shift_phase``: the one-hot ring became a two-bit count decoded to four enables.
  The ring had no reset and loaded group 0 only on a tclk edge with ``scan_en`` low.
  After a power-up with ``scan_en`` already high, or an upset ring flop during a
  pattern's 4,320 shift edges, it could hold two or more ones and shift up to all
  four groups on one edge (100% of the scan flops, the current step that the
  stagger exists to prevent), or hold none and shift nothing, until the next capture
  edge. Only the tester's set-up rule guarded against it (design review, row 25).
  The count enables exactly one group from any state, keeps the group order, and
  stays on the ungated tclk pin and out of the chains.

The change is now part of the sources. ``rtl/shift_phase.sv`` and the testbench hold
it, so the RTL and testbench of release 1.1 are those of the main line, and release
2.0 is a new layout of them (see Speed grade 1.2 GHz). The ECO's patches, its layout
script and its sign-off configuration are no longer in the repository. Releases 1.0
and 1.1 are rebuilt from their own commits, tagged v1.0 (27d8b7b) and v1.1
(82e162f), with ``make signoff``. The planted faults of the phase logic are kept as
patches on ``rtl/`` in ``tests/faults/``.

Speed grade 1.2 GHz
===================

The GPU's faster speed grade runs gclk at 1.2 GHz (833 ps). Release 2.0 serves both
grades with one layout of release 1.1's RTL, signed off at 1.1 GHz against the
targets of this document, unchanged, and at 1.2 GHz against the targets below. The
setup unit and the L2 slice are retimed with the block, so the triangle and L2
budgets keep their share of the period (40% and 50%). The insertion and skew caps
stay absolute, because the neighbours balance their roots to them.

Targets
-------

Both grades are timed with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV,
setup at SS and hold at SS and FF.

=============================================  ==========================  ==========================
Target                                         1.1 GHz grade               1.2 GHz grade
=============================================  ==========================  ==========================
gclk period in func                            909 ps                      833 ps
Bound on clock crossings and asynchronous      909 ps                      833 ps
inputs
``tri_*`` budget in func and capture, against  364 ps                      334 ps
the mean clock arrival
``l2_*`` budget in func and capture, against   455 ps                      417 ps
the mean clock arrival
cfg_clk, ``cfg_*`` budget at the pin           5.0 ns, 2.5 ns              5.0 ns, 2.5 ns
tclk in capture and shift, ``scan_*`` budget   10.0 ns and 2.5 ns, 1.1 ns  10.0 ns and 2.5 ns, 1.1 ns
at the pin
gclk insertion and skew at SS, over every      350 ps, 80 ps at most       350 ps, 80 ps at most
flop and macro pin
SLVT share of cells                            28% at most                 28% at most
Hold buffers, over all modes                   under 8% of cell area       under 8% of cell area
Outline, macros, pins, power grid, layers      release 1.1's               release 1.1's
Static IR drop per rail at 1.25 times the      3%, bench at 909 ps         3%, bench at 833 ps
workload's power
Static IR drop per rail at 1.25 times the      3%                          3%
shift power
Throughput, sustained workload                 1,000 triangles per 1,000   1,000 triangles per 1,000
                                               cycles                      cycles
Flush latency                                  14 cycles at most           14 cycles at most
=============================================  ==========================  ==========================

Shift runs at the same 2.5 ns in both grades and its figures don't change, so the
shift constraints and the shift power run serve both.

======================  ====================================  =============================================
Item                    1.1 GHz grade                         1.2 GHz grade
======================  ====================================  =============================================
Sign-off                ``signoff/knysna_bin.toml``           ``signoff/knysna_bin_1200.toml``, limits in
                                                              ``signoff/knysna_bin_1200.limits.toml``
Power runs              ``power_func``, ``power_shift``       ``power_func_1200``, ``power_shift_1200``
func constraints        ``constraints/func.sdc``              ``constraints/func_1200.sdc``
capture constraints     ``constraints/capture.sdc``           ``constraints/capture_1200.sdc``
shift constraints       ``constraints/shift.sdc``             ``constraints/shift.sdc``
======================  ====================================  =============================================

Synthesis stays at 909 ps with ``constraints/func.sdc``, so release 2.0 starts from
release 1.1's netlist. The layout is built with the 1.2 GHz constraints and must meet
both grades.

Threshold swaps
---------------

The grade is reached in the layout, mainly by threshold swaps. A swap moves a cell to
a faster threshold flavour of the same footprint, so no cell moves and no wire
changes. A script makes the swaps from the layout's own slack after placement, after
the clock tree, after global routing and in the routed ECO stage, each time ahead of
the setup repair, because swaps keep footprints. Regular cells go to LVT first,
which costs nothing of the SLVT share, and LVT cells then go to SLVT while a count of
SLVT cells stays under 28%. Each step writes its count to the layout log.

Only combinational cells are swapped. Flops, clock gates, clock cells, hold delay
cells, cells held by the flow and cells that drive a register file's input keep
their flavour. An SLVT flop's clock-to-output at FF is about 9 ps shorter than an
RVT flop's, which is more than the 8.6 to 8.8 ps of hold margin that release 1.1
left inside the block (pd-05, signoff-07). A faster cell in front of a macro input
eats into its 50 ps of hold, and delay added there for hold at FF costs about twice
as much setup at SS.

An RTL change for the grade needs a reason from a timing report, and it must keep
the one-cycle append decision and the 14-cycle flush latency.

Budget for closing
------------------

- Setup. The period shrinks by 76 ps, so every endpoint with less than +76 ps at
  909 ps fails at 833 ps. The placed-timing record pd-06 lists them by class (bank
  decision loop, register-file reads and writes, clock-gate enables, ports) from
  ``make report-endpoints``. On release 1.1's routed layout the layout's timer finds
  515 of them (trial-03): 377 in a bank's decision loop, 135 in the pipeline between
  the front-end units, two at ports, one at a clock-gate enable and none at a register
  file.
  The worst is a bank's free-word count into a bin's word register, at +11.7 ps in
  signoff-07, which comes to about -64 ps at 833 ps. Its delay must fall by about
  76 ps to keep its margin.
- Swap gain. LVT to SLVT gains about 15% a stage at SS. The worst path takes about
  870 ps (909 ps less the 27 ps uncertainty and its 11.7 ps of slack), and 76 ps is
  about 9% of that. At 15% a stage, at least three fifths of its delay must therefore
  be in cells that take the swap, and more in practice, since its flops keep their
  flavour. A trial of the swaps on release 1.1's routed layout
  (trial-03) closed func setup at 833 ps in the layout's timer with 836 swaps, 675 of
  them to SLVT (1.1% of the cells).
- Loop. The worst path is one half of a loop. The other half runs from the
  batch-fill decision into the clock-gate enable of the free-word count, so skew that
  helps one half is taken from the other. The loop therefore closes by swaps and by
  placement of each bank's decision logic, not by skew.
- Area. The utilization check allows 53% within one point of the fixed core. Release
  1.1 fills 52.67% of the 27,295 um2 core (eco-01), so cells may grow by about
  360 um2 before it reaches 54%, about 3.3% of the cell area. Sizing, hold buffers and
  skew buffers share this, and swaps cost none of it. Release 2.0's layout pd-07 used 275 um2
  of it (53.68%), all in hold repair and sizing.
- Clock. Release 1.1's tree gives 308.3 ps of insertion and 52.0 ps of skew (pd-05),
  which leaves 42 ps and 28 ps. Useful skew is taken only within that headroom, the
  register files' lead over their flops included, and the register files stay near
  the 8 ps ahead of their flops that pd-05 gives. pd-07 took no useful skew and gives 306.3 ps and
  54.2 ps, with the register files 16 ps ahead.
- Hold. Hold buffers took 2.80% of the cell area in release 1.1 (eco-01), against
  the limit of 8%. Hold repair after the swaps comes out of the area above. pd-07
  ends at 4.70%.
- IR drop. The drop is linear in power. In function, signoff-05 gives 1.89% on VSS
  at 68.95 mW, and the limit of 2.4% at the measured power is reached at about
  87.6 mW. Scaling all but the macros' fixed 24 mW by 909/833 gives about 73 mW and
  2.0% on VSS at 833 ps, an estimate. The measured figure is
  72.52 mW with 1.56% on VDD and 1.98% on VSS (2.47% at 1.25 times), against 68.89 mW
  and 1.89% on VSS at 909 ps (signoff-09, estimates).

Register-file paths
-------------------

Paths into and out of the register files rest on the kit's typical-only view and are
estimates. A read takes about 240 ps with the 10% derate, and the inputs need 50 ps
of setup. Swaps and sizing don't change these. The kit's scan flop is 1.48 times
slower at SS than at TT (1.490 averaged over its clock-to-output tables), and a macro
slowed as much would read some 80 ps later than the derated view, so a pass at 833 ps on
a macro path could hide a miss of that size. The layout's report of macro paths
(``make report-macro-paths``) therefore gives their slack apart from the rest, with
the derated view and with a what-if in which the macro's delays are slowed by that
ratio on top of the 10% derate and its setup checks by the same ratio. The routed ECO
stage swaps cells on macro paths until the what-if also meets. Both of release 2.0's
figures are estimates:
at 833 ps the worst read leaves +135.9 ps derated and +18.4 ps in the what-if, the worst
write +48.7 ps and +24.2 ps (pd-07, ``make report-macro-paths``).
On release 2.1's layout the worst read leaves +130.9 ps and +13.4 ps, the worst write
+83.5 ps and +59.0 ps (pd-09), since its register files are clocked 6.7 to 18.5 ps ahead
of the flops where release 2.0's stood up to 39 ps ahead.

Spare cells
===========

Release 2.1 is release 2.0 with spare cells in the base layers, so that a fix found
later can be made in metal and vias alone. RTL, constraints, outline, pins, macros,
grid, layers and both grades' limits are release 2.0's.

=================  =====================================================================
Item               Plan
=================  =====================================================================
Group              2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, AO22x1,
                   BUFx4, SDFHx1, TIELOx1 and TIEHIx1 (1.341 um2); every second group
                   also an ICGx1 (0.26 um2)
Threshold          LVT, since a metal-only fix cannot change a spare's flavour or size
Pitch              one group per tile of 15.07 x 15.48 um (13 x 9 tiles fitted to the
                   core) that has 10% or more of its area in rows that carry logic, at
                   the nearest free place to the tile's centre, so at a halo's edge where
                   the tile falls on a macro; two more beside the register port's cfg_clk
                   registers, one beside the shift-phase count and one beside the gclk
                   reset synchronizer, with an ICGx1 each
Place              fixed before the logic is legalized, in two neighbouring rows, clear of
                   taps, halos, soft blockages and the core's outer 2 um, with no M1 pin
                   under an M5 supply strap; never resized, swapped, buffered or moved
Connections        every input to the group's own TIELO or TIEHI, every output open; the
                   flop's clock, data and enables low
Names              ``spare_<column>_<row>_<cell>`` by tile, a letter after the row for the
                   four extra groups; no entry in the sign-off tables
Scan               left out of the stitch and the scan checks while tied; a used spare
                   flop joins the nearest chain of its shift group that is not the group's
                   longest
Reach              every logic cell within about 11 um of a group (12 um in the spare-cell
                   check); a fix costs about 45 ps at SS
=================  =====================================================================

The groups take about 160 um2. To keep utilization within 53% plus or minus one point,
the routed ECO stage no longer pads endpoints that already meet hold, which on release
2.0's layout had added 1,153 delay cells with no hold miss left. The integration notes
give the procedure for a metal-only change and the paths that such a change cannot
reach.

Release 2.2
===========

Both counts of a descriptor saturate, and a saturated count cannot be told from an
exact one. Release 2.2 adds STATUS bit 7 SATURATED, so that software sees that a pass
had a saturated bin. A pass within the 65,536-primitive limit never saturates either
count, so the flag means that the setup unit ran past the limit. The flag is set by
the update of a bin that already holds 32,767 batches. The batch count alone serves,
because a batch carries at most four primitives and every pass starts from cleared
counts, so the primitive count cannot pass 131,071 before the batch count is full.
The descriptor format is unchanged, and the records of a saturated bin stay
undefined. The interface description gives the rules.

The change is metal-only, made on release 2.1's routed layout (pd-09) from its spare
cells. Every cell keeps its place, size and flavour, the fill stays, and only routing
metal and vias change. The flag register is a spare scan flop in the flush writer's
region behind a spare clock gate, whose enable is the set and clear terms or reset,
and not ``scan_en``, as ``clock_gate`` builds it. The set term is taken from the flush
writer's nets, and the clear terms and the STATUS read path come from the
configuration registers as flop-to-flop paths across the die. The integration notes
(Metal-only changes) give the procedure.

In release 2.2 the RTL change was kept as patches beside the sources, one for the
flush writer's ``saturate`` output, one for the ``saturated`` flag with its clock gate
and STATUS bit 7 in ``config_regs``, one for their connection in ``knysna_bin`` and one
for the testbench's runs. From release 3.0 on they are part of ``rtl/`` and ``tb/``.
The flag is an ordinary register behind its own ``clock_gate`` on shift group 3's test
enable, and a scan flop of that group, so each new layout places it like any other
register. Release 2.2 is built from its tag, which holds the patches and the layout
script of the metal-only change.

Release 3.0 (in progress)
=========================

Release 3.0 is a new base layer that is to draw 15% less cell power than release 2.2
at both grades, measured as the power check's cell power over the workload window. The
run records (power-01) split release 2.2's cell power by kind and unit. The append
banks take 63% of it, and most of that is the clock tree to the banks' bin and entry
gates, which open in under 0.4% of cycles, and the queue entries' inputs, which
followed every hit. Two changes of ``append_bank`` answer them.

- Table gates. Each bank has four more ``clock_gate`` instances, one for the bin and
  entry gates of each shift group, whose clocks they feed. Their enable is ``clear``,
  ``hit_valid`` or ``draining``, all registers, because a bin or an entry can be
  written in no other cycle and because these gates are clocked earlier than the gates
  below them. Their test enable is ``scan_en``, so they stay open in shift and the
  gates below them pick the group, as the layout assigns groups to the gates that clock
  scan flops. The bin and entry gates keep their enables, which hold the bank decision.
- Held queue data. The entries and the head register load the new entry through an AND
  with ``push``, so their inputs hold still except on a push. Neither reads that value
  in another cycle, so no output changes.

The bank control and free-word gates keep their enables, which hold the flush writer's
grant or the bank decision. The layout moves every clock gate that clocks only gates to
the middle of them before the clock tree is built, and the gclk multiplexer takes the
SLVT flavour. The tree's latency still moves by 10 to 20 ps between placements, so the
ECO stage measures the flops' mean arrival at SS and FF on the routed database and turns
the root buffer, the port buffer and then each level below the root to SLVT, one level at
a time, while the larger of the two misses from the figures that the integration notes
publish shrinks. The flavour gains about twice as much at SS as at FF, so a level that
overshoots at SS keeps only the share of its cells that brings both misses level. The
project's check holds the mean within 5 ps of the published figures at both corners
(pd-15: -4.0 ps at SS and +3.7 ps at FF). These are the only clock cells of that
flavour. Both stages of every synchronizer are placed side by side, under 5 um apart.

The layout pd-15 draws 26% less cell power than release 2.2 at both grades and is signed
off at both (signoff-16). Its release run is still to come.
