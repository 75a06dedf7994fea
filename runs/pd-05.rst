=====================================================
pd-04 and pd-05: port rule and the 516-row outline
=====================================================

Both layouts were built from synthesis to the hand-off views of the frozen RTL, side by side
(``make final views``), pd-04 with 6 pinned threads in the 524-row outline and pd-05 with 8 in
the 516-row outline. Each took about five minutes of wall time. They share one ECO rule: each
data input whose net reaches more than one cell, or any cell but a buffer or delay cell, gets a
buffer at its pin ahead of the repairs and again after them.

Cause
=====

pd-02 filled 51.6% of the 524-row core and pd-03 51.7%, short of 53% within one point. The outline
had been sized from pd-01 (52.2%), whose clock tree needed more hold repair. The port rule of pd-03
left ``tri_data[172]``, whose net held a delay cell beside its logic.

Result
======

==============================  ==============  ==============
Figure                          pd-04 (524)     pd-05 (516)
==============================  ==============  ==============
Die (um)                        201.096 x       198.072 x
                                143.640         141.480
Core (um2)                      28,146          27,295
Cells and macros                64,698          62,877
Utilization (project check)     51.60% (fail)   52.67%
Hold buffers, share of area     4.16%           2.80%
gclk insertion / skew at SS     312.8 / 56.4    308.3 / 52.0
Register files ahead of flops   3 ps            8 ps
Ports buffered by the ECO       5, then 0       3, then 0
Flow slack after route, setup   +14.7 ps        -6.6 ps (TNS -20.1)
Flow slack after ECO, setup     +10.8 ps        +3.4 ps
Flow slack after ECO, hold      +8.9 ps         +8.6 ps
Router violations, overflow     0, 0            0, 0
==============================  ==============  ==============

::

  PASS utilization: 52.67% of the core (14376 of 27294 um2, 62877 cells and macros), target 53% within 1
  PASS hold_buffers: 2.80% of cell area in 4321 hold buffers, limit under 8%
  PASS clock_tree: insertion 308.3 ps, skew 52.0 ps over 17197 flops and 24 macro pins at SS (SPEF), macros 8 ps ahead of the flops' mean; limits 350 and 80 ps

Sign-off's ``--only slack,electrical`` on pd-05 passed slack (57 of 57) and the port-buffer item,
with func SS setup +11.7 ps, capture SS +30.1 ps and FF hold +8.8 ps. The outline is now 516 rows
and 3,628 sites, and pd-05 is the layout of the whole run signoff-03.

Not run on pd-04: any sign-off check. It stays as the comparison of the two outlines.
