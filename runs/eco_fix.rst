.. ===========================================================================
.. eco_fix.rst : ECO rounds with budgets read after the extraction, the
..               last-violation round, and the whole sign-off on their GDS
.. ===========================================================================

=====================================================================
Run: ECO rounds and last-violation round, with sign-off (signoff_fix)
=====================================================================

1 Runs
======

Run eco_fix is ``make signoff RECORD=1 THREADS=12`` at commit c3a3fff on
the build of run leaf_merge, whose stages up to fill were kept (their
inputs unchanged). The ECO stage (``make eco``) ran again, since
flow/eco.tcl now reads the SDC again after its extraction, and the new
stage ``make eco-fix`` ran the last-violation round (flow/eco_fix.tcl)
twice, then the finish script and the GDS stream. Run signoff_fix is the
whole ``signoff run signoff/menkar_zc.toml -j 12 --out build/signoff_full
--record`` on that GDS, followed by ``make own-checks``, both from the same
``make signoff``; ``make views`` was run after it. The sign-off run took 36
minutes.

2 First ECO round
=================

With the SDC read again after the extraction, the port budgets count from
the register that sign-off picks, and the round's figures changed from
those of run eco_swaps::

  [INFO FLW-0600] before ECO     setup     4.1 ps  hold    -9.6 ps  slew 77  capacitance 0
  [INFO RSZ-0038] Inserted 68 buffers in 67 nets.
  [INFO RSZ-0046] Found 1921 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1983 hold buffers.
  [INFO FLW-0603] 2061 cells are new, resized or moved.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after ECO      setup     7.8 ps  hold    -5.1 ps  slew 18  capacitance 0
  [INFO FLW-0616] 12 cells listed for a Vt swap.
  [INFO FLW-0600] after Vt swaps setup     7.8 ps  hold    -5.1 ps  slew 0  capacitance 0

In run eco_swaps the same round, reading the SDC only before its
extraction, began at -13.0 ps of setup and inserted 2,512 hold buffers;
the input hold paths had been judged against a reference register 38 ps
ahead of sign-off's. Detailed routing of every net took 26.7 minutes
(peak 38.2 GB), from 21,759 violations after the first pass to 0 after
the eighth.

3 Last-violation round
======================

The first pass of the round read the first round's database and
extraction::

  [INFO FLW-0600] before round   setup     7.8 ps  hold    -5.1 ps  slew 0  capacitance 0
  [INFO FLW-0800] Worst clock-pin slew 70.7 ps at SS and FF.
  [INFO FLW-0804] 4666 port registers on clk, worst offset 46.4 ps from the mean.
  [INFO FLW-0802] Clock net clknet_leaf_cut_62: 1 sinks up to 70.7 ps of slew hang on clkbuf_fix_027248 at (109.9, 166.7) um.
  [INFO FLW-0807] 4 clock cells swapped for the port-register offset.
  [INFO FLW-0808] Worst port-register offset 40.4 ps.
  [INFO RSZ-0038] Inserted 9 buffers in 10 nets.
  [INFO FLW-0812] 17 hold buffers at 16 endpoints.
  [INFO FLW-0600] after repair   setup     7.8 ps  hold     2.4 ps  slew 0  capacitance 0
  [INFO FLW-0813] 27 cells are new, resized or moved.
  [INFO FLW-0814] 52 nets changed, 25 of them lose their wires.
  [INFO DRT-0199]   Number of violations = 264.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup     7.9 ps  hold     4.7 ps  slew 0  capacitance 0
  [INFO FLW-0818] 0 cells listed for a Vt swap.

The four clock cells stepped one Vt faster are the leaf drivers of the
late port registers ``core_reset_sync.synchronizer.first_stage``
(``clkbuf_leaf_cut_12``, then ``clkbuf_4_5__f_clk_regs`` above it),
``engine.credit_q`` and ``engine.l2_req_evict`` (``clkbuf_leaf_cut_13``)
and eight ingress control registers (``clkbuf_leaf_cut_0``). The hold
buffers went to seven SRAM data inputs, six of ``entry_ram_1`` and one of
``entry_ram_0`` (at -9.4 ps, which took two), to ``pipe.mrg_tile_q[30]``,
and to eight scan and depth register inputs with less than 5 ps. The detailed router read the kept wires
of the other 98,114 nets and routed the changed ones clean in 11.5 minutes
(peak 37.3 GB): no net had to lose its wires a second time.

The second pass read the first pass's database and extraction and changed
nothing::

  [INFO FLW-0600] before round   setup     7.9 ps  hold     4.7 ps  slew 0  capacitance 0
  [INFO FLW-0800] Worst clock-pin slew 34.6 ps at SS and FF.
  [INFO FLW-0804] 4666 port registers on clk, worst offset 40.4 ps from the mean.
  [INFO FLW-0820] No figure over its limit. The round changes nothing.

4 Sign-off
==========

The tool's own lines for the verdict, with the notes of the checks whose
figures depend on estimates::

  PASS  drc          3 of 3 items passed, 503 s
          note: the deck ran on 79 of the die's 391 windows; --seed draws others
          note: 40864 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  power        4 of 4 items passed, 634 s
          note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  electrical   13 of 13 items passed, 673 s
  PASS  slack        36 of 36 items passed, 675 s
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  clocks       16 of 16 items passed, 1479 s
  PASS  ir           2 of 2 items passed, 1511 s
  PASS  routing      6 of 6 items passed, 1938 s
  figures: ... cell_area_um2=13327 wire_length_um=8.3454e+05 power_mw=54.588 period_ns=0.909 setup_slack_ns=0.00792 hold_slack_ns=0.004718 ...
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the earlier whole runs (func mode; the shift mode gives the same
hold and clock-pin figures):

===================================  ==============  ==============
Figure                               signoff_swaps   signoff_fix
===================================  ==============  ==============
Verdict                              FAIL            PASS
Setup slack, SS                      -10.6 ps        +7.9 ps
Hold slack, FF                       -13.5 ps        +4.7 ps
Hold slack, TT                       -3.1 ps         +10.0 ps
Slew misses, SS                      2               0 (314.4 ps)
Port-register offset, SS             48.2 ps         39.7 ps
Port-register offset, TT             48.5 ps         40.5 ps
Clock-pin slew, TT                   62.9 ps         31.9 ps
Standard cell area                   13,363 um2      13,327 um2
Power, workload activity             54.7 mW         54.6 mW
Static IR drop, VDD and VSS          1.62%, 1.25%    1.62%, 1.29%
Routing check                        0 markers       0 markers
===================================  ==============  ==============

The worst setup path at SS runs from ``read_way`` to
``pipe.pc_select_q[28]`` (+7.9 ps), and the worst hold path at FF from
``engine.entry_write_data[55]`` to ``entry_ram_1`` (+4.7 ps), both in
runs/worst_paths.txt; the SRAM's view is typical only.

5 Own checks and views
======================

``make own-checks`` ran its seven checks on the final database: six passed, and the clock-path
slew check had nothing to judge, since the SDCs set no clock-path slew limit::

  SCAN PASS: 32 chains, 128 bits compared on each
  XPROP PASS: every control output known over 320 cycles of clk
  [INFO FLW-0514] Utilization 54.06% within 54% +/- 2 points.
  [INFO FLW-0525] SLVT share 9.60% within 32%.
  [INFO FLW-0211] All 15292 slice registers lie inside their bands.

The clock-path slew check reports not applicable, since the SDCs set no
clock-path limit. The clk latency at the register and macro clock pins is
296.5 to 459.3 ps at SS and 178.1 to 277.2 ps at FF; the latest register,
``pipe.pd_tile_q[6]``, is the one that the round hung on a sink buffer of
its own, and is no port register. ``make views`` wrote all nine views (GDS, netlist,
abstract LEF, Liberty and SPEF at SS and FF, routed SDC of both modes),
each Liberty view and SPEF in a session with one corner loaded.

6 Trial: budgets read after the estimates in the earlier stages
===============================================================

A trial (budgets_trial, on commit cdf9413 with the change below, which is
not committed) read the SDC again after the wire estimates in the
clock-tree and routing stages as well, and rebuilt the layout from the clock tree with ``make signoff
RECORD=1 THREADS=12``. The clock-tree stage gave the same figures as run
leaf_merge (+8.2 and -32.6 ps after repair, 11,364 hold buffers). At
global route the hold slack read -51.0 ps instead of -64.8 ps, and the
repair inserted 1,025 hold buffers instead of 2,375, reaching +12.7 and
-4.2 ps. The first ECO round then ended at +1.9 ps of setup and -17.6 ps
of hold after its Vt swaps (-5.1 ps in run eco_fix), and the
last-violation round found the port-register offset at 57.7 ps and a
clock pin at 68.3 ps of slew, on the ``evl_tile_clk`` leaf again. The
trial was stopped in that round, so that the signed-off layout stands; its
sign-off was not run.

7 Weaknesses
============

- The hold slack at FF is +4.7 ps and at an SRAM data input, whose view
  is typical only; a top level that times the block flat should leave a
  few ps of margin (the SRAM paths are estimates).
- The clock-tree and routing stages still read the SDC before any
  parasitics are annotated, so their repairs work against unannotated port
  budgets; the ECO rounds correct that on the routed layout. The trial of
  section 6 changes it and is not finished.
- The round's clock-pin slew edit judges slew at SS and FF as a stand-in
  for TT; at the pins it edited the wire sets the slew, but a pin whose
  slew comes from a weak driver would read lower at TT than here.
