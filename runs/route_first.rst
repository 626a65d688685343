.. ===========================================================================
.. route_first.rst : first detailed route, stopped in its first pass
.. ===========================================================================

================================
Run: first detailed route
================================

1 Run
=====

Detailed routing started from the global route that allowed congestion after
8 rounds (33,509 overflow, all of it in the ingress column), with signal
layers M2 to M7, 8 threads and at most 6 optimization passes. The repair at
global route was skipped in this run to reach a layout sooner. The first
attempt stopped at once, since this OpenROAD no longer takes layer limits on
the command (DRT-0509). The script now relies on set_routing_layers.

2 Findings
==========

Pin access took 15 minutes. The first routing pass then found its first
violations where its workers reached the ingress column, and its memory grew
by about 1 GB for every tenth of the die.

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 20% with 0 violations.
      elapsed time = 00:05:27, memory = 19741.06 (MB).
      Completing 30% with 25481 violations.
      elapsed time = 00:10:05, memory = 23583.89 (MB).
      Completing 60% with 48531 violations.
      elapsed time = 00:19:48, memory = 26147.03 (MB).

The run was stopped at 60% of the first pass, because its later passes over
that many violations could not end in the time left. No routed database was
written.

3 Figures
=========

The timing figures of the stages before detailed routing are listed in the
following table. The clock-tree figures are from placement parasitics, the
global-route figures from global-route parasitics.

=============================  ===============  ===============
Figure                         Clock tree       Global route
=============================  ===============  ===============
Worst setup slack, SS          +11.5 ps         -162.7 ps
Total negative setup slack     0                -12,057 ps
Worst hold slack, FF           -4.8 ps          -150.6 ps
Total negative hold slack      -6.7 ps          -22,697 ps
Overflow                       n/a              33,509
Detailed-route violations      n/a              48,531 at 60%
=============================  ===============  ===============

4 Open points
=============

The ingress column must be opened up at placement before detailed routing
can end. The hand-off of this pass was written from the global-route
database, so final.odb, final.def, final.v and final.gds hold placed cells,
the clock tree and the power grid without signal wires. Extracted timing,
the ECO round and every sign-off check of the routed layout were not run.
