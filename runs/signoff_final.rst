.. ===========================================================================
.. signoff_final.rst : whole sign-off run after the ECO round
.. ===========================================================================

=======================================
Run: whole sign-off after the ECO round
=======================================

1 Run
=====

``make signoff RECORD=1`` at commit ab11007 ran the ECO round of run
eco_reroute on the routed layout of run clock_layers, wrote the final
database and GDS, and then ran the whole ``signoff run --record`` in both
modes (func and shift) at SS, TT and FF, followed by ``make own-checks``.
The sign-off run took 61 minutes at 8 jobs. The verdict was SIGNOFF OPEN:
every failing item stands in signoff/pending.

2 Findings
==========

Twenty-five checks passed, among them routing, drc, lvs, parasitics,
corners, power, ir, sdc, constrained, exceptions, gatesim, rtl and equiv.
The figures of the run are compared with those before the ECO round
(signoff_route) in the following table.

===================================  ==============  ==============
Figure                               signoff_route   signoff_final
===================================  ==============  ==============
Placed cells                         91,398          91,720
Standard cell area                   12,953 um2      12,977 um2
Utilization                          53.0%           53.1%
Wire length                          831,698 um      834,424 um
DRC violations                       0               0
Power, workload activity             54.2 mW         54.2 mW
Static IR drop                       1.93%           1.92%
Setup slack, func, SS                -79.4 ps        -58.5 ps
Hold slack, func, FF                 -73.9 ps        -36.3 ps
Hold endpoints missed, func, FF      134             29
Slew misses, SS                      182             63
Port-register offset, SS             90.6 ps         64.7 ps
Clock-pin slew, TT                   375.4 ps        275.1 ps
===================================  ==============  ==============

The open items are these.

::

  OPEN  slack        29 of 36 items passed, 1158 s
    fail setup/func/SS: -0.058512 ns (at least 0), pipe.mrg_forward_q[2]$_DFF_P_/QN
         to pipe.pair_depth_q[15]$_DFF_P_/D; 22 of 33741 endpoints miss, by 0.3854 ns in all
    fail hold/func/FF: -0.036298 ns (at least 0), engine.word[31]$_DFFE_PP_/QN
         to engine.word[34]$_DFFE_PP_/SI; 29 of 33741 endpoints miss, by 0.242 ns in all
  OPEN  electrical   7 of 13 items passed, 1154 s
    fail slew/func/SS: 63 pins over; worst _107777_/B 0.4246 ns (at most 0.32)
  OPEN  clocks       11 of 16 items passed, 2564 s
    fail port_skew/func/SS/clk: 0.06472 ns (at most 0.04545), ingress.in_ready$_SDFF_PP0_/CLK
         at 0.4246, mean 0.3599; 17 of 4661 port registers over
    fail slew/func/TT: 275.14 ps (at most 60), ingress.in_ready$_SDFF_PP0_/CLK; 147 of 16557 pins over
  SIGNOFF OPEN menkar_zc (not signed off): 25 passed; open: slack, clocks, electrical

The worst paths are in runs/worst_paths.txt. The setup and hold misses are
described in runs/eco_reroute.rst, and the clock misses in
runs/signoff_route.rst, since the round left the clock tree as it was.

3 Own checks and views
======================

``make own-checks`` on the final database passed every check (scan shift
through 32 chains, four-state reset, utilization 53.10%, SLVT 9.65%, clock
figures, slice bands with all 15,292 registers inside). The clk latency at
SS spread from 291.1 ps to 453.4 ps. ``make views`` wrote every hand-off
view (GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, routed SDC
of both modes). The views were not read back into a parent design.
