.. ===========================================================================
.. leaf_cut.rst : clock leaves cut by reach, forward selects in four copies
.. ===========================================================================

===================================================================
Run: clock leaves cut by reach, forward selects in four copies
===================================================================

1 Run
=====

The layout was built again from synthesis at commits 8be6bcb (four copies
of the merge-stage forward selects) and 3891e1b (clock-tree, routing and
ECO stages), with the ECO stage at commit 82b066b. Each stage ran at 12
threads, floorplan and power grid at 8, and the scan, slice and placement stages at 4.

Changes against run eco_reroute:

- The clock-tree stage cuts each leaf net that reaches more than 30 um
  from its driver into groups no wider than 30 um, each with a BUFx8 at
  its centre driven from the old leaf driver. In run signoff_final the
  ungated register tree had leaves up to 128 um long, routed on M2 and
  M3, with 75 ps of wire delay and 275 ps of clock-pin slew at TT.
- The repair at global route legalizes only the cells that it added or
  resized; the rest, registers and tree buffers among them, stay locked.
- The ECO round repairs setup with a 20 ps margin and slew with a 10%
  margin, and after its new routes repairs the setup misses left by Vt
  swaps alone, which keep every wire.

2 Findings
==========

Clock tree and repair (flow/cts.tcl), from the stage's log::

  [INFO FLW-0306] 45 leaf nets cut, 139 buffers added; the farthest sink was 128.5 um from its driver.
  [INFO FLW-0304] Mean register arrival of axi_clk is 1.0 ps behind clk after 11 delay buffers.
  [INFO FLW-0303] Before repair:
  worst slack max -67.2
  worst slack min -82.3
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 350 hold buffers.
  worst slack max 5.7
  worst slack min -59.9

Global route and its repair (flow/route.tcl)::

  [INFO FLW-0400] Timing after global route:
  worst slack max -85.2
  worst slack min -63.0
  [INFO RSZ-0032] Inserted 2227 hold buffers.
  [INFO FLW-0401] 2253 cells are new, resized or moved.
  [INFO FLW-0400] Timing after repair at global route:
  worst slack max 10.2
  worst slack min -4.3

The global route left 144 overflowing edges in its table (131 of them on
M7), against none in run clock_layers; its congestion report lists four
edges of overflow 1, all in the EVL columns. Detailed routing started on
that result and converged to 0 violations in 48 minutes (20,669 violations
after the first pass), with a peak of 36.5 GB. With every cell free to
move, the repair at global route of run clock_layers had taken hold from
-35.6 ps to -124.6 ps; locking the unchanged cells took it from -63.0 ps
to -4.3 ps.

On the extraction of the routed and filled layout the ECO round found::

  [INFO FLW-0600] before ECO     setup    -1.3 ps  hold   -19.4 ps  slew 61  capacitance 0

against -79.4 ps, -73.9 ps and 186 slew pins on the layout of run
clock_layers.

The ECO round (flow/eco.tcl) repaired and routed every signal net again::

  [INFO RSZ-0038] Inserted 61 buffers in 60 nets.
  [INFO RSZ-0051] Resized 14 instances: 1 up, 0 up match, 0 down, 13 VT
  [INFO RSZ-0032] Inserted 355 hold buffers.
  [INFO FLW-0604] 2 resized slice registers were free to move.
  [INFO FLW-0603] 423 cells are new, resized or moved.
  [INFO FLW-0602] 95840 nets lose their detailed wires.
  [INFO DRT-0199]   Number of violations = 21355.
  [INFO DRT-0199]   Number of violations = 3217.
  [INFO DRT-0199]   Number of violations = 1915.
  [INFO DRT-0199]   Number of violations = 94.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after ECO      setup     8.4 ps  hold   -13.9 ps  slew 15  capacitance 0

The detailed route of the round took 65 minutes with a peak of 38.0 GB.
Setup was met after the new routes, so the Vt-swap pass did not run. The
first two attempts of the round stopped in legalization (DPL-0033): an upsized
slice register, FIRM, stayed on a tap cell; commit 82b066b frees such
registers for the legalization.

The worst setup path (+8.4 ps) now ends at the ``out_addr`` port, and no
path of the final timing report (build/flow/reports/final_timing.rpt, the
worst paths of each group) passes through the forward selects. The worst hold
path (-13.9 ps, runs/worst_paths.txt) is a scan hop into
``pipe.mrg_tile_q``, whose clock runs through the merge-stage tile gate
(54.4 ps at FF) and one of the added leaf buffers (38.8 ps). The cut adds a
buffer level to the leaves that it cuts, which makes those registers later
than the tree builder balanced them; the repairs at global route and in
the ECO round met hold on their own estimates, and the new routes of the
round left 13.9 ps.

3 Next step
===========

A second ECO round for the hold misses that the new routes leave, and a
cut that keeps the latency of the cut leaves, for instance by cutting
before the tree builder balances the tree. Neither was run.
