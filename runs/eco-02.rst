==================================================================
eco-02: STATUS bit 7 SATURATED in metal on release 2.1's layout
==================================================================

Release 2.2 adds STATUS bit 7 SATURATED (interface description, Registers) as a metal-only
change on release 2.1's routed layout, pd-09 (final DEF bd0feb83). ``make eco-final`` copies
pd-09's final database, DEF, parasitics, chain file and spare list into ``build/eco/pd``, runs
``eco/saturation.tcl`` on the copy with 8 threads (30 seconds), then the flow's own final stage
and views there (about one minute). The RTL change is three patches in ``eco/`` applied to a
copy of the sources in ``build/eco/src``, whose synthesis (``build/eco/synth``) the sign-off's
equivalence check compares with the changed netlist.

The change
==========

The script finds every object by name or query and checks what it finds before it edits. The
logic nets that the set, clear and read terms need already exist in pd-09's netlist, except
the product terms themselves. Synthesis names them by number, so the script holds each to its
driver cell and to the timer's logic values under case analysis: the batch count's all-ones net
``_020740_`` follows bits 14:0 of the registered replay word with the bypass off, the STATUS
address net ``_021272_`` is low only for index 1, and so on. The domain reset, its complement,
the inverted scan enable, the gclk tree net, group 3's shift enable and the scan enable leaf are
found by logic values and distance.

Spares used, all LVT, by group (``build/eco/pd/used_spares.txt``):

============================  ===================================================================
Spare                         Use
============================  ===================================================================
``spare_10_02_nand0``         NAND2 of not b_descriptor and the batch count's all-ones net
``spare_10_02_nor0``          NOR2 with not b_valid: the set term
``spare_10_02_inv0``          the set term inverted
``spare_10_02_nor1``          NOR2 of the domain reset and the inverted set term: the next state
``spare_10_02_nand1``         NAND2 of the inverted clear terms and the inverted reset: clear or
                              reset
``spare_10_02_ao22``          clock gate enable, (set or clear or reset) and not scan_en
``spare_10_02_icg``           the flag's clock gate, CLK on ``clknet_leaf_92__019212_``, SE on
                              group 3's shift enable
``spare_10_02_flop``          the flag, SE on the scan enable leaf, in chain 15
``spare_10_02_xor2``          delay on the chain link to the next flop, B on the group's TIELO
``spare_10_02_inv1``,         the flag's true value and its repeater toward the config registers
``spare_10_02_buf``
``spare_03_00_nor0``          the W1C clear: a STATUS write with write data bit 7
``spare_03_00_aoi22``         the inverted clear terms: that, or a START_PASS write while idle
``spare_03_00_buf``           their repeater toward the flag
``spare_03_00_nor1``          the STATUS read select: a read of index 1
``spare_03_00_ao22``          read data bit 7, the flag on a STATUS read or the other registers'
                              bit 7, into the read register's D pin
============================  ===================================================================

The clear and read terms cross the die between the groups, 108 um apart (134 um along the
axes), as flop-to-flop paths with a BUFx4 at each driving end. The script lifts dont_touch on the spares and nets
that it edits and sets it again afterwards, then destroys the wires of the 37 nets whose pins
changed (15 of them new), routes them again globally and in detail with the rest of the layout
locked, and writes ``7_eco``. Against pd-09's final database the script counts 0 cells added,
removed, moved or resized. The router reported no violation and no wiring fault, and the nets
used M1 (pin access) to M7 with vias V1 to V6; ``check_antennas`` found nothing, as the kit
has no antenna rules.

Trials
======

Three trials before the script as it stands, each judged on the final stage's parasitics
with ``scripts/report_eco_paths.tcl``:

- The first took the accepted START_PASS from the start pulse register's D net, which
  carries the domain reset. The reset reaches the config registers at about 750 ps at SS
  through its hold buffers, and the clock gate enable missed setup at 833 ps by 81.9 ps. The
  clear now uses the START_PASS write term ``_027316_`` and write data bit 0, and the reset
  enters at the flag's own group, 3 um from it. The enable then has +62.2 ps at 833 ps.
- The nearest gclk tree net that feeds clock gates was ``clknet_leaf_69__019212_``, whose
  gates drive gated subtrees. The flag's clock came 60 ps before the flops' mean, which would
  take the skew toward the 80 ps limit, and the chain link to the next flop (clocked behind a
  two-buffer subtree) missed hold at FF by 19.6 ps. The script now takes the nearest tree net
  whose gates clock their registers directly, as the flag's does, and places the flop before
  a flop that its own gate clocks directly.
- With that, the link still missed hold at FF by 1.2 ps, as the next flop's larger gate
  clocks it about 20 ps later. The group's XOR2, with its other input tied low, passes the
  flag on as delay, and the link has +12.8 ps.

Paths that the change loads or creates
======================================

``make eco-report-paths`` times every endpoint in the fanout of a rerouted net, and the
registers of the rerouted clock net with what they feed, on pd-09 and on the change, one
corner a session with the layout tool's timer (872 endpoints, ``build/eco/reports/paths/
eco_paths.csv``). The worst of them is the same path before and after. New endpoints and
the largest changes:

================================================  ================  ================  ==============
Endpoint                                          Setup SS, 909     Setup SS, 833     Hold FF
================================================  ================  ================  ==============
``spare_10_02_flop/D`` (new)                      +293.3            +217.3            +86.1
``spare_10_02_icg/ENA`` (new)                     +138.2            +62.2             +111.0
``spare_10_02_flop/SI`` (new)                     +681.2            +605.2            +39.2
``u_config_regs.response_rdata[7]/D``             +318.9 to +284.6  +242.9 to +208.6  +48.9
chain link ``...g_entry[5].entry[5]/SI``          +783.6            +707.6            +29.0 to +12.8
replay write data (``u_replay[0]/wdata_in[36]``)  +179.0 to +153.2  +103.0 to +77.2   unchanged
================================================  ================  ================  ==============

The largest setup loss among paths that existed is 25.8 ps on the replay macros' write data,
from the NAND2 and its wire on the all-ones net. Six endpoints of the reach list (under +45 ps
at 833 ps on pd-09) lie behind a loaded net. The clock gate enable of the pass sequencer's
accept register (+21.2 ps) is behind ``_017202_`` (b_valid), unchanged. Three registers of
bank 7's drain logic are clocked from ``clknet_leaf_92__019212_``, which the flag's gate now
loads, and lose 1.9 ps (+33.7 to +31.8 at worst). ``u_config_regs.target_bins_y[2]`` behind
``_000322_`` (write data bit 7) and ``u_flush_writer.l2_wr_addr[11]`` behind the chain
neighbour's output ``_000036_`` lose 0 and 0.1 ps.

Project checks
==============

``make eco-checks`` runs release 2.1's checks on the changed layout with its list of used
spares, the floorplan and scan check on the final layout, the checks' failing
demonstrations and the shift group check on the patched RTL. All passed (``build/eco/
checks``):

=====================  ============================================  =========================================
Check                  pd-09                                         eco-02
=====================  ============================================  =========================================
clock tree, gclk at    298.5 ps, skew 34.6 ps, 17,197 flops          298.5 ps, skew 38.8 ps, 17,198 flops
SS                                                                   (the flag is the earliest flop, 217.9 ps
                                                                     against 224.2)
SLVT                   0.63% (400 of 63,575)                         the same
hold buffers           3.68% of cell area                            the same
utilization            53.98%                                        the same
shift timing           +731.3 ps setup at SS, +3.1 ps hold at FF,    the same figures, 17,268 of 17,268 scan
                       17,267 scan flops on tclk                     flops on tclk
scan shift             4,316 to 4,317 flops an edge                  4,317 on every edge from every start
                                                                     state, the flag among them; 16 chains
                                                                     end to end
floorplan and scan     17,267 scan flops, 16 chains                  17,268, chain 15 at 1,080
spare cells            1,583 tied                                    1,567 tied, 16 used, every used input on
                                                                     logic or its own group's tie
spare bad layouts      4 of 4 fail                                   4 of 4 fail
used-spare faults      not applicable                                4 of 4 fail (a logic cell on the list; a
                                                                     used input open, on another group's tie,
                                                                     on an unused spare's output)
chain file without     not applicable                                both scan checks fail, naming
the flag                                                             ``spare_10_02_flop``
four-state reset       control outputs known                         the same, on the changed netlist
shift groups (RTL)     one group on every edge                       the same on the patched RTL, 1,180 gates
=====================  ============================================  =========================================

The flag's two chain links at FF: +39.2 ps into its SI from ``u_flush_writer.c_offset[7]``
and +12.8 ps out through the XOR2 into ``g_append[7].u_append_bank.g_entry[5].entry[5]``
in function and capture (layout tool, ``make eco-report-paths``). In shift the project's
shift timing check holds every chain link, the flag's two among them, at its worst of
+3.1 ps, which is release 2.1's link inside bank 2.

The whole table is ``runs/eco-02.paths.csv`` (generated by ``make eco-report-paths``), with
the nets through which each endpoint was found.

Sign-off
========

signoff-13 (``runs/signoff-13.rst``) signed the changed layout off at both grades: SIGNOFF
PASS, 30 checks passed in each, frozen against pd-09's final DEF with 0 changes outside the
flag's spare clock gate and flop, goals of 0 cells added, removed, moved and resized and 37
nets rerouted met, equivalence with the patched RTL's synthesis proved, and every other
figure within 0.2 ps or 0.01 mW of signoff-11 apart from the port paths, whose reference
flop moved with the mean arrival (the 1.1 GHz worst setup from +101.9 to +97.8 ps, at
``l2_credit``).

=============================================  =========================  =========================
Figure, against pd-09 (signoff-11)             1.1 GHz                    1.2 GHz
=============================================  =========================  =========================
Setup func / capture at SS (ps)                +101.9 / +101.0 to         +27.9 / +25.0, the same
                                               +97.8 / +101.0
Hold func and capture at FF (ps)               +3.2, the same             +3.2, the same
Chains in shift, setup SS / hold FF (ps)       +731.3 / +3.1, the same    the same
gclk insertion / skew, clock tree check (ps)   298.5 / 34.6 to 298.5 /    the same layout
                                               38.8
Power in function, drop VDD / VSS              69.24 mW, 1.49% / 1.89%,   72.89 to 72.90 mW,
                                               the same                   1.56% / 1.98%
Power in shift, drop VDD / VSS                 10.91 mW, 0.12% / 0.22%,   10.91 mW, 0.13% /
                                               the same                   0.23%, the same
Scan flops, per tclk edge                      17,267, 4,316 to 4,317 to  the same netlist
                                               17,268, 4,317
=============================================  =========================  =========================

Power and drop rest on the register file's typical power and fixed figure, and are
estimates.

Left for the next base-layer release
====================================

Metal cannot move or resize a cell, so these stay: the register port synchronizer's first
stage ``u_cfg_port.u_sync.g_bit[1].u_first`` sits 55 um from its second stage, a placement
that nothing constrains, and the register files stand 13 ps ahead of the flops' mean
(``runs/pd-09.rst``). The change itself adds none: its flag is the earliest gclk flop by
6 ps at SS, within the skew limit.

Not checked
===========

The register-file what-if (``make report-macro-paths``) was not run again on eco-02. The
shift timing check gives the worst link, not the flag's own links in shift. The saturation
run preloads a bin's count through the register-file model in every sign-off simulation and
fills one through the port only with ``+port_fill``, outside the sign-off (29.8 s on the
patched RTL). DRC judged 60 windows of 300, 15 of the rerouted nets among them.
