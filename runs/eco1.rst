.. ===========================================================================
.. eco1.rst : ECO 1 on the 1.0 layout, its runs and sign-off
.. ===========================================================================

==============================================
Run: ECO 1 on the 1.0 layout
==============================================

1 Change
========

ECO 1 adds STAT_TILES, STAT_SPILLS and CONTROL bit 1 (Menkar-ZC ECO 1:
compression statistics) to the final routed database of release 1.0. The
stage (``make eco1``, ``eco/eco1.tcl``) reads the 1.0 final database and the
cell list of the new logic, which is ORFS synthesis of the patched copy's
``statistics`` module with the register-file part of the change
(``make eco1-logic``): 874 cells, 74 of them flops. It finds each tap by
query, adds the cells, places them in free sites with every 1.0 cell
locked, stitches the new scan flops, routes the new and changed nets
incrementally, and writes the views through the finish script and the GDS
step of the 1.0 flow. Fill is removed first and placed again at the end.

2 Run eco1_first
================

The first run of the stage, in the project's checkout at commit 196f145
with an earlier form of the stage script that was not committed, added the
cells with no tap buffers, no placement padding and each new scan flop
behind the nearest chain flop of its clock::

  [INFO FLW-0600] before ECO     setup    19.1 ps  hold     4.3 ps  slew 0  capacitance 0
  [INFO FLW-0910] 874 cells added, 74 of them scan flops.
  [INFO FLW-0913] New flops on 20 clock leaves.
  [INFO FLW-0916] 74 new flops stitched into the chains.
  [INFO FLW-0917] 970 nets new or changed, 96 of them lose their wires.

On the global route, the new paths had at least +169 ps of setup at SS and
+26 ps of hold at FF. Detailed routing began with 2,474 violations, nearly
all shorts and end-of-line spacing inside the cluster of new cells, which
legalization had packed into every free site around their mean, and took
seven iterations and 36.6 minutes to reach none, with a peak of 34.4 GB::

  [INFO DRT-0199]   Number of violations = 2474.
  [INFO DRT-0199]   Number of violations = 890.
  [INFO DRT-0199]   Number of violations = 82.
  [INFO DRT-0199]   Number of violations = 0.

The extracted timing of the finish script gave setup +17.6 ps at SS and
hold -8.4 ps at FF, on the scan path from ``ingress.slot[0].h0_op``, whose
leaf follows a clock gate of the strip, to ``statistics.clear_seen``, on an
ungated leaf 53 ps later::

  162.5 ^ ingress.slot[0].h0_gate.gate_strip3/GCLK (ICGx3_ASAP7_75t_L)
  202.4 v statistics.clear_seen$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
  216.7 ^ statistics.clear_seen$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   -8.4   slack (VIOLATED)

``signoff run signoff/menkar_zc_eco1.toml --only frozen,structure,equiv``
passed on this database, with 16,643 registers' next states, clocks and
resets proved equal to the patched synthesis, which confirms the polarity
of the QN taps::

  figures: cells_added=874 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1246

The own checks passed on it (utilization 54.62%, SLVT 11.37%, scan shift
through 32 chains, four-state reset on the patched RTL, slice bands).

3 Fixes after the first run and the review
==========================================

The stage was changed as follows before its next run.

- Every tap but the read-data next states takes one buffer (BUFx4) beside
  its driver, which drives the new loads (ECO-1 of the design review): 27
  buffers.
- Each new scan flop follows a chain flop on its own clock leaf, so that
  the scan path has no skew from a clock gate (ECO-8).
- The new cells are legalized with two sites of padding on each side.
- The configuration gains goals on the frozen figures (ECO-4).

Three runs of the stage up to placement or global route judged these
changes before detailed routing (``ECO1_NO_ROUTE=1``, in the project's
checkout):

- Run eco1_place_chain3, with at most three new flops on a ``clk`` chain: 60
  of the 74 new flops found no chain flop of their own leaf with room,
  because every ungated ``clk`` flop of the north-west corner lies on
  chain 0 or 1. The cap was raised to 40 new flops on a chain.
- Run eco1_gr_leaf (and the first attempt of run eco1 in the clone of
  release 1.0 at commit c564a1d, stopped at the same point): with every
  new flop behind the nearest flop of its own leaf, global route showed 12
  pins over the 320 ps slew limit. The successor of
  ``core_reset_sync.synchronizer.data_out`` in chain 0 is
  ``pipe.out_addr[15]``, 140 um east, so a counter bit stitched between
  the two drove that link::

    pipe.out_addr[15]$_DFF_P_/SI          320.00  494.11 -174.11 (VIOLATED)
    statistics.tiles[13]$_SDFFE_PP0P_/QN  320.00  454.41 -134.41 (VIOLATED)

  The stage now takes the chain flop whose link the new flop lengthens
  least, on its own leaf where the link grows by under 40 um and else on
  an ungated leaf, and hangs the new flops on the successor's own scan
  net.
- Run eco1_gr_detour, with that rule: no pin over its slew or capacitance
  limit, and at least +6.3 ps of hold at FF on the new scan paths, on the
  global route.

4 Run eco1
==========

Run eco1 is ``make signoff RECORD=1 THREADS=12`` in the clone of the project
whose build folder was started empty for release 1.0 (run release_1_0), at
commit e279c9c. Every 1.0 stage was kept, since its inputs are unchanged,
and the clone's 1.0 final database is byte for byte that of run
flush_pulse. The stage added the cells as follows::

  [INFO FLW-0600] before ECO     setup    19.1 ps  hold     4.3 ps  slew 0  capacitance 0
  [INFO FLW-0910] 874 cells added, 74 of them scan flops.
  [INFO FLW-0922] 27 tap buffers added.
  [INFO FLW-0913] New flops on 21 clock leaves.
  [INFO FLW-0916] 74 new flops stitched into the chains.
  [INFO FLW-0917] 1000 nets new or changed, 99 of them lose their wires.
  [INFO FLW-0600] global route   setup   145.9 ps  hold  -106.8 ps  slew 0  capacitance 0

The hold figure of the global route is the worst of the whole design on
global-route parasitics, the same as in run eco1_first, where its paths
were port and SRAM paths of the 1.0 logic (``scan_in[31]`` at -66.0 ps, the
address of ``entry_ram_0`` at -58.3 ps), which the extraction of the
detailed routes times with positive slack. The new paths had at least +203.4 ps of setup at SS and +6.3 ps of hold at
FF (the scan path into ``statistics.tiles[16]``). Twelve of the 74 new flops
follow a chain flop of their own leaf, and the other 62 a flop of another
ungated leaf. Chains 0, 1 and 31 grew from 519, 520 and 450 flops to 559,
545 and 459.

Detailed routing began with 2,199 violations and took five iterations and
20.8 minutes to reach none, with a peak of 34.7 GB (run eco1_first: 2,474
violations, 36.6 minutes)::

  [INFO DRT-0199]   Number of violations = 2199.
  [INFO DRT-0199]   Number of violations = 481.
  [INFO DRT-0199]   Number of violations = 405.
  [INFO DRT-0199]   Number of violations = 69.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0920] 1000 nets routed again.

Extraction of the finish script gave setup +22.1 ps at SS and hold +1.4 ps
at FF, on the address of ``entry_ram_0``.

5 Sign-off of run eco1 and the last-violation stage
===================================================

In the same ``make signoff``, the 1.0 configuration passed as in release
1.0 (run signoff_release_1_1_base: SIGNOFF PASS with 27 checks, the lock
not applicable in the clone, and its 14 figures equal to those committed),
and ``signoff run signoff/menkar_zc.toml --release`` passed on it with 28
checks, the record among them (run release_1_1_bars_base). The ECO
configuration failed on one check (run signoff_eco1_first)::

  fail slew/func/TT: 60.499 ps (at most 60), statistics.tiles[18]$_SDFFE_PP0P_/CLK; 4 of 16643 pins over
  SIGNOFF FAIL menkar_zc_eco1 (not signed off): 27 passed; failed: clocks

Every other check passed, the frozen items, the goals and the equivalence
proof of 16,643 registers among them (901 cells added, 0 removed, 0 moved,
1,152 nets rerouted), and hold at FF was +1.4 ps on the address of
``entry_ram_0``. The leaves that the new flops joined include
``clkbuf_ungated_8`` and ``clkbuf_ungated_33``, two BUFx4 of the ungated
tree whose nets also drive flops, the second of them the clock buffer of
``entry_ram_0``. Four new flops each raised their load, so the slew at
their pins and the SRAM's clock arrival grew.

The last-violation stage (``make eco1-fix``, ``eco/eco1_fix.tcl``, commit
a3e262a) swaps the driver of each leaf with a clock pin over 55 ps at SS one
Vt faster, on the routed ECO database, which moves no cell and changes no
wire (run eco1_fix)::

  [INFO FLW-0940] Worst clock-pin slew before 80.0 ps at statistics.spills\[27\]$_SDFFE_PP0P_/CLK.
  [INFO FLW-0942] Leaf driver clkbuf_ungated_33, 76.4 ps at its pins: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL.
  [INFO FLW-0942] Leaf driver clkbuf_ungated_8, 80.0 ps at its pins: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL.
  [INFO FLW-0943] Worst clock-pin slew after 70.9 ps at statistics.spills\[27\]$_SDFFE_PP0P_/CLK.
  [WARNING FLW-0944] A clock pin stays over 55.0 ps.
  [INFO FLW-0600] after swaps    setup    19.4 ps  hold     4.5 ps  slew 0  capacitance 0

Four BUFx8 leaf drivers went to SLVT as well. The worst pin stays over the
stage's own 55 ps target at SS, which the stage reports and does not
repair further.

``make eco1-signoff-full RECORD=1 THREADS=12`` then judged the fixed layout
(run signoff_eco1)::

  pass slew/func/TT : 58.756 ps (at most 60), statistics.tiles[18]$_SDFFE_PP0P_/CLK; 0 of 16643 pins over
  pass cells_added : 901 (at most 950)
  pass cells_removed : 0 (at most 0)
  pass cells_moved : 0 (at most 0)
  pass nets_rerouted : 1152 (at most 1500)
  SIGNOFF PASS menkar_zc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures before and after ECO 1 are listed in the following table, from
runs signoff_flush_pulse and signoff_eco1.

=========================================  ==================  ==================
Figure                                     1.0 layout          ECO 1 layout
=========================================  ==================  ==================
Setup at SS, worst                         +19.2 ps            +19.2 ps
Setup at SS, ``axi_clk``                   +138.3 ps           +41.6 ps
Hold at FF, worst                          +4.2 ps             +4.6 ps
Hold at FF, ``axi_clk``                    +8.4 ps             +6.4 ps
Port registers at SS                       28.5 ps             28.4 ps
Clock-pin slew at TT                       35.3 ps             58.8 ps
Clock skew of ``clk``                      80.5 ps             98.8 ps
Placed cells                               86,734              87,635
Cells added, removed, moved, resized       \-                  901, 0, 0, 6
Nets routed again                          \-                  1,152
Wire                                       808,829 um          826,629 um
Vias                                       932,511             951,144
Power (estimate)                           57.4 mW             57.6 mW
IR drop, VDD                               2.68%               2.73%
=========================================  ==================  ==================

The six resized cells are the Vt swaps of the last-violation stage. The
worst ``axi_clk`` setup path now runs from ``axi_araddr[3]`` through the
read multiplexer and the new OR into ``registers.axi_rdata[6]``.

``signoff run signoff/menkar_zc_eco1.toml --release`` then passed in the
clone on the same database, the record among its checks, which compared
the 14 figures of ``menkar_zc_eco1`` in runs/signoff.csv (run
release_1_1_bars_eco1)::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS menkar_zc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

6 Own checks, views and what was not run
========================================

``make eco1-own-checks`` ran the seven own checks on the ECO's final
database: six passed (scan shift through the 32 chains of the ECO's own
chain list, four-state reset on the patched RTL, utilization 54.62%, clock
figures, SLVT 11.37%, every one of the 15,292 slice registers in its
band), and the clock-path slew check had nothing to judge, since the SDCs
set no clock-path slew limit. The clock figures give ``clk`` 255.5 to
398.7 ps of insertion delay at SS (1.0: 256.1 to 392.4 ps)::

  clock    registers macros gates buffers fanout  min (ps)  max (ps)    spread      skew
  clk          16184      5  1329     470     21     255.5     398.7     143.2     142.8
  axi_clk        459      0     0      60     14     286.7     336.7      50.0      46.5

``make eco1-views`` wrote the nine hand-off views of the ECO layout, and
``make eco1-picture`` the picture runs/eco1_cells.png, with the 901 new
cells in red.

Not run: the stage on a 1.0 database built on another machine, and a
leaf rule that keeps new flops off the BUFx4 nets of the ungated tree,
which would leave more margin to the clock-pin slew limit than the Vt swaps
do. ``make signoff`` did not run whole at one commit: its 1.0 part and the
ECO stage ran at commit e279c9c, and the last-violation stage and the ECO
sign-off at a3e262a, with the same 1.0 stage inputs.
