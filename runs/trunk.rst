.. ===========================================================================
.. trunk.rst : the tree of clk built as a trunk down the spine, the layout
..             built on it, and the whole sign-off on its GDS
.. ===========================================================================

===============================================================
Run: trunk down the spine, with sign-off (trunk, signoff_trunk)
===============================================================

1 Runs
======

Run trunk is ``make signoff RECORD=1 THREADS=12`` on the build of run
eco_fix, whose stages up to placement were kept (their inputs unchanged).
The clock-tree stage ran again, since it now builds the tree of ``clk``
itself (flow/clock_trunk.tcl, specification section 10.4), and so did every
stage after it. A first attempt at commit acf97d3 stopped in the routing
stage (section 3); the second, at commit 09957c6, ran to the
last-violation round, which was stopped in its second pass (section 5);
the third, at commit 9e6c02b, kept every stage up to the first ECO round
(their inputs unchanged) and ran the last-violation round and the
sign-off. Run signoff_trunk is the whole ``signoff run
signoff/menkar_zc.toml -j 12 --out build/signoff_full --record`` on the GDS
of run trunk, followed by ``make own-checks``, both from the same ``make
signoff``.

2 Clock tree
============

The stage's own lines::

  [INFO FLW-0300] 5 SRAM clock pins taken off the tree.
  [INFO FLW-0322] 28 clock gates cloned into 1298 clones by band, half and group.
  [INFO FLW-0326] 2 buffer pairs for ungated band registers.
  [INFO FLW-0323] Strip: 121 clock gates and 36 buffer pairs on a tree of 63 buffers, 6 levels, below clknet_strip_3 at (83.5, 182.4) um.
  [INFO FLW-0324] Trunk down the spine at x = 85.1 um: 63 spine buffers, 256 branch buffers.
  [INFO FLW-0306] 0 leaf nets cut, 0 buffers added; the farthest sink was 25.8 um from its driver.
  [INFO FLW-0304] Mean register arrival of axi_clk is -5.2 ps behind clk after 9 delay buffers.
  [INFO FLW-0325] Mean register arrival at SS after 0 delay buffers: strip 272.4 ps, bands 329.8 ps.
  [INFO FLW-0325] Mean register arrival at SS after 2 delay buffers: strip 321.8 ps, bands 328.7 ps.
  [INFO FLW-0308] 0 single-group cuts merged into their tree points.
  [INFO RSZ-0046] Found 5154 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5240 hold buffers.

Against the tree that the builder made (run leaf_merge), on the stage's
placement estimate:

===================================  ==============  ==============
Figure                               leaf_merge      trunk
===================================  ==============  ==============
Hold slack before repair, FF         -68.8 ps        -61.2 ps
Hold endpoints before repair         10,717          5,154
Hold buffers of the repair           11,365          5,240
Setup and hold after repair          +8.2, -32.6 ps  +2.9, +9.2 ps
Cell area after repair               19,474 um2      19,226 um2
===================================  ==============  ==============

The setup slack before repair (-418.3 ps) is that of the clock-gate
enables before repair_design buffers them: each stage's enable now reaches
64 to 68 gates and clones down its stage column.

3 Global route
==============

At global route the layout read -59.9 ps of setup (TNS -1,392.5 ps) and
-24.1 ps of hold (TNS -1,271.9 ps), with 9 overflows (run leaf_merge:
-66.5 ps, -1,474 ps; -64.8 ps, -9,488 ps; 136 overflows). The worst setup
paths end at ``pipe.pc_clear_q``, launched from the output stage's half
flag and tile state through the forward compare and three hold buffers of
the clock-tree repair.

The first attempt (commit acf97d3) stopped there: repair_design, with the
incremental router started without ``-allow_congestion``, legalized every
movable cell (70,874) and stopped with GRT-0232 (routing congestion too
high). With the flag (commit 09957c6) the repair ran as before::

  [INFO RSZ-0038] Inserted 23 buffers in 13 nets.
  [INFO RSZ-0046] Found 290 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 346 hold buffers.
  [INFO FLW-0401] 382 cells are new, resized or moved.
  [INFO FLW-0400] Timing after repair at global route:
  worst slack max 20.1
  worst slack min 1.4

Run leaf_merge reached +12.0 and -4.2 ps there with 2,375 hold buffers.

4 Detailed route and first ECO round
====================================

Detailed routing took 33.2 minutes (peak 35.9 GB) from 19,835 violations
after the first pass to 0, with 943,642 vias (run leaf_merge: 20,735 after
the first pass, 4 left at the end). The first ECO round read the
extraction of those routes::

  [INFO FLW-0600] before ECO     setup    15.1 ps  hold    -4.5 ps  slew 197  capacitance 0
  [INFO RSZ-0038] Inserted 70 buffers in 87 nets.
  [INFO RSZ-0046] Found 366 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 346 hold buffers.
  [INFO FLW-0603] 426 cells are new, resized or moved.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after ECO      setup    11.4 ps  hold    -0.3 ps  slew 85  capacitance 0
  [INFO FLW-0613] 16 slew drivers one Vt faster.
  [INFO FLW-0600] after Vt swaps setup    27.0 ps  hold    -0.3 ps  slew 61  capacitance 0

Its detailed route of every net took 30.7 minutes (peak 37.4 GB). In run
eco_fix the same round began at +4.1 and -9.6 ps with 77 slew pins,
inserted 1,983 hold buffers and ended at +7.8 and -5.1 ps with none.

5 Last-violation round, first attempt
=====================================

At commit 09957c6 the first pass of the last-violation round read::

  [INFO FLW-0600] before round   setup    27.0 ps  hold    -0.3 ps  slew 61  capacitance 0
  [INFO FLW-0800] Worst clock-pin slew 43.3 ps at SS and FF.
  [INFO FLW-0804] 4666 port registers on clk, worst offset 33.3 ps from the mean.
  [INFO FLW-0812] 10 hold buffers at 10 endpoints.
  [INFO FLW-0600] after repair   setup    27.0 ps  hold    -0.6 ps  slew 40  capacitance 0
  [INFO DRT-0199]   Number of violations = 444.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup    29.0 ps  hold    -3.8 ps  slew 46  capacitance 0

The port-register offset on the routed layout is 33.3 ps (46.4 ps in run
eco_fix before its clock edits). The slew misses that stayed are all on
the scan-enable tree: the test enables of the clock gates and the scan
enables of the registers beside them, up to 379 ps against 320 ps
(``pipe.pd_half_q`` and the FPC gate's clones in the northern bands, then
the ingress gates' clones in the southern bands). Each clone took its
gate's test-enable net, one branch of the scan_en tree near the gate, so
that some 64 gate pins down a stage column hung on one branch, and
repair_design with a 5% margin did not take the slew under the limit.
The pass was stopped in the second round; at commit 9e6c02b the round
moves each such gate's test enable to the scan-enable net of the nearest
of its own registers (section 6).

6 Last-violation round
======================

At commit 9e6c02b the first pass read the same database and extraction::

  [INFO FLW-0600] before round   setup    27.0 ps  hold    -0.3 ps  slew 61  capacitance 0
  [INFO FLW-0800] Worst clock-pin slew 43.3 ps at SS and FF.
  [INFO FLW-0804] 4666 port registers on clk, worst offset 33.3 ps from the mean.
  [INFO FLW-0821] 151 clock gates take the scan-enable net of one of their registers.
  [INFO FLW-0600] after clock edits setup    27.0 ps  hold    -0.3 ps  slew 0  capacitance 0
  [INFO FLW-0812] 10 hold buffers at 10 endpoints.
  [INFO FLW-0813] 20 cells are new, resized or moved.
  [INFO FLW-0814] 97 nets changed, 77 of them lose their wires.
  [INFO DRT-0199]   Number of violations = 733.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup    28.9 ps  hold    -3.4 ps  slew 1  capacitance 0
  [INFO FLW-0600] after Vt swaps setup    28.9 ps  hold    -3.4 ps  slew 0  capacitance 0

Its detailed route took 15.2 minutes (peak 37.8 GB). The hold miss after
it is at ``entry_ram_2`` data input ``wd_in[123]``, whose hold buffer the
pass had judged without its new wire. The second pass read the first's
database and extraction::

  [INFO FLW-0600] before round   setup    28.9 ps  hold    -3.4 ps  slew 0  capacitance 0
  [INFO FLW-0821] 0 clock gates take the scan-enable net of one of their registers.
  [INFO FLW-0811] entry_ram_2.macro/wd_in[123]: hold -3.4 ps, 1 buffers; now -0.0 ps.
  [INFO FLW-0814] 2 nets changed, 1 of them lose their wires.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup    28.9 ps  hold     5.1 ps  slew 0  capacitance 0

Its detailed route took 6.0 minutes (peak 36.1 GB).

7 Sign-off
==========

The tool's own lines for the verdict::

  PASS  equiv        6 of 6 items passed, 82 s
          note: compared only with scan_en = 0, scan_mode = 0
  PASS  drc          3 of 3 items passed, 541 s
          note: 40638 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 619 s
  PASS  electrical   13 of 13 items passed, 740 s
  PASS  slack        36 of 36 items passed, 741 s
  PASS  clocks       16 of 16 items passed, 1555 s
  PASS  routing      6 of 6 items passed, 1881 s
  SIGNOFF PASS menkar_zc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reported "there is no ../shared/lock, so nothing was
compared": the run's checkout lay outside the project's own folder. The
limits file is the one of run signoff_fix, unchanged.

Against run signoff_fix (func mode):

===================================  ==============  ==============
Figure                               signoff_fix     signoff_trunk
===================================  ==============  ==============
Verdict                              PASS            PASS
Setup slack, SS                      +7.9 ps         +28.9 ps
Hold slack, FF                       +4.7 ps         +4.9 ps
Hold slack, TT                       +10.0 ps        +7.4 ps
Port-register offset, SS             39.7 ps         33.3 ps
Port-register offset, TT             40.5 ps         21.0 ps
Clock skew of clk                    109.9 ps        70.6 ps
Clock-pin slew, TT                   31.9 ps         30.8 ps
Placed cells                         96,382          86,972
Standard cell area                   13,327 um2      12,815 um2
Power, workload activity             54.6 mW         57.2 mW
Clock network power                  4.9 mW          8.2 mW
Static IR drop, VDD and VSS          1.62%, 1.29%    2.37%, 1.66%
Routing check                        0 markers       0 markers
===================================  ==============  ==============

The worst setup path at SS runs from ``pipe.fpc_valid_q`` to
``engine.entry_set[1]`` (+28.9 ps), and the worst hold path at FF from the
input ``l2_fill_addr[13]`` to ``engine.fill_addr_q[13]`` (+4.9 ps), both in
runs/worst_paths.txt. The latest port register at SS is
``core_reset_sync.synchronizer.first_stage`` (+33.3 ps). The worst IR drop
lies at a buffer of the strip's tree (``clkbuf_strip_tree_54``), and the
clock network now takes 8.2 mW of the 57.2 mW.

``make own-checks`` ran its seven checks on the final database: six passed, and the clock-path
slew check had nothing to judge, since the SDCs set no clock-path slew limit::

  SCAN PASS: 32 chains, 128 bits compared on each
  XPROP PASS: every control output known over 320 cycles of clk
  [INFO FLW-0514] Utilization 52.66% within 54% +/- 2 points.
  [INFO FLW-0525] SLVT share 10.58% within 32%.
  [INFO FLW-0211] All 15292 slice registers lie inside their bands.

The clk latency at the register and SRAM clock pins is 261.1 to 393.2 ps
at SS (296.5 to 459.3 ps in run eco_fix). ``make views`` then wrote all
nine views (GDS, netlist, abstract LEF, Liberty and SPEF at SS and FF,
routed SDC of both modes) from this layout, and ``signoff run
signoff/menkar_zc.toml --only lock``, run from the project's checkout at
commit 1e1cc9f, passed (2 of 2 items).

8 Trials of the clock-tree stage
================================

Five versions of the stage came before the one committed, each run on the
placement of run eco_fix and judged on the stage's placement estimate
(trunk_trials; none is committed). The spine and the band branches were
those of section 2 from the start; the trials differed in the strip:

- One clone for each band and half, and the strip left to OpenROAD's tree
  builder with trees below the strip's gates: 1,182 clones, 5,342 hold
  buffers, +3.7 and +9.4 ps after repair. The builder put the strip's
  gates on a tree of their own and its registers on another, and neither
  was balanced with the bands: an analysis session on the trial's database
  (its script is not committed) found the strip's port registers from -42
  to +51 ps about the mean, 12 of them over 45.5 ps.
- Groups halved to 20 registers within 20 um, and the strip's gates
  clustered by the builder in groups of 8 within 30 um, with a step that
  delayed early leaves or hung late ones one level higher: the step did
  not settle (72 leaves delayed, then 46 raised, then 20), and hold before
  repair went to -108.3 ps.
- The committed version builds the strip's tree itself (section 2), which
  the same analysis session put at 1 port register over 30 ps
  (``core_reset_sync.synchronizer.first_stage``, +34.6 ps) and none over
  45.5 ps, against 27 and none for the tree of run leaf_merge.

9 Weaknesses
============

- The clock-tree stage gives each clone its gate's test-enable net, and
  only the last-violation round moves the 151 that were over 280 ps of
  slew; the stage should give each clone the scan-enable net of its own
  registers.
- The SRAM clock pins hang on a copy of the nearest register's leaf
  buffer, driven from that register's buffer pair; ``entry_ram_2`` and
  ``entry_ram_3`` lie 39 and 50 um from it, and the same analysis session
  put the SRAM clocks 37 to 59 ps after the register mean at SS on the
  stage's estimate (28 to 40 ps with the builder's tree). That helps hold
  at the SRAM inputs and costs setup on the SRAM read paths.
- The clones differ in load (an ICGx3 with a few registers, an ICGx5 with
  up to 20) and the branch buffers in wire, so that the mean arrivals of
  the stage columns spread over about 15 ps at SS (321 to 336 ps on the
  stage's estimate, in the same analysis session).
- The clock-tree and routing stages still read the SDC before any
  parasitics are annotated (section 6 of runs/eco_fix.rst).
