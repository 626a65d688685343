.. ===========================================================================
.. respin.rst : first layout of the release 2.0 RTL
.. ===========================================================================

====================================
Run: first layout of the 2.0 respin
====================================

1 Run
=====

The RTL of release 2.0 holds the statistics counters of ECO 1 and the gates
of the Menkar-ZC power plan: SRAM clock gates (P1), the front, back and slot
class gates (P2), the decode terms loaded per plane (P3), HOLD loaded on
demand (P4) and gated CLEAR_VALUE registers (P5). The flow adds the spare
cells, the clock-path slew limit of 60 ps in both SDCs, the statistics
counters placed with the register file, and a clock-tree stage that clones
the parent gates. Every stage ran from synthesis in the checkout's build
folder at 12 threads (``make signoff RECORD=1 THREADS=12``), placement
excepted, which ran at 12 threads by ``make cts``. The flow inputs are those
of commit b0b9391, and the sign-off configuration that of commit 6b15bd9.

2 Clock tree
============

The first clock-tree trial (run cts_class_first, on commit 169bac4 with the
parent gates' check of commit d634997, without which the stage stopped with
FLW-0331 on the slot gate) hung the
strip's parent clones one level below the strip's leaf buffers, so that the
registers behind them sat one gate delay later than the strip's other
registers. The stage's port-register step could not bring them back, as
its log shows.

::

  [INFO FLW-0323] Strip: 127 clock gates (45 parent clones) and 51 buffer pairs on a tree of 63 buffers, 6 levels, below clknet_strip_1 at (80.8, 177.7) um.
  [INFO FLW-0312] 151 port registers moved to other leaves, 465 left over 18 ps; worst port register 51.6 ps from the mean.

The output registers of the tile state (``pipe.out_plane0``,
``pipe.out_plane1``, ``pipe.out_select``, ``pipe.out_addr``) stood 19 to
52 ps late. The parent clones now take the place of leaf buffers (run
cts_class, commit d634997), so that every register of the strip has the
same depth.

::

  [INFO FLW-0323] Strip: 82 clock gates and 51 buffer pairs on 48 leaf buffers, and 47 parent clones, below a tree of 31 buffers, 5 levels, below clknet_strip_1 at (80.8, 177.7) um.
  [INFO FLW-0324] Trunk down the spine at x = 85.1 um: 63 spine buffers, 180 branch buffers, 143 parent-gate clones.
  [INFO FLW-0312] 85 port registers moved to other leaves, 64 left over 18 ps; worst port register 28.4 ps from the mean.

In the first trial the tag SRAM's gate, an ICGx5, drove its 25 fF clock pin
at 69.4 ps of slew at SS on the stage's estimate, over the 60 ps of the
clock paths. The SRAM gates are ICGx8DC from run cts_class on.

The following table compares the two trials on the stage's placement
estimate.

======================================  ===============  ===============
Figure                                  cts_class_first  cts_class
======================================  ===============  ===============
Port registers over 18 ps after moves   465              64
Worst port register from the mean       51.6 ps          28.4 ps
Setup at SS after repair                +8.1 ps          -0.2 ps
Hold after repair                       +9.2 ps          +9.2 ps
Hold buffers inserted                   5,678            5,515
======================================  ===============  ===============

3 Power judged at global route
==============================

Sign-off's power check needs routed wires (on the global-route database it
stopped with "extraction found no routed net"), so the project's own
estimate (``scripts/power_estimate.tcl``) judged the change before detailed
routing. It reads the database at TT, sets every pin's activity from the
gate-level workload run that sign-off's power check wrote for the same
netlist, and adds the fixed macro power of the limits. On the release 1.1
layout, with its extraction, it reads 57.49 mW against sign-off's 57.65 mW.
On the global-route database of this run (run grt_respin), with placement
parasitics, it reads the following line.

::

  [INFO FLW-0594] Estimated power 41.91 mW, 18.01 mW in the macros, 23.91 mW outside them.

Both figures were under the targets (52.0 and 25.0 mW) with a margin, so
the run went on to detailed routing.

4 Hold buffers
==============

The hold buffers of each stage's database are counted in the following
table (instances named hold*).

=============================  ============
Database                       Hold buffers
=============================  ============
5_cts.odb (clock tree)         5,515
6_2_grt_repair.odb             5,645
=============================  ============
