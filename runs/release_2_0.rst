.. ===========================================================================
.. release_2_0.rst : the clean-clone build and sign-off of release 2.0
.. ===========================================================================

==============================================
Run: release 2.0 from a clean clone
==============================================

1 Runs
======

Release 2.0 is built from a clone of the project at commit 25f3464, with an
empty build folder, so that nothing of an earlier build is reused. Its flow
is that of run respin with the two clock-tree changes of run cts_midpoint:
each band clone of a parent gate drives up to three branch buffers and
stands halfway between the band's node and their middle, and hold repair
may use HB1xp67_ASAP7_75t_R.

- Run release_2_0: ``make signoff RECORD=1 THREADS=12`` in the clone, every
  stage from synthesis to the GDS (about 2 hours 40 minutes), then the whole
  ``signoff run signoff/menkar_zc.toml -j 12 --out build/signoff_full
  --record`` and ``make own-checks``.
- Run signoff_release_2_0: that sign-off (34 minutes). Its figures went to
  runs/signoff.csv, committed as 85778a3, whose stage inputs equal those of
  25f3464 (the commits between them change records only). The clone was
  brought to 85778a3.
- Run release_2_0_bars: ``signoff run signoff/menkar_zc.toml -j 12
  --release --out build/signoff_release`` in the clone at 85778a3, on the
  same database, and ``make views`` beside it.
- ``signoff lock`` in the project's checkout at 85778a3, since the clone
  has no lock to compare with (the lock check reads N/A there).

A first clone at commit b69caeb (the halfway clones without the split) was
stopped in synthesis, once the whole sign-off of run respin showed the
northernmost band's back class at 90.8 ps (run signoff_respin), and the
split of commit 25f3464 was judged on the stage's estimate first (run
cts_midpoint, row g).

2 Stages
========

The clock-tree stage read as it did in run cts_midpoint, row g::

  [INFO FLW-0324] Trunk down the spine at x = 85.1 um: 63 spine buffers, 180 branch buffers, 149 parent-gate clones.
  [INFO FLW-0312] 15 port registers moved to other leaves, 2 left over 18 ps; worst port register 23.8 ps from the mean.
  [INFO RSZ-0032] Inserted 4430 hold buffers.

Global route read -21.3 ps of setup and -8.8 ps of hold, and +23.4 and +5.2
ps after its repair. Detailed routing ended with no violation. The ECO
rounds read the following lines.

::

  [INFO FLW-0600] before ECO     setup    21.0 ps  hold    -1.2 ps  slew 86  capacitance 0
  [INFO FLW-0600] after Vt swaps setup    43.6 ps  hold    -4.2 ps  slew 64  capacitance 0
  [INFO FLW-0804] 4812 port registers on clk, worst offset 26.8 ps from the mean.
  [INFO FLW-0803] 2 clock sink buffers added.
  [INFO FLW-0807] 0 clock cells swapped for the port-register offset.
  [INFO FLW-0812] 21 hold buffers at 20 endpoints.
  [INFO FLW-0600] after round    setup    42.7 ps  hold     0.1 ps  slew 0  capacitance 0
  [INFO FLW-0804] 4812 port registers on clk, worst offset 29.2 ps from the mean.
  [INFO FLW-0807] 1 clock cells swapped for the port-register offset.
  [INFO FLW-0812] 4 hold buffers at 4 endpoints.
  [INFO FLW-0600] after round    setup    42.7 ps  hold     5.3 ps  slew 0  capacitance 0

The clock-tree stage left every port register within 30 ps of the mean,
and the first pass of the last-violation round stepped no clock cell. That
pass added a clock sink buffer for 9 statistics registers at 59.6 ps of
slew on ``clknet_ungated_mid_10``, the middle net of a buffer pair, to which
the clock-tree stage had moved them for their offset. The buffer made them
28.8 to 29.2 ps late, and the second pass stepped that one buffer a Vt
faster. So the clock-tree stage by itself held the port registers within
the specification's 30 ps, but one clock cell was still stepped, for a
buffer of the round itself.

The hold cells of each stage's database are counted in the following table
(instances named hold*), against run respin.

=============================  ===============  ===============
Database                       Run respin       Release 2.0
=============================  ===============  ===============
5_cts.odb (clock tree)         5,369 BUFx2      4,430 HB1xp67
6_2_grt_repair.odb             \-               4,603
8_eco.odb (first ECO round)    \-               4,914
9_fix.odb                      \-               4,935
final.odb                      5,877 BUFx2,     4,939, 288 um2
                               428 um2
=============================  ===============  ===============

3 Sign-off
==========

Run signoff_release_2_0 passed::

  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13 synth_cells=76975 die_area_um2=36564 core_area_um2=35472 cell_area_um2=12980 wire_length_um=8.1528e+05 power_mw=42.012 period_ns=0.909 setup_slack_ns=0.042674 hold_slack_ns=0.005332 timed_endpoints=73934 exceptions=4 excepted_endpoints=0 logic_power_mw=23.997
  SIGNOFF PASS menkar_zc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff lock`` in the checkout passed (LOCK PASS). The main figures are
listed in the following table.

==========================================  ==================================
Figure                                      Release 2.0
==========================================  ==================================
Setup at SS, TT, FF (func)                  +42.7, +167.6, +234.4 ps
Hold at SS, TT, FF (func and shift)         +9.6, +10.5, +5.3 ps
Shift-mode setup at SS                      +664.1 ps (an output)
Port registers of clk from the mean         26.8 ps SS, 22.4 ps TT, 19.5 ps FF
                                            (4,660 in func, 4,812 in shift)
Port registers of axi_clk                   9.6 ps in func, 33.8 ps in shift
Clock-pin slew at TT                        34.4 ps, 0 of 16,644 pins over
Signal slew at SS                           316.0 ps worst, 0 pins over
Workload power                              42.01 mW, 23.997 mW outside the
                                            macros
IR drop                                     2.09% VDD, 1.45% VSS
Utilization (sign-off's figure)             54.84%
DRC, LVS, routing                           clean, 0 router violations
Equivalence                                 16,649 registers to the
                                            synthesized netlist, 16,755 to
                                            the RTL
Coverage, mutants                           99.6% lines, 99.1% branches;
                                            30 of 30, 18 of 20 control
==========================================  ==================================

The worst setup path at SS (``read_way`` to ``pipe.pc_select_q[13]``) and
the worst hold path at FF (``pipe.hold_depth_q[27]`` to the scan input of
``pipe.hold_depth_q[6]``) are in runs/worst_paths.txt.

Own checks: scan shift, four-state reset, utilization (54.84%, within 54%
+/- 1 point), clock figures, Vt mix and slice bands passed. The clock-path
slew check failed at SS in both modes, with no pin over at FF::

  clk         20080        3       60.0       67.9
    pipe.u_front_gate.gate_strip42/CLK                               67.9 ps over 60.0
    clkbuf_branch_98/A                                               67.5 ps over 60.0
    clkbuf_branch_97/A                                               66.8 ps over 60.0
  [ERROR FLW-0546] Clock slew in func mode at slow: 3 pins over the limit.

32 pins were over in run signoff_respin, up to 90.8 ps. The two branch
buffers are those of the northernmost band's back class at x = 136.9 and
151.6 um, driven by their clone at x = 117.6 um, 34 um away. The third is
a parent clone in the strip whose driver, a node of the strip's tree, stands
22 um west of it beyond the SRAM entry_ram_3: the tree halves the strip's
leaf cells by count, so a last group can straddle an SRAM. The stage's
placement estimate read none of the three over 60 ps, so both need a fix
judged after routing. ``make signoff`` therefore ended with the own checks
failing, after the whole sign-off had passed.

Run release_2_0_bars, at 85778a3 on the same database, passed the
release bars, the record among them::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views`` in the clone listed all nine views: the GDS, the netlist,
the LEF, the Liberty views at SS and FF, the SPEF at SS and FF, and the
routed SDCs of both modes.

4 Power against release 1.1
===========================

The run record *Run: workload power of the release 2.0 layout* breaks the
layout down, as *Run: workload power of the release 1.1 layout* does
release 1.1. Their main rows are compared in the following table, in mW.

============================  ============  ============
Row                           Release 1.1   Release 2.0
============================  ============  ============
Clock group                   8.295         6.113
Sequential group              10.384        9.585
Combinational group           9.493         8.299
Macro group                   29.476        18.014
Ingress                       3.706         3.389
Miss engine                   1.390         1.045
Decode lanes                  1.842         1.607
Merge                         0.632         0.300
Fitter lanes                  2.080         2.074
Fit decide                    0.512         0.506
Tile pipe                     11.725        11.306
Register file                 0.472         0.199
Statistics                    0.137         0.115
Clock-tree buffers            5.666         3.386
Clock gates                   2.629         2.728
Flops                         10.384        9.585
Hold buffers                  1.061         0.610
Repair and port buffers       3.337         3.082
Synthesized logic             4.982         4.542
Total                         57.648        42.012
Outside the macros            28.172        23.997
============================  ============  ============

The macro group falls by 11.46 mW on the SRAM clock gates, which rests on
the fakeram views' clock-pin energy at every edge (Menkar-ZC power plan,
section 3), so it is an estimate of the views. Without that saving the
layout would draw about 53.5 mW, over the 52.0 mW goal. The power outside
the macros meets its 25.0 mW goal without it. The hold cells draw 0.610 mW,
against 1.095 mW with BUFx2 in run respin_first.

5 Picture
=========

runs/release_2_0_small.png is the routed layout of this run as the finish
stage draws it, before the ECO rounds, 600 x 800 px, with the 47 spare-cell
clusters marked.
