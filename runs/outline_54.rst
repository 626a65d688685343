.. ===========================================================================
.. outline_54.rst : the block at 54% of its routed areas, with the
..                  clock-tree stage placing port registers and test enables
.. ===========================================================================

=====================================================================
Run: outline at 54% of the routed areas (outline_54 and its sign-off)
=====================================================================

1 Runs
======

The layout of run port_modes signed off on a die of 167.70 x 223.60 um
(37,498 um2), which held the routed design at 52.66%. The specification
now bounds the die at 35,900 to 36,600 um2, and its section Outline derives
the die of 165.60 x 220.80 um (36,564 um2) from the areas of run
signoff_port_modes. In the same build the clock-tree stage takes over two
repairs that the last-violation round made on run port_modes, and the
clock-tree and routing stages read the SDC after their wire estimates.

Both runs below are ``make signoff RECORD=1 THREADS=12`` from the
project's checkout.

- Run outline_54_first, commit 18d594a, built every stage from the
  floorplan on (synthesis kept, its inputs unchanged). It stopped at the
  end of the last-violation round's second pass: one scan input stayed
  over the slew limit through both ECO rounds (section 5), and the round's
  script, edited for that while the second pass ran, no longer parsed
  there. OpenROAD reads its script as it runs it, so a flow script must
  not change under a running stage.
- Run outline_54, commit 6fdfe19, kept every stage up to the first ECO
  round (their inputs unchanged) and ran the last-violation round, which
  now buffers such a pin, GDS, the whole ``signoff run
  signoff/menkar_zc.toml -j 12 --out build/signoff_full --record`` (run
  signoff_outline_54) and ``make own-checks``.

2 Outline
=========

The floorplan log of the new outline::

  SRAM strip ends at 130.040 um, leaving 34.444 um for the L2 link and output control
  [INFO TAP-0004] Inserted 3522 endcaps.
  [INFO TAP-0005] Inserted 1699 tapcells.
  Sample bands: 4.096 um each, from 132.160 down to 1.080 um
  Die 165.600 x 220.800 um, core 163.404 x 217.080 um (35472 um2)
  Standard cells and taps 10392 um2, macros 6320 um2, utilization 47.1%

The scripts after the floorplan take the outline from the database, so
only the die size in flow/floorplan.tcl changed. The strip keeps its x
positions and moves down with the north core edge. What moved is listed in
the following table.

===================================  ====================  ====================
Figure                               port_modes            outline_54
===================================  ====================  ====================
Die                                  167.70 x 223.60 um    165.60 x 220.80 um
Core                                 165.456 x 221.400 um  163.404 x 217.080 um
North core edge, SRAM tops           222.48 um             218.16 um
North edge of the bands              136.48 um             132.16 um
Band height                          4.231 um              4.096 um
East of the strip                    36.496 um             34.444 um
Taps and end caps                    5,301                 5,221
Utilization at placement (ORFS)      50%                   52%
===================================  ====================  ====================

The floorplan check (``make check-floorplan``, as CI runs it) passes on the
placed design::

  outline_aspect           pass   1.333 (165.600 x 220.800 um)       height/width 1.333
  utilization              pass   51.6%, 55.6% with tree and hold    54% +/- 2 points

The utilization check of the final layout (scripts/check_utilization.tcl)
now allows one point either side of 54%, since the outline comes from a
routed area. On the database of run port_modes it fails::

  utilization                  52.66%   target 54% +/- 1 point
  [ERROR FLW-0513] Utilization 52.66% lies outside 54% +/- 1 point.

3 Clock-tree stage
==================

3.1 Test enables
----------------

The stage gave each clone its gate's test enable, and the last-violation
round then moved 151 of them to a scan-enable net of their own registers
(run port_modes). The stage now connects every gate and clone to the
scan-enable net of its nearest own register, once it has checked that
buffers lead from that net back to ``scan_en``::

  [INFO FLW-0322] 28 clock gates cloned into 1302 clones by band, half and group.
  [INFO FLW-0329] 1310 gates and clones take the scan-enable net of one of their own registers.

The round's line on the first ECO round's extraction::

  [INFO FLW-0821] 0 clock gates take the scan-enable net of one of their registers.

3.2 Port registers
------------------

Once the tree is final and estimated, the stage measures every register
on a port path of ``clk`` (traced with the scan controls free, as
sign-off's shift mode counts them) against the mean arrival at SS and FF.
One more than 18 ps from it moves to a leaf of its own kind (a clone of
its own gate, or another ungated leaf) within 20 um whose registers lie
nearer the mean, and a late ungated one may hang one level up, on the net
that drives its leaf buffer. Three passes ran::

  [INFO FLW-0310] core_reset_sync.synchronizer.first_stage$_DFF_P_: +30.9 ps from the mean, moves from clknet_ungated_leaf_32 to clknet_ungated_mid_30 (6 registers at -3.2 ps).
  [INFO FLW-0310] pipe.in_valid_q$_SDFF_PP0_: +37.3 ps from the mean, moves from clknet_ungated_leaf_0 to clknet_ungated_mid_0 (3 registers at +3.7 ps).
  [INFO FLW-0310] engine.word\[14\]$_DFFE_PP_: +40.5 ps from the mean, ...
  [WARNING FLW-0311] pipe.out_state\[0\]$_DFF_P_: -21.2 ps from the mean, no leaf of its kind (gate pipe.u_out_tile_gate.enable) within 20 um nearer the mean.
  [INFO FLW-0312] 45 port registers moved to other leaves, 10 left over 18 ps; worst port register 22.8 ps from the mean.

Before the moves the register-file words of the miss engine
(``engine.word``) stood up to 40.7 ps after the mean and the stage valid
registers up to 37.3 ps, all on the stage's placement estimate, and the
moves of the first pass loaded the leaf driver above ``pipe.pd_valid_q``,
which the second pass read at 50.4 ps and moved. The worst port register
ended at 22.8 ps. The ten left over 18 ps are seven stage valid
registers hung one level up (18.4 to 22.8 ps), whose leaf drivers the
moves themselves loaded, and three output registers of the output tile
gate, 19.1 to 21.2 ps early, which no other clone of that gate could take.

4 SDC after the estimates
=========================

The port budgets count from the register nearest the mean clock arrival,
which ``read_sdc`` picks on the arrivals of the moment. The clock-tree and
routing stages read the SDC before their wire estimates, so their repairs
worked against budgets counted from unannotated arrivals. Both now call
``estimate_parasitics`` first and read the SDC after it, at the clock-tree
stage once the tree is final and at the routing stage after global route
and again after its repair. The ECO rounds already read the SDC after the
extraction (flow/eco_lib.tcl). Global route, against run port_modes on the
same scripts otherwise::

  port_modes:  Timing after global route: worst slack max -59.9, worst slack min -24.1
  outline_54:  Timing after global route: worst slack max -13.8, worst slack min -4.9
  outline_54:  [INFO RSZ-0032] Inserted 112 hold buffers.
  outline_54:  Timing after repair at global route: worst slack max 22.1, worst slack min 5.1

The hold buffers (instances named ``hold*``) and cells (without taps, end
caps, fill and the SRAMs) in each saved database are counted in the
following table.

=================================  ==================  ==================
Database                           port_modes          outline_54
=================================  ==================  ==================
Clock tree, after repair           5,240 hold          5,176 hold
Global route, after repair         5,586 (+346)        5,288 (+112)
First ECO round                    5,932 (+346)        5,850 (+562)
Last-violation round, final        5,943 (+11)         5,859 (+9)
Cells after the first ECO round    86,951              86,738
Cells, final                       86,972              86,756
=================================  ==================  ==================

Global route now sees the hold misses that are left, and they are small,
so its repair adds 112 buffers instead of 346. The first ECO round then
buffers the misses that the extraction finds (562 buffers against 346),
and the final layout holds 84 hold buffers and 216 cells fewer than that of
run port_modes.

5 ECO rounds
============

The first round, on the extraction of the routed layout::

  [INFO FLW-0600] before ECO     setup    22.3 ps  hold    -5.1 ps  slew 67  capacitance 0
  [INFO FLW-0603] 618 cells are new, resized or moved.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after ECO      setup    32.5 ps  hold     3.2 ps  slew 27  capacitance 0
  [INFO FLW-0613] 12 slew drivers one Vt faster.
  [INFO FLW-0600] after Vt swaps setup    32.5 ps  hold     3.2 ps  slew 2  capacitance 0

In run port_modes the same round began at +15.1 ps and -4.5 ps with 197
slew violations and ended at +27.0 ps and -0.3 ps with 61.

The last-violation round, first pass::

  [INFO FLW-0800] Worst clock-pin slew 49.1 ps at SS and FF.
  [INFO FLW-0804] 4752 port registers on clk, worst offset 40.2 ps from the mean.
  [INFO FLW-0821] 0 clock gates take the scan-enable net of one of their registers.
  [INFO FLW-0806] engine.fill_addr_q[14]$_DFF_P_: +31.0 ps from the mean; clkbuf_ungated_leaf_35 takes a Vt step of -1.
  [INFO FLW-0806] pipe.fit_valid_q$_SDFF_PP0_: +31.0 ps from the mean; clkbuf_ungated_leaf_35 takes a Vt step of -1.
  [INFO FLW-0806] pipe.gather_valid_q$_SDFF_PP0_: +31.1 ps from the mean; clkbuf_ungated_leaf_35 takes a Vt step of -1.
  [INFO FLW-0806] pipe.hold_valid_q$_SDFF_PP0_: +40.2 ps from the mean; clkbuf_ungated_leaf_36 takes a Vt step of -1.
  [INFO FLW-0806] pipe.out_valid$_SDFF_PP0_: +31.3 ps from the mean; clkbuf_ungated_35 takes a Vt step of -1.
  [INFO FLW-0806] pipe.hold_valid_q$_SDFF_PP0_: +37.1 ps from the mean; clkbuf_ungated_34 takes a Vt step of -1.
  [INFO FLW-0806] pipe.hold_valid_q$_SDFF_PP0_: +32.7 ps from the mean; clkbuf_strip_tree_81 takes a Vt step of -1.
  [INFO FLW-0807] 5 clock cells swapped for the port-register offset.
  [INFO FLW-0808] Worst port-register offset 27.5 ps.
  [INFO FLW-0812] 8 hold buffers at 8 endpoints.

No clone moved to another test enable (151 in run port_modes). Five clock
cells still took a Vt step for five port registers, none of which the
clock-tree stage had moved or flagged. Their offsets on the stage's
placement estimate, read again on the saved database of the stage, and on
the extraction of the first ECO round are given in the following table.

===================================  ==============  ================
Register                             Clock-tree      First ECO round
                                     estimate        extraction
===================================  ==============  ================
``pipe.hold_valid_q``                +15.2 ps        +40.2 ps
``pipe.out_valid``                   +0.4 ps         +31.3 ps
``pipe.fit_valid_q``                 +9.5 ps         +31.0 ps
``pipe.gather_valid_q``              +9.5 ps         +31.1 ps
``engine.fill_addr_q[14]``           +9.5 ps         +31.0 ps
===================================  ==============  ================

The tree could not place these registers because its estimate put them
well inside 18 ps. At the two ungated leaves of the strip's tree that hold
them (``clknet_ungated_leaf_35`` and ``clknet_ungated_leaf_36``, below
``clkbuf_strip_tree_81``), the extraction reads them 21 to 31 ps later
than the placement estimate did. The round's steps (LVT to SLVT on the two
leaf buffers, the pair buffers above them and one buffer of the strip's
tree) are the guard for that error. Where the estimate goes wrong at
these leaves was not analysed further.

The first ECO round also left one scan input over the slew limit, and its
driver, a slice register, keeps its cell::

  [INFO FLW-0611] Slew over the limit at pipe.mrg_tile_q[6]$_DFF_P_/SI, driver pipe.fit_tile_q\[1\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) kept.

``repair_design`` in the round left that net as it was, and run
outline_54_first ended both passes with ``slew 1`` (335.6 ps against
320 ps). In run outline_54 the round puts a buffer at the register's
output that drives the scan input alone::

  [INFO FLW-0825] pipe.mrg_tile_q[6]$_DFF_P_/SI: slew 336.8 ps behind pipe.fit_tile_q\[1\]$_DFF_P_; a BUFx4_ASAP7_75t_R at the register now drives it, 27.2 ps estimated.
  [INFO FLW-0826] 1 slew buffers at their registers.
  [INFO FLW-0600] after round    setup    33.9 ps  hold    -0.1 ps  slew 1  capacitance 0
  [INFO FLW-0817] 1 slew drivers one Vt faster.
  [INFO FLW-0600] after Vt swaps setup    33.9 ps  hold    -0.1 ps  slew 0  capacitance 0

The one pin over the limit after the first pass is a different one, whose
driver (``_107988_``, an AND3x1) took one Vt step. The second pass::

  [INFO FLW-0804] 4752 port registers on clk, worst offset 27.5 ps from the mean.
  [INFO FLW-0821] 0 clock gates take the scan-enable net of one of their registers.
  [INFO FLW-0807] 0 clock cells swapped for the port-register offset.
  [INFO FLW-0826] 0 slew buffers at their registers.
  [INFO FLW-0812] 1 hold buffers at 1 endpoints.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup    33.9 ps  hold     6.3 ps  slew 0  capacitance 0

6 Sign-off
==========

The tool's own lines for the verdict of run signoff_outline_54 (the slowest
checks, and the verdict)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 81 s
  PASS  drc          3 of 3 items passed, 538 s
  PASS  slack        36 of 36 items passed, 621 s
  PASS  clocks       16 of 16 items passed, 1600 s
  PASS  ir           2 of 2 items passed, 1605 s
  PASS  routing      6 of 6 items passed, 1729 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

its goals and port-register items for ``clk``::

  die_area_um2/min         36564 (at least 35900)
  die_area_um2/max         36564 (at most 36600)
  port_skew/func/SS/clk    0.027463 ns (at most 0.04545), engine.fill_addr_q[14]$_DFF_P_/CLK at 0.3347, mean 0.3072; 0 of 4665 port registers over
  port_skew/func/TT/clk    0.020754 ns (at most 0.04545), engine.fill_addr_q[14]$_DFF_P_/CLK at 0.254, mean 0.2332; 0 of 4665 port registers over
  port_skew/func/FF/clk    0.018575 ns (at most 0.04545), pipe.out_addr[7]$_DFF_P_/CLK at 0.1721, mean 0.1906; 0 of 4665 port registers over
  port_skew/shift/SS/clk   0.027518 ns (at most 0.25), pipe.gather_valid_q$_SDFF_PP0_/CLK at 0.3347, mean 0.3072; 0 of 4752 port registers over
  port_skew/shift/TT/clk   0.021875 ns (at most 0.25), pipe.hold_valid_q$_SDFF_PP0_/CLK at 0.2551, mean 0.2332; 0 of 4752 port registers over
  port_skew/shift/FF/clk   0.019355 ns (at most 0.25), pipe.hold_valid_q$_SDFF_PP0_/CLK at 0.21, mean 0.1906; 0 of 4752 port registers over

and the utilization check of ``make own-checks``, which passes with 6 of 7 own checks passed and the clock-path slew check not applicable
(every one of the 15,292 slice registers inside its band)::

  utilization                  54.30%   target 54% +/- 1 point
  [INFO FLW-0211] All 15292 slice registers lie inside their bands.

The two layouts are compared in the following table. Figures that rest on
the SRAM views, which are typical-only, are estimates: the worst setup path
of both starts at an SRAM output, and the power counts the SRAMs at their
stated figures.

===================================  ===================  ===================
Figure                               signoff_port_modes   signoff_outline_54
===================================  ===================  ===================
Verdict                              PASS                 PASS
Die                                  37,498 um2           36,564 um2
Utilization                          52.66%               54.30%
Standard cells and taps              12,970 um2           12,942 um2
Placed cells                         86,972               86,756
Setup slack, SS                      +31.0 ps             +33.9 ps
Hold slack, FF                       +5.2 ps              +6.3 ps
Hold slack, TT                       +7.2 ps              +9.6 ps
Shift mode, setup and hold           +639.8, +5.2 ps      +628.7, +6.3 ps
axi_clk, setup at SS, hold at FF     +164.2, +9.3 ps      +182.0, +9.8 ps
Port registers of clk, SS            27.7 ps              27.5 ps
Port registers of clk, TT and FF     21.0 ps              21.9 ps
Clock skew of clk                    56.3 ps              62.3 ps
Clock-pin slew at TT                 30.8 ps              33.1 ps
Static IR drop, VDD and VSS          2.37%, 1.66%         1.80%, 1.97%
Power, workload (estimate)           57.3 mW              57.3 mW
Vias                                 946,540              939,031
===================================  ===================  ===================

7 Weaknesses
============

- The clock-tree stage places port registers on its placement estimate,
  and at two ungated leaves of the strip's tree that estimate is 21 to
  31 ps early against the extraction, so the last-violation round still
  steps five clock cells (section 5). The margin of the worst port
  register at SS is 2.5 ps under 30 ps. Judging the stage's moves on a
  global-route estimate was not tried.
- Three registers under the output tile gate stay 19 to 21 ps early on
  the estimate, since no other clone of that gate lies within reach.
- The moves onto the nets one level up load those nets, which the
  stage's prediction leaves out; in the second pass a valid register read
  50.4 ps late on such a load before it moved again.
- The stage does not hold the SRAM clock pins to the register mean, and
  the worst setup path starts at an SRAM output (run record *Run: SRAM
  clock pins against the register mean*).
- A flow script changed under a running stage breaks that stage, because
  OpenROAD reads the script as it runs it (run outline_54_first).
