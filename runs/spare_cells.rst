.. ===========================================================================
.. spare_cells.rst : placement with the spare-cell clusters
.. ===========================================================================

======================================
Run: spare cells
======================================

1 Run
=====

The placement stage ran with the spare-cell script at commit fc4dcf5 (the
picture of the placement stage was not yet highlighted), on the scan and
slice databases of the release 1.0 netlist, which lacks the statistics
counters. It is compared with the placement stage of run flush_pulse, which
placed the same databases without spares. Both ran at 4 threads. Timing is read at SS with ideal clocks, uncertainty and
derates in.

2 Spare cells
=============

The script puts 47 clusters on a 6 x 8 grid, after moving the grid points
that fall on an SRAM or its halo and merging one pair that came closer than
12 um. No cluster had to be added for coverage. The following lines are from
the placement log.

::

  [INFO FLW-0340] Spare clusters: 47 from the grid, 0 added for coverage.
  [INFO FLW-0342] Spare cells: 987 in 47 clusters, 141.2 um2 with 47 tie cells; every open core point within 19.4 um of a cluster, the worst at (109.6, 55.6) um.
  [INFO FLW-0313] 188 spare flops left off the chains.
  [INFO FLW-0309] Stitched 32 chains: clk 519 to 520 flops, axi_clk 450 flops.

``make spare-cells`` on the placed database lists 1,034 cells, tie cells
included, of 143.2 um2, which is 1.19% of the 11,990.8 um2 of standard cells.
Every cluster is FIXED. A query of the placed database finds the 47 tie
nets with 50 loads each and no cell but spares on them, every spare marked
dont_touch, and both supply pins of every spare connected. The picture
below is the one that ``make spare-cells`` wrote, reduced to 600 px.

.. image:: spare_cells.png
   :width: 600

3 Placement
===========

The spares did not change the course of placement, as the following table
shows.

====================================  ====================  ====================
Figure                                Without spares        With spares
====================================  ====================  ====================
Fixed area before global placement    13,412.6 um2          13,555.8 um2
Global placement iterations           357                   357
Final overflow                        0.0988                0.0996
Routability overflow, tiles           4.56, 140             2.63, 90
HPWL after global placement           653,338 um            654,422 um
HPWL legalized                        709,977 um            711,238 um
HPWL after mirroring                  705,196 um            706,407 um
Buffers of the last repair            740 in 58 nets        742 in 59 nets
Worst setup slack at SS               +81.6 ps              +99.8 ps
Total negative slack                  0                     0
Design area                           18,323 um2            18,463 um2
Utilization (floorplan check)         51.66%                52.05%
====================================  ====================  ====================

check_placement found nothing. The floorplan check passes every target, the
new spare_cells item included (47 clusters, farthest point 19.4 um), and all
15,292 slice registers lie inside their bands.

4 Utilization projection
========================

The floorplan check first failed the placed design with spares.

::

  utilization              FAIL   52.1%, 56.1% with tree and hold    54% +/- 2 points

The check adds an assumed 4 points for the clock tree and the hold buffers,
which puts 52.05% at 56.05%. The release 1.0 layout grew by 2.7 points from
placement (51.66%) to routing (54.32%), so the check now adds 3 points and
the design projects to 55.1%. The spares add 0.40 points to the routed
utilization, about 54.7% on the release 1.0 netlist, which is inside the
54% within 1 point of the README's targets. The ECO 1 layout routed at
54.62%, and a layout with its counters and the spares would come to about
55.0%, the edge of that target.

5 Clock tree
============

The clock-tree stage ran on the placed database with spares, and again on
the placement of run flush_pulse, both at 4 threads. The second gave the
same figures as the clock-tree log of run flush_pulse for every row of the
table below.
The spare flops, whose clock pins are on their tie nets, are not sinks of
any tree (``axi_clk`` has 450 sinks in both runs). After the stage every
spare is still fixed and marked dont_touch, and the 47 tie nets still have
their 50 spare loads and no other cell, so repair added nothing to them.

The spares did change the stage's result at the port registers, as the
following table shows.

=======================================  ===================  ===================
Figure (clock-tree stage)                Without spares       With spares
=======================================  ===================  ===================
Clock-gate clones                        1,301                1,314
Strip tree                               131 gates, 37 pairs  126 gates, 31 pairs
Port registers moved to other leaves     53                   132
Port registers left over 18 ps           18                   67
Worst port register from the mean        22.8 ps              47.5 ps
Worst setup slack at SS after repair     +9.0 ps              +7.0 ps
Worst hold slack after repair            +9.0 ps              +8.3 ps
Total negative slack, setup and hold     0                    0
Design area                              19,212 um2           19,368 um2
=======================================  ===================  ===================

The worst register is ``engine.l2_req_addr[20]`` in the east part of the
strip, and 66 others, most of them ingress and miss-engine registers in the
west part of the strip, lie about 34 ps late on nets that are no longer
leaves of one kind.

::

  [WARNING FLW-0311] engine.l2_req_addr\[20\]$_DFFE_PP_: +47.5 ps from the mean, no leaf of its kind (ungated) within 20 um nearer the mean.
  [WARNING FLW-0311] ingress.head$_SDFFE_PP0P_: +34.7 ps from the mean, no leaf of its kind (none) within 20 um nearer the mean.
  [INFO FLW-0312] 132 port registers moved to other leaves, 67 left over 18 ps; worst port register 47.5 ps from the mean.

Neither register lies beside a cluster. The cause is most likely the
changed placement of the strip's registers, which was not traced further.
The specification holds port registers within 30 ps of the mean, and the
later stages, whose ECO rounds also move port registers, were not run to see
whether they recover it.

6 Sign-off
==========

``signoff run --early`` on the placed database passed taps, constraints,
exceptions and the SDC (SIGNOFF PARTIAL, the best verdict of an early run).
The spare flops, whose clock pins are tied low, raised no unclocked register
or unconstrained endpoint.

::

  PASS  placement    2 of 2 items passed, 9 s
  PASS  exceptions   3 of 3 items passed, 101 s
  PASS  constrained  19 of 19 items passed, 102 s
  PASS  sdc          21 of 21 items passed, 104 s

The equivalence, structure and crossings checks were run on the placed
database. Equivalence proved all 16,569 registers, 1,437 outputs and 631
macro inputs equal to the synthesized netlist. The 188 spare flops drive
nothing and are not among the registers compared. Crossings passed. Structure failed on eight constant outputs, exactly as it
does on the same placement without spares, because the release 1.0 netlist
drives ``axi_rdata[31:24]`` low and the configuration of the current RTL no
longer allows it. Its latch, loop, unread-input, undriven and driver items
passed, so the open spare outputs and the shared tie nets raised nothing.

::

  PASS  equiv        6 of 6 items passed, 33 s
  FAIL  structure    6 of 7 items passed, 24 s
          fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": axi_rdata[24], axi_rdata[25], axi_rdata[26], axi_rdata[27], axi_rdata[28] and 3 more
  PASS  crossings    2 of 2 items passed, 46 s

7 Not run
=========

The routing, finish, ECO and whole sign-off stages were not run with the
spares, so routing, the port registers after the ECO rounds, the final
picture and the whole sign-off are untested. The spares sit on the release
1.0 netlist, and the current RTL has not been placed with them.
