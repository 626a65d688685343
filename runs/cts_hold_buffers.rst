.. ===========================================================================
.. cts_hold_buffers.rst : hold buffers of the clock-tree stage
.. ===========================================================================

=====================================
Run: hold buffers at the clock tree
=====================================

1 Run
=====

The clock-tree stage was run again on the second placement (+50.3 ps at SS
with ideal clocks), with the HB delay cells freed for hold repair only. The
aim was fewer hold buffers in the ingress column, whose overflow stopped the
first detailed route.

2 Findings
==========

The repair took none of the delay cells. Every hold buffer is a BUFx2 in RVT,
and the count rose with the new placement.

::

  [INFO RSZ-0046] Found 8452 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 13155 hold buffers.
  worst slack max 7.7
  worst slack min 3.1

The hold buffers are placed as follows, by 20 um columns from the west edge.

=============  ===================  ===================
Column         First placement      Second placement
=============  ===================  ===================
0 to 20 um     8,417                8,636
20 to 40 um    1,459                1,029
40 to 140 um   1,306                2,038
140 to 168 um  1,059                1,452
Total          12,241               13,155
=============  ===================  ===================

Most of them delay the 800 input bits into the four slot registers of each
bit, one or two buffers for each register. The minimum input delay is 0 ps
from the mean clock arrival, while the slot registers capture with 5% late
derate, 8 ps of uncertainty and their hold time, so each input path needs
about 40 to 70 ps at FF.

3 Next step
===========

Freeing the delay cells does not change the count, so the script keeps them
out. The input delay is better placed once for each input bit, ahead of its
four registers and east of the column, and the ingress column needs more
width at placement. Neither was built or routed in this run.
