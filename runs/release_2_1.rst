.. ===========================================================================
.. release_2_1.rst : the mends of the clear forwarding and the register port
..                   under axi_rst_n, and the clean-clone build of release 2.1
.. ===========================================================================

==========================================================
Run: release 2.1, clear forwarding and register-port reset
==========================================================

1 Faults
========

Two faults of the RTL of release 2.0, both seen at the ports.

A write that follows a clear of its tile decoded the clear with the old
clear value. In the LK stage an older tile of the same entry one to four
slots ahead served the younger tile with its merged samples. The merged
samples of a clear are the clear value that the clear looked up at its own
LK, so a younger write never looked CLEAR_VALUE up itself, and a
CLEAR_VALUE write (or a register-file reset, which acts as one) completed
after the clear's LK and before the write's H0 was accepted was not seen:
the uncovered samples of the write took the old value (Menkar-ZC interface,
sections 1, 5.1 and 9).

``axi_bvalid`` and ``axi_rvalid`` stayed high for two ``axi_clk`` edges
after ``axi_rst_n`` fell, and a write whose address and data were taken
just before the fall had its response raised at one of those edges. The
register file cleared the valids only with the reset that its two-flop
synchronizer delivers at the third edge; the AMBA AXI protocol
specification, section A3.1.2, requires a slave to drive them low during
reset.

2 Benches
=========

Both are directed benches that ``make`` and CI run beside the locked
testbench (Menkar-ZC verification, section 5).

- ``make clear-forward`` (tests/clear_forward): a clear of one address,
  clears of other addresses with the same index between, and a write of the
  first address d slots behind (d = 1 to 6), with the clear value changed at
  one edge by a write or a register-file reset, swept from 4 edges before
  the clear's H0 to 3 edges after the write's H0 at both phases of
  ``axi_clk``: 180 cases. Run clear_forward: 0 failures at 7a3b2e7, 440
  tiles bound to the new value. On the tile pipe of release 2.0 (commit
  9674fe2): 24 failures, at d = 2 to 4, writes and resets alike, and none
  at d = 1, 5 or 6.
- ``make register-port`` (tests/register_port) gains a check of the two
  valids after every edge at which ``axi_rst_n`` is low, and two cases: a
  write and a read response waiting with a second write held, and a write
  taken at the last edge before the fall. Run register_port_mend: pass at
  7a3b2e7; on the register file of release 2.0, 13 failures.
- ``make clear-forward-bad`` and ``make register-port-bad`` apply the old
  tile pipe and a register file whose ``axi_rst_n`` register is never set,
  and each bench fails on its patch (runs clear_forward_bad and
  register_port_bad_mend).

The locked testbench passed on the RTL of release 2.0 (run
signoff_release_2_0).

3 Mends
=======

First mend (commit fa8912d). At LK, when the youngest matching older tile
is a clear, the younger tile takes the clear's entry (state 0 and its
index) in place of the samples of forwarding, and looks the clear value up
at its own LK, as from the SRAM. The register file cleared ``axi_bvalid``
and ``axi_rvalid`` on the raw ``axi_rst_n``, and made no counter clear at
an edge that sampled it low.

The clean-clone build of that commit (run release_2_1_first) was stopped
at detailed routing, after the clock-tree stage had shown two failures on
the placement estimate:

- ``pipe.pc_clear_q[13]`` at -20.9 ps: the select of the older clear came
  from ``pipe.fpc_half_q`` in the back spine (x = 90 um), through the
  address match and the priority of the four older stages, to the index mux
  ahead of the 16:1 clear-value lookup, with fanout 88 through two buffers,
  and a late launch clock (417.6 ps against 317.9 ps at capture).
- ``axi_wready`` at -320.1 ps from ``axi_rst_n``, and ``axi_awready`` and
  ``axi_arready`` beside it: synthesis merged the raw port, now on the
  response valids, with the scan-mode reset multiplexer into the cone of
  the ready outputs (an OA21 with ``axi_rst_n`` on a pin that
  ``scan_mode = 0`` does not block). The path is logically false in
  function mode, but an input-to-output path of 1000 + 1000 ps of external
  delay in an 1818 ps period.

Second mend (commit 7a3b2e7). The older tiles hold the same stage registers
one cycle earlier, while the younger H0 is in IN: the match, the
older-clear flag and the index to look up are found there and registered
into LK, so that the index mux at LK has a register select, as for a
clear's own index. ``axi_rst_n`` is taken by a plain register at every edge,
which masks ``axi_bvalid``, ``axi_rvalid`` and the counter clear from the
first edge that samples it low; ``axi_rst_n`` reaches no output without a
register. In the synthesized netlist of run release_2_1 it drives the
first flop of the synchronizer, that register, and the AO21 of the scan
multiplexer, in which ``scan_mode = 0`` blocks it.

A write held behind a response that the mask hides waits with it and is
abandoned by the reset; the register-port bench's lead -1 expects that. The
locked testbench requires a flush written at the first edge that samples
``axi_rst_n`` low to be served, and a counter clear to take effect only
with a response that it sees, so the mend keeps the flush request and hides
the counter clear with the response.

4 Runs
======

- Run release_2_1_first: ``make signoff RECORD=1 THREADS=12`` in a clean
  clone of fa8912d with an empty build folder, stopped in detailed routing
  after the two failures of section 3 were read off its clock-tree
  database (``report_checks`` on ``5_cts.odb`` with placement
  parasitics).
- Run release_2_1: ``make signoff RECORD=1 THREADS=12`` in a clean clone of
  7a3b2e7 with an empty build folder: every stage from synthesis to the
  GDS, the whole ``signoff run signoff/menkar_zc.toml -j 12 --out
  build/signoff_full --record`` and ``make own-checks``, in 181 minutes.
- Run signoff_release_2_1: that sign-off (33 minutes). Its figures went to
  runs/signoff.csv, committed as 619467b, whose stage inputs equal those of
  7a3b2e7 (the commits between them change documents, tests and records
  only). The clone was brought to 619467b.
- Run release_2_1_bars: ``signoff run signoff/menkar_zc.toml -j 12
  --release --out build/signoff_release`` in the clone at 619467b, on the
  same database, and ``make views`` after it.
- ``signoff lock`` in the project's checkout at 619467b, since the clone has
  no lock to compare with (the lock check reads N/A there): LOCK PASS.

5 Stages
========

Synthesis gives 77,219 cells (sign-off's count), 16,651 of them flops, seven
more than release 2.0: the six registers of the older-clear select and the
register that takes ``axi_rst_n``. ``axi_rst_n`` drives the first flop of
its synchronizer, that register, and an AO21 of the scan-mode reset
multiplexer whose other input ``scan_mode`` is; placement read +57.1 ps of
setup before repair (run release_2_1_first read -392.2 ps there, on the
false path). The clock-tree stage read::

  [INFO FLW-0323] Strip: 24 clock gates and 36 buffer pairs on 37 leaf buffers, and 52 parent clones, below a tree of 31 buffers, 5 levels (4 leaf cells moved to a last node on their side of an SRAM, 4 kept), below clknet_strip_1 at (81.6, 179.7) um.
  [INFO FLW-0324] Trunk down the spine at x = 85.1 um: 63 spine buffers, 181 branch buffers, 154 parent-gate clones.
  [INFO FLW-0312] 43 port registers moved to other leaves, 0 left over 18 ps; worst port register 17.2 ps from the mean; 2 pair buffers made BUFx8_ASAP7_75t_L.

Global route read -65.1 ps of setup and -8.7 ps of hold, and +20.3 and
-0.6 ps after its repair, with an overflow of 4. Detailed routing ended
with no violation. The ECO rounds read::

  [INFO FLW-0600] before ECO     setup     3.7 ps  hold    -2.5 ps  slew 74  capacitance 0
  [INFO FLW-0600] before round   setup     5.0 ps  hold     0.2 ps  slew 25  capacitance 0
  [INFO FLW-0829] Clock-tree input at 57.9 ps behind clkbuf_ungated_24: BUFx8_ASAP7_75t_L becomes BUFx12f_ASAP7_75t_L.
  [INFO FLW-0829] Clock-tree input at 56.4 ps behind pipe.u_front_gate.gate_band11: ICGx5_ASAP7_75t_L becomes ICGx8DC_ASAP7_75t_L.
  [INFO FLW-0803] 2 clock sink buffers added.
  [INFO FLW-0807] 0 clock cells swapped for the port-register offset.
  [INFO FLW-0812] 8 hold buffers at 8 endpoints.
  [INFO FLW-0600] after round    setup     5.5 ps  hold    -4.3 ps  slew 0  capacitance 0
  [INFO FLW-0804] 4816 port registers on clk, worst offset 24.1 ps from the mean.
  [INFO FLW-0807] 0 clock cells swapped for the port-register offset.
  [INFO FLW-0812] 6 hold buffers at 5 endpoints.
  [INFO FLW-0600] after round    setup     5.5 ps  hold     5.0 ps  slew 0  capacitance 0

Neither pass of the last-violation round stepped a clock cell for the
port-register offset. The hold cells of each stage's database (instances
named hold*) are counted in the following table.

=============================  ===============  ===============
Database                       Release 2.0      Release 2.1
=============================  ===============  ===============
5_cts.odb (clock tree)         4,430            4,348
6_2_grt_repair.odb             4,603            4,404
8_eco.odb (first ECO round)    4,914            4,804
9_fix.odb                      4,935            4,812
final.odb                      4,939, 288 um2   4,818, 281 um2
=============================  ===============  ===============

6 Sign-off
==========

Run signoff_release_2_1 passed::

  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13 synth_cells=77219 die_area_um2=36564 core_area_um2=35472 cell_area_um2=12989 wire_length_um=8.1833e+05 power_mw=41.804 period_ns=0.909 setup_slack_ns=0.005477 hold_slack_ns=0.004854 timed_endpoints=74004 exceptions=4 excepted_endpoints=0 logic_power_mw=23.789
  SIGNOFF PASS menkar_zc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against release 2.0
(run signoff_release_2_0).

==========================================  ========================  ========================
Figure                                      Release 2.0               Release 2.1
==========================================  ========================  ========================
Setup at SS, TT, FF (func)                  +42.7, +167.6, +234.4 ps  +5.5, +164.3, +231.0 ps
Hold at SS, TT, FF (func and shift)         +9.6, +10.5, +5.3 ps      +7.2, +8.7, +4.9 ps
Shift-mode setup at SS                      +664.1 ps (an output)     +721.6 ps (an output)
``axi_clk`` setup at SS, hold at FF         +130.2, +8.2 ps           +129.4, +8.1 ps
Port registers of clk from the mean         26.8, 22.4, 19.5 ps       24.1, 21.2, 19.1 ps
(SS, TT, FF)
Port registers of axi_clk, func and shift   9.6, 33.8 ps              11.2, 31.3 ps
Clock-pin slew at TT                        34.4 ps, 0 pins over      33.7 ps, 0 of 16,651
Signal slew at SS                           316.0 ps, 0 pins over     309.4 ps, 0 pins over
Workload power                              42.01 mW                  41.80 mW
Outside the macros                          24.00 mW                  23.79 mW
IR drop, VDD and VSS                        2.09%, 1.45%              1.49%, 1.73%
Utilization (sign-off's figure)             54.84%                    54.87%
Placed cells                                87,842                    88,055
DRC, LVS, routing                           clean, 0 violations       clean, 0 violations
Equivalence, registers                      16,649 to the netlist,    16,656 to the netlist,
                                            16,755 to the RTL         16,762 to the RTL
Coverage, lines and branches                99.6%, 99.1%              99.6%, 99.1%
Mutants, all and control                    30 of 30, 18 of 20        30 of 30, 19 of 20
==========================================  ========================  ========================

The worst setup path at SS runs from ``read_way`` through the way select of
the entry word to ``pipe.pc_plane1_q[59]``, as in release 2.0 (there to
``pipe.pc_select_q[13]``); the worst hold path at FF from the input
``l2_fill_data[103]`` to ``engine.entry_write_data[103]``. Both are in
runs/worst_paths.txt. The setup slack is 37.2 ps smaller than in release
2.0, on a path that the mends do not touch: its AO21x1 drives 19 fF at
304 ps of slew.

Own checks of run release_2_1 (``make own-checks``), all passed: scan shift
(32 chains, 128 bits compared on each), four-state reset (every control
output known over 320 cycles of clk), utilization (54.87%, within 54% +/- 1
point), clock figures, Vt mix (SLVT share 9.70%), clock-path slew (worst
54.3 ps at SS and 43.4 ps at FF on clk, 49.2 and 25.8 ps on axi_clk, no pin
over 60 ps in either mode), and slice bands (all 15,292 slice registers
inside their bands). The clock figures at SS::

  clock    registers macros gates buffers fanout  min (ps)  max (ps)    spread      skew
  clk          16191      5  1559     391     21     270.0     399.6     129.6     188.4
  axi_clk        460      0    77      43     12     286.1     385.2      99.1      89.5

7 Picture
=========

runs/release_2_1_small.png is the routed layout of this run as the finish
stage draws it, before the ECO rounds, 600 x 800 px, with the 47 spare-cell
clusters marked.

8 Release bars
==============

Run release_2_1_bars, at 619467b on the same database, passed the release
bars, the record among them::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views`` in the clone then listed all nine views: the GDS, the
netlist, the LEF, the Liberty views at SS and FF, the SPEF at SS and FF,
and the routed SDCs of both modes.
