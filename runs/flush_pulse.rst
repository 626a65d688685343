.. ===========================================================================
.. flush_pulse.rst : the flush request as a pulse, and its test runs
.. ===========================================================================

==============================================
Run: flush request as a pulse
==============================================

1 Change and reason
===================

The directed bench of the register port (``make register-port``) failed on
the RTL of every earlier layout (run record *Run: reset and register-port
cases*, section 2). With two writes outstanding, the flush whose write
response was raised at the ``axi_clk`` edge at which the synchronized
register-file reset rises was answered and never served. The register file
cleared its request toggle in that reset, and the miss engine ignored every
change of the toggle while that reset was high, so it ignored the real
change together with the clear.

Commit 4f5328f makes the request a pulse. The register file raises
``flush_request`` for the ``axi_clk`` cycle after the edge that takes a
CONTROL flush, which is the edge that raised the toggle before. The miss
engine turns the pulse's rising edge (request high, acknowledge low) into a
pending flush at the same ``clk`` edge at which it took the toggle's change,
so the drop window around a core reset stays where the interface's table of
requests that meet puts it. A register-file reset only lowers the request,
which the core does not count, so the miss engine no longer reads that
reset. The Menkar-ZC specification, section 3.1, describes the pulse.

2 Runs
======

All runs are at commit 4f5328f, on the machine while the flow of run
flush_pulse built its stages with 12 threads.

- Run test_pulse: ``signoff run signoff/menkar_zc.toml --only
  lock,design,bench,coverage,mutants -j 8`` (``make test``), 115 s.
- Run register_port_pulse: ``make register-port``.
- Run register_port_bad: ``make register-port-bad``, the same bench on a
  copy of the RTL with the toggle handshake put back
  (``tests/register_port/bad/toggle_request.patch``).
- Run bench_bad_pulse: ``make bench-bad``, 12 patched copies of the RTL.
  The patches lost_flush_reset, sweep_drops_flush and held_acknowledge were
  written again against the new miss engine, and port_mask and
  stretched_mask now mask the request at the top level, since the miss
  engine no longer has the register-file reset as an input.
- Run bench_random_start_pulse: the 12 runs with the binary of run
  test_pulse, from all ones (``+verilator+rand+reset+1``) and from
  Verilator's random start with seeds 1 to 3 (``+verilator+rand+reset+2``).
- Run reset_xprop_pulse: ``scripts/reset_xprop.sh`` and ``make
  check-reset-xprop-bad``.

3 Findings
==========

The sign-off command's lines of run test_pulse::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 21 s
  PASS  bench        16 of 16 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 38 s
  PASS  mutants      2 of 2 items passed, 113 s
          note: survivor 98 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.gather_valid_q
          note: survivor 108 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.mrg_valid_q
  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13

The survivors are the two of every earlier run (Menkar-ZC verification,
section 4). The sweep of ``rst_n`` in min_reset gives the same outcomes at
the same distances from the fall as in run bench_resets: a response at the
fall or before it abandoned, from F + 1 to F + 4 dropped, and from F + 5
served::

  sweep rst_n               shift -3: resets fall at edge 3497, response at edge 3497, flush abandoned
  sweep rst_n               shift -2: resets fall at edge 3936, response at edge 3937, flush dropped
  sweep rst_n               shift 2: resets fall at edge 5655, response at edge 5659, flush dropped
  sweep rst_n               shift 3: resets fall at edge 6080, response at edge 6085, flush served

The directed bench passes on the RTL (run register_port_pulse)::

  flush lead 2: flush answered and served
  flush lead 1: flush answered and served
  flush lead 0: flush answered and served
  flush lead -1: flush response not given, flush not served
  FLUSH PASS

and fails on the toggle handshake (run register_port_bad)::

  toggle_request: caught (FLUSH FAIL lead 0: the flush write was answered, but STATUS.flush busy reads 0 after the register-file reset)
  register port bad: every patch caught

Run bench_bad_pulse caught all 12 patches (``bench bad: every patch
caught``). The failing lines of the re-written patches are listed in the
Menkar-ZC testbench cases, section 5. Run bench_random_start_pulse passed 48
of 48. Run reset_xprop_pulse left no control output unknown over 320 cycles
of ``clk`` (``XPROP PASS``), and its patched copy (the write response valid
without its reset) failed as before, with ``axi_bvalid`` unknown.

4 Layout
========

The RTL change reaches synthesis, so every stage of the layout was built
again: ``make signoff RECORD=1 THREADS=12`` in the project's checkout at
commit 4f5328f (run flush_pulse), which ended with the whole ``signoff run
signoff/menkar_zc.toml -j 12 --out build/signoff_full --record`` (run
signoff_flush_pulse) and ``make own-checks``. The flow scripts and the
outline are those of run outline_54. Every stage ran, from synthesis to
GDS, sign-off and own checks in about 2 h 20 min on the machine's clock;
the routing stage's detailed route took 22.6 minutes.

4.1 Stages
----------

The figures of each stage against run outline_54 are listed in the
following table (setup at SS, hold at FF, from each stage's log).

=========================================  =====================  =====================
Figure                                     outline_54             flush_pulse
=========================================  =====================  =====================
Synthesized cells (sign-off's count)       76,209                 76,122
Port registers moved at the clock-tree     45, worst 22.8 ps      53, worst 22.8 ps
stage (estimate)
Hold buffers at the clock-tree stage       5,176                  5,054
Global route, before its repair            -13.8 / -4.9 ps        -26.7 / -3.5 ps
Global route, after its repair             +22.1 / +5.1 ps        +23.7 / +5.0 ps
Hold buffers at global route               112                    71
First ECO round, before / after (setup)    +22.3 / +32.5 ps       -19.6 / +3.2 ps
First ECO round, before / after (hold)     -5.1 / +3.2 ps         -10.6 / -9.6 ps
Last-violation round, clock cells stepped  5                      6
Last-violation round, hold buffers         8, then 1              15, then none
Worst port register, round's extraction    27.9 ps                28.5 ps
Router violations at the end               0                      0
=========================================  =====================  =====================

The first ECO round inserted 656 hold buffers and gave four resized slice
registers back their cells. The last-violation round read port registers
of ``clk`` up to 42.1 ps from the mean on the first round's extraction.
They were the write-data registers of the L2 link (``engine.entry_write_data``)
behind three strip clones of the link's clock gate
(``engine.link_gate.gate_strip2``, ``gate_strip3`` and ``gate_strip9``), and
one fill-address register. The round stepped the three clones, the strip
tree buffer above one of them (``clkbuf_strip_tree_78``) and two ungated
buffers one Vt faster, which brought the worst to 27.9 ps; its second pass
read 28.5 ps and changed nothing::

  [INFO FLW-0807] 6 clock cells swapped for the port-register offset.
  [INFO FLW-0808] Worst port-register offset 27.9 ps.
  [INFO FLW-0600] after round    setup    19.1 ps  hold     4.3 ps  slew 0  capacitance 0
  [INFO FLW-0804] 4751 port registers on clk, worst offset 28.5 ps from the mean.
  [INFO FLW-0820] No figure over its limit. The round changes nothing.

5 Sign-off
==========

Run signoff_flush_pulse ended in SIGNOFF PASS, 28 checks passed, lock and
goals among them; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (record: ``14 figures were written to runs/signoff.csv,
not compared``)::

  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13 synth_cells=76122 die_area_um2=36564 core_area_um2=35472 cell_area_um2=12796 wire_length_um=8.0883e+05 power_mw=57.448 period_ns=0.909 setup_slack_ns=0.019176 hold_slack_ns=0.004151 timed_endpoints=73046 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against run signoff_outline_54 are listed in the following
table. Figures that rest on the typical-only SRAM views or the stated SRAM
power are estimates.

=====================================  ======================  ======================
Figure                                 signoff_outline_54      signoff_flush_pulse
=====================================  ======================  ======================
Setup at SS, func                      +33.9 ps (SRAM output,  +19.2 ps (L2 write-data
                                       estimate)               register to
                                                               ``l2_req_data[150]``)
Setup at SS, to a clock-gate enable    not in that record      +31.5 ps (``in_valid``
                                                               to a clock-gate enable)
Hold at FF / TT / SS                   +6.3 / +9.6 / +7.7 ps   +4.2 / +10.9 / +7.7 ps
Shift mode, setup / hold               +628.7 / +6.3 ps        +652.0 / +4.2 ps
Port registers of clk, SS / TT / FF    27.5 / 21.9 / 21.9 ps   28.5 / 26.7 / 26.8 ps
Port registers of axi_clk, SS          2.0 ps                  2.7 ps
axi_clk, setup at SS / hold at FF      +182.0 / +9.8 ps        +138.3 / +8.4 ps
Clock-pin slew at TT                   33.1 ps                 35.3 ps
Clock skew of clk (sign-off)           62.3 ps                 80.5 ps
Signal slew, worst at SS               316.3 ps                316.1 ps
IR drop, VDD / VSS                     1.80% / 1.97%           2.68% / 2.12%
Power at TT, workload (estimate)       57.3 mW                 57.4 mW
Clock network power (estimate)         8.2 mW                  8.2 mW
Cell area with taps                    12,942 um2              12,948 um2
Placed cells                           86,756                  86,734
Wire length                            820,162 um              808,829 um
Vias                                   939,031                 932,511
Router violations                      0                       0
Coverage, lines / branches             99.6% / 99.5%           99.6% / 99.5%
Mutants, all / control                 30 of 30 / 18 of 20     30 of 30 / 18 of 20
=====================================  ======================  ======================

The worst VDD drop, 18.8 mV, lies at ``clkbuf_strip_tree_56`` in the SRAM
strip (38.0, 174.2 um), where the round's faster clock cells draw more
current than before; the limit is 3%. The worst setup path is in
runs/worst_paths.txt: the late write-data register of the L2 link behind
``engine.link_gate.gate_strip3``, clocked at 359.0 ps against 330 ps at
its reference register.

6 Own checks and views
======================

``make own-checks`` ran its seven checks on the final database: six passed, and the clock-path
slew check had nothing to judge, since the SDCs set no clock-path slew limit::

  own-checks: every check passed

- Scan shift: ``SCAN PASS: 32 chains, 128 bits compared on each``.
- Four-state reset: ``XPROP PASS: every control output known over 320
  cycles of clk``, from an unknown start and from two random ones.
- Utilization: 54.32% of the core (12,796.1 um2 of cells, 152.2 um2 of
  taps, 6,320.2 um2 of SRAMs), within 54% and 1 point.
- Clocks at SS: ``clk`` 16,119 registers and 5 SRAMs, insertion 256.1 to
  392.4 ps; ``axi_clk`` 450 registers, 283.5 to 326.4 ps.
- Vt mix: SLVT 11.04% (9,579 of 86,734 cells), within 32%.
- Clock-path slew and slice bands: passed.

``make report-sram-clocks`` on the final database, with the sign-off's
SPEF files, gives the SRAM figures of the run record *Run: SRAM clock pins
against the register mean*, section 2.2. ``make views`` and ``make
picture`` ran on the same database; the views' lines are in the
Menkar-ZC integration notes, section 9.

7 Weaknesses
============

- The port-register moves of the clock-tree stage work on its placement
  estimate, and the write-data registers of the L2 link behind the strip
  clones of the link's gate read up to 42.1 ps late on the first ECO
  round's extraction. The last-violation round steps six clock cells for
  them, and the margin of the worst port register at SS is 1.5 ps against
  the specification's 30 ps.
- Hold at FF is +4.2 ps, from the L2 fill-data input to a write-data
  register of the link. The first ECO round ended at -9.6 ps of hold, where
  run outline_54 ended it at +3.2 ps; the last-violation round's clock
  steps brought it to -4.4 ps and its 15 hold buffers at 14 endpoints to
  +5.0 ps on its estimate, and its second pass read +4.3 ps and, with every figure within
  its limit, changed nothing.
- The SRAM clock pins lie 37 to 60 ps after the register mean at SS.
