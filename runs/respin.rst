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
final.odb (after the ECO       6,164
rounds)
=============================  ============

5 Routing and ECO rounds
========================

Detailed routing ended with no violation. The first ECO round read the
routed database at +30.7 ps of setup and -3.1 ps of hold, with 81 pins over
a slew limit, the clock paths' 60 ps at SS among them, and after its repair
and the router's second pass the Vt swaps left no pin over. The
last-violation round then stepped 7 clock cells, all of them for
CLEAR_VALUE registers that the port-register budget of ``clk`` counted, and
added 46 hold buffers.

::

  [INFO FLW-0600] before ECO     setup    30.7 ps  hold    -3.1 ps  slew 81  capacitance 0
  [INFO FLW-0600] after Vt swaps setup     1.6 ps  hold    -5.0 ps  slew 0  capacitance 0
  [INFO FLW-0807] 7 clock cells swapped for the port-register offset.
  [INFO FLW-0600] after round    setup     6.3 ps  hold     5.0 ps  slew 0  capacitance 0

6 Sign-off
==========

The whole sign-off of the final database (run signoff_respin_first) ended
in SIGNOFF FAIL, with 25 checks passing, goals among them.

::

  figures: ... power_mw=42.508 period_ns=0.909 setup_slack_ns=0.006312 hold_slack_ns=0.004604 ... logic_power_mw=24.493
  SIGNOFF FAIL menkar_zc (not signed off): 25 passed; failed: gatesim, equiv, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence found 252 CLEAR_VALUE registers clocked differently from the
synthesized netlist, and the gate-level run test=registers read a clear
value with bytes of another write. The cause was the clock-tree stage: it
cloned every clock gate and hung the clones on the trunk of ``clk``, which
was right while every gate was a gate of ``clk``. The gates of the clear
values are gates of ``axi_clk``, and 252 of their 384 registers sat on
clones, so they ran on ``clk``. The stage now leaves the clones of a gate
of another clock on that clock's net, whose tree the tree builder makes
(commit d8d6ebb). On the clock-tree database rebuilt with the fix,
``signoff run --only equiv,rtl,gatesim`` passes (run check_cts2: equiv 6 of
6 items, rtl 6 of 6, gatesim 24 of 24).

The check ``rtl`` also failed on 156 registers, whose next states it did
not prove equal to the RTL (144 bits of ``pipe.mrg_depth_q`` and 12 of the
gather match registers), and on the clocks of the same 252 clear-value
registers. The decode lanes take the clear value of a tile in state clear,
so registers clocked at the wrong rate reach both. On the clock-tree
database rebuilt with the fix, ``signoff run --only rtl`` passes as well
(run check_cts2, 6 of 6 items). Its note names four RTL registers with no
partner in the netlist, constant bits of the row terms that synthesis
removed (``pipe.dec_row_0_q[1]``, ``pipe.dec_row_1_q[1]``,
``pipe.evl_row_q[1]`` and ``pipe.evl_row_q[121]``).

Every other check passed: slack in both modes at SS, TT and FF (+6.3 ps of
setup at SS, +4.6 ps of hold at FF), clocks (port registers of ``clk``
within 24.6 ps of the mean at SS, clock-pin slew 37.0 ps at TT), electrical
(the clock paths within the SDCs' 60 ps at every corner), IR drop (1.12% VDD,
1.46% VSS), DRC, LVS, routing and power (42.51 mW, 24.49 mW outside the
macros, both goals met). Of the own checks, scan shift, four-state reset,
clock figures, Vt mix and slice bands passed. The utilization check failed
at 55.29% against 54% within 1 point: the spare cells add 0.40 points and
the parent clones and SRAM gates about 0.1. The clock-path slew check
failed at SS in both modes, where sign-off's electrical check read no pin
over.

::

  clk         20492       22       60.0       75.9
    clkbuf_branch_91/A                                               75.9 ps over 60.0
    clkbuf_branch_157/A                                              69.5 ps over 60.0

The 22 pins are inputs of branch buffers, each driven by a class gate's
clone at the band node on the spine across up to 80 um of the band.
Section 8 gives the trials of a fix. At FF every clock pin is within 60 ps (54.3 ps the
worst).

7 Power against release 1.1 and the plan
========================================

The run records *Run: workload power of the release 1.1 layout* and *Run:
workload power of the first 2.0 layout* break both layouts down. Their main
rows are compared in the following table, in mW.

=============================  ============  ===========  ============
Row                            Release 1.1   First 2.0    Plan
=============================  ============  ===========  ============
total                          57.65         42.51        42.84
macros                         29.48         18.02        18.02
outside the macros             28.17         24.49        24.82
clock-tree buffers             5.67          3.30
clock gates                    2.63          2.83
flops                          10.38         9.57
hold buffers                   1.06          1.10
synthesized logic              4.98          4.54
repair and port buffers        3.34          3.10
decode lanes (unit)            1.84          1.61
register file (unit)           0.47          0.22
=============================  ============  ===========  ============

Of the 11.46 mW saved in the macros, all rests on the fakeram views'
clock-pin energy. Outside the macros the layout saves 3.68 mW, 0.33 mW more
than the plan's 3.35 mW. The clock-tree buffers lost 2.37 mW and the clock
gates gained 0.20 mW, against the 2.30 mW net that P2 planned.

8 Clock-path slew trials
========================

Three changes of the band clones were judged on the clock-tree stage's
estimate at SS (``scripts/check_clock_slew.tcl`` on the database of the
stage, with placement parasitics, at commit d8d6ebb with each change), each
in a build folder of its own from the placement of this run. The estimate
of the tree as built read 48 branch-buffer inputs over 60 ps and the worst
at 77.3 ps, where the routed layout read 22 and 75.9 ps, so the estimate
serves to compare. The following table lists the trials.

================================  ===========  ==========  ====================  ===========
Band clones                       Branch pins  Worst       Port registers        Hold buffers
                                  over 60 ps   branch pin  over 18 ps, worst     at the tree
================================  ===========  ==========  ====================  ===========
ICGx5 at the node (as built)      48           77.3 ps     2, 24.0 ps            5,515
ICGx5 at the class's middle       \-           \-          16, 28.4 ps           4,835
ICGx8DC at the node               36           69.5 ps     21, 27.9 ps           5,625
ICGx5 and a BUFx12f at the node   35           66.7 ps     71, 30.4 ps           5,290
================================  ===========  ==========  ====================  ===========

With the clone at the middle of its class's pins, the long wire moved ahead
of the clone: the node drove the slot class's clones 75 um away at up to
93.2 ps. A stronger driver at the node left the branch wires themselves,
up to 80 um of M6 and M7, at 66 to 70 ps. None of the three reached the
limit, and two moved port registers off the mean, so none was kept. A fix
must shorten the branch wires, with a second level of branch buffers on
each side of the spine.

9 Rebuild with the clock-tree fix
=================================

Run respin rebuilt the layout from the clock tree at commit d8d6ebb, whose
stage keeps the clones of the clear values' gates on ``axi_clk``. Its
first attempt was killed out of memory in detailed routing, beside the
sign-off of run respin_first, and ``make eco-fix do-gds THREADS=12`` then
took it up from routing. The clock-tree stage left 2 port registers over
18 ps, the worst at 24.0 ps, and 17 clock gates in the strip where run
respin_first had 82. Detailed routing ended with no violation, and the
ECO rounds read the following lines.

::

  [INFO FLW-0600] before ECO     setup    24.5 ps  hold    -2.4 ps  slew 78  capacitance 0
  [INFO FLW-0600] after ECO      setup    31.1 ps  hold    -3.6 ps  slew 87  capacitance 0
  [INFO FLW-0804] 4812 port registers on clk, worst offset 29.8 ps from the mean.
  [INFO FLW-0807] 1 clock cells swapped for the port-register offset.
  [INFO FLW-0600] after repair   setup    31.1 ps  hold    -3.6 ps  slew 0  capacitance 0

The last-violation round stepped one clock cell, for
``pipe.out_clear_index[1]`` 29.8 ps early, where run respin_first stepped
seven. On the routed database of its first ECO round (8_eco.odb), run
check_eco2 (``signoff run --only equiv,rtl,gatesim``) passed all three
checks: equiv 6 of 6 items, rtl 6 of 6 and gatesim 24 of 24. The second
last-violation round found no figure over its limit, and the final
database and GDS were written. Sign-off's power check on it (run
power_respin, ``signoff run --only power``) read 42.40 mW, 24.38 mW outside
the macros, both under their goals. The whole sign-off of that database was
not run before this record was written.


10 Sign-off of the rebuild
==========================

Run signoff_respin is ``make signoff-full RECORD=1 THREADS=8`` on the final
database of run respin: the whole ``signoff run signoff/menkar_zc.toml``
and ``make own-checks``. Sign-off passed::

  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13 synth_cells=76975 die_area_um2=36564 core_area_um2=35472 cell_area_um2=13117 wire_length_um=8.2591e+05 power_mw=42.396 period_ns=0.909 setup_slack_ns=0.031121 hold_slack_ns=0.002305 timed_endpoints=73922 exceptions=4 excepted_endpoints=0 logic_power_mw=24.382
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +31.1 ps at SS and hold +2.3 ps at FF (+6.5 ps at TT, +10.6 ps at
SS), both modes alike. The port registers of clk lie within 27.1 ps of the
mean at SS and 19.3 ps at FF, IR drop is 2.06% on VDD and 1.45% on VSS,
and the workload power 42.40 mW, 24.38 mW of it outside the macros.

Two own checks failed::

  utilization                  55.23%   target 54% +/- 1 point
  [ERROR FLW-0513] Utilization 55.23% lies outside 54% +/- 1 point.
  clk         20068       32       60.0       90.8
  [ERROR FLW-0546] Clock slew in func mode at slow: 32 pins over the limit.

The other five passed. At SS 28 of the 32 clock pins over 60 ps are
branch-buffer inputs, and 3 are outputs of band clones of parent gates (up
to 72.4 ps at ``pipe.u_back_gate.gate_band0/GCLK``). The back class's
clone in the northernmost band drives seven branch buffers from x = 92.8
to 151.6 um (88.7 to 90.8 ps at the three farthest), and each slot class
clone drives one branch buffer at x = 13.1 um, 77 um west of it
(``clkbuf_branch_91`` at 75.6 ps). One is a parent clone in the strip,
``pipe.u_front_gate.gate_strip42/CLK`` at 76.1 ps, whose driver stands
22 um west of it, beyond the SRAM entry_ram_3. At FF 4 pins are over, up
to 66.1 ps. Of the 55.23%, the standard cells take 13,117 um2 (88,769
cells), of which 5,877 BUFx2 hold buffers take 428 um2.

11 Clock-tree trials after the rebuild
======================================

Run cts_midpoint judged changes of the clock-tree stage on its own output,
each from the placement of run respin in a build folder of its own, at 4
threads (12 for the last two rows). The clock-path slew is the stage's
placement estimate at SS (``scripts/check_clock_slew.tcl``), which read 48
branch-buffer inputs over 60 ps on the tree as built; the other 32 pins
that it reads over 60 ps on every row (the spine head at 125.2 ps among
them) stand under the limit after routing in run respin. The following
table lists the trials.

==============================================  ===========  ==========  ==============  ==========
Change                                          Branch pins  Port        Hold cells      Hold area
                                                over 60 ps   registers   at the tree     um2
==============================================  ===========  ==========  ==============  ==========
As built (run respin, 12 threads)               48           24.0 ps     5,369 BUFx2     \-
a: band clone halfway to its branch buffers     0            24.3 ps     5,371 BUFx2     392
b: band clone 65% of the way                    0            25.1 ps     5,375 BUFx2     \-
c: a, hold repair with HB1 to HB4xp67 freed     \-           24.3 ps     2,699 HB4xp67   276
d: a, hold repair with HB1xp67 freed            0            24.3 ps     4,285 HB1xp67   250
e: a, hold repair with HB1 and HB2xp67 freed    \-           24.3 ps     3,563 HB2xp67   260
f: d at 12 threads (commit b69caeb)             \-           24.3 ps     4,285 HB1xp67   \-
g: f, up to three branch buffers a clone        0            23.8 ps     4,430 HB1xp67   \-
==============================================  ===========  ==========  ==============  ==========

Halfway, the node and the clone each drive half of the long wire, and no
branch-buffer input stands over 60 ps on the estimate. The estimate did not
show the northernmost band's back-class net as the worst (routed 90.8 ps
in run respin), so row g also splits a class's branch buffers in a band
into groups of up to three, each with its own clone halfway to them: 149
parent clones in place of 143. Hold repair with the smallest delay cell
takes 142 um2 less than with BUFx2 at the tree, about 0.40 points of
utilization. Setup after the stage's repair was +8.6 ps and hold +8.9 ps
on rows c to g (+8.6 and +8.1 on row a). Row g's flow (commit 25f3464) is
that of the release build.
