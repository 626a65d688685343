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
delay. Its AXI4-Lite master is reset with ``axi_rst_n`` and drives its valid
and ready signals low while that reset is low. It runs one transfer at a
time, and a second reader can issue a read beside a write, so that a read and
a write meet on one register. Idle buses, the ignored fields of H1 and the
data of idle L2 and AXI4 channels carry random values, so that the RTL cannot
depend on them. ``axi_clk`` toggles at every rising edge of ``clk``, which
gives exactly twice the period with coinciding edges.

Each run is selected by ``+test=`` and ``+seed=``, builds its cases from the
seed and prints ``BENCH PASS`` as its last line only when no check failed.
The cases of each run and the checks made at each port group are listed in
the Menkar-ZC testbench cases, sections 2 to 4. The latency of every tile is
measured as the Menkar-ZC interface, section 6.3, defines it, and must be at
most 13 cycles in every run.

The runs on the RTL (bench, coverage and mutants of the sign-off command)
start from a state of zeros, since Verilator is not asked for random
initial values there. The gate-level runs of the sign-off command repeat
every run on the synthesized and on the final netlist, from three random
start states and from all ones, with the memories and the testbench's own
uninitialised variables filled the same way. Every variable of the testbench
is therefore set at start.

2 Runs
======

2.1 Contents
------------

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
miss               victim order, held tiles whose entry a fill evicts,
                   credits held back, slow fills, fills with a wrong address
                   or none outstanding
flush              flushes idle, against traffic, between the halves of a
                   tile and during a miss
gaps               every pair of gaps of 0 to 5 cycles before H0 and H1
core_reset         starts with the core reset alone at 4 cycles and then the
                   register-file reset alone at 4 cycles; core reset in
                   mid-traffic, mid-miss with a stale fill, between the
                   halves of a tile, with stray credits, during a flush; an
                   H0, a credit and a fill at the first edge after the reset,
                   and a read, a write and a flush at the first ``axi_clk``
                   edge after it
axi_reset          starts with the register-file reset alone and then the
                   core reset alone, both at 4 cycles; register-file reset in
                   mid-traffic, during a held write response, with MODE at 0,
                   with a flush in progress; a read, a write and a flush at
                   the first ``axi_clk`` edge after the reset
min_reset          starts with both resets together at 4 cycles; a core reset
                   starting at each of six ``clk`` edges of a write and of a
                   read, a register-file reset in each phase of a transfer,
                   both resets overlapping at four offsets; each reset and
                   both swept over 9 ``clk`` edges across the flush request;
                   a core reset in scan capture mode
registers          reset values, strobes, unmapped addresses, handshake order,
                   a read meeting a write on each of the 17 registers that
                   can be read and written, register writes against tiles in
                   flight, every MODE
fit                every fitting rule and range limit, every residue of plane
                   B, stored states of every kind, clears of every index
random (seed 1,    a seeded mix of all of the above
seed 2)
=================  ===========================================================

2.2 Counts
----------

All 12 runs pass at commit f0615d0 (run bench_resets). Their counts are
listed in the following table.

===================  ======  =======  ======  ========  =======  ======
Run                  Tiles   Results  Evicts  Fill      Flushes  Cycles
                                              requests
===================  ======  =======  ======  ========  =======  ======
workload             546     546      23      79        0        3,448
forward              392     392      12      12        1        2,432
miss                 83      83       22      68        0        2,516
flush                137     137      69      86        5        6,998
gaps                 218     218      32      32        1        3,124
core_reset           228     216      9       131       2        7,897
axi_reset            384     384      28      37        2        4,391
min_reset            356     347      36      186       22       22,167
registers            351     351      1       11        0        4,118
fit                  204     204      3       34        0        1,618
random, seed 1       322     321      32      34        1        3,498
random, seed 2       271     270      60      79        2        5,984
===================  ======  =======  ======  ========  =======  ======

Tiles that the core resets discard give no result, which is why four runs
have fewer results than tiles. Five of the 22 flushes of min_reset are
written during a core reset and dropped. The workload run measures a tile
interval of 2.000 cycles over its window of hits, and the worst latency of
every run is 13 cycles, against the locked goals of 2 and 13.

2.3 Resets and meetings on the register port
--------------------------------------------

The reset cases and the requests that meet on one register are mapped to the
run and case that cover them in the following table. Each case was also run
on a copy of the RTL with a fault patched in, and the column on the right
names the patch of the testbench cases (``tests/cases/bench_bad``) whose run
failed in that case. The gate-level runs of a whole sign-off repeat every
row from three random start states and from all ones.

===============================  ===============  ============================  ====================
Case                             Run              Case in the run               Seen to fail with
===============================  ===============  ============================  ====================
Read with the write's address    registers        a read meeting a write,       read_bypass
and data at one ``axi_clk``                       read offset 0, 17 registers
edge
Read after the write's address   registers        read offset 1, address or     early_update
and data, before its response                     data late by 2 or 3 cycles
Read while the write response    registers        read offsets 2 to 5           late_update
is pending
CONTROL flush written during a   min_reset        ``rst_n`` sweep, shifts -2    held_acknowledge
core reset                                        to 2 (flush dropped)
``rst_n`` alone in mid-traffic   core_reset       mid-traffic, mid-miss,        existing case; no new
                                                  between halves, during a      patch
                                                  flush
``axi_rst_n`` alone in           axi_reset        mid-traffic, held write       existing case; no new
mid-traffic                                       response, flush in progress   patch
H0 at the first edge after       core_reset       first cycle on every port     sweep_lookup (the
``rst_n`` rises                                                                 check, at the run's
                                                                                first reset)
Credit at that edge              core_reset       first cycle on every port     early_credit
Fill at that edge                core_reset       first cycle on every port     held_fill
Read, write and flush at the     core_reset       first cycle on every port     sweep_drops_flush
first ``axi_clk`` edge after
``rst_n`` rises
Write and flush at the first     axi_reset        first ``axi_clk`` edge        late_write_ready,
``axi_clk`` edge after                            after the reset               stretched_mask
``axi_rst_n`` rises
Both resets at 4 cycles,         min_reset        start of the run              lost_flush_reset
together                                                                        (random start)
Core reset alone at 4 cycles,    core_reset       start of the run              lost_flush_reset
then the register-file reset                                                    (random start)
Register-file reset alone at     axi_reset        start of the run              lost_flush_reset
4 cycles, then the core reset                                                   (random start)
``rst_n`` swept over the flush   min_reset        ``rst_n`` sweep, 9 shifts     held_acknowledge,
request                                                                         sweep_drops_flush
``axi_rst_n`` swept over the     min_reset        ``axi_rst_n`` sweep, 9        port_mask,
flush request                                     shifts                        stretched_mask
Both swept over the flush        min_reset        both resets, 9 shifts         sweep_drops_flush
request
Flush whose response is raised   register port    leads 2 to -1 of the flush    toggle_request
at the edge where the            (directed        against the reset, two        (make
register-file reset begins,      bench)           writes outstanding            register-port-bad)
two writes outstanding
Flush taken one ``axi_clk``      register port    3 dirty entries, reset        serve_abandoned_flush
edge before the register-file    (directed        acting 1 edge later, then 2   (make
reset acts (dropped without a    bench)           (response taken or not), 0,   register-port-bad)
response)                                         3 and 4 edges later
Response valids while            register port    two responses waiting and a   responses_in_reset
``axi_rst_n`` is low (low from   (directed        write held; a write taken at  (make
the first edge that samples it   bench)           the last edge before the      register-port-bad)
low, none raised)                                 fall; every edge of the
                                                  flush cases
Write 1 to 6 slots behind a      clear forward    CLEAR_VALUE changed by a      forward_clear_samples
clear of its tile, the clear     (directed        write or a register-file      (make
value changed between them       bench)           reset at every edge, 180      clear-forward-bad)
                                                  cases
===============================  ===============  ============================  ====================

The shifts of the sweeps place the edge that raises the flush's write
response from 2 ``clk`` edges before the fall of the reset to 6 edges after
it, so that the request's ``axi_clk`` cycle and the ``clk`` edge that takes
it each meet the fall, the held reset and the rise. The RTL runs of the
sign-off command start from zeros. All 12 runs were also run on the RTL of
commit 4f5328f from all ones and from three random start states
(Verilator's random initial values, seeds 1 to 3), and all 48 pass (run
bench_random_start_pulse, run record *Run: flush request as a pulse*). The
patch lost_flush_reset was caught that way, and not by a run of the
sign-off command. The patches of the table were run at commit 4f5328f, and
each made its runs fail (runs bench_bad_pulse and register_port_bad).

3 Coverage
==========

Coverage of the RTL is measured by the sign-off command over all 12 runs.
The results are listed in the following table.

============  =======  ====================  ====================  ==================================
Measure       Bar      signoff_flush_pulse   bench_resets          Not reached
                       (commit 4f5328f)      (commit f0615d0)
============  =======  ====================  ====================  ==================================
Lines         90%      99.6% (446 of 448)    99.6% (446 of 448)    the default arm of the miss engine
                                                                   state machine, which no state code
                                                                   reaches
Branches      90%      99.5% (201 of 202)    99.5% (201 of 202)    the same arm
============  =======  ====================  ====================  ==================================

4 Mutants
=========

The mutant draws of the sign-off command are caught as listed in the following
table. Two mutants of the draw over all modules are set aside by rule and
redrawn, because one changes only a read that no output uses and the other
inverts one address bit of the tag RAM at every access. One control mutant is
proved to change no output and is replaced.

====================  ========  ====================  ====================  ====================
Draw                  Bar       signoff_flush_pulse   bench_resets          signoff_release_2_1
                                (commit 4f5328f)      (commit f0615d0)      (commit 7a3b2e7)
====================  ========  ====================  ====================  ====================
All modules           26 of 30  30 of 30              30 of 30              30 of 30
Control logic         14 of 20  18 of 20              18 of 20              19 of 20
====================  ========  ====================  ====================  ====================

The two survivors of the first two draws are listed in the following table;
the draw of run signoff_release_2_1 leaves the first of them, at
``rtl/tile_pipe.sv:95`` in that commit.

==========================  ===================================================
Mutant                      Reason
==========================  ===================================================
reset lost on               the valid chain shifts in zeros from the stages
``pipe.gather_valid_q``     that are reset, and every allowed reset lasts at
(``rtl/tile_pipe.sv:94``)   least 4 cycles, so no allowed reset shows the loss
reset lost on               the same
``pipe.mrg_valid_q``
(``rtl/tile_pipe.sv:94``)
==========================  ===================================================

Neither can be caught at the ports. The chain refills with zeros during any
allowed reset, whatever the start state, so the random starts do not show
them either.

5 Other checks
==============

The protocol models run with ``make model`` outside CI. Both pass, and each
rule of the Menkar-ZC protocol models, section 6, reproduces its
counterexample when it is turned off (M-5 only together with M-6). Their
findings are summarized in the Menkar-ZC specification, section 14.3.

The whole sign-off of run signoff_flush_pulse (commit 4f5328f), on the
testbench with the reset and register-port cases, passed the gate-level
runs of every testbench run on the synthesized and final netlists (24 of
24 items, from random start states and from all ones), equivalence, and
the clock-domain crossings. Its power estimate from the activity of the
workload run is 57.4 mW, 8.2 mW of it in the clock network.

Six of the project's seven own checks passed on the final database of run
flush_pulse (commit 4f5328f), and the clock-path slew check had nothing to
judge, since the SDCs set no clock-path slew limit. The scan shift simulation passes all 32 chains with 128
bits compared on each. The four-state reset simulation
(``scripts/reset_xprop.sh``) leaves no control output unknown over 320
cycles of ``clk`` after both resets at their minimum length, from an unknown
start and from two random ones.

The 12 patches of the testbench cases (``tests/cases/bench_bad``) are applied
to copies of the RTL by their own script (``make bench-bad``), outside CI.
Every patch made its runs fail on the line that it names (run
bench_bad_pulse, commit 4f5328f).
The failing lines are listed in the Menkar-ZC testbench cases, section 5.

A directed bench of the register port (``tests/register_port``, ``make
register-port``) puts two writes outstanding: a flush written while the
response of a CLEAR_VALUE write waits, with the master raising
``axi_bready`` for that response 2, 1 or 0 edges before the first
``axi_clk`` edge at which ``axi_rst_n`` is low (0 is that edge), or 1 edge
after it. When the response is taken, the flush takes effect before the
synchronized reset acts and must be served, with a response only when it is
raised before that edge; at 1 edge after, the response is hidden and not
taken, and the flush write waits behind it and is abandoned.
The bench also writes a flush over three dirty entries at five alignments
with the register-file reset (acting 0 to 4 ``axi_clk`` edges after the
write is taken, the response taken or not), and checks which flushes are
served, which are dropped and leave the entries for the next flush, and how
many responses are given. After every edge at which ``axi_rst_n`` is low it
checks that ``axi_bvalid`` and ``axi_rvalid`` are low, and two more cases put
responses in the way of the fall: a write response and a read response
waiting with a second write held, and a write whose address and data are
taken at the last edge before the fall (AMBA AXI protocol specification,
section A3.1.2). ``make register-port-bad`` applies three patches to copies
of the RTL, and the bench fails on each: the flush request as a toggle that
the reset clears, a reset that no longer lowers the request bit, and
response valids that fall only with the synchronized reset.

A directed bench of a write behind a clear of its tile
(``tests/clear_forward``, ``make clear-forward``) sends, back to back with
every tile a hit, a clear of one address, clears of other addresses with the
same clear index in the slots between, and a write of the first address d
slots behind (d from 1 to 6) that covers samples 1 to 23 of H0. The clear
value of that index changes at one edge, by a write whose response is raised
there or by a register-file reset that acts there, from 4 edges before the
clear's H0 to 3 edges after the write's H0, at both phases of ``axi_clk``
against the slots: 180 cases. Every tile accepted after the change must use
the new value (the write in each of its uncovered samples), and no tile may
use an older value than the tile before it (Menkar-ZC interface, sections 1
and 9). ``make clear-forward-bad`` applies the tile pipe in which a younger
write takes the merged samples of an older clear, and the bench fails on it.
CI runs both benches and both patch sets.

6 Not checked
=============

The following are not checked by the testbench or by any run so far.

- ``scan_out`` and every test-mode behaviour other than the one core reset
  in scan capture mode. The scan chains are covered by the scan shift
  simulation only.
- The exact edge at which ``in_ready`` rises after a miss or a flush. Only
  the latency that follows from it, and the low ``in_ready`` during the
  tag invalidation, are judged.
- STATUS.miss pending outside the window of a fill.
- Victim choice and residency after a flush that meets traffic, since the
  reference model stops following the tag arrays exactly until the next core
  reset. Entry data, dirtiness and request order are still checked.
- The edge at which a register-file reset reaches the register port. The
  interface does not give it, and the testbench takes the third ``axi_clk``
  edge after ``axi_rst_n`` falls, as for the core reset.
- More than one register transfer outstanding in the main testbench, and an
  AXI4-Lite master that keeps its signals active while ``axi_rst_n`` is low.
  Only the directed bench of the register port tries two writes, and only
  against a register-file reset.
- A credit or a fill in the first cycle after a core reset can only be
  counted when the reset synchronizer's tail, the sweep's gate and the reset
  of the input registers all fail, so the case caught only a patch with two
  faults (early_credit) or a held fill register (held_fill).
- Random start states in the runs that count coverage and mutants. The
  start-up cases see them only in the gate-level runs of a whole sign-off
  (run signoff_flush_pulse passed them).

7 Statistics counters
=====================

7.1 Testbench
-------------

The statistics counters, added as ECO 1 (Menkar-ZC ECO 1: compression
statistics) in release 1.1, are part of the RTL from release 2.0. The
testbench and reference model are those of release 1.1, which compare
STAT_TILES and STAT_SPILLS with the model at random reads in every run and
at its end. The directed cases of the interface's rows of requests that
meet on the counters sit inside existing runs, as listed in the following
table.

================================================  ===========  =================================
Case                                              Run          Outcome checked
================================================  ===========  =================================
Clear at the edge of a counted beat, and a read   registers    beats one edge before and at
at the edge of an increment, on both phases of                 each clear and read edge
``clk`` against ``axi_clk``
Write of CONTROL with bits 0 and 1 set            registers    a flush and a clear
Clear swept over 9 shifts against ``rst_n``       min_reset    counters zero after the reset
                                                               in every shift
Clear in the first ``axi_clk`` cycle after a      core_reset   served
core reset
Clear swept over 9 shifts against ``axi_rst_n``   min_reset    taken with its response, or not
                                                               taken
Reads swept against ``axi_rst_n``                 min_reset    3 abandoned, 5 answered, counts
                                                               kept through the reset
================================================  ===========  =================================

7.2 Proofs
----------

No run can count to 2^32, nor past 2^24 where bits 31:24 are set, so two
proofs on the RTL cover them (``make prove``, SBY with smtbmc on z3, by
k-induction). The first proves, from any start value, that each counter
counts every H0 beat (spills only those with ``out_spill`` high), zeroes on
the core reset, keeps the beat taken at the clear's own edge and holds at
0xFFFF_FFFF without wrapping. The second proves that every bit of both
counters reaches ``axi_rdata`` at the read's address edge. CI runs both.

7.3 Patched copies
------------------

Each counter check is seen to fail on a copy of the RTL with one fault of
the counters, among the patched copies of ``make bench-bad``
(``tests/cases/bench_bad/statistics_*``), as listed in the following table.

=====================================  ===========================
Patch                                  Caught by
=====================================  ===========================
statistics_wrapping_count              counter proof
statistics_lost_clear_beat             registers
statistics_spill_on_h1                 registers
statistics_late_read                   registers
statistics_clear_each_edge             registers
statistics_reset_by_axi                axi_reset, min_reset
statistics_clear_without_strobe        registers
statistics_high_bits_zero              read-path proof
=====================================  ===========================

The testbench cannot reach saturation or bits 31:24, which rest on the
proofs on the RTL and on the equivalence proof for the netlist. Inside a
core reset the counters read zero whatever a clear does, so the sweep shows
the outcome but cannot tell an ignored clear from an applied one. A response
lost to a register-file reset never occurs with the testbench's master,
which drops its valid signals during that reset.

8 Clock and data gates
======================

The gates of the power plan (Menkar-ZC power plan) are checked by a bench of
their own (``make gate-check``, tests/power), which runs every run of the
sign-off testbench inside a wrapper, with the behavioural clock gate of the
pipe bench in place of the kit's ICG cell. At every edge it checks the
following:

* every clock gate whose latch is open at a ``clk`` edge passes that edge,
  which fails where a parent gate (front, back or slot) is closed on an
  enabled child;
* each SRAM sees a clock edge exactly on the cycles with its access enable
  high;
* the decode terms that a lane reads, and the HOLD samples that the merge
  takes, equal those of an ungated copy kept by the bench;
* each CLEAR_VALUE register equals an ungated copy of the register writes.

Each run prints how many gate edges, decode-term reads and HOLD-sample reads
it compared, so a check that never fires shows. Each check is seen to fail
on a copy of the RTL with one gate closed early (``make gate-bad``,
tests/cases/bench_bad/gate_*), as listed in the following table.

======================  ====================  =====================================
Patch                   Run                   Failure reported
======================  ====================  =====================================
gate_front_early        gaps                  enabled edge lost (IN tile gate)
gate_back_early         gaps                  enabled edge lost (FPC gates)
gate_slot_early         workload              enabled edge lost (slot H1 gates)
gate_tag_late           workload              SRAM 0: access without a clock edge
gate_plane_1_early      fit, random           decode terms of plane 1 differ
gate_hold_early         forward               HOLD sample differs
gate_clear_value_reset  axi_reset, registers  CLEAR_VALUE differs
======================  ====================  =====================================

The implication of each child's enable by its parent's is checked on every
edge of the twelve runs by the bench, and proved in every state by
``make prove`` (tests/power/implication.sh). The proof reads the RTL of
design.json with the kit's ICG cell and the SRAMs as black boxes, flattens
it, takes as a child every clock gate whose clock input is another gate's
output (29 behind the front, back and slot gates), and proves with Yosys's
SAT solver in one time step that each child's enable implies its parent's
enable or test enable, with every register, latch and SRAM output free, so
that unreachable states are covered too. A run that finds no such pair or
gets no verdict fails. The patches ``gate_front_early``,
``gate_back_early`` and ``gate_slot_early`` also name the proof, which
fails on each of them (the IN, FPC and slot H1 gates); the other four gate
patches leave the implications whole and are caught by the bench alone.
The equivalence check at sign-off proves only the netlist against this
RTL.
