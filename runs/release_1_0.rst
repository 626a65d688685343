.. ===========================================================================
.. release_1_0.rst : the clean-clone build and the release bars of 1.0
.. ===========================================================================

==============================================
Run: release 1.0 from a clean clone
==============================================

1 Runs
======

Release 1.0 is built from a clone of the project with an empty build
folder, so that nothing of an earlier build is reused.

- Run release_1_0_first: a clone at commit 4f5328f ran ``make eco-fix
  do-gds THREADS=12``. Synthesis to global route matched run flush_pulse
  (the synthesized netlist byte for byte, the tree and global-route
  databases to the byte in size). The routing stage's detailed route was
  then killed by the kernel's out-of-memory handler (``Killed``, make
  error 137) at 70% of its first pass, with 30.4 GB resident, while the whole
  sign-off of run flush_pulse ran beside it on the same machine.
- Run release_1_0: the same command again in the same clone. Every stage
  up to routing was kept (its inputs unchanged), and routing, fill, both
  ECO rounds and GDS ran. Detailed routing took 24.5 minutes (34.7 GB at
  its peak).
- Run signoff_release_1_0: the clone brought to commit c77378c, whose
  stage inputs equal those of 4f5328f (the commits between them change
  records, documents and the CI target only), then ``make signoff
  RECORD=1 THREADS=12``. Make kept every stage, rewrote the GDS, and ran
  the whole ``signoff run signoff/menkar_zc.toml -j 12 --out
  build/signoff_full --record`` and ``make own-checks``.
- Run release_1_0_bars: ``signoff run signoff/menkar_zc.toml -j 6
  --release --out build/signoff_release`` in the clone, on the same
  database, beside run signoff_release_1_0.
- ``make views`` in the clone on the same database.

2 Findings
==========

The last-violation round of run release_1_0 printed the lines of run
flush_pulse::

  [INFO FLW-0804] 4751 port registers on clk, worst offset 42.1 ps from the mean.
  [INFO FLW-0807] 6 clock cells swapped for the port-register offset.
  [INFO FLW-0808] Worst port-register offset 27.9 ps.
  [INFO FLW-0812] 15 hold buffers at 14 endpoints.
  [INFO FLW-0804] 4751 port registers on clk, worst offset 28.5 ps from the mean.
  [INFO FLW-0820] No figure over its limit. The round changes nothing.

Run signoff_release_1_0::

  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13 synth_cells=76122 die_area_um2=36564 core_area_um2=35472 cell_area_um2=12796 wire_length_um=8.0883e+05 power_mw=57.448 period_ns=0.909 setup_slack_ns=0.019176 hold_slack_ns=0.004151 timed_endpoints=73046 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS menkar_zc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own-checks: every check passed

The figures that it wrote to runs/signoff.csv equal those committed from
run signoff_flush_pulse, so the file is unchanged. Run release_1_0_bars::

  PASS  record       16 of 16 items passed, 0 s
  figures: bench_tile_interval_cycles=2 bench_latency_max_cycles=13 synth_cells=76122 die_area_um2=36564 core_area_um2=35472 cell_area_um2=12796 wire_length_um=8.0883e+05 power_mw=57.448 period_ns=0.909 setup_slack_ns=0.019176 hold_slack_ns=0.004151 timed_endpoints=73046 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS menkar_zc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Of the 93 figures in the reports of runs signoff_flush_pulse,
signoff_release_1_0 and release_1_0_bars, all are equal but the wall time
of the RTL simulation. The record check of the release compares 14
figures with runs/signoff.csv, each equal.

The lock check has nothing to compare in the clone, whose folder has no
copy of the locked limits beside it, and the tool reports it not
applicable. The project's files that it covers are the same at commit
c77378c in the project's checkout, where ``signoff lock`` printed::

  pass files: 0 of 1 locked files are missing or changed
  LOCK PASS

and run signoff_flush_pulse passed its lock check (2 of 2 items).

``make views`` in the clone printed one line for each of the nine files
(``views: menkar_zc.gds`` to ``views: sdc/menkar_zc_shift_routed.sdc``)
and exited with 0. The netlist, the abstract LEF and both Liberty views
equal those of run flush_pulse byte for byte; the SPEF files differ only in
their ``*DATE`` line, and the routed SDC files only in the order of two
``set_timing_derate`` lines of the tag RAM.

3 Weaknesses
============

- The lock check ran in the project's checkout and not in the clone.
- The clone's first build shows that detailed routing (up to 35 GB) and a
  whole sign-off do not fit in the machine's 47 GB together; the
  sign-off and release runs above ran only after the last detailed route.
