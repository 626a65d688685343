.. ===========================================================================
.. port_offset.rst : port registers held to the plan's 30 ps of the mean
..                   clk arrival by the last-violation round, in both modes
.. ===========================================================================

================================================================================
Run: port registers within 30 ps (port_offset, port_modes, and their sign-offs)
================================================================================

1 Runs
======

The floorplan plan puts every register on a port path within 30 ps of its
clock's mean arrival; sign-off's limit is 5% of the period (45.45 ps in
functional mode, 250 ps in shift mode). The layout of run trunk met sign-off's
limit, but not the plan's: ``core_reset_sync.synchronizer.first_stage`` stood
33.3 ps after the mean at SS (run signoff_trunk).

Both runs below are ``make signoff RECORD=1 THREADS=12`` from the project's
checkout, on the build of run trunk. Only the last-violation round's script
(flow/eco_fix.tcl) had changed, so every stage up to the first ECO round was
kept (its inputs unchanged), and the last-violation round, GDS, the whole
``signoff run signoff/menkar_zc.toml -j 12 --out build/signoff_full
--record`` and ``make own-checks`` ran again.

- Run port_offset, commit 9ae8ba6: the round steps the clock driver of each
  port register more than 28 ps from the mean (it stepped those over 42 ps
  before), and changes nothing only when every port register lies within
  29 ps (45.45 ps before). Its sign-off is run signoff_port_offset.
- Run port_modes, commit 3e4df0f: the round also traces the port registers
  with the scan controls free, so that its set holds shift mode's port
  registers too. Its sign-off is run signoff_port_modes, the signed record.

2 Run port_offset
=================

The round's first pass, on the database and extraction of the first ECO
round of run trunk::

  [INFO FLW-0804] 4666 port registers on clk, worst offset 33.3 ps from the mean.
  [INFO FLW-0806] core_reset_sync.synchronizer.first_stage$_DFF_P_: +33.3 ps from the mean; clkbuf_ungated_leaf_29 takes a Vt step of -1.
  [INFO FLW-0807] 1 clock cells swapped for the port-register offset.
  [INFO FLW-0808] Worst port-register offset 27.9 ps.

The leaf buffer (BUFx8, LVT to SLVT) drives only the synchronizer's two
registers. The second pass read 27.7 ps and stepped nothing. The whole
sign-off passed (SIGNOFF PASS, 28 checks, lock and goals among them), with
the functional port registers at 27.7 ps at SS and 21.0 ps at TT and FF,
setup +29.0 ps at SS and hold +4.9 ps at FF.

Its shift mode, though, read ``pipe.pd_valid_q`` 42.0 ps after the mean at
SS (0.3505 ns against 0.3085 ns), within that mode's 250 ps but not within
30 ps. In shift mode the reset synchronizers' bypass (``scan_mode``) takes
``rst_n`` to every register with a synchronous reset, so sign-off counts
4,753 port registers on ``clk`` there against 4,666 in functional mode,
and among the 87 more are the pipeline stages' valid registers. The round
had traced its set under the functional mode's case analysis, and so never
saw them.

3 Run port_modes
================

The round's first pass now traces the same 4,753 registers::

  [INFO FLW-0600] before round   setup    27.0 ps  hold    -0.3 ps  slew 61  capacitance 0
  [INFO FLW-0804] 4753 port registers on clk, worst offset 42.0 ps from the mean.
  [INFO FLW-0806] core_reset_sync.synchronizer.first_stage$_DFF_P_: +33.3 ps from the mean; clkbuf_ungated_leaf_29 takes a Vt step of -1.
  [INFO FLW-0806] pipe.dec_valid_q$_SDFF_PP0_: +39.8 ps from the mean; clkbuf_ungated_leaf_0 takes a Vt step of -1.
  [INFO FLW-0806] pipe.fpc_valid_q$_SDFF_PP0_: +31.3 ps from the mean; clkbuf_ungated_leaf_1 takes a Vt step of -1.
  [INFO FLW-0806] pipe.pd_valid_q$_SDFF_PP0_: +42.0 ps from the mean; clkbuf_ungated_leaf_0 takes a Vt step of -1.
  [INFO FLW-0806] pipe.dec_valid_q$_SDFF_PP0_: +34.8 ps from the mean; clkbuf_ungated_0 takes a Vt step of -1.
  [INFO FLW-0806] pipe.evl_valid_q$_SDFF_PP0_: +28.1 ps from the mean; clkbuf_ungated_1 takes a Vt step of -1.
  [INFO FLW-0806] pipe.pd_valid_q$_SDFF_PP0_: +37.0 ps from the mean; clkbuf_ungated_0 takes a Vt step of -1.
  [INFO FLW-0806] pipe.pd_valid_q$_SDFF_PP0_: +32.0 ps from the mean; clkbuf_branch_113 takes a Vt step of -1.
  [INFO FLW-0807] 6 clock cells swapped for the port-register offset.
  [INFO FLW-0808] Worst port-register offset 27.9 ps.
  [INFO FLW-0600] after clock edits setup    28.5 ps  hold    -0.3 ps  slew 0  capacitance 0
  [INFO FLW-0812] 10 hold buffers at 10 endpoints.
  [INFO FLW-0813] 20 cells are new, resized or moved.
  [INFO FLW-0814] 97 nets changed, 77 of them lose their wires.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup    31.1 ps  hold    -3.4 ps  slew 1  capacitance 0

Of the 25 FLW-0806 lines, the excerpt keeps those of the synchronizer, of
the first and last valid register at each step, and of two others. The ten
valid registers hang on two buffer pairs (``clkbuf_ungated_0`` and
``clkbuf_ungated_1``, BUFx4 then BUFx8): three passes stepped both
buffers of each pair and, for the six valid registers still over 28 ps,
the band branch buffer above them (``clkbuf_branch_113``, 7 sinks): six
cells in all, each from LVT to SLVT. The clock
moved earlier at the valid registers, which launch the stages' clock-gate
enables, and setup at SS rose from 27.0 to 28.5 ps on the same
extraction. The detailed route took 13.2 minutes (peak 38.4 GB). The second
pass read the worst port register at 27.7 ps, stepped nothing, and gave
``entry_ram_2`` input ``wd_in[123]`` one hold buffer, as in run trunk::

  [INFO FLW-0804] 4753 port registers on clk, worst offset 27.7 ps from the mean.
  [INFO FLW-0811] entry_ram_2.macro/wd_in[123]: hold -3.4 ps, 1 buffers; now -0.8 ps.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0600] after round    setup    31.1 ps  hold     5.1 ps  slew 0  capacitance 0

4 Sign-off
==========

The tool's own lines for the verdict of run signoff_port_modes (the slowest
checks, and the verdict)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 81 s
  PASS  drc          3 of 3 items passed, 516 s
  PASS  slack        36 of 36 items passed, 593 s
  PASS  clocks       16 of 16 items passed, 1391 s
  PASS  ir           2 of 2 items passed, 1558 s
  PASS  routing      6 of 6 items passed, 1882 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its port-register items for ``clk``::

  port_skew/func/SS/clk    0.027736 ns (at most 0.04545), core_reset_sync.synchronizer.first_stage$_DFF_P_/CLK at 0.3362, mean 0.3085; 0 of 4666 port registers over
  port_skew/func/TT/clk    0.020956 ns (at most 0.04545), pipe.out_addr[6]$_DFF_P_/CLK at 0.2132, mean 0.2342; 0 of 4666 port registers over
  port_skew/func/FF/clk    0.020961 ns (at most 0.04545), pipe.out_addr[6]$_DFF_P_/CLK at 0.1705, mean 0.1914; 0 of 4666 port registers over
  port_skew/shift/SS/clk   0.027736 ns (at most 0.25), core_reset_sync.synchronizer.first_stage$_DFF_P_/CLK at 0.3362, mean 0.3085; 0 of 4753 port registers over
  port_skew/shift/TT/clk   0.020956 ns (at most 0.25), pipe.out_addr[6]$_DFF_P_/CLK at 0.2132, mean 0.2342; 0 of 4753 port registers over
  port_skew/shift/FF/clk   0.020961 ns (at most 0.25), pipe.out_addr[6]$_DFF_P_/CLK at 0.1705, mean 0.1914; 0 of 4753 port registers over

Every port register of ``clk`` thus lies within 27.7 ps of the mean in both
modes at every corner, and those of ``axi_clk`` within 2.4 ps.

===================================  ==============  ===================  ===================
Figure                               signoff_trunk   signoff_port_offset  signoff_port_modes
===================================  ==============  ===================  ===================
Verdict                              PASS            PASS                 PASS
Setup slack, SS                      +28.9 ps        +29.0 ps             +31.0 ps
Hold slack, FF                       +4.9 ps         +4.9 ps              +5.2 ps
Hold slack, TT                       +7.4 ps         +7.3 ps              +7.2 ps
Port registers, func, SS             33.3 ps         27.7 ps              27.7 ps
Port registers, func, TT and FF      21.0 ps         21.0 ps              21.0 ps
Port registers, shift, SS            42.0 ps         42.0 ps              27.7 ps
Clock skew of clk                    70.6 ps         70.6 ps              56.3 ps
Clock-pin slew, TT                   30.8 ps         30.8 ps              30.8 ps
Power, workload activity             57.2 mW         57.3 mW              57.3 mW
Static IR drop, VDD and VSS          2.37%, 1.66%    2.37%, 1.66%         2.37%, 1.66%
Vias                                 946,498         946,537              946,540
===================================  ==============  ===================  ===================

Placed cells (86,972),
cell area (12,815 um2) and utilization (52.66%) are those of run trunk in
all three: the Vt steps keep every footprint, and each round's few hold
buffers are counted in them. The worst setup path at SS now runs from the
input ``in_valid`` to a clone of a slot's clock gate
(``ingress.slot[1].h1_gate.gate_band30w48``, +31.0 ps), and the worst hold
path at FF from ``pipe.out_plane0[27]`` to ``entry_ram_1`` input
``wd_in[33]`` (+5.2 ps), both in the worst-path excerpts of this run.

``make own-checks`` ran its seven checks on the final database: six passed, and the clock-path
slew check had nothing to judge, since the SDCs set no clock-path slew limit::

  SCAN PASS: 32 chains, 128 bits compared on each
  XPROP PASS: every control output known over 320 cycles of clk
  [INFO FLW-0514] Utilization 52.66% within 54% +/- 2 points.
  [INFO FLW-0525] SLVT share 10.59% within 32%.
  [INFO FLW-0211] All 15292 slice registers lie inside their bands.

The clk latency at the register and SRAM clock pins is 261.1 to 393.1 ps at
SS. ``make views`` then wrote the nine hand-off views from this layout,
each Liberty view and SPEF in a session with one corner loaded.

5 Weaknesses
============

- The offsets are mended by Vt steps on the routed tree, not by the tree
  itself: the clock-tree stage leaves the buffer pairs of the synchronizer
  (in the strip) and of the valid registers (in a band) 31 to 42 ps late
  at SS, and only the last-violation round brings them in. A step moves every sink below
  the stepped buffer (``clkbuf_branch_113`` has 7).
- The margin is 2.3 ps under the plan's 30 ps at SS, on the round's own
  target of 28 ps.
