.. ===========================================================================
.. floorplan_outline.rst : outline derived again from the first synthesis
.. ===========================================================================

======================================
Run: outline from the first synthesis
======================================

1 Run
=====

The first floorplan (commit 31b07cc) had a die of 157.05 x 209.40 um, a core
of 154.872 x 206.280 um and an 18.036 um lookup column west of the SRAM strip.
An earlier netlist, synthesized before the last pipe timing changes to the RTL
(74,743 standard cells, 16,557 flops), was placed on it with scan insertion
and repair. The outline was then derived again from the first full synthesis
(run synth_first) and built at commit 1b6b52d.

2 Findings
==========

The first outline was already at 51.8% after the floorplan, before the scan
swap, and the placed design reached 57%, with the clock tree and hold buffers
still to come. The following lines are from the floorplan and placement logs
of the first outline.

::

  Die 157.050 x 209.400 um, core 154.872 x 206.280 um (31947 um2)
  Standard cells and taps 10230 um2, macros 6320 um2, utilization 51.8%
  Sample bands: 3.759 um each, from 121.360 down to 1.080 um
  Design area 18123 um^2 57% utilization.
  worst slack max 35.7

The plan had sized the core for about 13,500 flops and 9,000 um2 of cells.
The first synthesis has 16,557 flops and 10,242 um2 before the scan swap, so
the outline had to grow.

3 Fix
=====

The outline is derived from the synthesized area with every later addition
counted, as listed in the following table.

=====================================================  ==========
Item                                                   Area (um2)
=====================================================  ==========
Standard cells of the first synthesis                  10,242
Scan swap, 16,557 x (0.3645 - 0.2916)                  1,207
Repair and clock tree, 10% of 11,449                   1,145
Hold buffers, 4,570 on flop paths and 3,130 on SRAM    561
inputs, BUFx2 at 0.0729 (estimate)
Taps and end caps, 5,301 x 0.0292                      155
Standard cells in all                                  13,310
SRAM macros                                            6,320
Cells and macros                                       19,630
=====================================================  ==========

At 54%, 19,630 um2 needs 36,352 um2 of core, which at 4:3 is 165.1 um wide
and 220.2 um tall. The die is set at 167.70 x 223.60 um, exactly 4:3. The
core edges snap to a 0.108 um grid across and to 2.16 um up, which gives a
core of 165.456 x 221.400 um (36,632 um2) and a predicted utilization of
53.6%. The lookup column was widened to 21.6 um.

The new outline gives the following floorplan log lines.

::

  SRAM strip ends at 130.040 um, leaving 36.496 um for the L2 link and output control
  [INFO TAP-0004] Inserted 3554 endcaps.
  [INFO TAP-0005] Inserted 1747 tapcells.
  Sample bands: 4.231 um each, from 136.480 down to 1.080 um
  Die 167.700 x 223.600 um, core 165.456 x 221.400 um (36632 um2)
  Standard cells and taps 10394 um2, macros 6320 um2, utilization 45.6%

Placed with scan insertion and repair (run place_first), the design is at
50.0%. The floorplan check adds the four points that the outline leaves for
the clock tree and hold buffers.

::

  utilization              pass   50.0%, 54.0% with tree and hold    54% +/- 2 points

The two outlines are compared in the following table.

==================================  ===================  ===================
Figure                              First outline        Derived outline
==================================  ===================  ===================
Die                                 157.05 x 209.40 um   167.70 x 223.60 um
Core                                154.872 x 206.280    165.456 x 221.400
                                    um                   um
Core area                           31,947 um2           36,632 um2
Lookup column west of the strip     18.036 um            21.6 um
Logic east of the strip             29.476 um            36.496 um
Sample band height                  3.759 um             4.231 um
Utilization after floorplan         51.8%                45.6%
Utilization after placement         57%                  50.0%
==================================  ===================  ===================

4 Open points
=============

The two placements used different netlists, the first one of the earlier RTL,
so the utilization figures compare outlines only roughly. The hold-buffer
allowance is an estimate. The first clock tree and hold repair (run
cts_first) inserted 2,982 hold buffers and ended at 53%, inside the target,
but the figure that counts is the one of the routed database.
