.. ===========================================================================
.. leaf_merge.rst : leaf cut over the whole clock network, late cuts merged
.. ===========================================================================

=========================================================================
Run: leaf cut over the whole clock network, late single-group cuts merged
=========================================================================

1 Run
=====

The layout was built from synthesis at commit fa3c000 with ``make eco
THREADS=8`` (synthesis, floorplan, power grid, scan, slice placement and
placement at 8 threads; clock tree, routing, finish and ECO at the
back end's fixed 12). Three trials of the clock-tree stage ran on the same
placement before it, each from the stage's own log and from a scratch
analysis of its database (placement parasitics, SS, the registers on
paths to and from ports against the mean clk arrival):

- cts_leaf_moves: the leaf cut follows the clock network through every
  buffer and judges each net by its registers; a leaf that forms a single
  group moves its driver there instead of taking a cut buffer. 30 nets
  were cut with 126 buffers and 15 drivers moved, some by 119 to 128 um
  (leaves of the ungated register tree). The SRAM clock buffers then hung
  on a net of the builder's wire repair, and tag_ram clocked at 525.9 ps,
  the latest clock pin of the tree. With the SRAM buffers moved off that
  net, 23 port registers stood over 45.5 ps from the mean (26 for the
  stage at commit cfd07c4), but the ``engine.fill_addr_q`` registers came
  20 to 27 ps earlier, to 83 ps ahead of the mean.
- cts_leaf_merge: the cut as above without driver moves; afterwards,
  where a single-group cut's registers come out more than 20 ps after the
  mean, the tree point takes the cut buffer's place. This is the stage
  as committed.
- cts_leaf_hop: as cts_leaf_merge, and each late cut buffer of a net with
  other loads driven from one level higher (71 of them). The loaded upper
  nets made their other loads later: the core reset synchronizer's first
  stage went from 47.9 to 53.5 ps after the mean and the registers over
  30 ps from it from 54 to 71. Not kept.

2 Findings
==========

Clock tree and repair (flow/cts.tcl), from the stage's log::

  [INFO FLW-0306] 45 leaf nets cut, 141 buffers added; the farthest sink was 128.5 um from its driver.
  [INFO FLW-0302] tag_ram.macro clock from clknet_4_5__leaf_clk_regs through clkbuf_sram_4, nearest register 7.6 um away.
  [INFO FLW-0304] Mean register arrival of axi_clk is 0.7 ps behind clk after 11 delay buffers.
  [INFO FLW-0307] clkbuf_2_3__f_pipe.in_tile_clk takes the place of its single cut buffer: 5 registers, +41.3 to +41.4 ps from the mean, 34.1 ps earlier.
  [INFO FLW-0308] 5 single-group cuts merged into their tree points.
  worst slack max -67.6
  worst slack min -68.8
  [INFO RSZ-0032] Inserted 11365 hold buffers.
  worst slack max 8.2
  worst slack min -32.6

The same stage at commit cfd07c4, run on this placement for comparison,
gave -67.2 and -82.3 ps before repair and +5.7 and -59.9 ps after it, the
figures of run leaf_cut. Its log printed "Inserted 350 hold buffers" and
this run's "Inserted 11365 hold buffers", yet both stages end at the same
design area (19,470 and 19,474 um2), so the printed count does not compare
between runs; the 350 of run leaf_cut in the run table is that printed
count.

Global route and its repair (flow/route.tcl)::

  [INFO FLW-0400] Timing after global route:
  worst slack max -66.5
  worst slack min -64.8
  [INFO RSZ-0032] Inserted 2375 hold buffers.
  [INFO FLW-0401] 2402 cells are new, resized or moved.
  [INFO FLW-0400] Timing after repair at global route:
  worst slack max 12.0
  worst slack min -4.2

The global route left 136 overflowing edges (130 on M7). Detailed routing
converged to 0 violations in 32.5 minutes (2,953 violations after the
first pass), with a peak of 36.5 GB.

The ECO round (flow/eco.tcl)::

  [INFO FLW-0600] before ECO     setup   -13.0 ps  hold    -9.6 ps  slew 77  capacitance 0
  [INFO RSZ-0038] Inserted 68 buffers in 67 nets.
  [INFO RSZ-0032] Inserted 2512 hold buffers.
  [INFO FLW-0604] 4 resized slice registers given back their cells.
  [INFO FLW-0603] 2588 cells are new, resized or moved.
  [INFO FLW-0602] 96048 nets lose their detailed wires.
  [INFO FLW-0600] after ECO      setup     6.2 ps  hold   -13.5 ps  slew 16  capacitance 0
  [INFO FLW-0613] 10 slew drivers one Vt faster.
  [INFO FLW-0600] after Vt swaps setup     6.2 ps  hold   -13.5 ps  slew 2  capacitance 0

Its detailed route converged to 0 violations in 33.4 minutes with a peak
of 38.0 GB. The hold margin of 10 ps (5 ps in run leaf_cut) did not carry
through the new routes: hold after them is -13.5 ps, as -13.9 ps was in
run leaf_cut.

A slower-Vt pass for hold was tried on the database of cts_leaf_merge in a
scratch session: 508 swaps took hold only from -124.0 to -121.9 ps at FF
(scan hops whose hold buffers are RVT already), and the worst setup slack
that the timer reported went from -22.5 to -822.6 ps on a path that
report_checks did not show. It is not in the ECO round.

3 Sign-off of this layout (signoff_merge)
=========================================

``make signoff RECORD=1 THREADS=12`` at commit fa3c000 ran the whole
``signoff run`` (version 1.6d) on this layout. The tool's own lines::

  FAIL  drc          3 of 8 items passed, 502 s
    fail rule/V1.M2.EN.2: 28911 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    fail rule/M3.S.6: 1621 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
  OPEN  electrical   11 of 13 items passed, 549 s
    fail slew/func/SS: 2 pins over; worst _070596_/A 0.3295 ns (at most 0.32), _070606_/A 0.3233 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed, 551 s
    fail setup/func/SS: -0.010566 ns (at least 0), in_valid to ingress.slot[1].h1_gate.gate/ENA; 2 of 33765 endpoints miss
    fail hold/func/FF: -0.013505 ns (at least 0), pipe.pc_tile_q[30]$_DFF_P_/QN to pipe.mrg_tile_q[30]$_DFF_P_/D; 13 of 33765 endpoints miss
  OPEN  clocks       11 of 16 items passed, 1676 s
    fail port_skew/func/SS/clk: 0.048219 ns (at most 0.04545), pipe.out_addr[5]$_DFF_P_/CLK at 0.3973, mean 0.3491; 16 of 4666 port registers over
    fail slew/func/TT: 62.869 ps (at most 60), pipe.evl_tile_q[19]$_DFF_P_/CLK; 10 of 16569 pins over
  FAIL  routing      5 of 22 items passed, 2028 s
    fail rules/Corner_Spacing/M3: 5627 in .../routing/violations.txt ...
  SIGNOFF FAIL menkar_zc (not signed off): 23 passed; failed: routing, drc; open: slack, clocks, electrical

The drc deck also found M2.S.6 (262), V1.S.3 (12) and M4.S.2 (4), and the
routing check corner-spacing markers on M2 to M7 (8,925 in all) and a few
end-of-line and spacing markers on M3 and M4. The one V1.M2.EN.2 marker
read in the GDS, at (116.21, 131.98) um, is a VIA12 under a VIA23 with
only the via's own 28 nm M2 pad. The stock gcd block, built here with the
stock flow and checked with the same deck (run drc_stock_gcd), breaks
none of the five rules.

The cause is the ECO round: it wrote its database again after its Vt
swaps, which it judged on the extraction of its new routes, and
extract_parasitics drops the router's patches from the session's
database (the command's help on the routing check says so). Commit
f6232ce lists the swaps instead and applies them in a session of its own
to the database written before the extraction; the ECO stage ran again on
that commit (run eco_swaps, runs/signoff_swaps.rst).

The clock figures of this sign-off do not depend on the patches: against
run signoff_leaf the port-register offset fell from 76.2 to 48.2 ps (16
registers over the 45.5 ps limit, against 13) and the worst clock-pin slew
at TT from 134.1 to 62.9 ps (10 pins over 60 ps, as before). Setup at SS
went from +11.0 to -10.6 ps, at one clock-gate enable fed from the
``in_valid`` port, and hold at FF from -13.9 ps on 21 endpoints to -13.5
ps on 13.
