.. ===========================================================================
.. signoff_leaf.rst : whole sign-off run on the layout of run leaf_cut
.. ===========================================================================

=================================================
Run: whole sign-off on the layout of run leaf_cut
=================================================

1 Run
=====

At commit 82b066b, on the final database and GDS of run leaf_cut, the whole
``signoff run signoff/menkar_zc.toml -j 8 --out build/signoff_full --record``
was run in both modes (func and shift) at SS, TT and FF, and ``make
own-checks`` beside it. These are the two halves of ``make signoff
RECORD=1``; they were started by hand on the database that ``make eco``
had just built, so that they ran side by side. The sign-off run took 81
minutes at 8 jobs. The verdict was SIGNOFF OPEN: every failing item stands
in signoff/pending.

2 Findings
==========

Twenty-five checks passed. The tool's own lines for the open checks and
the verdict::

  OPEN  electrical   11 of 13 items passed, 1618 s
    fail slew/func/SS: 15 pins over; worst _074041_/B1 0.3416 ns (at most 0.32), _102624_/B2 0.3389 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed, 1623 s
    fail hold/func/FF: -0.013887 ns (at least 0), engine.entry_write_data[195]$_DFF_P_/QN
         to pipe.mrg_tile_q[0]$_DFF_P_/SI; 21 of 33765 endpoints miss, by 0.08201 ns in all
  OPEN  clocks       11 of 16 items passed, 3507 s
    fail port_skew/func/SS/clk: 0.076161 ns (at most 0.04545), pipe.in_tile_q[16]$_DFF_P_/CLK
         at 0.4237, mean 0.3475; 13 of 4666 port registers over
    fail slew/func/TT: 134.08 ps (at most 60), ingress.tag_write_data[35]$_DFFE_PP_/CLK; 10 of 16569 pins over
  PASS  ir           2 of 2 items passed, 4081 s
  SIGNOFF OPEN menkar_zc (not signed off): 25 passed; open: slack, clocks, electrical

The shift-mode items give the same hold, slew and clock-pin figures. The
figures of the run against those of run signoff_final follow.

===================================  ==============  ==============
Figure                               signoff_final   signoff_leaf
===================================  ==============  ==============
Standard cell area                   12,977 um2      13,192 um2
Wire length                          834,424 um      830,350 um
Power, workload activity             54.2 mW         54.5 mW
Static IR drop, VDD                  1.92%           2.13%
Setup slack, func, SS                -58.5 ps        +11.0 ps
Hold slack, func, FF                 -36.3 ps        -13.9 ps
Hold endpoints missed, func, FF      29              21
Slew misses, SS                      63              15
Port-register offset, SS             64.7 ps         76.2 ps
Clock-pin slew, TT                   275.1 ps        134.1 ps
Clock pins over 60 ps, TT            147             10
===================================  ==============  ==============

3 Own checks
============

``make own-checks`` passed five of its seven checks (scan shift through 32
chains, four-state reset, utilization 53.69%, clock figures, SLVT 9.77%),
and the clock-path slew check had nothing to judge. The slice check
failed::

  outside spine evl: pipe.evl_column\[274\]$_DFF_P_ at (99.468, 31.590) um
  [ERROR FLW-0210] 1 of 15292 slice registers lie outside their band.

The ECO round upsized this register and, to legalize it, made it free to
move; legalization put it one site west of the spine, which begins at
99.522 um. The clk latency at SS spread from 295.9 ps to 475.0 ps.
``make views`` was not run on this layout.
