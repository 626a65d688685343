.. ===========================================================================
.. ingress_column.rst : wider ingress column, judged at global route
.. ===========================================================================

======================================
Run: wider ingress column
======================================

1 Run
=====

The flow was run from the power-grid database through scan swap, slice
placement, placement, clock tree with its repair and global route, with the
stage scripts unchanged but for the stage columns in ``flow/slices.tcl``.
Global route used the settings of ``flow/route.tcl`` (0.30 on M2, 0.20 on M3
to M7, 8 extra rounds, congestion allowed) and stopped before incremental
repair. The run used 4 threads.

2 Findings
==========

In the earlier layout the ingress column ran from 2.8 um to the IN column at
17.6 um. Its 100 slot bits per band were packed into 7 columns of scan flops
at their own pitch, so 1,792 of the 3,258 slot flops lay between 5 and 10 um
from the west core edge. Placement left that 5 um bin at about 104% cell
density by area, and the bin east of the IN column at 3%.

The clock tree then made it worse. Each slot register sits on a gated tree
of its own, with the clock gate at leaf depth and four more buffer levels
below it, so the slot flops are clocked late. At FF their clock arrived about
45 ps after the reference register that the port budget counts from, while
every west input has a minimum input delay of 0 ps. The worst input path
before repair is quoted below.

::

  139.7 ^ ingress.slot[0].h0_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
  222.6 ^ ingress.slot[0].h0_depth[638]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  237.1 v input271/Y (BUFx2_ASAP7_75t_L)
  237.7 v ingress.slot[0].h0_depth[252]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  267.9 ^ ingress.slot[0].h0_depth[252]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -44.7   slack (VIOLATED)

Hold repair closes each such path with a chain of BUFx2 cells, separately
for each of the four slot loads of an input bit. The clock-tree database
held 12,241 hold buffers, and 8,408 of them lay in the west 20 um, which
then stood at 87% to 107% density in every 5 um bin. That is where all of
the 33,509 overflow of the earlier global route was found.

3 Fix
=====

The ingress column now takes the width that IN to DEC can spare. IN, LK and
PC move east and sit 0.035 of the core width apart, and DEC keeps its place
at 0.250, so the decode lane gap to MRG is unchanged. The slot registers are
spread over the whole column at the pitch that fills it (2.9 um instead of
1.35 um), so the hold buffers and issue multiplexers are placed between
them. The stage columns are listed in the following table.

=======  ==============  ==============
Stage    Before (um)     After (um)
=======  ==============  ==============
ING      2.754           2.754
IN       17.604          24.246
LK       25.920          30.024
PC       34.182          35.802
DEC      42.444          42.444
=======  ==============  ==============

The following lines are from the global route of this run.

::

  M2              711903        268040           37.65%             1 /  0 /  5
  M4              830077        334119           40.25%             1 /  0 /  6
  Total          5004806       1436103           28.69%             3 /  0 / 15
  [INFO GRT-0018] Total wirelength: 972571 um
  worst slack max -121.2
  worst slack min -81.8

No overflow is left in the ingress column. The 15 that remain are single
tracks, 14 of them between 120 and 125 um, where the EVL depth bits and the
match results meet the gather spine, and one beside the SRAM strip. The
earlier route had 11 at the same spine. Detailed routing is expected to take
these up.

4 Before and after
==================

The figures before and after the change are listed in the following table.
Setup is at SS and hold at FF, in ps.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Placed WNS                              +50.3           +59.7
Density, 5 to 10 um bin, placed         104%            61%
Hold repair insertions at the tree      2,982           4,698
Hold buffers in the west 25 um          8,486           7,810
Densest 5 um bin, west 25 um, tree      107%            79%
WNS after tree repair                   +11.5           +5.4
Hold after tree repair                  -4.8            -21.0
Global-route overflow                   33,509          15
Global-route wire length (um)           1,140,071       972,571
WNS at global route                     -162.7          -121.2
Hold at global route                    -150.6          -81.8
======================================  ==============  ==============

5 Open points
=============

The hold side is not fixed here. The slot flops still need a chain of hold
buffers for each load, and more endpoints failed hold before repair (9,930
against 8,718), for a reason not yet traced.
Clocking the ingress gates from higher in the tree, so that the slot
registers arrive at the mean, would remove most of these buffers. Incremental
repair, detailed route and the timing at global route were not run past the
figures above, so the -121.2 ps of setup and -81.8 ps of hold still stand.
