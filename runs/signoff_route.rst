.. ===========================================================================
.. signoff_route.rst : whole sign-off run on the routed layout
.. ===========================================================================

========================================
Run: whole sign-off of the routed layout
========================================

1 Run
=====

The whole ``signoff run`` (with ``--record``) was made on the final database
and GDS of run clock_layers, which ``make signoff`` built from commit 0a38ea8
through the routing and finish stages. The ECO round of that build stopped in
its detailed route (section 3), so the layout is the one before any ECO. The
run took 49 minutes at 8 jobs. The verdict was SIGNOFF FAIL.

2 Findings
==========

Every check that needs a routed layout now runs. Routing, lvs, drc,
parasitics, corners, power, ir, sdc, constrained and exceptions find nothing
wrong, and they failed only because the pending list still named them. The
figures of the run are listed in the following table.

===================================  ==============================
Figure                               Value
===================================  ==============================
Placed cells                         91,398
Standard cell area                   12,953 um2
Utilization (cells and macros)       53.0%
Wire length, vias                    831,698 um, 955,226
DRC violations (79 of 391 windows)   0
Power, workload activity             54.2 mW
Static IR drop                       1.93% (13.5 mV)
Setup slack, func, SS                -79.4 ps
Hold slack, func, FF                 -73.9 ps
Setup slack, shift, SS               +718.8 ps
Hold slack, shift, FF                -73.9 ps
Mean clk arrival, SS                 354.3 ps
===================================  ==============================

The failures that remain are these.

::

  OPEN  slack        29 of 36 items passed
    fail setup/func/SS: -0.079373 ns (at least 0), pipe.mrg_forward_q[2]$_DFF_P_/QN
         to pipe.pair_depth_q[20]$_DFF_P_/D; 18 of 33741 endpoints miss
    fail hold/func/FF: -0.073942 ns (at least 0), ingress.slot[0].h0_addr[13]$_DFF_P_/QN
         to engine.tag[5]$_DFFE_PP_/D; 134 of 33741 endpoints miss
  OPEN  electrical   7 of 13 items passed
    fail slew/func/SS: 182 pins over; worst pipe.u_out_tile_gate.gate/SE 0.4479 ns (at most 0.32)
  OPEN  clocks       11 of 16 items passed
    fail port_skew/func/SS/clk: 0.090623 ns (at most 0.04545), ingress.in_ready$_SDFF_PP0_/CLK
         at 0.4449, mean 0.3543; 8 of 4661 port registers over
    fail slew/func/TT: 375.37 ps (at most 60), engine.word[8]$_DFFE_PP_/CLK; 137 of 16557 pins over

The worst setup path starts on the forward select register of the merge
stage, an SDFHx1 whose inverted output drives an INVx1 and a three-level
buffer tree to 64 lanes, and ends after an AO221x1 that drives 23 fF of wire.
Repair at global route did not see it, because the placement estimate of
those wires was short. The hold misses are register-to-register and input
paths in the engine and ingress logic. The slew misses sit on the scan
enable trees and on long scan hops, in both modes, since the check does not
skip a constant net. The port registers over the skew limit hang on the
tree of the ungated registers, which the tree builder delayed with six
buffers to meet the gated branches.

3 Own checks
============

``make own-checks`` was run on a copy of the same final database and
netlist, and every check passed.

::

  SCAN PASS: 32 chains, 128 bits compared on each
  XPROP PASS: every control output known over 320 cycles of clk
  [INFO FLW-0514] Utilization 53.03% within 54% +/- 2 points.
  [INFO FLW-0525] SLVT share 9.66% within 32%.
  [INFO FLW-0543] Clock slew in func mode at slow: not applicable.
  [INFO FLW-0211] All 15292 slice registers lie inside their bands.

The clock figures at SS were as follows. The clk spread includes the late
ungated register tree.

::

  clock    registers macros gates buffers fanout  min (ps)  max (ps)    spread      skew
  clk          16107      5    28    1362     24     285.6     490.7     205.1     323.4
  axi_clk        450      0     0      63     13     327.9     376.2      48.4      40.5

The worst clock-pin slew (engine.word[8], 375.4 ps at TT) is on the leaf net
clknet_4_11__leaf_clk_regs, whose 24 registers span x = 25.5 to 137.7 um and
which is driven from its east end. The tree builder clusters the ungated
registers by buffer load, not by distance.

4 ECO round
===========

The ECO round of the same build repaired the routed database (slew on 34
nets, 14 Vt swaps for setup, 199 hold buffers) and then ran an incremental
detailed route of the 707 nets that touched a changed cell. That route went
from 0 violations at 20% of its first pass to 3,067,043 at 80%, at 42 GB,
with the router looping on one scan enable net in the ingress column, and it
was stopped. The round now routes every net again after its changes, as the
routing stage does.
