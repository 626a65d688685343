.. ===========================================================================
.. signoff_swaps.rst : whole sign-off run on the layout of run eco_swaps
.. ===========================================================================

==================================================
Run: whole sign-off on the layout of run eco_swaps
==================================================

1 Run
=====

Run eco_swaps is the ECO stage of run leaf_merge run again at commit
f6232ce (``make eco THREADS=8``; every stage before it was kept, its
inputs unchanged), with the round's Vt swaps applied by flow/eco_swaps.tcl
to the database written before the extraction. Its log gives the same
figures as the round of run leaf_merge::

  [INFO FLW-0600] after ECO      setup     6.2 ps  hold   -13.5 ps  slew 16  capacitance 0
  [INFO FLW-0616] 10 cells listed for a Vt swap.
  [INFO FLW-0600] after Vt swaps setup     6.2 ps  hold   -13.5 ps  slew 2  capacitance 0
  [INFO FLW-0622] 10 Vt swaps applied.

On its final database and GDS, ``signoff run signoff/menkar_zc.toml -j 12
--out build/signoff_full --record`` was run whole in both modes (func and
shift) at SS, TT and FF, and ``make own-checks`` and ``make views`` beside
it. These are the parts of ``make signoff RECORD=1`` and ``make views``,
started by hand on the database that ``make eco`` had just built, so that
they ran side by side. The sign-off run took 37 minutes at 12
jobs.

The pending list still held a drc row from run signoff_merge, so the
whole run reports drc as failed on that row alone ("nothing fails under
the pending row menkar_zc:drc: remove the row"): the deck found no marker
outside the rules that stock blocks break too. With the row removed,
``signoff run signoff/menkar_zc.toml -j 3 --only drc --out
build/signoff_drc`` (run signoff_drc) gave::

  PASS  drc          3 of 3 items passed, 1060 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
          note: 40959 markers lie in 14 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL menkar_zc (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, eq ...

2 Findings
==========

The tool's own lines for the open checks and the verdict::

  FAIL  drc          3 of 4 items passed, 520 s
    fail pending/*: nothing fails under the pending row menkar_zc:drc: remove the row
  OPEN  electrical   11 of 13 items passed, 556 s
    fail slew/func/SS: 2 pins over; worst _070596_/A 0.3295 ns (at most 0.32), _070606_/A 0.3233 ns (at most 0.32)
    fail slew/shift/SS: 2 pins over; worst _070596_/A 0.3295 ns (at most 0.32), _070606_/A 0.3233 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed, 558 s
    fail setup/func/SS: -0.010566 ns (at least 0), in_valid to ingress.slot[1].h1_gate.gate/ENA; 2 of 33765 endpoints miss, by 0.01453 ns in all
    fail hold/func/TT: -0.003131 ns (at least 0), pipe.pc_tile_q[30]$_DFF_P_/QN to pipe.mrg_tile_q[30]$_DFF_P_/D; 1 of 33765 endpoints miss, by 0.003131 ns in all
    fail hold/func/FF: -0.013505 ns (at least 0), pipe.pc_tile_q[30]$_DFF_P_/QN to pipe.mrg_tile_q[30]$_DFF_P_/D; 13 of 33765 endpoints miss, by 0.04589 ns in all
  OPEN  clocks       11 of 16 items passed, 1449 s
    fail port_skew/func/SS/clk: 0.048219 ns (at most 0.04545), pipe.out_addr[5]$_DFF_P_/CLK at 0.3973, mean 0.3491; 16 of 4666 port registers over
    fail slew/func/TT: 62.869 ps (at most 60), pipe.evl_tile_q[19]$_DFF_P_/CLK; 10 of 16569 pins over
    fail port_skew/func/TT/clk: 0.048456 ns (at most 0.04545), pipe.out_addr[5]$_DFF_P_/CLK at 0.3099, mean 0.2615; 12 of 4666 port registers over
  PASS  routing      6 of 6 items passed, 2098 s
  SIGNOFF FAIL menkar_zc (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift-mode items give the same hold, slew and clock-pin figures.
Against the earlier whole runs:

===================================  ==============  ==============  ==============
Figure                               signoff_leaf    signoff_merge   signoff_swaps
===================================  ==============  ==============  ==============
Routing check                        pass            8,925 markers   pass, 0 markers
DRC rules beyond the stock ones      none            5 rules         none
Standard cell area                   13,192 um2      13,363 um2      13,363 um2
Power, workload activity             54.5 mW         54.7 mW         54.7 mW
Setup slack, func, SS                +11.0 ps        -10.6 ps        -10.6 ps
Hold slack, func, FF                 -13.9 ps        -13.5 ps        -13.5 ps
Hold endpoints missed, func, FF      21              13              13
Slew misses, SS                      15              2               2
Port-register offset, SS             76.2 ps         48.2 ps         48.2 ps
Port registers over 45.5 ps, SS      13              16              16
Clock-pin slew, TT                   134.1 ps        62.9 ps         62.9 ps
Clock pins over 60 ps, TT            10              10              10
===================================  ==============  ==============  ==============

Static IR drop is 1.62% on VDD (11.4 mV, at tag_ram) and 1.25% on VSS;
the routing check found 0 markers and 986,590 vias. The layout's
figures other than routing and drc equal those of run signoff_merge. Run
signoff_leaf was judged by an earlier version of the command, whose drc
and routing checks passed on that layout.

3 Own checks and views
======================

``make own-checks`` ran its seven checks on the final database: six passed, and the clock-path
slew check had nothing to judge, since the SDCs set no clock-path slew limit::

  SCAN PASS: 32 chains, 128 bits compared on each
  XPROP PASS: every control output known over 320 cycles of clk
  [INFO FLW-0514] Utilization 54.16% within 54% +/- 2 points.
  [INFO FLW-0525] SLVT share 9.55% within 32%.
  [INFO FLW-0211] All 15292 slice registers lie inside their bands.

The clock-path slew check reports not applicable, since the SDCs set no
clock-path limit. The clk latency at the register and macro clock pins is
296.4 to 445.7 ps at SS (295.9 to 475.0 ps in run signoff_leaf) and 177.2
to 277.3 ps at FF. ``make views`` wrote all nine views (GDS, netlist,
abstract LEF, Liberty and SPEF at SS and FF, routed SDC of both modes),
each Liberty view and SPEF in a session with one corner loaded.

4 Next step
===========

Hold and the clock-gate enable setup need a repair that the new routes of
the ECO round keep, or a repair on the final routes that routes only what
it changes; the port-register offset and clock-pin slew are 3 ps over
their limits, on the ``out_tile_clk`` and tile-state trees.
