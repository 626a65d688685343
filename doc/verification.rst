.. ===========================================================================
.. verification.rst : testbench runs, coverage, mutants and gaps
.. ===========================================================================

==========================
Menkar-ZC verification
==========================

1 Testbench
===========

The block is verified by one self-checking top-level testbench,
``menkar_zc_tb``, with the reference model ``menkar_zc_ref`` as its
scoreboard. Both are written from the Menkar-ZC interface and not from the
RTL. The model processes the accepted tiles one at a time in acceptance
order, keeps the newest entry of every address, the copy held by the L2 and
the tags of both ways of every set, and predicts every output beat and every
L2 request. Where a register write or a register-file reset meets a tile in
flight, every value that the interface allows is tried, and the beat must
match one of them.

The testbench drives every port. Its L2 end is reset with ``rst_n``, returns
each fill from its own copy of the entries and returns credits after a random
delay. Idle buses, the ignored fields of H1 and the data of idle L2 and AXI4
channels carry random values, so that the RTL cannot depend on them.
``axi_clk`` toggles at every rising edge of ``clk``, which gives exactly twice
the period with coinciding edges. Every variable of the testbench is set at
start, because the gate-level runs also start it from random values.

Each run is selected by ``+test=`` and ``+seed=``, builds its cases from the
seed and prints ``BENCH PASS`` as its last line only when no check failed.
The cases of each run and the checks made at each port group are listed in
the Menkar-ZC testbench cases, sections 2 to 4. The latency of every tile is
measured as the Menkar-ZC interface, section 6.3, defines it, and must be at
most 13 cycles in every run.

2 Runs
======

The 12 runs of the design description are listed in the following table
with what each covers.

=================  ===========================================================
Run                Covers
=================  ===========================================================
workload           sustained hits at full rate with every tile kind, the tile
                   interval and the activity for power, then misses against
                   dirty victims
forward            same-address tiles 1 to 6 slots apart, chains of one
                   address, the pattern A, B, C, D, A, idle slots
miss               victim order, held tiles whose entry a fill evicts, credits
                   held back, slow fills, fills with a wrong address or none
                   outstanding
flush              flushes idle, against traffic, between the halves of a
                   tile and during a miss
gaps               every pair of gaps of 0 to 5 cycles before H0 and H1
core_reset         core reset in mid-traffic, mid-miss with a stale fill,
                   between the halves of a tile, with stray credits, during a
                   flush
axi_reset          register-file reset in mid-traffic, during a held write
                   response, with MODE at 0, with a flush in progress
min_reset          both resets at 4 cycles, alone, in each phase of a transfer
                   and overlapping, and a core reset in scan capture mode
registers          reset values, strobes, unmapped addresses, handshake order,
                   register writes against tiles in flight, every MODE
fit                every fitting rule and range limit, every residue of plane
                   B, stored states of every kind, clears of every index
random (seed 1,    a seeded mix of all of the above
seed 2)
=================  ===========================================================

All 12 runs pass at commit 9bcd040 (run bench_first). Their counts are listed
in the following table.

===================  ======  =======  ======  ========  =======  ======
Run                  Tiles   Results  Evicts  Fill      Flushes  Cycles
                                              requests
===================  ======  =======  ======  ========  =======  ======
workload             546     546      23      79        0        3,448
forward              392     392      12      12        1        2,432
miss                 83      83       22      68        0        2,516
flush                137     137      69      86        5        6,998
gaps                 218     218      32      32        1        3,124
core_reset           189     177      9       105       1        5,447
axi_reset            334     334      14      24        1        2,916
min_reset            174     165      0       43        0        3,603
registers            351     351      1       11        0        2,446
fit                  204     204      3       34        0        1,618
random, seed 1       322     321      32      34        1        3,498
random, seed 2       271     270      60      79        2        5,984
===================  ======  =======  ======  ========  =======  ======

Tiles that the core resets discard give no result, which is why three runs
have fewer results than tiles. The workload run measures a tile interval of
2.000 cycles over its window of hits, and the worst latency of every run is
13 cycles, against the locked goals of 2 and 13.

3 Coverage
==========

Coverage was measured on the RTL at commit 687622b (run bench_first). The
results are listed in the following table.

============  =======  ============  ==========================================
Measure       Bar      Result        Not reached
============  =======  ============  ==========================================
Lines         90%      99.5%         the default arm of the miss engine state
                       (440 of 442)  machine, which no state code reaches
Branches      90%      99.0%         the default arm above, and the scan-mode
                       (200 of 202)  arm of the reset synchronizer
============  =======  ============  ==========================================

The scan-mode arm is taken by the core reset in scan capture mode that the
min_reset run gained at commit 9bcd040. Coverage has not been measured again
since.

4 Mutants
=========

The mutant draws of the sign-off command are caught as listed in the following
table. Three mutants of the draw over all modules were set aside by rule and
redrawn, because each changes only idle RAM pins, unused reads, the order of
words or scan mode. One control mutant was proved to change no output and was
replaced.

====================  ========  ===============  ===============
Draw                  Bar       Commit 687622b   Commit 9bcd040
====================  ========  ===============  ===============
All modules           26 of 30  29 of 30         29 of 30
Control logic         14 of 20  17 of 20         18 of 20
====================  ========  ===============  ===============

The survivors are weaknesses of the testbench, or changes that no output can
show. They are listed in the following table.

==========================  ====================  ============================
Mutant                      Commit 9bcd040        Reason
==========================  ====================  ============================
``engine.entry_read``       survives              only adds a read of the
stuck at 1 in the entry                           other way's RAM, which no
RAM enable                                        output uses
(``rtl/menkar_zc.sv:317``)
reset lost on               survives              the valid chain shifts in
``pipe.gather_valid_q``                           zeros from the stages that
and ``pipe.mrg_valid_q``                          are reset, and every allowed
(``rtl/tile_pipe.sv:94``)                         reset lasts at least 4
                                                  cycles, so no allowed reset
                                                  shows the loss
``reset_n`` stuck at 1 in   caught by min_reset   the testbench held
the scan bypass of the                            ``scan_mode`` low until the
core reset synchronizer                           scan-mode reset case was
(``rtl/reset_sync.sv:21``)                        added
==========================  ====================  ============================

Neither survivor left can be caught at the ports. The first changes no
output, and the second shows only after a reset shorter than the
specification allows.

5 Other checks
==============

The protocol models run with ``make model`` outside CI. Both pass, and each
rule of the Menkar-ZC protocol models, section 6, reproduces its
counterexample when it is turned off (M-5 only together with M-6). Their
findings are summarized in the Menkar-ZC specification, section 14.3.

Two scripts of the project simulate the design. The scan shift simulation
passes all 32 chains of the placed netlist (run place_first), with 128 bits
compared on each. The four-state reset simulation of the RTL does not run,
because Icarus does not elaborate the RTL (``lookup_valid`` is used in
``rtl/ingress.sv`` before its declaration). It counts as a failed check until
the RTL elaborates in Icarus.

6 Not checked
=============

The following are not checked by the testbench or by any run so far.

- Gate-level runs of the testbench on the synthesized and final netlists,
  equivalence and clock-domain crossings. These run in the full sign-off,
  which has not been made.
- ``scan_out`` and every test-mode behaviour other than the one core reset
  in scan capture mode. The scan chains are covered by the scan shift
  simulation only.
- The exact edge at which ``in_ready`` rises after a miss or a flush. Only
  the latency that follows from it is judged.
- STATUS.miss pending outside the window of a fill.
- Victim choice and residency after a flush that meets traffic, since the
  reference model stops following the tag arrays exactly until the next core
  reset. Entry data, dirtiness and request order are still checked.
- The edge at which a register-file reset reaches the register port. The
  interface does not give it, and the testbench takes the third ``axi_clk``
  edge after ``axi_rst_n`` falls, as for the core reset.
- The activity of the workload run has not yet been used for a power
  estimate.
