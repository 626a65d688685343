.. ===========================================================================
.. route_ingress_congestion.rst : global route overflow at the west edge
.. ===========================================================================

============================================
Run: global route of the clock-tree database
============================================

1 Run
=====

Global routing of the placed database before the clock tree, with the
platform's layer adjustment replaced by 0.30 on M2 and 0.20 on M3 to M7, used
27% of the tracks (42% on M2) and ended with no overflow after 5 extra
iterations. The same settings on the clock-tree database, with 1,443 clock
nets and 2,982 hold buffers added, had not converged after 21 extra
iterations of about two minutes each, and the run was stopped.

2 Findings
==========

The router spent each round on one clock root net of the ingress slots,
whose double spacing from the tree builder it then dropped.

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_ingress.slot\[0\].h0_gate.gated_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ingress.slot\[1\].h0_gate.gated_clk

A separate global route with 3 extra iterations and congestion allowed gave
the following report.

::

  M2              710366        309963           43.63%            13 /  0 / 11667
  M4              830077        360740           43.46%            11 /  1 / 10118
  M6              742953        220909           29.73%             9 /  1 /  8214
  Total          5003269       1707159           34.12%            36 / 18 / 33652

The overflow of the congestion report is placed as follows, by 10 um columns
from the west edge.

=============  ==========
Column         Overflow
=============  ==========
0 to 10 um     14,928
10 to 20 um    18,698
120 to 130 um  11
=============  ==========

Every overflow lies in the ingress column. Cell density there is 100% in
every 5 um bin from the south to the north of the bands: four slot
registers for each of the 800 input bits, their hold buffers, the issue
multiplexers and the leaves of four gated trees of 800 to 829 registers
each, under 800 input wires that enter on M4 at two-track spacing.

3 Fix
=====

The route script now takes the non-default rules off every net before
global routing. A second run also gave the router the full track count on
every layer within 25 um of the west edge. The overflow stayed where it was,
and the router then reported implausible resources for M2 to M4, so that
adjustment was dropped again.

::

  M2             5486541        312454            5.69%            14 /  0 / 14568
  M4             5672166        361053            6.37%            12 /  0 / 10678
  Total         19445903       1690904            8.70%            38 /  5 / 33509

The script now allows congestion after 8 rounds and leaves the ingress column
to detailed routing. Global-route parasitics on that database gave -162.7 ps
of setup slack at SS and -150.6 ps of hold slack at FF. The worst hold path
ends at pipe.out_addr, whose gated leaf net took 175.7 ps where the tree was
built for about 20 ps. The lasting fix is a wider ingress column at
placement, which lies outside the back-end stages.

4 Before and after
==================

The figures of the three global routes are listed in the following table.

===================================  ============  ============  ============
Figure                               Placed        Tree, NDR     Tree, no NDR
===================================  ============  ============  ============
Clock nets                           0             1,443         1,443
Extra rounds                         5             3 (cut)       8 (cut)
Total overflow                       0             33,652        33,509
Wire length (um)                     917,012       1,157,121     1,140,071
===================================  ============  ============  ============
