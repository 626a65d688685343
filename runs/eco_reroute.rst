.. ===========================================================================
.. eco_reroute.rst : ECO round with a full re-route
.. ===========================================================================

====================================
Run: ECO round with a full re-route
====================================

1 Run
=====

``make signoff RECORD=1`` was run at commit ab11007 on the routed layout of
run clock_layers, whose clock-tree and routing stages it kept. The ECO round
extracted the routed database, repaired it with the scan enable free, held
unchanged and Vt-swapped cells in place, and then routed every signal net
again with the routing stage's settings. The round took about 70 minutes at
12 threads, 53 minutes of it in detailed routing, with a peak of 37.7 GB.

2 Findings
==========

The repair and the route are quoted below.

::

  [INFO FLW-0600] before ECO     setup   -79.4 ps  hold   -73.9 ps  slew 186  capacitance 0
  [INFO RSZ-0038] Inserted 19 buffers in 34 nets.
  [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
  [INFO RSZ-0032] Inserted 199 hold buffers.
  [INFO FLW-0603] 329 cells are new, resized or moved.
  [INFO DRT-0199]   Number of violations = 22315.
  [INFO DRT-0199]   Number of violations = 3663.
  [INFO DRT-0199]   Number of violations = 2394.
  [INFO DRT-0199]   Number of violations = 125.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after ECO      setup   -58.5 ps  hold   -36.3 ps  slew 63  capacitance 0

The full route converged as the routing stage's did. The repair was judged
on the parasitics of the old wires, and the new route moved every wire, so
the round closed only part of what it repaired. Before routing, the repair
reported +2.1 ps of setup and +5.0 ps of hold on its own estimate.

The worst setup path is the same forward select as before the round. The
select register stays an SDFHx1, the INVx1 behind it takes 127 ps, and the
AO221x1 that drives 21 fF of wire to the pair register takes 233 ps. Repair
swapped Vt on 14 endpoints of this path family and resized none of these
three cells.

3 Next step
===========

A second repair round on the re-routed database, judged on its own
extraction, or a copy of the forward select register in each group of
bands, which would shorten both the buffer tree and the wire behind the
AO221x1. Neither was run.
