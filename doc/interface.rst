=======================
Knysna-BIN interface
=======================

This is what the block shows at its ports and registers. The testbench and the
reference model are written from it.

Ports
=====

=================  ====  =====  ==========  =====================================
Port               Dir   Width  Clock       Use
=================  ====  =====  ==========  =====================================
gclk               in    1                  main clock, 909 ps or 833 ps by grade
rst_n              in    1      async       gclk domain reset, active low
cfg_clk            in    1                  register port clock, 5 ns
cfg_rst_n          in    1      async       cfg_clk domain reset, active low
tclk               in    1                  test clock
tri_valid          in    1      gclk        triangle word valid
tri_ready          out   1      gclk        triangle word taken when both are high
tri_data           in    256    gclk        triangle word
l2_wr_valid        out   1      gclk        one 128-bit L2 write this cycle
l2_wr_addr         out   28     gclk        write address, bits 31:4
l2_wr_data         out   128    gclk        record or descriptor
l2_credit          in    1      gclk        one write credit per cycle high
l2_link_up         out   1      gclk        credits may be granted
cfg_req            in    1      cfg_clk     request, four-phase
cfg_ack            out   1      cfg_clk     acknowledge
cfg_err            out   1      cfg_clk     the access had no effect, valid with ack
cfg_write          in    1      cfg_clk     1 write, 0 read
cfg_addr           in    6      cfg_clk     register index
cfg_wdata          in    32     cfg_clk     write data
cfg_rdata          out   32     cfg_clk     read data, valid with ack
test_mode          in    1      static      0 in function, 1 in capture and shift
scan_en            in    1      tclk        1 in shift
scan_in            in    16     tclk        chain inputs
scan_out           out   16     tclk        chain outputs, 0 while test_mode is 0
=================  ====  =====  ==========  =====================================

Triangle port
=============

A word moves on each gclk edge with ``tri_valid`` and ``tri_ready`` both high.
Until a word is taken, the source may change ``tri_data`` or lower ``tri_valid``.
``tri_ready`` is low in reset, while no pass runs, during the 72-cycle clear at pass
start, and from the end-of-pass word to the next start. It rises on the 77th gclk
edge after the cfg_clk edge that takes START_PASS: two synchronizer edges, one
decode edge, one sequencer edge, the 72-cycle clear and one register. The word format is in the
specification (Formats). The throughput is one triangle per cycle when a triangle
touches one coarse bin, at most four fine bins and no bank twice; each further
coarse bin, and each further cycle the crossbar needs for a bank taken twice or for
more than four hits, costs at most one cycle.

L2 port
=======

``l2_wr_valid`` is high for one cycle for each write, and a write is made only with
a credit. Credits come as ``l2_credit`` pulses, one a cycle; the counter starts at
zero after reset and holds 32 at most. A credit beyond 32 is dropped and sets
``ERR_CREDIT``. ``l2_link_up`` is low in reset and rises one cycle after the gclk
domain leaves it; the L2 slice grants credits only while it is high, and a gclk
reset takes all credits away.

Ordering
--------

- The records of one bin leave in primitive order (arrival order at the triangle
  port), and their addresses step by one record.
- The order of records of different bins is free. The two bins that share a replay
  word may flush on consecutive cycles; each keeps its own count.
- All records of a pass leave before its first descriptor. Descriptors leave in
  ascending bin number, one for each bin with fx < tw and fy < th.
- A hit and a flush of the same bin in one cycle: the hit goes into the next batch.

Register port
=============

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
and holds them until ``cfg_ack`` rises. ``cfg_rdata`` and ``cfg_err`` are valid while
``cfg_ack`` is high. The master then lowers ``cfg_req`` and the block lowers
``cfg_ack`` on the first cfg_clk edge that finds ``cfg_req`` low. A new request may
start once ``cfg_ack`` is low. The block is idle once ``cfg_ack`` is low, apart from
the waits after a reset that the Resets table gives. While both domains are
out of reset and gclk runs at 909 ps or 833 ps, the block takes a request on the
first cfg_clk edge that finds ``cfg_req`` high while it is idle, and raises
``cfg_ack`` on the third cfg_clk edge after that one. ``cfg_err`` is 1 when
the access had no effect beyond an error bit: an unmapped address, a refused write,
or a transfer cut by a gclk domain reset.

=======  ==============  =====  ==============================================
Index    Name            Reset  Access
=======  ==============  =====  ==============================================
0x00     CONTROL         0      W: bit 0 START_PASS, bit 1 START_BIST; reads 0
0x01     STATUS          0      R, and W1C on bits 7:1
0x02     TARGET_WIDTH    0      RW, bits 12:0, pixels
0x03     TARGET_HEIGHT   0      RW, bits 12:0, pixels
0x04     LIST_BASE       0      RW, bits 31:4; bits 3:0 read 0
0x05     LIST_STRIDE     0      RW, bits 3:0 (R); above 14 acts as 14
0x06     DESC_BASE       0      RW, bits 31:4; bits 3:0 read 0
0x07     DROP_COUNT      0      R, bits 15:0, batches dropped this pass, saturating
=======  ==============  =====  ==============================================

STATUS bits: 0 BUSY, 1 PASS_DONE, 2 BIST_DONE, 3 ERR_START, 4 ERR_SETUP,
5 ERR_CREDIT, 6 OVERFLOW (a batch was dropped), 7 SATURATED (a bin's counts
saturated), 19:8 BIST_FAIL (bits 8 to 15 batch macros 0 to 7, bits 16 to 19 replay
macros 0 to 3), others 0. SATURATED exists from release 2.2 on, and earlier releases
read bit 7 as 0.

- A write with START_PASS or START_BIST while BUSY, or with both bits set, starts
  nothing, sets ERR_START and ends with ``cfg_err``. BUSY covers a pass and BIST,
  and falls on the gclk edge that sets PASS_DONE or BIST_DONE. A STATUS read is one
  sample of the block, so once a pass or BIST has started, every read shows BUSY or
  its done flag until software clears the flag or starts again.
- A write to TARGET_WIDTH, TARGET_HEIGHT, LIST_BASE, LIST_STRIDE or DESC_BASE while
  BUSY changes nothing, sets ERR_SETUP and ends with ``cfg_err``. The registers
  therefore hold still through a pass, drain included.
- START_PASS clears PASS_DONE, OVERFLOW, SATURATED and DROP_COUNT; PASS_DONE rises
  with the last descriptor's write or, for a target of zero width or height, when
  the drain ends. A refused START_PASS clears nothing. START_BIST
  clears BIST_DONE and BIST_FAIL.
- Other indices, and a write to DROP_COUNT: a write
  is ignored, a read returns 0, and both end with ``cfg_err``. A write to CONTROL
  with both start bits 0 does nothing and ends normally. Writes return
  ``cfg_rdata`` 0.
- When a W1C write and the event that sets the same bit fall in one cycle, the bit
  is set.
- A pass with a target of zero width or height writes no descriptors and ends after
  its drain. A pass carries at most 65,536 primitives; beyond that the bin counts
  saturate and the records of a saturated bin are not defined.
- SATURATED is set on the gclk edge after a record-and-replay update of a bin that
  already holds 32,767 batches (its 32,768th batch). This is the first update that
  saturates either count, because a batch carries at most four primitives and every
  pass starts from cleared counts. A bin that ends the pass with exactly 32,767
  batches leaves it clear, and a pass within the 65,536-primitive limit never sets
  it. The batch that sets it lies beyond the largest region and is dropped, so
  OVERFLOW is set as well. The descriptor format is unchanged.

Resets
======

===========================  ================================================
Event                        Outcome
===========================  ================================================
``rst_n`` low                every gclk register to its reset value, the
                             registers above included; ``tri_ready``,
                             ``l2_wr_valid`` and ``l2_link_up`` low; credits 0.
                             The first gclk edge after ``rst_n`` falls resets
                             every register, so no word or credit is taken
                             after it. The fall must come at least one gclk
                             period before that edge, and an edge sooner after
                             it may reset part of the registers.
                             The domain stays in reset for at least 32 gclk
                             cycles after the synchronizer releases it.
                             ``l2_link_up`` rises one cycle after that.
``rst_n`` during a transfer  the cfg side sees the gclk reset and completes the
                             transfer with ``cfg_ack`` and ``cfg_err`` (``cfg_err``
                             may also rise while ``cfg_ack`` is already high and
                             ``cfg_req`` has not yet fallen, and ``cfg_rdata``
                             then reads 0); a write
                             that was in flight may or may not have acted
                             before the reset, and the reset clears it anyway.
                             New requests wait, without an acknowledge, until
                             the gclk domain is out of reset; a request raised
                             during that time is served once afterwards.
after a gclk reset           the gclk side takes a request only after it has
                             seen the request low, so a transfer from before
                             the reset is never applied twice. The block is
                             idle from the third cfg_clk edge after
                             ``l2_link_up`` rises.
``cfg_rst_n`` low            the cfg side to idle, ``cfg_ack`` and ``cfg_err``
                             low; the gclk side keeps its registers and any
                             pass runs on. A transfer that the reset ends may
                             or may not have acted. A request held across the
                             reset is taken as a new request after it. The cfg
                             side stays in reset on the first two cfg_clk edges
                             after ``cfg_rst_n`` rises, so such a request is
                             taken on the third edge and acknowledged on the
                             sixth. After a pulse that no cfg_clk edge sees low
                             and that ends a transfer after its take edge and
                             before its acknowledge, the next request, held or
                             new, is taken on the fourth edge and acknowledged
                             on the seventh.
===========================  ================================================

The first access after either reset ends is served normally. The first triangle
after a gclk reset needs a START_PASS first, since the reset ends any pass.

Scan
====

In shift (``test_mode`` = 1, ``scan_en`` = 1) the 16 chains run from ``scan_in[k]``
to ``scan_out[k]``. Chains 4g to 4g+3 belong to shift group *g* and shift on every
fourth tclk edge, group 0 on the first edge after ``scan_en`` rises, once a tclk edge
with ``scan_en`` low has cleared the phase count. Each tclk edge shifts exactly one
group from any state of the count. In capture (``scan_en`` = 0) all registers take
their functional inputs on tclk.
