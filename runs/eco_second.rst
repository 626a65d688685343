.. ===========================================================================
.. eco_second.rst : second ECO round on the routes of the first
.. ===========================================================================

=================================================
Run: second ECO round on the routes of the first
=================================================

1 Run
=====

``make eco2`` at commit 2fa1a17, on the routed database of run leaf_cut's
ECO round (8_eco.odb) and its extraction, at 12 threads; the finish
script and GDS followed. A first attempt at commit b084a33 held the slice
registers with dont_touch and stopped in repair_design (RSZ-3006 on
``scan_in_buffered_9``, whose loads it could not buffer); a second
attempt, with this commit's script except that it routed only the changed
nets, was stopped (below). On the final
database of this run, ``signoff run --only slack,electrical`` and
``signoff run --only clocks`` ran side by side, each with an output folder
of its own, with ``make own-checks`` beside them. The whole sign-off was
not run on this layout, and the stage is not part of ``make signoff``.

The round was written for the faults that the whole sign-off of run
signoff_leaf traced (specification, section 10): a wire-repair buffer
driving ten registers up to 108 um away (134 ps of clock-pin slew at TT),
clock gates hung 60 to 73 um from their drivers on the signal layers (138
ps of slew and 45 ps of wire delay at the ``out_tile_clk`` gate), and
single-group leaf cuts that put a second buffer level in the tile-state
trees (one port register 76 ps after the mean).

2 Findings
==========

Clock edits and repair (flow/eco2.tcl), from the stage's log::

  [INFO FLW-0700] before round     setup     8.4 ps  hold   -13.9 ps  slew 15  capacitance 0
  [INFO FLW-0701] 16119 registers on clk, mean arrival 373.5 ps at SS.
  [INFO FLW-0702] clkbuf_2_3__f_pipe.in_tile_clk takes the place of its single load clkbuf_leaf_cut_16: 5 registers, earliest +79.0 ps from the mean, 37.8 ps earlier.
  [INFO FLW-0703] 6 two-buffer chains merged.
  [INFO FLW-0704] Clock net delaynet_4_clk reached 63.0 um from delaybuf_4_clk: 2 far sinks in 2 groups.
  [INFO FLW-0704] Clock net net11442 reached 108.0 um from wire11443: 10 far sinks in 2 groups.
  [INFO FLW-0705] 7 sink buffers added.
  [INFO FLW-0700] after clock edits setup    10.2 ps  hold   -37.0 ps  slew 15  capacitance 0
  [INFO RSZ-0038] Inserted 57 buffers in 77 nets.
  [INFO RSZ-0032] Inserted 1991 hold buffers.
  [INFO FLW-0710] pipe.evl_column\[274\]$_DFF_P_ back in spine evl, from 99.468 to 100.980 um.
  [INFO FLW-0708] 2073 cells are new, resized or moved.
  [INFO FLW-0709] 4094 nets changed; all 96250 routed nets lose their wires.

The figures after the clock edits are on the first round's extraction,
in which the edited clock nets have no parasitics; the hold repair judged
on them and inserted 1,991 hold buffers, against 355 in the first round.

Routing only the 2,039 nets whose wires the round removed (the rest kept)
stood at 2.98 million violations at 90% of the first pass, with 42 GB in
use, and was stopped: the kept wires cross the pins of the new hold
buffers. The stage then routed every net again::

  [INFO DRT-0199]   Number of violations = 21600.
  [INFO DRT-0199]   Number of violations = 3411.
  [INFO DRT-0199]   Number of violations = 1876.
  [INFO DRT-0199]   Number of violations = 117.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0700] after round      setup   -18.3 ps  hold   -35.0 ps  slew 12  capacitance 0
  [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
  [INFO FLW-0700] after Vt swaps   setup     2.0 ps  hold   -35.0 ps  slew 7  capacitance 0

The detailed route took 61 minutes with a peak of 37.8 GB. The finish
script's timing report, which reads the SDC again on the final
extraction, gives -73.9 ps of setup at SS, from ``in_valid`` to the clock
gate of ``ingress.slot[1].h1``: two hold buffers of the round sit on that
input (81 ps), and the port budget counts from a reference register whose
clock now passes one of the new sink buffers (71.6 ps on that stage).

The partial sign-off on the final database, in the tool's own lines::

  OPEN  electrical   11 of 13 items passed, 978 s
    fail slew/func/SS: 6 pins over; worst _075355_/B1 0.3471 ns (at most 0.32), _102788_/B2 0.3332 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed, 980 s
    fail setup/func/SS: -0.002463 ns (at least 0), in_valid to ingress.slot[1].h1_gate.gate/ENA; 1 of 33765 endpoints miss
    fail hold/func/FF: -0.035002 ns (at least 0), pipe.fit_tile_q[4]$_DFF_P_/QN to pipe.out_clear_index[0]$_DFF_P_/SI; 87 of 33765 endpoints miss, by 0.9304 ns in all
  OPEN  clocks       11 of 16 items passed, 2846 s
    fail port_skew/func/SS/clk: 0.082953 ns (at most 0.04545), pipe.out_addr[6]$_DFF_P_/CLK at 0.4349, mean 0.352; 245 of 4666 port registers over
    fail slew/func/TT: 72.525 ps (at most 60), pipe.pd_tile_q[6]$_DFF_P_/CLK; 1 of 16569 pins over

The shift-mode items give the same hold and slew figures; port skew in
shift mode and every axi_clk item pass. ``make own-checks`` ran its
seven checks, the slice check among them: six passed, and the clock-path
slew check had nothing to judge, since the SDCs set no clock-path slew
limit::

  [INFO FLW-0211] All 15292 slice registers lie inside their bands.
  [INFO FLW-0514] Utilization 54.10% within 54% +/- 2 points.
  [INFO FLW-0525] SLVT share 9.58% within 32%.

The clk latency at SS spread from 297.4 ps to 519.4 ps (run signoff_leaf:
295.9 ps to 475.0 ps), its late end at ``pipe.pd_tile_q[6]``.

===================================  ==============  ==============
Figure                               signoff_leaf    eco_second
===================================  ==============  ==============
Setup slack, func, SS                +11.0 ps        -2.5 ps
Hold slack, func, FF                 -13.9 ps        -35.0 ps
Hold endpoints missed, func, FF      21              87
Slew misses, SS                      15              6
Port-register offset, SS             76.2 ps         83.0 ps
Port registers over the limit, SS    13              245
Clock-pin slew, TT                   134.1 ps        72.5 ps
Clock pins over 60 ps, TT            10              1
Slice registers outside their band   1               0
===================================  ==============  ==============

3 Result
========

The round took the clock-pin slew misses from 10 pins to 1 and the slew
misses from 15 to 6, and put the last slice register back in its spine,
but it made hold (-35.0 ps) and the port registers (245 over the limit,
all on the ``out_tile_clk`` tree, 83.0 ps) worse, and setup missed by 2.5
ps. The sink buffer in front of the ``out_tile_clk`` gate added a stage
of 71.6 ps instead of taking out the 45 ps of wire delay, and the hold
repair judged the edited clock nets without parasitics. The layout of run
leaf_cut therefore stays the one that ``make signoff`` builds and signs
off, and the stage stays a trial outside it.

The next step is to make these clock edits in the clock-tree stage,
before any repair judges the tree, with the gate buffers placed at the
driver's end of the long wire, and to build again from there. It was not
run.
