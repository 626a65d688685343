.. ===========================================================================
.. bench_first.rst : first testbench, coverage and mutant run
.. ===========================================================================

======================================
Run: first testbench and mutant run
======================================

1 Run
=====

The testbench, coverage and mutants were run at commit 687622b with

::

  signoff run signoff/menkar_zc.toml --only lock,design,bench,coverage,mutants

The run took 5 min 13 s of wall time, most of it in the mutants.

2 Findings
==========

All 12 runs of the bench pass on the RTL. The sustained workload measures a
tile interval of 2.000 cycles, and no tile in any run takes more than 13
cycles. The following lines are from the log of the run.

::

  PASS  bench        16 of 16 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 95 s
  PASS  mutants      2 of 2 items passed, 310 s
          note: all: set aside by rule, without proof, and redrawn: 3. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 0 (all): rtl/menkar_zc.sv:317: engine.entry_read stuck at 1 in 'engine_entry_read && (engine_entry_way == WAY)', in the logic of entry_enable
          note: survivor 98 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.gather_valid_q
          note: survivor 102 (control): rtl/reset_sync.sv:21: core_reset_sync.reset_n stuck at 1 in '!reset_n', in the logic of core_reset_sync.reset
          note: survivor 108 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.mrg_valid_q
  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13

Three survivors show weaknesses of the bench or places where no output can
show the change. The entry RAM enable stuck at 1 only adds a read of the
other way's RAM, which no output uses. The lost reset of the gather and
merge valid bits is hidden because the valid chain shifts in zeros from the
stages that are reset, and every reset that the specification allows lasts
at least 4 cycles. The scan bypass of the core reset synchronizer was never
taken, because the bench held ``scan_mode`` low.

3 Fix
=====

The min_reset run now ends with a core reset of 4 cycles in scan capture
mode, after which traffic resumes in functional mode (commit 9bcd040). The
bench and the mutants were run again on the same draw. All 12 runs pass, and
the reset bypass mutant is caught by the min_reset run. The following lines
are from the log of the second run.

::

  PASS  bench        16 of 16 items passed, 65 s
  PASS  mutants      2 of 2 items passed, 387 s
          note: survivor 0 (all): rtl/menkar_zc.sv:317: engine.entry_read stuck at 1 in 'engine_entry_read && (engine_entry_way == WAY)', in the logic of entry_enable
          note: survivor 98 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.gather_valid_q
          note: survivor 108 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.mrg_valid_q
  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13

The results of both runs are compared with their bars in the following table.

==============================  ===================  ==============  ==============
Figure                          Bar                  Commit 687622b  Commit 9bcd040
==============================  ===================  ==============  ==============
Runs passing                    12 of 12             12 of 12        12 of 12
Tile interval, workload         at most 2.0 cycles   2.000 cycles    2.000 cycles
Latency, every tile             at most 13 cycles    13 cycles       13 cycles
Lines covered                   90%                  99.5%           not run
                                                     (440 of 442)
Branches covered                90%                  99.0%           not run
                                                     (200 of 202)
Mutants caught, all modules     26 of 30             29 of 30        29 of 30
Mutants caught, control logic   14 of 20             17 of 20        18 of 20
==============================  ===================  ==============  ==============

4 Open points
=============

The uncovered lines of the first run are the default arm of the miss engine
state machine, which no state code reaches, and the scan-mode arm of the reset
synchronizer, which the new case now takes. Coverage was not measured again.
The gate-level runs of the bench have not been made, since they need the
final netlist. The two survivors left are listed as weaknesses in the
Menkar-ZC verification document, section 4.
