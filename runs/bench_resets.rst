.. ===========================================================================
.. bench_resets.rst : reset and register-port cases of the testbench
.. ===========================================================================

==============================================
Run: reset and register-port cases
==============================================

1 Runs
======

The testbench gained the cases of the Menkar-ZC verification, section 2.3:
reads that meet a write on each of the 17 registers that can be read and
written, a flush written during a core reset, each reset and both swept
across the flush request, an access on every port in the first cycle after
each reset, and start-up resets at their minimum length, alone and together.
No new run was declared. The cases went into registers, core_reset,
axi_reset and min_reset, and the design description still holds 12 runs.
The RTL was not changed.

- Run bench_resets_base, commit 9187b78: the testbench before the change.
- Run bench_resets, commit f0615d0: the testbench with the new cases.
- Run bench_random_start, commit f0615d0: the 12 runs on the RTL from all
  ones and from three random start states.
- Run bench_bad, commit b36c482 (the testbench of f0615d0): ``make
  bench-bad``, 12 patched copies of the RTL, and ``make register-port``. The
  unpatched RTL, built the same way with the behavioural clock gate, passes
  all 12 runs.

The first two are ``signoff run signoff/menkar_zc.toml --only
design,bench,coverage,mutants -j 4``, each with its own output folder, on a
machine that was running other jobs.

2 Findings
==========

All 12 runs pass on the RTL. The tool's lines of run bench_resets::

  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 40 s
  PASS  coverage     3 of 3 items passed, 41 s
  PASS  mutants      2 of 2 items passed, 162 s
          note: survivor 98 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.gather_valid_q
          note: survivor 108 (control): rtl/tile_pipe.sv:94: engine.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of pipe.mrg_valid_q
  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13

The read and write of one register meet in 136 transfers of the registers
run. 68 reads were taken before the write's response and return the old
value, and 68 were taken while ``axi_bvalid`` was high and return the new
one::

  run registers: 68 reads met a write before its response, 68 after

The sweep of ``rst_n`` across a CONTROL flush write gives the three outcomes
of the interface's table of requests that meet, at the edges that it
states::

  sweep rst_n               shift -3: resets fall at edge 3499, response at edge 3499, flush abandoned
  sweep rst_n               shift -2: resets fall at edge 3934, response at edge 3935, flush dropped
  sweep rst_n               shift 2: resets fall at edge 5673, response at edge 5677, flush dropped
  sweep rst_n               shift 3: resets fall at edge 6104, response at edge 6109, flush served

A reset that falls at edge F holds ``rst_n`` low at F to F + 3, so the flush
is dropped for a response from F + 1 to F + 4 and served from F + 5.

The directed bench of the register port fails, and this is a fault of the
design, not of the bench. With two writes outstanding, the master takes the
response of a CLEAR_VALUE write at the first ``axi_clk`` edge at which
``axi_rst_n`` is low. The held flush write is then performed at the next
edge, which raises its response and toggles the request bit, and at that
same edge the synchronized register-file reset rises. The core ignores a
change of the request bit while that reset is high, because the reset
itself clears the bit, and so it ignores this flush as well::

  flush lead 2: flush answered and served
  flush lead 1: flush answered and served
  FLUSH FAIL lead 0: the flush write was answered, but STATUS.flush busy reads 0 after the register-file reset
  flush lead -1: flush response not given, flush not served
  FLUSH FAIL: 1 answered flushes lost

The interface requires such a flush to be served, and the specification
says that a register-file reset neither starts nor loses a flush. The RTL is
frozen, so the fault was not mended. It stands in signoff/pending. The main
testbench cannot reach it, because its master runs one transfer at a time
and drops its signals while ``axi_rst_n`` is low.

Commit 4f5328f later mended the fault, with this bench failing as its
reason, and the row left signoff/pending (run record *Run: flush request
as a pulse*).

3 Figures
=========

Both runs are compared in the following table.

==============================  ===================  ==================  ==================
Figure                          Bar                  bench_resets_base   bench_resets
==============================  ===================  ==================  ==================
Runs passing                    12 of 12             12 of 12            12 of 12
Cycles, min_reset               none                 3,603               22,167
Cycles, all 12 runs             none                 44,030              68,191
Lines covered                   90%                  99.6% (446 of 448)  99.6% (446 of 448)
Branches covered                90%                  99.5% (201 of 202)  99.5% (201 of 202)
Mutants caught, all modules     26 of 30             30 of 30            30 of 30
Mutants caught, control logic   14 of 20             18 of 20            18 of 20
Bench check                     none                 35 s                40 s
Wall time of the four checks    about 20 min in CI   157 s               163 s
==============================  ===================  ==================  ==================

Run bench_random_start passed 48 of 48 (12 runs, from all ones and from
random seeds 1 to 3), with the binary of run bench_resets and the plusargs
``+verilator+rand+reset+1`` or ``+verilator+rand+reset+2``. Run bench_bad
caught all 12 patches. Their failing lines are in the Menkar-ZC testbench
cases, section 5.

4 Weaknesses
============

- The coverage and mutants are unchanged. The two control survivors are the
  lost resets of the gather and merge valid bits, which no allowed reset
  can show, and the new cases do not change that.
- The random start of the new start-up cases was run by hand, and not by a
  check. The gate-level runs of a whole sign-off repeat it on the
  netlists, and those of run signoff_outline_54 passed (24 of 24 items).
- A credit or a fill in the first cycle after a core reset failed only on
  patches that remove two protections at once (early_credit) or hold the
  fill register (held_fill).
- The wall times were measured once each, with other jobs on the machine.
