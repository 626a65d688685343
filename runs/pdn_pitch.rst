.. ===========================================================================
.. pdn_pitch.rst : M5 strap pitch halved beside the SRAM halos
.. ===========================================================================

======================================
Run: M5 strap pitch of the power grid
======================================

1 Run
=====

The first power grid (commit 31b07cc) had the widths and pitches listed in
the following table, with the same M5 straps at 2.16 um over each SRAM to
pick up its M4 supply bars.

=========  ==========  ==========================
Layer      Width (um)  Pitch per net (um)
=========  ==========  ==========================
M1, M2     0.018       0.54 (rails)
M5         0.120       10.8
M6         0.288       10.8
M7         0.544       21.6
M8, M9     1.600       21.6
=========  ==========  ==========================

The static IR drop was analysed in OpenROAD on a placement of the first
outline, at the typical corner, with 54.9 mW in all (about 15.5 mW of it in
the SRAMs), an input activity of 0.2 and wires estimated from placement.

2 Findings
==========

The drop stayed small over the sample bands and rose beside the strip. The
core grid stops at each SRAM halo, so the rows just east of a halo had a core
M5 strap on one side only, up to about 10 um away. Their rails were fed from
one end over that length, which drops four times as much as a rail of the
same length fed from both ends. Those rows reached 3.2% against the limit
of 3%.

The database of that grid has its VDD straps on M5 at x = 9.12, 19.92 and
30.72 um, 10.8 um apart. The grid build log lists the core grid and one SRAM
grid for each macro.

::

  [INFO PDN-0001] Inserting grid: core
  [INFO PDN-0001] Inserting grid: sram - entry_ram_0.macro
  [INFO PDN-0001] Inserting grid: sram - tag_ram.macro

3 Fix
=====

The M5 straps of the core grid were halved in pitch (commit 1b6b52d), which
puts every row beside a halo within about 5 um of a strap. The strap line of
the grid script changed as follows.

::

  -add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 10.80 -spacing 5.280 -offset 2.700
  +add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -spacing 2.580 -offset 1.350

The VDD straps on M5 now lie at x = 5.07, 10.47 and 15.87 um onwards. The
results before and after the change are listed in the following table.

==================================  ==============  ==============
Figure                              M5 at 10.8 um   M5 at 5.4 um
==================================  ==============  ==============
Worst static drop, VDD              3.2%            10.7 mV (1.53%)
Worst static drop, VSS              not recorded    10.6 mV (1.51%)
Worst place                         rows east of    not recorded
                                    an SRAM halo
==================================  ==============  ==============

A hand estimate of the new grid at 100 mA over the derived core gives about
12 mV (1.8%). It is worked out in the Menkar-ZC specification, section 11.

4 Open points
=============

The logs of both IR analyses were not kept, so the drop figures above cannot
be traced to report lines. The only placed database kept from these runs has
the first outline (157.05 x 209.40 um die) and M5 at 5.4 um, so the figures
after the fix belong to that outline. The analysis has not been repeated on
the derived outline. The SRAM power is the specification's estimate and the
activity is assumed. Sign-off measures the drop on the routed design with
the activity of the sustained workload.
