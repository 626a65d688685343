.. ===========================================================================
.. clock_layers.rst : clock tree on M6 and M7, first full route
.. ===========================================================================

===========================================
Run: clock tree on M6 and M7, first route
===========================================

1 Run
=====

The clock-tree and routing stages were run on the placement of the wider
ingress column (+59.7 ps at SS with ideal clocks), through global route,
incremental repair and detailed route. The back end ran at 12 threads.

2 Cause
=======

In the run before (ingress_column), the tree was estimated on M5 and routed
on M4 to M7, where M6 and M7 have about 40% less resistance than M5. With
global-route parasitics the tree was faster than its estimate, and the
branches that the tree builder had lengthened with delay buffers became the
late ones. The layers that global route chose for the clock wires of that
run were not read out, so the layer is the likely cause rather than a
measured one. The mean register
arrival of clk at SS fell from 445.5 ps to 411.5 ps, while the group behind
the merge tile gate, which carries three delay buffers, went from 447.2 ps
to 459.1 ps. The worst setup path at global route launched from that group
into the pair stage, 86 ps earlier, and the worst hold path was a scan hop
into a register on a 61 fF branch of the output tile tree.

The worst setup path also started on a forward select flop that drives the
64 lanes through three buffer levels. It stayed an SDFHx1, since every scan
flop was barred from repair.

3 Fix
=====

The clock nets are routed on M6 and M7 only, and the tree builder and
placement-based timing estimate them with the mean resistance and
capacitance of those two layers. Scan flops may be resized (SDFHx1 to
SDFHx4) by repair. The following table compares the two runs.

==============================  ==================  ==================
Figure                          ingress_column      clock_layers
==============================  ==================  ==================
Setup WNS after tree repair     +5.4 ps             +11.2 ps
Hold WNS after tree repair      -21.0 ps            +2.8 ps
Hold buffers at the tree        4,698               10,458
Utilization after the tree      53%                 53%
Global-route overflow           15                  0
Setup WNS at global route       -121.2 ps           -59.2 ps
Hold WNS at global route        -81.8 ps            -35.6 ps
==============================  ==================  ==================

The repair of the earlier run stopped with RSZ-0064 short of its hold
margin, so its hold buffer count is not comparable.

4 Route
=======

Incremental repair at global route found 3 setup and 395 hold endpoints and
inserted 472 hold buffers, which ended at +5.0 ps of hold on the placement
estimate. The incremental global route that followed left some congestion,
and its parasitics gave -66.0 ps of setup and -124.6 ps of hold. A full
global route of the same database, run apart for diagnosis, gave -23.5 ps
and -31.0 ps, so most of that loss is in the detours of the incremental
route and not in the repair.

Detailed routing took 54 minutes at 12 threads, with a peak of 36.4 GB, and
ended with no violation.

::

  [INFO DRT-0199]   Number of violations = 22260.
  [INFO DRT-0199]   Number of violations = 3682.
  [INFO DRT-0199]   Number of violations = 2303.
  [INFO DRT-0199]   Number of violations = 112.
  [INFO DRT-0199]   Number of violations = 21.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 831697 um.
  Total number of vias = 955226.
  Design area 19427 um^2 53% utilization.

The following lines are from the global route of this run.

::

  M6              742953        173746           23.39%             0 /  0 /  0
  M7              750474         29097            3.88%             0 /  0 /  0
  Total          5004836       1399564           27.96%             0 /  0 /  0
  [INFO FLW-0400] Timing after global route:
  worst slack max -59.2
  worst slack min -35.6
