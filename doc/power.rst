.. ===========================================================================
.. power.rst : workload power plan of release 2.0
.. ===========================================================================

==========================
Menkar-ZC power plan
==========================

Release 2.0 must draw at most 52.0 mW on the sustained workload, and at most
25.0 mW outside the SRAM macros, at the same clock, outline and throughput as
release 1.1. Power is judged by the sign-off power check in the func mode at
the TT corner, with the activity of the whole testbench run ``workload``
(3,462 cycles of ``clk``). This document derives the changes that reach both
figures from where the release 1.1 layout spends its power.

1 Starting point
================

The release 1.1 layout draws 57.6 mW, of which 29.5 mW is in the macros and
28.2 mW outside them (run signoff_eco1). The breakdown by unit and by cell
kind is the run record "Workload power of the release 1.1 layout". Its main
rows are summarized in the following table.

================================  ========  =================================
Row of the breakdown              mW        Note
================================  ========  =================================
SRAM clock pins                   14.8      2.96 mW each, charged on every
                                            edge whatever the enable
SRAM fixed estimate               14.0      power.macro_mw of the
                                            specification, unchanged by design
Flops, 16,643                     10.4      7.3 of it in the thirteen 768-bit
                                            sample registers of the pipe
Clock-tree buffers, 530           5.7       3.1 branch, 1.0 spine, 0.7 strip
Clock gates, 1,329                2.6       1.0 of it the band clones' clock
                                            pins (internal power)
Synthesized logic                 5.0       decode lanes 1.8 and fitter
                                            lanes 2.1 mW with their flops
Repair and port buffers           3.3       mostly on the plane-term and
                                            match broadcasts
Hold buffers, 5,796               1.1       0.94 on functional D inputs
                                            (ingress 0.67, miss engine 0.31)
================================  ========  =================================

No buffer of the clock tree stands behind a clock gate, because each of the
1,329 gate clones drives its registers directly. The whole tree therefore
runs on every edge, while the pipe's stage gates are open on 31.5% of the
cycles and the ingress slots' gates on 7.9%. The workload is bursty. Misses
hold the west link, so that the pipe holds a valid half on 59.6% of the
cycles although each stage holds one on 31.5%.

The enable duties that the estimates below use are listed in the following
table, as measured by the duty bench on the workload run (run
workload_duty, ``make duty``, release 1.1 RTL).

==========================================  =========  ======
Enable                                      Cycles     Duty
==========================================  =========  ======
tag_ram access                              1,515      0.438
entry way 0 access (entry_ram_0 and 2)      954        0.276
entry way 1 access (entry_ram_1 and 3)      240        0.069
front stages IN to PD hold a valid half,    1,584      0.458
or a lookup is in flight
back stages FPC to HOLD hold a valid half   1,502      0.434
ingress slots may load (``in_ready``)       1,131      0.327
one stage holds a valid half (PC)           1,092      0.315
decode terms of plane 0 needed              618        0.179
decode terms of plane 1 needed              198        0.057
HOLD register needed by forwarding          80         0.023
==========================================  =========  ======

2 Changes
=========

Each change is listed in the following table with the breakdown row that it
acts on, its estimated saving and its cost. The savings are the row's power
times the fraction of cycles on which the change stops it.

=====  ===================================  ===========  =======  ====================================
No.    Change                               Row          Saves    Cost and risk
=====  ===================================  ===========  =======  ====================================
P1     SRAM clock gates: each SRAM          SRAM clock   11.5     five gates; the SRAM clock one gate
       wrapper gates its macro's clock      pins         (macro)  later; the access enable must set up
       with the access enable, so that                            at the gate; a gate closed on an
       the macro sees an edge only on an                          access loses a read or a write
       access cycle
P2     Stage-class gates: three parent      clock-tree   2.4      one gate level more in the bands
       gates in the RTL, front (IN to PD),  buffers and           and the strip (about 25 ps, which
       back (FPC to HOLD) and slot          clock gates           the tree balances); about 106 clones
       (ingress slots), ahead of the                              that run on every edge; the parent's
       stage gates. In each band the tree                         enable must cover every child gate
       gives each class a clone of its                            on every edge
       parent at the band node, which
       drives that class's branch buffers
P3     Decode terms loaded only when        decode       0.5      two gates; a tile that decodes a
       needed: plane 0 terms for one or     lanes                 plane must find its own terms
       two planes, plane 1 terms for two
       planes
P4     HOLD loaded only for a younger       sample       0.45     one enable term; the distance-4
       tile 4 slots behind (forwarding      registers             forward must find HOLD loaded
       from HOLD)
P5     CLEAR_VALUE registers gated by       ungated      0.25     sixteen gates on axi_clk; the
       their own write and the reset        flops                 reset must pass the gate
P6     Hold buffers: port-register          hold         0.2      CTS targets; scan order
       arrivals held to the early side      buffers
       of the mean, scan links on one
       clock leaf where the chain allows
=====  ===================================  ===========  =======  ====================================

The savings and the costs add up to the figures of the following table. P1
acts only on the macros, and the rest only outside them.

==================================  ========  ========  ========
Item                                Macros    Other     Total
==================================  ========  ========  ========
release 1.1 (run signoff_eco1)      29.48     28.17     57.65
P1 SRAM clock gates                 -11.46    +0.01     -11.45
P2 stage-class gates                          -2.40
P3 decode terms                               -0.50
P4 HOLD on demand                             -0.45
P5 CLEAR_VALUE gates                          -0.25
P6 hold buffers                               -0.20
spare cells (leakage)                         +0.01
clock-path slew limit (buffers)               +0.05
planned                             18.02     24.44     42.46
target                                        25.00     52.00
margin                                        0.56      9.54
==================================  ========  ========  ========

P1 rests on the fakeram views, which charge 1.345 pJ at each clock edge with
no condition on the chip enable. A compiled SRAM draws far less clock power
when it is not selected, so the saving of P1 is an estimate of the views and
is reported apart. Without P1 the plan reaches 53.97 mW, which misses the
52.0 mW target by 1.97 mW. The target outside the macros is met without P1,
with a margin of 0.56 mW (2.2%).

3 Changes kept in reserve
=========================

The following changes are estimated but not planned. Each is taken only if a
layout misses the target outside the macros.

=====  =========================================  =======  ==========================
No.    Change                                     Saves    Why not now
=====  =========================================  =======  ==========================
R1     Vt recovery: LVT cells with setup slack    0.2      only once timing closes
       to RVT
R2     Branch buffers one size smaller where      0.2      clock-pin slew limit
       the leaf allows
R3     Fit terms held for tiles that skip the     0.1      10% of the halves only
       fit (clear or compression off)
R4     One gate for the spine, from the union     0.4      enable path to the north
       of the class enables                                end of the spine
=====  =========================================  =======  ==========================

4 Clock gating rules
====================

Every new gate is a ``clock_gate`` instance (the ICG wrapper) with
``scan_en`` on its test enable, so that every register and macro is clocked
in shift. A parent gate drives only clock gates, never registers. Its enable
must be true on every edge on which any of its children is enabled, and it is
built from registers only (the valid flags of the pipe, ``lookup_valid`` and
``in_ready``), so that it settles early in the cycle at the north end of the
bands. A data gate (P3, P4, P5) may close only on an edge whose loaded value
would not be read before the next load, or whose value would not change.

The enables are listed in the following table.

================  ===========================================================
Gate              Enable
================  ===========================================================
front             ``lookup_valid``, or a valid half in IN, LK, PC, DEC, MRG
                  or PAIR
back              a valid half in PD, FPC, EVL, GATHER, FIT or OUT
slot              ``in_ready``
SRAM              the SRAM's access enable (``ce_in``)
plane 0 terms     a valid half in PC, and PC's entry state is one or two planes
plane 1 terms     a valid half in PC, and PC's entry state is two planes
HOLD              a valid half in OUT, a valid half in DEC, and DEC's tile
                  takes forwarded samples from distance 4
CLEAR_VALUE[n]    the register-file reset, or a write of CLEAR_VALUE[n]
================  ===========================================================

A stage gate's enable is a valid flag of the stage before it (or
``issue_valid`` and ``in_load`` at IN, which imply ``lookup_valid`` or a
valid half in IN), so each stage gate's enable implies its parent's on the
same edge. An ingress slot load needs ``in_ready``.

5 Tests
=======

The locked testbench runs as before on the changed RTL. A duty and gate bench
(``make gate-check``) runs the locked testbench inside a wrapper that checks,
on every edge of every run:

* that every enabled edge of a child gate coincides with an open parent
  gate, and that each SRAM sees exactly one clock edge for each cycle with
  its access enable high;
* for P3 and P4, that the terms or the HOLD samples read by a lane equal
  those of an ungated copy of the register, kept by the bench;
* for P5, that each CLEAR_VALUE register equals an ungated copy.

Each check is seen to fail on a copy of the RTL with its gate closed one
cycle early (tests/cases/gate_bad). The clock gates are proved equal to the
RTL by the equivalence check at sign-off.

6 Judgement
===========

Each change is judged before a full run by the sign-off power check on the
globally routed database (``signoff run --only power -D
database=...``), which read 57.50 mW on the release 1.1 global-route
database against 57.65 mW on the final one.
