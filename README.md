# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of release 2.1, spare cells marked](runs/release_2_1_small.png)

The routed layout of release 2.1 (run release_2_1, commit 7a3b2e7, built in
a clean clone, in the table *Menkar-ZC runs*), with the 47 spare-cell
clusters marked. The SRAM strip lies along the north edge, and the 32
sample bands lie below it with their stage columns from west to east. The
tree of `clk` runs as a trunk down the spine at x = 85.1 um, with a branch
into each band. runs/release_2_0_small.png is the layout of release 2.0,
runs/respin_first_small.png the first 2.0 layout, runs/eco1_cells.png the
layout of release 1.1 with the cells of ECO 1 marked, and runs/route.png
that of release 1.0 (run flush_pulse) at 1200 x 1600 px.

Releases 1.0 (commit c77378c) and 1.1 (commit b47c899) are **signed off**
by the whole `signoff run` (sections Release 1.0 and Release 1.1). Release
2.1 (commit 619467b, whose stage inputs are those of 7a3b2e7) is **signed
off**: a clone of 7a3b2e7 with an empty build folder ran `make signoff`
whole (run release_2_1), which gave **SIGNOFF PASS** (27 checks, run
signoff_release_2_1) and passed all seven own checks, and at 619467b the
release bars passed on the same database (run release_2_1_bars, section
Release 2.1). It mends two faults of the RTL seen at the ports: a write
one to four slots behind a clear of its tile decoded the clear with the
old clear value, and `axi_bvalid` and `axi_rvalid` stayed high for two
`axi_clk` edges after `axi_rst_n` fell. **Release 2.0 (commit 85778a3) is
not signed off.** Its `make signoff` in a clean clone gave SIGNOFF PASS but
failed the clock-path slew own check (3 clock pins over 60 ps at SS, up to
67.9 ps), and the fix of that miss (commits 162f83f and 16b48f1) was
signed off only on a build taken up from the clock tree on release 2.0's
placement (run signoff_slew_fix), not in a clean clone. Release 2.1
carries that fix, on the RTL of release 2.0 with the two mends, and stands
in place of release 2.0.

The targets and the measured figures are listed below, each with the run
that gave it (table *Menkar-ZC runs*) and its commit. Figures that rest on
the typical-only SRAM views or the stated SRAM power are estimates. The
figures of release 1.0 come from run signoff_flush_pulse and the own checks
of run flush_pulse (commit 4f5328f), those of release 1.1 from run
signoff_eco1 and its own checks (commit a3e262a, in the clone of run
release_1_0), those of release 2.0 from run signoff_release_2_0 and its
own checks (commit 25f3464, in a clean clone), and those of release 2.1
from run signoff_release_2_1 and the own checks of run release_2_1 (commit
7a3b2e7, in a clean clone).

| Target                          | Specification      | Release 1.0                       | Release 1.1 (ECO 1)               | Release 2.0 (clean clone, not signed off) | Release 2.1 (`make signoff` in a clean clone) |
|---------------------------------|--------------------|-----------------------------------|-----------------------------------|-----------------------------------| -----------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0 | +19.2 ps, an output path of the L2 link; +31.5 ps to a clock-gate enable | +19.2 ps, the same path; +31.5 ps to the same clock-gate enable | +42.7 ps, `read_way` to `pc_select_q` | +5.5 ps, `read_way` to `pc_plane1_q`; +164.3 ps at TT, +231.0 ps at FF |
| Hold at FF                      | WNS >= 0 | +4.2 ps; +10.9 ps at TT, +7.7 ps at SS | +4.6 ps, the same input; +10.9 ps at TT, +7.9 ps at SS | +5.3 ps, `hold_depth_q[27]` to a scan input; +10.5 ps at TT, +9.6 ps at SS | +4.9 ps, `l2_fill_data[103]` to the L2 link's write register; +8.7 ps at TT, +7.2 ps at SS |
| Shift mode at 200 MHz           | setup and hold >= 0 | +652.0 ps setup, +4.2 ps hold | +641.3 ps setup, +4.6 ps hold | +664.1 ps setup (an output), +5.3 ps hold | +721.6 ps setup (an output), +4.9 ps hold |
| Register-port clock (`axi_clk`) | 1818 ps | +138.3 ps setup at SS, +8.4 ps hold at FF | +41.6 ps setup at SS (`axi_araddr` through the new read merge), +6.4 ps hold at FF | +130.2 ps setup at SS (`axi_araddr`), +8.2 ps hold at FF | +129.4 ps setup at SS (`axi_araddr`), +8.1 ps hold at FF |
| Port registers from mean arrival | 30 ps in the specification; sign-off 45.5 ps (func), 250 ps (shift) | 28.5 ps at SS, 26.7 ps at TT, 26.8 ps at FF, in both modes (4,664 registers in func, 4,751 in shift); `axi_clk` 2.7 ps | 28.4 ps at SS, 26.6 ps at TT, 26.7 ps at FF (4,664 registers in func, 4,816 in shift); `axi_clk` 7.4 ps (72 registers) | 26.8 ps at SS, 22.4 ps at TT, 19.5 ps at FF, in both modes (4,660 registers in func, 4,812 in shift); `axi_clk` 9.6 ps; 1 clock cell stepped by the last-violation round, for a clock buffer that the round had added | 24.1 ps at SS, 21.2 ps at TT, 19.1 ps at FF, in both modes (4,664 registers in func, 4,816 in shift); `axi_clk` 11.2 ps; no clock cell stepped by the last-violation round |
| Clock-pin slew at TT            | 60 ps | 35.3 ps, 0 of 16,569 pins over | 58.8 ps, 0 of 16,643 pins over | 34.4 ps, 0 of 16,644 pins over; 3 clock-path pins over the SDCs' 60 ps at SS (up to 67.9 ps, own check fails), none at FF | 33.7 ps, 0 of 16,651 pins over; clock paths 54.3 ps worst at SS, 0 pins over the SDCs' 60 ps (own check passes) |
| Signal slew                     | 320 ps | 316.1 ps worst at SS, 0 pins over | 316.1 ps worst at SS, 0 pins over | 316.0 ps worst at SS, 0 pins over | 309.4 ps worst at SS, 0 pins over |
| Tile interval, sustained        | 2 cycles at most | 2.000 cycles | 2.000 cycles | 2.000 cycles | 2.000 cycles |
| Latency, first half to result   | 13 cycles at most | 13 cycles, every tile | 13 cycles, every tile | 13 cycles, every tile | 13 cycles, every tile |
| Workload power                  | 52.0 mW at most (2.0 goal) | 57.4 mW (estimate) | 57.6 mW (estimate) | 42.0 mW (estimate; 11.5 mW of the cut rests on the SRAM views' clock energy) | 41.8 mW (estimate; the SRAM clock gates' 11.5 mW rests on the SRAM views' clock energy) |
| Power outside the macros        | 25.0 mW at most (2.0 goal) | about 28.0 mW | 28.2 mW | 24.0 mW | 23.8 mW |
| Cells (plan about 50,000)       | 100,000 locked | 76,122 synthesized, 86,734 placed | 76,747 synthesized (patched RTL), 87,635 placed | 76,975 synthesized, 87,842 placed, 1,034 of them spare cells | 77,219 synthesized, 88,055 placed, 1,034 of them spare cells |
| Die area                        | 35,900 to 36,600 um2 | 36,564 um2 (165.60 x 220.80 um, 4:3) | unchanged | unchanged | unchanged |
| Utilization, routed             | 54% within 1 point | 54.32% | 54.62% | 54.84% | 54.87% |
| SLVT share of cells             | 32% at most | 11.04% | 11.37% | 10.77% | 9.70% |
| Static IR drop per rail         | 3% at most | 2.68% VDD (18.8 mV), 2.12% VSS (14.8 mV) | 2.73% VDD (19.1 mV), 2.33% VSS (16.3 mV) | 2.09% VDD (14.6 mV), 1.45% VSS (10.1 mV) | 1.49% VDD (10.4 mV), 1.73% VSS (12.1 mV) |
| DRC, LVS and routing            | clean | clean; 0 router violations | clean | clean; 0 router violations | clean; 0 router violations |
| Equivalence with the RTL        | proved             | proved (16,569 registers)         | proved against the patched RTL (16,643 registers) | proved (16,644 registers) | proved (16,656 registers to the netlist, 16,762 to the RTL) |
| Gate-level testbench runs       | every run | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Coverage, lines and branches    | 90% | 99.6% and 99.5% | 99.6% and 99.5% (ECO testbench) | 99.6% and 99.1% | 99.6% and 99.1% |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 |

The power goals and the breakdown by unit and cell kind of the layouts are
in the run records *Run: workload power of the release 1.1 layout*, *Run:
workload power of the first 2.0 layout* and *Run: workload power of the
release 2.0 layout*, and the plan that set them in the Menkar-ZC power
plan.

## Release 2.1

Release 2.1 is commit 619467b, whose stage inputs equal those of commit
7a3b2e7 (the commits between them change documents, tests and records
only, the run's figures in runs/signoff.csv among them). A clone of the
project at 7a3b2e7 with an empty build folder ran `make signoff RECORD=1
THREADS=12` whole (run release_2_1, 181 minutes): every stage from
synthesis, then the whole sign-off, **SIGNOFF PASS** with 27 checks (run
signoff_release_2_1), and the own checks, all seven of which passed (the
clock-path slew check at 54.3 ps worst at SS). Brought to 619467b, the
clone ran `signoff run signoff/menkar_zc.toml --release` on the same
database (run release_2_1_bars): **SIGNOFF PASS** with 28 checks, the
record among them. `make views` there listed all nine views, and `signoff
lock` passes in the checkout, since the clone has no lock to compare with
(N/A there). Record *Run: release 2.1, clear forwarding and register-port
reset* gives the faults, benches, mends, lines and figures. A clone at
619467b with an empty build folder rebuilds it by the same command. The
mends were laid out by this new run from the RTL, not by a metal-only ECO
on the release 2.0 database, so no ECO script or patch belongs to them.
What changes against release 2.0:

| Part           | Change | Run or checked by |
|----------------|--------|-------------------|
| RTL            | Tile pipe: a tile whose youngest older tile of the same entry, one to four slots ahead, is a clear takes that clear's entry (state 0 and its index) and looks CLEAR_VALUE up at its own LK, where it took the clear's merged samples; the older tiles are matched while its H0 is in IN and the select is registered into LK. Register file: a register takes `axi_rst_n` at every `axi_clk` edge and holds `axi_bvalid`, `axi_rvalid` and the counter clear low from the first edge that samples it low. | `make clear-forward` (180 cases; 24 failures on the release 2.0 tile pipe), `make register-port` (13 failures on the release 2.0 register file), both `-bad` targets, `make test`, `make prove`, `make gate-check`, `make bench-bad` (27 of 27, run bench_bad_2_1) |
| Flow           | The clock-path slew fix of commits 162f83f and 16b48f1 (strip leaf cells moved to a last node on their side of the SRAMs, a BUFx8 for a buffer pair that takes over 4 moved port registers, the last-violation round sizing up the driver of a clock-tree input over 56 ps, FIRM cells dont-touch in its repair). | own check of the clock-path slew, run release_2_1 |
| Tests          | The directed benches tests/clear_forward and the response-valid cases of tests/register_port, each with a patched copy that it fails; CI runs them. `make prove` proves in every state that each child clock gate's enable implies its parent's (commit df0e0d0). | `make ci` |
| Documents      | Interface (registers' unused bits, STATUS.miss pending, `in_ready` at H1 edges, reads at the edge where a reset acts, the register file before its first reset, the register port under `axi_rst_n`, and the requests that meet), specification, integration notes (outline, pins, current figures), verification. | |

The runs that support it (table *Menkar-ZC runs*):

- Runs clear_forward, register_port_mend, clear_forward_bad,
  register_port_bad_mend, bench_mend and bench_bad_2_1: the benches on the
  mended RTL and on the RTL of release 2.0, and the locked testbench and
  the patched copies on the mended RTL.
- Run release_2_1_first: the clean-clone build of the first mend
  (fa8912d), stopped in detailed routing; at the clock-tree stage the
  older-clear select missed setup at `pc_clear_q` by 20.9 ps, and
  synthesis had merged the raw `axi_rst_n` with the scan-mode reset
  multiplexer into a false path to `axi_wready` of -320.1 ps. Commit
  7a3b2e7 mends both.
- Runs release_2_1, signoff_release_2_1 and release_2_1_bars: the release
  build (+5.5 ps setup at SS, +4.9 ps hold at FF, 41.80 mW and 23.79 mW
  outside the macros, utilization 54.87%, 4,818 hold cells). runs/signoff.csv
  holds its figures and runs/worst_paths.txt its worst paths.

What stays open, with the reason:

- Setup at SS is +5.5 ps, 37.2 ps less than in release 2.0, on the path
  from `read_way` through the way select of the entry word to
  `pipe.pc_plane1_q[59]`, which the mends do not touch; an AO21x1 on it
  drives 19 fF at 304 ps of slew. The margin is met, but small.
- 11.46 mW of the power cut of release 2.0 rests on the fakeram views'
  clock-pin energy of 1.345 pJ at every edge, which a compiled SRAM does
  not draw when it is not selected. Without it the layout would draw about
  53.3 mW, over the 52.0 mW goal. The power outside the macros meets its
  goal without it.
- One control mutant of the 20 drawn survives: the core reset lost on
  `pipe.gather_valid_q` (rtl/tile_pipe.sv:95), which no allowed reset
  length shows, as in release 2.0; the testbench is locked.
- The locked testbench does not reach the two faults: it passed on the RTL
  of release 2.0. They are judged by the directed benches, which run
  beside it and not in the sign-off command.
- A response waiting at the first edge that samples `axi_rst_n` low is
  taken there if its ready input is high, and a write held behind it then
  takes effect at the next edge without a response; a write held behind a
  response that is not taken there is abandoned, and a flush whose write
  takes effect at that edge is still served, without a response; the
  interface, section 8.2, states these.

## Release 2.0

**Release 2.0 is not signed off.** Its clean-clone build passed the whole
sign-off but failed the clock-path slew own check (below), and the fix was
signed off only on a build taken up from the clock tree, not from a clean
clone; release 2.1 carries the fix and stands in its place. Release 2.0 is
commit 85778a3, whose stage inputs equal those of commit
25f3464 (the two commits after it change records only, the run's figures
in runs/signoff.csv among them). It is the respin of the block from its RTL after ECO 1.
A clone of the project at 25f3464 with an empty build folder ran `make
signoff RECORD=1 THREADS=12` whole (run release_2_0): every stage from
synthesis, then the whole sign-off, **SIGNOFF PASS** with 27 checks (run
signoff_release_2_0), and the own checks, of which the clock-path slew
check failed (below). Brought to 85778a3, the clone ran `signoff run
signoff/menkar_zc.toml --release` on the same database (run
release_2_0_bars): **SIGNOFF PASS** with 28 checks, the record among
them. `make views` there listed all nine views, and `signoff lock` passes
in the checkout, since the clone has no lock to compare with (N/A there). Record *Run: release 2.0 from
a clean clone* gives the lines and figures. A clone at 85778a3 with an
empty build folder rebuilds it by the same command. What changes against release
1.1:

| Part           | Change | Run or checked by |
|----------------|--------|-------------------|
| RTL            | The statistics counters of ECO 1 are part of rtl/ (rtl/statistics.sv, the register file and the top), and eco/ and the ECO's configuration leave the tree. The gates of the Menkar-ZC power plan: SRAM clock gates in the wrappers, the front, back and slot class gates ahead of the stage gates, the decode terms loaded per plane, HOLD loaded on demand and gated clear values. | `make test`, `make prove`, `make gate-check`, `make bench-bad` (27 patched copies, all caught, run bench_bad_implication) |
| Testbench      | tb/ equals the locked testbench of release 1.1, and the workload run is named `workload` in design.json, as the locked limits call it. | `signoff lock`, `make test` |
| Constraints    | Both SDCs hold every clock path to the specification's 60 ps (`set_max_transition 60 -clock_path`), at every corner. | the electrical check and `make own-checks` (clock-path slew) |
| Flow           | Spare cells (47 clusters, 1,034 cells, 1.19% of the cell area, every open core point within 19.4 um of a cluster, flow/spares.tcl); the statistics counters placed with the register file; the clock-tree stage clones the parent gates in the bands (one clone for up to three branch buffers, halfway between the band's node and them) and in the strip, and the SRAM gates take the place of the SRAM leaf buffers; hold repair may use the smallest delay cell (HB1xp67). | `make check-floorplan`, `make spare-cells`, run records *Run: spare cells*, *Run: first layout of the 2.0 respin* and *Run: release 2.0 from a clean clone* |
| Sign-off       | signoff/menkar_zc.toml gains the goals `power_mw` at most 52.0 and `power_mw - macro_power_mw` at most 25.0, and bits 31:24 of `axi_rdata` are no longer allowed as constant outputs. | the goals check |
| Documents      | The power plan, its review (Menkar-ZC design review, section 7), the specification, interface (the row of a CONTROL flush taken one edge before a register-file reset acts, corrected to the RTL's outcome and covered by `make register-port`), integration notes (spare cells) and verification. | |

The runs that support it (table *Menkar-ZC runs*):

- Runs workload_duty and gate_check: the enable duties of the new gates on
  the workload run, and the gate check on every testbench run.
- Run bench_bad_2_0: every patched copy caught, the 7 gate copies among
  them (its row counts 28; the folder held 27 patches at its commit, and
  run bench_bad_implication caught 27 of 27).
- Runs cts_class_first and cts_class: the clock-tree stage with the strip's
  parent clones one level below the leaf buffers (465 port registers over
  18 ps, the worst 51.6 ps) and in their place (64 over 18 ps, 28.4 ps).
- Run grt_respin: the project's power estimate on the global-route
  database, 41.91 mW and 23.91 mW outside the macros.
- Runs respin_first and signoff_respin_first: the first layout, SIGNOFF
  FAIL on equiv, rtl and gatesim (252 clear-value registers that the
  clock-tree stage had hung on the trunk of `clk`), fixed in commit
  d8d6ebb and checked on the rebuilt databases (runs check_cts2 and
  check_eco2).
- Runs respin and signoff_respin: the layout rebuilt with that fix, SIGNOFF
  PASS with 28 checks, but the own checks failed on utilization (55.23%)
  and on 32 clock-path pins over 60 ps at SS (up to 90.8 ps).
- Run cts_midpoint: the clock-tree trials behind commits b69caeb and
  25f3464 (band clones halfway to their branch buffers, at most three
  each, and hold repair with HB1xp67: 142 um2 less at the tree).
- Runs release_2_0, signoff_release_2_0 and release_2_0_bars: the release
  build (+42.7 ps setup at SS, +5.3 ps hold at FF, 42.01 mW and 24.00 mW
  outside the macros, utilization 54.84%, 4,939 hold cells in place of
  5,877). runs/signoff.csv at 85778a3 holds its figures,
  runs/worst_paths.txt its worst paths, and runs/power_2_0.rst its power
  by group, unit and cell kind.
- Runs cts_strip, eco_tree_trial, slew_fix and signoff_slew_fix: the
  clock-path slew fix after the release (record *Run: clock-path slew fix
  after release 2.0*), judged on trials of the clock-tree stage with a
  global-route estimate, then built from the clock tree and signed off
  (SIGNOFF PASS, 28 checks, every own check passing). runs/signoff.csv now
  holds the figures of run signoff_slew_fix.

What stays open, with the reason:

- The clock-path slew own check fails at SS in both modes on the release
  2.0 build: 3 pins over the SDCs' 60 ps, up to 67.9 ps (32 in run respin,
  up to 90.8 ps), and none at FF. Both misses were detours of the router:
  a band clone's 34 um net to two branch buffers routed over 94 um round
  the signal wires east of the spine, and a last node of the strip's tree
  reached a clone beyond an SRAM round the SRAM's south end. Sign-off's
  clock-pin slew check (register clock pins at TT, 34.4 ps) passes. The
  fix of commits 162f83f and 16b48f1 (strip leaf cells moved to a last node
  on their side of the SRAMs, a BUFx8 for a buffer pair that takes over 4
  moved port registers, and the last-violation round sizing up the driver
  of a clock-tree input over 56 ps) passes it in run slew_fix (0 pins
  over, 54.9 ps at SS) with SIGNOFF PASS (run signoff_slew_fix: +32.1 ps
  setup at SS, +5.3 ps hold at FF, 42.03 mW, 24.01 mW outside the macros,
  utilization 54.84%). That run was built from the clock tree on release
  2.0's placement, not in a clean clone, so release 2.0 is not signed off.
  The clean-clone build of release 2.1, which carries the fix, passes the
  check (run release_2_1, 54.3 ps worst at SS).
- The last-violation round still stepped one clock cell: in release 2.0 a
  clock sink buffer that its first pass had added for 9 statistics
  registers (now behind a BUFx8 from the clock-tree stage, and no longer
  touched), and in run slew_fix the output tile gate's clone
  `pipe.u_out_tile_gate.gate`, one Vt slower, for `pipe.out_clear_index[1]`
  at 29.8 ps early on the first ECO round's extraction (within the
  specification's 30 ps, over the round's 28 ps target). The clock-tree
  stage left that register at 23.8 ps on its estimate, with no leaf of its
  gate within 20 um nearer the mean. In release 2.1 neither pass stepped a
  clock cell (run release_2_1, worst port register 24.1 ps).
- 11.46 mW of the 15.64 mW cut rests on the fakeram views' clock-pin energy
  of 1.345 pJ at every edge, which a compiled SRAM does not draw when it is
  not selected. Without it the layout would draw about 53.5 mW, over the
  52.0 mW goal. The power outside the macros meets its goal without it.
- The implication of each child gate's enable by its parent's, checked on
  every edge of the twelve testbench runs in release 2.0 only, is now
  proved in every state by `make prove` (commit df0e0d0, run
  implication_proof): 29 child gates, with every register free; the front,
  back and slot patches of `make bench-bad` fail the proof.
- Two control mutants survive (the core reset lost on `gather_valid_q` and
  on `mrg_valid_q`, which no allowed reset length can show), where release
  1.1 had one.

## Rebuilding releases 1.0 and 1.1

Each release is rebuilt from its own commit in a clean clone with an empty
build folder: `git checkout c77378c` (release 1.0) or `git checkout b47c899`
(release 1.1), then `make signoff RECORD=1 THREADS=12`, which for release
1.1 builds the 1.0 layout and the ECO layout on it. Such a checkout judged
against today's locked files fails `signoff lock`: the lock now holds the
testbench at its 1.1 content (tb/ with ECO 1's testbench patch applied) and
the limits with the power table, and neither commit has them.

## Release 1.0

Release 1.0 is commit c77378c. Its RTL, testbench,
constraints and flow are those of commit 4f5328f, the last change to the
inputs of a stage; the commits after it change records, documents and the
CI target only. `signoff run signoff/menkar_zc.toml --release` passed on
its layout with nothing open.

The runs that support it (table *Menkar-ZC runs*, run record *Run: release
1.0 from a clean clone*):

- Run release_1_0: a clone of the project with an empty build folder, at
  commit 4f5328f, ran `make eco-fix do-gds THREADS=12`, every stage from
  synthesis to GDS. Its first attempt (run release_1_0_first) was killed
  out of memory in detailed routing while the sign-off of run flush_pulse
  ran beside it, and the clone's make then took up the stages from
  routing.
- Run signoff_release_1_0: the clone at commit c77378c, `make signoff
  RECORD=1 THREADS=12`, which kept every stage and ran the whole sign-off
  and the own checks: SIGNOFF PASS with 27 checks, the lock check not
  applicable in the clone (it has no lock copy beside it; `signoff lock`
  passes in the project's checkout at the same commit). Six own checks
  pass, and the clock-path slew check has nothing to judge, since the SDCs
  set no clock-path slew limit. The figures that it wrote to runs/signoff.csv are those
  already committed.
- Run release_1_0_bars: `signoff run signoff/menkar_zc.toml --release` in
  the clone on the same database: SIGNOFF PASS with 28 checks, the record
  check among them (14 figures compared with runs/signoff.csv, each equal).
- `make views` in the clone wrote all nine views; the netlist, the
  abstract LEF and both Liberty views equal those of run flush_pulse byte
  for byte.
- Runs flush_pulse and signoff_flush_pulse built and signed off the same
  layout in the project's checkout, and the test runs of the run record
  *Run: flush request as a pulse* cover the RTL change. CI from a clean
  clone of c77378c with an empty HOME passed in 16 minutes.

What the release contains:

| Part           | Where                                        | Run or rebuilt by |
|----------------|----------------------------------------------|-------------------|
| RTL            | rtl/, design.json                            | `make synth` and every later stage |
| Testbench      | tb/, tests/                                  | `make test`, `make register-port`, `make register-port-bad`, `make bench-bad` |
| Constraints    | constraints/func.sdc, constraints/shift.sdc  | every stage and the sign-off |
| Flow           | Makefile, flow/, scripts/                    | `make signoff`: every stage to GDS, the whole sign-off and the own checks |
| Hand-off views | build/views, written by `make views`         | GDS, abstract LEF, netlist, SPEF at SS and FF, SDC of each mode, Liberty at SS and FF, slice placement script (Menkar-ZC integration notes, section 9) |
| Documents      | doc/, runs/, README.md                       | specification, interface, integration notes, verification, design review, run records |

What stays open for release 1.0, with its reasons: the port registers
behind the strip clones of the L2 link's clock gate, which the
last-violation round still steps six clock cells for (28.5 ps against
30 ps); the hold margin of +4.2 ps at FF; the SRAM clock pins 37 to 60 ps
after the register mean at SS; the clock-path slew limit missing from the
SDCs; the typical-only SRAM views and the stated SRAM power, on which every
figure that depends on them is an estimate; and the cell count above the
plan. None of them is a failed check, and nothing is pending.

Which stages repeat: on this machine every stage repeats exactly at its
fixed thread count, so the clean clone of run release_1_0 gave the figures
and views of run flush_pulse byte for byte. A clean clone of commit 5181ee3
built with `make signoff THREADS=12` on another machine of the same kind
(run rebuild_other_machine, whose figures are those that its log gave; its
database is not kept here) repeated synthesis through global route
exactly: the same 53 port registers moved and the same 5,054 hold buffers
at the clock tree, and the same 71 hold buffers at global route. From
detailed routing on it differed. Its first ECO round started at -18.5 ps of
setup (run flush_pulse -19.6 ps), its last-violation round stepped 1 clock
cell and added 3 hold buffers (6 and 15 here), and its sign-off ended in
SIGNOFF PASS with 29 checks, the lock among them, and every own check
passing, at +13.5 ps of setup at SS, +2.5 ps of hold at FF, 805,280 um of
wire and 57.39 mW. Release 1.0 is therefore the layout of run flush_pulse
as this machine builds it, and another machine builds a layout from
detailed routing on that signs off with figures of its own.

## Release 1.1

Release 1.1 is commit b47c899. It holds release 1.0 unchanged and adds
ECO 1 (Menkar-ZC ECO 1: compression statistics) on its final routed
database: the counters STAT_TILES and STAT_SPILLS and CONTROL bit 1, whose
behaviour the Menkar-ZC interface gives in sections 3, 8 and 9. The ECO's
RTL, testbench and reference-model changes are patches in eco/eco1/, which
`make eco1-src` applies to a copy in build/eco1/src, and its layout comes
from `make eco1`, a scripted stage on the 1.0 final database
(eco/eco1.tcl): it adds the 874 cells of the patched RTL's new logic
synthesized alone, finds every tap by query, adds a buffer at each of its
27 taps, places the new cells in free sites with every 1.0 cell locked,
stitches the 74 new scan flops into chains 0, 1 and 31, routes the new
and changed nets incrementally, fills and writes the views. It finds
every object by name or structure, none by a route or a figure of one
machine's build, so that it can run on any rebuild of the 1.0 database.
It was run on this machine's build only, in the clone of run release_1_0,
whose 1.0 database equals that of run flush_pulse byte for byte.

The runs that support it (table *Menkar-ZC runs*, run record *Run: ECO 1
on the 1.0 layout*):

- Run eco1: the clone of the project whose build folder was started empty
  for release 1.0 (run release_1_0), at commit e279c9c, ran `make signoff
  RECORD=1 THREADS=12`. Every 1.0 stage was kept, the ECO stage built the
  ECO layout (901 cells added, 1,152 nets routed again), the 1.0
  configuration passed (run signoff_release_1_1_base: SIGNOFF PASS with 27
  checks, the lock not applicable in the clone, its figures equal to those
  committed), and the ECO configuration failed on the clock-pin slew alone
  (run signoff_eco1_first: 60.5 ps at TT on four pins against 60 ps). The
  own checks passed on both final databases (six of seven, the clock-path
  slew check not applicable). `signoff run signoff/menkar_zc.toml
  --release` then passed in the clone with 28 checks (run
  release_1_1_bars_base).
- Runs eco1_fix and signoff_eco1: the clone at commit a3e262a, which adds
  the last-violation stage, ran `make eco1-fix` (six Vt swaps of leaf
  drivers) and `make eco1-signoff-full RECORD=1 THREADS=12`: SIGNOFF PASS
  with 28 checks, the lock not applicable in the clone, and the own checks
  passing as above. Its 14 figures are those that runs/signoff.csv holds
  for `menkar_zc_eco1`.
- Run release_1_1_bars_eco1: `signoff run signoff/menkar_zc_eco1.toml
  --release` in the clone on the same database: SIGNOFF PASS with 29
  checks, the record check among them (the 14 figures of
  `menkar_zc_eco1` in runs/signoff.csv compared, each within its bound).
- `make eco1-views` in the clone wrote all nine views of the ECO layout.
- Runs eco1_test, eco1_prove and eco1_bench_bad cover the ECO's RTL and
  testbench (Menkar-ZC verification, section 7). CI from a clean clone of
  commit a3e262a with an empty HOME passed in 18 minutes, with `make
  eco1-ci` among its steps.

The stage inputs of release 1.1 are those of commit a3e262a, and the
commits after it change records, documents, runs/signoff.csv and the
script of the patched copies only. `make signoff` was therefore not run
again whole at one commit: its 1.0 part ran at e279c9c and its ECO part
again at a3e262a, with the same 1.0 stage inputs.

What changed against release 1.0:

| Part           | Where                                        | Run or rebuilt by |
|----------------|----------------------------------------------|-------------------|
| RTL change     | eco/eco1/rtl.patch (new rtl/statistics.sv, register_file.sv, menkar_zc.sv, design.json) | `make eco1-src`, `make eco1-synth` |
| New logic      | eco/eco1/logic.sv, eco/eco1/registers.sv, with the patched statistics.sv | `make eco1-logic`: the cells that the ECO stage adds |
| Testbench      | eco/eco1/tb.patch, tests/cases/eco1_bad, the proofs in eco/eco1 | `make eco1-test`, `make eco1-prove`, `make eco1-bench-bad`; CI runs `make eco1-ci` |
| ECO stage      | eco/eco1.tcl, eco/eco1.mk                    | `make eco1`, from build/flow/final.odb |
| Sign-off       | signoff/menkar_zc_eco1.toml                  | `make eco1-signoff-full` (in `make signoff`) |
| Hand-off views | build/eco1/views, written by `make eco1-views` | the nine views of release 1.0, of the ECO layout |
| Documents      | doc/, runs/                                  | Menkar-ZC ECO 1: compression statistics (the plan); Menkar-ZC interface, sections 3, 8 and 9; Menkar-ZC design review, section 6; Menkar-ZC verification, section 7; run record *Run: ECO 1 on the 1.0 layout* |

What stays open: the items of release 1.0 above, which ECO 1 leaves as they
were, and the following.

- The clock-pin slew at TT is 58.8 ps against the limit of 60 ps, and the
  worst pin stays at 70.9 ps at SS after the last-violation stage, over
  its own 55 ps target. The new flops joined two BUFx4 nets of the ungated
  tree that also drive flops, one of them the clock buffer of
  `entry_ram_0`. A leaf rule that keeps new flops on the BUFx8 leaf
  drivers and off the nets that feed SRAM clock buffers would avoid it; it
  was not run.
- The `axi_clk` setup margin fell from +138.3 ps to +41.6 ps on the path
  from `axi_araddr` through the read merge, and the clock skew of `clk`
  grew from 80.5 ps to 98.8 ps.
- The eight tie cells that drove `axi_rdata[31:24]` stay in place with
  their outputs unconnected, since the ECO removes no cell.
- Chains 0 and 1 grew to 559 and 545 flops, so a load or unload takes
  2.8 us instead of 2.6 us.
- The ECO stage ran on this machine's 1.0 database only. Another machine
  builds a 1.0 layout that differs from detailed routing on (section
  Release 1.0), and the stage, which finds its objects by query, was not
  run on such a rebuild.
- The testbench cannot reach saturation or bits 31:24 of the counters,
  which rest on the proofs on the RTL and on the equivalence proof.
- `duplicates` lists the procedures that the ECO stage shares with the
  last-violation round of release 1.0 (net pins, unwiring and the router's
  marker loop, in eco/eco1.tcl and flow/eco_fix.tcl), since flow/ stays as
  released, and the runner of the ECO's patched copies, which follows that
  of the 1.0 copies.
- The design review of ECO 1 reasoned that the interface's row of a CONTROL
  flush whose address and data were taken before a register-file reset,
  a row of release 1.0, does not hold when the reset acts at the next
  edge, because the reset then wins over the request. No testbench run
  covers that alignment (Menkar-ZC design review, section 6).

## RTL freeze

The RTL is frozen at commit a1fe105, the last change to `rtl/` before the
first whole sign-off. A later RTL change needs a reason from a report, a
review or a failing test. Two such changes have been made since. The first,
at commit 8be6bcb: the forward selects of the merge stage are held in four copies,
one for each group of eight samples. Its reason is the worst setup path of
the routed layout of run eco_reroute (-58.5 ps at SS), on which one select
register reached all 768 lanes through a three-level buffer tree
(runs/eco_reroute.rst). `make test` passes on it (lock, design, bench,
coverage and mutants), with coverage at 99.6% of lines and 99.5% of
branches, and the coverage check runs in CI with the rest of `make test`.

A second change was made at commit 4f5328f: the flush request crosses from
the register file to the core as a pulse of one `axi_clk` cycle, which the
register-file reset only lowers, in place of a toggle that the reset
cleared. Its reason is the directed bench of the register port (`make
register-port`), which failed on the toggle: with two writes outstanding,
a flush whose write response was raised at the edge where the synchronized
register-file reset rises was answered and never served. The bench passes
on the pulse, fails on a copy with the toggle put back (`make
register-port-bad`), and `make test`, `make bench-bad` and the four-state
reset check pass on it (run record *Run: flush request as a pulse*).

Release 2.0 changes the RTL twice more, each change with its reason. The
counters of ECO 1 are folded into rtl/, as the patch of release 1.1 made
them. The gates of the Menkar-ZC power plan each cite the row of the
release 1.1 power breakdown that they act on, and were reviewed before they
were written (Menkar-ZC design review, section 7). `make test`, `make
prove`, `make gate-check` and `make bench-bad` pass on them.

Release 2.1 changes the RTL for two faults seen at the ports, each with a
directed bench that fails on the RTL of release 2.0 and passes on the mend
(section Release 2.1). In the tile pipe, a write one to four slots behind a
clear of its tile took the clear's merged samples, and with them the clear
value that the clear had looked up, so a CLEAR_VALUE write or register-file
reset completed before the write was accepted was not seen (`make
clear-forward`: 24 failures on the release 2.0 tile pipe, run
clear_forward). The write now takes the clear's entry and looks the value
up itself, with the match registered one stage earlier. In the register
file, `axi_bvalid` and `axi_rvalid` stayed high for two `axi_clk` edges
after `axi_rst_n` fell, against the AMBA AXI protocol specification,
section A3.1.2 (`make register-port`: 13 failures on the release 2.0
register file, run register_port_mend). A register that takes `axi_rst_n`
at every edge now holds them low from the first edge that samples it low.

The outline is derived from the routed areas of run signoff_port_modes
in the specification, section Outline: a die of 165.60 x 220.80 um, whose
core of 163.404 x 217.080 um holds the layout of run outline_54 at 54.30%
and that of run flush_pulse at 54.32%.

## 1 Tools

The following tools must be installed and on `PATH`.

| Tool                                | Used for                                     |
|-------------------------------------|----------------------------------------------|
| `signoff`                           | the project's sign-off command               |
| OpenROAD-flow-scripts (`FLOW_HOME`) | synthesis and the ASAP7 platform             |
| Yosys with `read_slang`             | synthesis, through the flow scripts          |
| OpenROAD                            | floorplan, power grid and later stages       |
| Verilator                           | the testbench                                |
| GNU make, Python 3                  | the build                                    |
| rumur                               | the protocol models (`make model`)           |
| Icarus Verilog, KLayout             | the project's own checks and the GDS stream  |
| ImageMagick (`convert`)             | the README's layout pictures (`make picture`) |
| SBY with z3                         | the proofs of the statistics counters (`make prove`) |
| Yosys's Python module (`yosys -y`)  | the clock gates' implication proof (`make prove`) |
| GNU patch                           | the patched copies of `make bench-bad`, `make register-port-bad` and `make clear-forward-bad` |

## 2 Test

The testbench and the design description are checked with

    signoff run signoff/menkar_zc.toml --only lock,design,bench,coverage,mutants

which `make test` also runs. The testbench in tb/ is locked; the directed
benches `make register-port` and `make clear-forward` (section 3) cover
cases that it does not reach. `make prove` proves the statistics counters
and that each child clock gate's enable implies its parent's in every
state, and `make gate-check` runs every testbench run with the clock and data
gates checked at each edge.

## 3 Build

Each stage of the flow is a make target, and each runs the stages before it.

| Target                 | Result                                                    |
|------------------------|-----------------------------------------------------------|
| `make synth`           | `build/flow/1_synth.v`, synthesized with ORFS             |
| `make floorplan`       | `build/flow/2_floorplan.odb` with outline, SRAMs, taps and pins |
| `make pdn`             | `build/flow/3_pdn.odb` with the power grid                |
| `make place`           | scan insertion, spare cells and global placement          |
| `make early`           | constraints, taps, macros and supplies of the placed design |
| `make check-floorplan` | floorplan targets of the placed design                    |
| `make spare-cells`     | table and picture of the spare cells of the placed design (`SPARE_DB` for another) |
| `make ci`              | the test, the register-port and clear-forward benches and their bad copies, the proofs, the gate check, and all the stages above, as CI runs them |
| `make cts`, `route`, `finish`, `eco`, `eco-fix` | clock tree, routing, fill, the first ECO round, the last-violation round and final database |
| `make signoff`         | every stage to GDS, the whole `signoff` run and the own checks of the final database |
| `make prove`           | the proofs of the counters' saturation and read path (SBY, smtbmc with z3) and of each child clock gate's enable implying its parent's (Yosys SAT) |
| `make duty`            | the enable duty of the clock gates on the workload run |
| `make gate-check`      | every testbench run with each clock gate's enabled edges, the SRAM accesses and ungated copies of the data-gated registers checked at each edge |
| `make gate-bad`        | the gate check on copies with one gate closed early, every one caught |
| `make own-checks`      | scan shift, four-state reset, utilization, clocks, Vt mix, clock slew, slice bands |
| `make views`           | hand-off views: GDS, abstract LEF, netlist, SPEF, SDC, Liberty at SS and FF |
| `make report-sram-clocks` | SRAM clock pins against the register mean, and SRAM path slack, at SS and FF |
| `make picture`         | runs/route_small.png and runs/route.png from the final layout |
| `make bench-bad`       | the testbench, the proofs and the gate check on copies of the RTL with one fault each, every one caught |
| `make register-port`   | the directed bench of the register port: flushes against a register-file reset, two writes outstanding, and `axi_bvalid` and `axi_rvalid` at every edge at which `axi_rst_n` is low |
| `make register-port-bad` | the same bench on copies of the RTL with the old flush toggle, with an abandoned flush served and with the response valids left to the synchronized reset, which it must fail |
| `make clear-forward`   | the directed bench of a write 1 to 6 slots behind a clear of its tile, with a CLEAR_VALUE write or a register-file reset at each edge between them (180 cases) |
| `make clear-forward-bad` | the same bench on a copy of the tile pipe in which the write takes the clear's merged samples, which it must fail |
| `make model`           | the Murphi models of the L2 link and the pipe (outside CI) |

A stage runs again only when the content of its inputs changes. OpenROAD
reads a flow script as it runs it, so a script must not be edited while its
stage runs. `THREADS`
(default 8) sets the threads of each tool, and `SIGNOFF_OUT` gives the
`signoff` reports a folder of their own. CI runs `.ci/run` from a clean clone,
which takes about 20 minutes on 8 threads, most of it in placement.
