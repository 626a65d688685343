.. ===========================================================================
.. runs.rst : table of the flow and bench runs
.. ===========================================================================

==========================
Menkar-ZC runs
==========================

Each run that decided something has a record of its own under the run's name,
and each figure below comes from that record. Setup slack (WNS, TNS) is at SS
and hold slack at FF, in ps. Area is that of the standard cells and taps, in
um2, without the SRAMs. A dash marks a figure that the stage does not give.
New runs are added at the bottom, one row each.

================================  =======  ===============  ======  =======  ======  ========  ======  ======  ============================
Run                               Commit   Stage reached    WNS     TNS      Hold    Overflow  DRC     Area    Other results
================================  =======  ===============  ======  =======  ======  ========  ======  ======  ============================
synth_first, speed script         aba21d6  synthesis        +214.6  0        \-      \-        \-      10,253  73,531 cells, ideal clocks
synth_first                       aba21d6  synthesis        +277.0  0        \-      \-        \-      10,242  76,378 cells, ideal clocks
floorplan_outline, first outline  31b07cc  placement        +35.7   0        \-      \-        \-      11,803  57% utilization, earlier
                                                                                                               netlist
floorplan_outline                 1b6b52d  floorplan        \-      \-       \-      \-        \-      10,394  45.6% utilization
pdn_pitch, M5 at 10.8 um          31b07cc  power grid       \-      \-       \-      \-        \-      \-      IR drop 3.2%
pdn_pitch                         1b6b52d  power grid       \-      \-       \-      \-        \-      \-      IR drop 1.53% VDD, 1.51% VSS
place_first, shared tie cell      d1ec274  placement        +3.4    0        \-      \-        \-      \-      slew on 25 scan hops
place_first                       75a3c64  placement        +50.3   0        \-      \-        \-      11,990  50.0% utilization
bench_first                       687622b  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 runs, 29 of 30 and
                                                                                                               17 of 20 mutants
bench_first, scan-mode reset      9bcd040  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 runs, 29 of 30 and
                                                                                                               18 of 20 mutants
cts_first, first tree             9491def  clock tree       -67.4   \-       -304.4  \-        \-      \-      before repair, stopped
cts_first                         07fff2b  clock tree and   +11.5   0        -4.8    \-        \-      13,191  53% utilization
                                           repair
place_first, CI from a clone      4f2ab1d  placement        +50.3   0        \-      \-        \-      \-      CI passed in 35 min
route_ingress_congestion          a06278e  global route     -162.7  -12,057  -150.6  33,509    \-      13,191  overflow all in the ingress
                                                                                                               column
route_first                       0bd59fc  detailed route,  \-      \-       \-      33,509    48,531  13,191  stopped at 60% of the first
                                           stopped                                                             pass
route_first, final views          0bd59fc  final database   -162.7  -12,057  -150.6  33,509    \-      13,036  no signal wires; placement,
                                                                                                               macros and grid pass
cts_hold_buffers                  801c91f  clock tree and   +7.7    0        +3.1    \-        \-      13,256  13,155 hold buffers, 8,636
                                           repair                                                              in the ingress column
ingress_column                    db0ddcd  global route     -121.2  -1,300   -81.8   15        \-      13,162  placed +59.7, no overflow in
                                                                                                               the ingress column
signoff_first                     0bd59fc  whole sign-off   \-      \-       \-      \-        \-      13,036  FAIL: 11 checks pass, the
                                                                                                               rest wait for routed nets
clock_layers, global route        6c3fe20  global route     -59.2   -62      -35.6   0         \-      \-      tree on M6 and M7, 10,458
                                                                                                               hold buffers at the tree
clock_layers                      0a38ea8  detailed route   -79.4   -494     -73.9   0         0       12,953  53.0% utilization, 91,398
                                                                                                               cells
clock_layers, ECO round           0a38ea8  ECO, stopped     \-      \-       \-      \-        3.07 M  \-      incremental detailed route
                                                                                                               diverged
signoff_route                     0a38ea8  whole sign-off   -79.4   -494     -73.9   \-        0       12,953  FAIL on slack, electrical
                                                                                                               and clocks only
eco_reroute                       ab11007  ECO and GDS      -58.5   -326     -36.3   \-        0       12,977  every net routed again after
                                                                                                               repair
signoff_final                     ab11007  whole sign-off   -58.5   -326     -36.3   \-        0       12,977  OPEN on slack, electrical
                                                                                                               and clocks only
leaf_cut, clock tree              3891e1b  clock tree and   +5.7    0        -59.9   \-        \-      13,150  45 leaves cut, 139 buffers,
                                           repair                                                              350 hold buffers
leaf_cut, global route            3891e1b  global route     -85.2   -4,185   -63.0   144       \-      \-      +10.2 and -4.3 after repair,
                                                                                                               2,227 hold buffers
leaf_cut                          3891e1b  detailed route   -1.3    -1.3     -19.4   \-        0       13,316  61 slew pins, before the ECO
                                                                                                               round
leaf_cut, ECO round               82b066b  ECO and GDS      +8.4    0        -13.9   \-        0       13,347  15 slew pins, 423 cells
                                                                                                               changed
signoff_leaf                      82b066b  whole sign-off   +11.0   0        -13.9   \-        0       13,192  OPEN on slack (hold),
                                                                                                               electrical and clocks
eco_second, slice cells held      b084a33  ECO, stopped     \-      \-       \-      \-        \-      \-      repair_design stopped on a
                                                                                                               dont_touch load (RSZ-3006)
eco_second, changed nets only     2fa1a17  ECO, stopped     \-      \-       \-      \-        2.98 M  \-      kept wires crossed new hold
                                                                                                               buffers; stopped at 90%
eco_second                        2fa1a17  ECO and GDS      +2.0    0        -35.0   \-        0       13,496  1,991 hold buffers, 7 slew
                                                                                                               pins, not in make signoff
eco_second, partial sign-off      2fa1a17  slack,           -2.5    -2.5     -35.0   \-        \-      \-      87 hold endpoints, 6 slew
                                           electrical                                                          pins; own 6 pass, 1 N/A
cts_leaf_moves                    cfd07c4  clock tree and   +4.6    \-       -50.9   \-        \-      \-      trial, not committed: single-
                                           repair                                                              group drivers moved
cts_leaf_merge                    fa3c000  clock tree and   +8.2    0        -32.6   \-        \-      13,154  45 leaves cut, 141 buffers,
                                           repair                                                              5 cuts merged
cts_leaf_hop                      fa3c000  clock tree and   +7.2    \-       -32.7   \-        \-      \-      trial, not committed: 71 cut
                                           repair                                                              buffers one level higher
leaf_merge, global route          fa3c000  global route     -66.5   -1,474   -64.8   136       \-      \-      +12.0 and -4.2 after repair,
                                                                                                               2,375 hold buffers
leaf_merge                        fa3c000  detailed route   -13.0   \-       -9.6    \-        0       13,329  77 slew pins, before the ECO
                                                                                                               round
leaf_merge, ECO round             fa3c000  ECO and GDS      +6.2    \-       -13.5   \-        0       13,518  2 slew pins after 10 Vt
                                                                                                               swaps
signoff_merge                     fa3c000  whole sign-off   -10.6   \-       -13.5   \-        8,925   13,363  FAIL on routing and drc: the
                                                                                                               ECO dropped the router patches
drc_stock_gcd                     fa3c000  drc deck         \-      \-       \-      \-        \-      \-      stock gcd block: none of the
                                                                                                               five rules
eco_swaps                         f6232ce  ECO and GDS      +6.2    \-       -13.5   \-        0       13,518  Vt swaps applied before the
                                                                                                               extraction; own 6 pass, 1 N/A
signoff_swaps                     f6232ce  whole sign-off   -10.6   \-       -13.5   \-        0       13,363  FAIL on a stale drc pending
                                                                                                               row only; 24 checks pass
signoff_drc                       f6232ce  drc alone        \-      \-       \-      \-        \-      \-      pass, no marker beyond the
                                                                                                               stock rules
eco_fix, first ECO round          c3a3fff  ECO              +7.8    \-       -5.1    \-        0       \-      SDC read after extraction;
                                                                                                               1,983 hold buffers, 12 Vt swaps
eco_fix                           c3a3fff  ECO rounds and   +7.9    \-       +4.7    \-        0       13,327  last-violation round: 27
                                           GDS                                                                 cells, 52 nets routed again
signoff_fix                       c3a3fff  whole sign-off   +7.9    0        +4.7    \-        0       13,327  SIGNOFF PASS, 28 checks;
                                                                                                               own 6 pass, 1 N/A
budgets_trial, global route       cdf9413  global route     -66.5   -1,450   -51.0   \-        \-      \-      trial, not committed: SDC read
                                                                                                               after estimates; +12.7 and
                                                                                                               -4.2 after repair, 1,025 hold
                                                                                                               buffers
budgets_trial                     cdf9413  first ECO round  +1.9    \-       -17.6   \-        0       \-      stopped before the last-
                                                                                                               violation round; port offset
                                                                                                               57.7 ps
trunk_trials                      \-       clock tree       +3.7    0        +9.4    \-        \-      \-      trials, not committed: strip
                                                                                                               on the tree builder; 5,342
                                                                                                               hold buffers
trunk, clock tree                 09957c6  clock tree and   +2.9    0        +9.2    \-        \-      12,906  trunk down the spine, 1,298
                                           repair                                                              gate clones, 5,240 hold
                                                                                                               buffers
trunk, global route               09957c6  global route     -59.9   -1,392   -24.1   9         \-      \-      +20.1 and +1.4 after repair,
                                                                                                               346 hold buffers; acf97d3
                                                                                                               stopped with GRT-0232
trunk, first ECO round            09957c6  ECO              +27.0   \-       -0.3    \-        0       \-      61 slew pins after Vt swaps;
                                                                                                               346 hold buffers
trunk                             9e6c02b  ECO rounds and   +28.9   \-       +5.1    \-        0       12,815  151 gate test enables moved;
                                           GDS                                                                 port offset 33.3 ps
signoff_trunk                     9e6c02b  whole sign-off   +28.9   0        +4.9    \-        0       12,815  SIGNOFF PASS, 27 checks, lock
                                                                                                               not applicable; own checks 6
                                                                                                               pass, 1 N/A
port_offset                       9ae8ba6  ECO rounds and   +29.0   \-       +5.1    \-        0       12,815  port registers stepped over
                                           GDS                                                                 28 ps: 1 clock cell
signoff_port_offset               9ae8ba6  whole sign-off   +29.0   0        +4.9    \-        0       12,815  SIGNOFF PASS, 28 checks; port
                                                                                                               registers 27.7 ps func, 42.0
                                                                                                               ps shift at SS
port_modes                        3e4df0f  ECO rounds and   +31.1   \-       +5.1    \-        0       12,815  shift mode's port registers
                                           GDS                                                                 too: 6 clock cells stepped
signoff_port_modes                3e4df0f  whole sign-off   +31.0   0        +5.2    \-        0       12,815  SIGNOFF PASS, 28 checks; port
                                                                                                               registers 27.7 ps in both
                                                                                                               modes; own 6 pass, 1 N/A
bench_resets                      f0615d0  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 runs with the reset
                                                                                                               and register-port cases; 30
                                                                                                               of 30 and 18 of 20 mutants
bench_bad                         b36c482  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 patches caught; the
                                                                                                               register-port bench loses a
                                                                                                               flush (design fault)
outline_54_first, clock tree      18d594a  clock tree       +11.3   0        +9.2    \-        \-      \-      45 port registers moved, worst
                                                                                                               22.8 ps (estimate); 5,176 hold
                                                                                                               buffers
outline_54_first, global route    18d594a  global route     -13.8   -244     -4.9    7         \-      \-      SDC after the estimates; 112
                                                                                                               hold buffers, then +22.1 and
                                                                                                               +5.1
outline_54_first                  18d594a  ECO rounds       +33.9   \-       +6.3    \-        0       \-      stopped: 1 scan input at
                                                                                                               335.6 ps slew; script edited
                                                                                                               while running
outline_54                        6fdfe19  ECO rounds and   +33.9   \-       +6.3    \-        0       12,942  die 165.60 x 220.80 um; 0
                                           GDS                                                                 test enables moved, 5 clock
                                                                                                               cells stepped, 1 slew buffer
signoff_outline_54                6fdfe19  whole sign-off   +33.9   0        +6.3    \-        0       12,942  SIGNOFF PASS, 28 checks, die
                                                                                                               area among the goals; 54.30%;
                                                                                                               own 6 pass, 1 N/A
test_pulse                        4f5328f  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 runs with the flush
                                                                                                               pulse; 30 of 30 and 18 of 20
                                                                                                               mutants
bench_bad_pulse                   4f5328f  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 patches caught; the
                                                                                                               register-port bench passes,
                                                                                                               and fails on the old toggle
flush_pulse                       4f5328f  ECO rounds and   +19.2   \-       +4.2    0         0       12,948  every stage rebuilt; 53 port
                                           GDS                                                                 registers moved, 6 clock
                                                                                                               cells stepped
signoff_flush_pulse               4f5328f  whole sign-off   +19.2   0        +4.2    \-        0       12,948  SIGNOFF PASS, 28 checks;
                                                                                                               54.32%; own 6 pass, 1 N/A
release_1_0_first                 4f5328f  detailed route,  \-      \-       \-      0         \-      \-      clean clone; killed out of
                                           stopped                                                             memory beside a sign-off
release_1_0                       4f5328f  ECO rounds and   +19.2   \-       +4.2    0         0       12,948  clean clone; same stage
                                           GDS                                                                 figures as flush_pulse
signoff_release_1_0               c77378c  whole sign-off   +19.2   0        +4.2    \-        0       12,948  SIGNOFF PASS, 27 checks,
                                                                                                               lock not applicable in the
                                                                                                               clone; signoff.csv unchanged
release_1_0_bars                  c77378c  release sign-    +19.2   0        +4.2    \-        0       12,948  --release: SIGNOFF PASS, 28
                                           off                                                                 checks, record compared
eco1_first                        196f145  ECO 1 stage      +17.6   \-       -8.4    \-        0       \-      874 cells added, 1,246 nets
                                           and GDS                                                             rerouted; finish-script
                                                                                                               timing, scan hold fails
eco1_place_chain3                 c564a1d  ECO 1            \-      \-       \-      \-        \-      \-      three new flops a chain: 60
                                           placement                                                           of 74 off their own leaf
eco1_gr_leaf                      c564a1d  ECO 1 global     \-      \-       \-      0         \-      \-      12 pins over the slew limit,
                                           route                                                               a scan link of 140 um
eco1_gr_detour                    e279c9c  ECO 1 global     \-      \-       +6.3    0         \-      \-      no slew or capacitance over;
                                           route                                                               hold of the new scan paths
eco1_test                         c564a1d  ECO testbench    \-      \-       \-      \-        \-      \-      12 of 12 runs; 30 of 30 and
                                                                                                               19 of 20 mutants
eco1_prove, eco1_bench_bad        c564a1d  ECO proofs and   \-      \-       \-      \-        \-      \-      both proofs pass; 8 of 8
                                           copies                                                              patches caught
eco1                              e279c9c  ECO 1 stage      +19.4   0        +1.4    0         0       13,056  clone of release_1_0; 901
                                           and GDS                                                             cells added, 1,152 nets
                                                                                                               rerouted
signoff_release_1_1_base          e279c9c  whole sign-off   +19.2   0        +4.2    \-        0       12,948  1.0 configuration in the
                                                                                                               clone: SIGNOFF PASS, 27
                                                                                                               checks, lock not applicable
signoff_eco1_first                e279c9c  whole sign-off   +19.4   0        +1.4    \-        0       13,056  SIGNOFF FAIL: clock-pin slew
                                                                                                               60.5 ps at TT on 4 pins
release_1_1_bars_base             e279c9c  release sign-    +19.2   0        +4.2    \-        0       12,948  1.0 --release: SIGNOFF PASS,
                                           off                                                                 28 checks, record compared
eco1_fix                          a3e262a  ECO 1 last       +19.4   \-       +4.5    \-        0       13,056  6 leaf drivers one Vt faster;
                                           violations                                                          worst clock pin 80.0 to 70.9
                                                                                                               ps at SS
signoff_eco1                      a3e262a  whole sign-off   +19.2   0        +4.6    \-        0       13,056  SIGNOFF PASS, 28 checks, lock
                                                                                                               not applicable; clock pins
                                                                                                               58.8 ps at TT; own 6 pass, 1
                                                                                                               N/A
release_1_1_bars_eco1             a3e262a  release sign-    +19.2   0        +4.6    \-        0       13,056  --release: SIGNOFF PASS, 29
                                           off                                                                 checks, record compared
spare_cells                       fc4dcf5  placement        +99.8   0        \-      \-        \-      12,143  1,034 spare cells, 52.05%
                                                                                                               utilization
spare_cells, clock tree           fc4dcf5  clock tree and   +7.0    0        +8.3    \-        \-      13,048  port registers up to 47.5 ps
                                           repair                                                              from the mean
workload_duty                     417f59f  RTL testbench    \-      \-       \-      \-        \-      \-      enable duties of the gates on
                                                                                                               the workload run
gate_check                        417f59f  RTL testbench    \-      \-       \-      \-        \-      \-      12 of 12 runs, every gate
                                                                                                               check passes
bench_bad_2_0                     6b15bd9  RTL testbench    \-      \-       \-      \-        \-      \-      28 of 28 patched copies
                                                                                                               caught, 7 of them gates
cts_class_first                   169bac4  clock tree and   +8.1    0        +9.2    \-        \-      \-      port registers up to 51.6 ps
                                           repair                                                              from the mean, 465 over 18
cts_class                         d634997  clock tree and   -0.2    \-       +9.2    \-        \-      \-      port registers up to 28.4
                                           repair                                                              ps, 5,515 hold buffers
grt_respin                        d634997  global route     +21.3   \-       +4.6    20        \-      \-      power estimate 41.91 mW,
                                                                                                               23.91 mW outside the macros
respin_first                      b0b9391  ECO rounds and   +6.3    \-       +5.0    \-        0       13,139  7 clock cells stepped, 6,164
                                           GDS                                                                 hold buffers
signoff_respin_first              6b15bd9  whole sign-off   +6.3    0        +4.6    \-        0       13,139  SIGNOFF FAIL (equiv, rtl,
                                                                                                               gatesim); 42.51 mW, 24.49 mW
                                                                                                               outside the macros
check_cts2                        d8d6ebb  clock tree       \-      \-       \-      \-        \-      \-      equiv, rtl and gatesim pass
respin                            d8d6ebb  ECO rounds       +31.1   \-       -3.6    \-        0       \-      1 clock cell stepped; ECO
                                                                                                               round's figures
check_eco2                        d8d6ebb  first ECO round  \-      \-       \-      \-        \-      \-      equiv, rtl and gatesim pass
                                                                                                               on 8_eco.odb
power_respin                      d8d6ebb  final database   \-      \-       \-      \-        \-      \-      42.40 mW, 24.38 mW outside
                                                                                                               the macros
signoff_respin                    ab2220b  whole sign-off   +31.1   0        +2.3    \-        0       13,117  SIGNOFF PASS (28); own checks
                                                                                                               fail: 55.23%, 32 clock pins
                                                                                                               over 60 ps at SS
cts_midpoint                      25f3464  clock tree and   +8.6    \-       +8.9    \-        \-      \-      no branch pin over 60 ps on
                                           repair                                                              the estimate, 4,430 HB1xp67
release_2_0                       25f3464  ECO rounds and   +42.7   \-       +5.3    \-        0       12,980  clean clone; 1 clock cell
                                           GDS                                                                 stepped, 4,939 hold cells
signoff_release_2_0               25f3464  whole sign-off   +42.7   0        +5.3    \-        0       12,980  SIGNOFF PASS (27); 42.01 mW,
                                                                                                               24.00 mW outside the macros;
                                                                                                               clock-path slew own check
                                                                                                               fails (3 pins, 67.9 ps)
release_2_0_bars                  85778a3  release bars     +42.7   0        +5.3    \-        0       12,980  SIGNOFF PASS (28), record 17
                                                                                                               of 17; views 9 of 9
implication_proof                 df0e0d0  RTL proof        \-      \-       \-      \-        \-      \-      29 child gates' enables
                                                                                                               imply their parents' in
                                                                                                               every state; front, back and
                                                                                                               slot copies fail
cts_strip                         162f83f  clock tree       \-      \-       \-      \-        \-      \-      5 trials on the 2.0
                                                                                                               placement; t5 kept: 3 strip
                                                                                                               leaf cells moved, 4,405 hold
                                                                                                               cells, port registers at
                                                                                                               23.8 ps
bench_bad_implication             df0e0d0  RTL testbench    \-      \-       \-      \-        \-      \-      27 of 27 patched copies
                                                                                                               caught, 3 of them by the
                                                                                                               implication proof too (the
                                                                                                               folder holds 27 patches
                                                                                                               since 6b15bd9; the row of
                                                                                                               bench_bad_2_0 counts 28)
eco_tree_trial                    162f83f  ECO, stopped     \-      \-       \-      \-        \-      \-      last-violation round on
                                                                                                               release 2.0's routes: 3
                                                                                                               clock-tree drivers sized up;
                                                                                                               stopped in detailed route
                                                                                                               for memory
slew_fix, first attempt           162f83f  ECO, stopped     +32.0   \-       -0.7    \-        \-      \-      last-violation round
                                                                                                               stopped: DPL-0033 on a slice
                                                                                                               register that repair_design
                                                                                                               sized up
slew_fix                          16b48f1  GDS              +32.1   0        +5.3    15        0       12,980  from the clock tree on the
                                                                                                               2.0 placement; clock-path
                                                                                                               slew 54.9 ps at SS; 1 clock
                                                                                                               cell stepped
signoff_slew_fix                  16b48f1  sign-off         +32.1   0        +5.3    \-        0       12,980  SIGNOFF PASS (28), 42.03 mW,
                                                                                                               24.01 mW outside the macros,
                                                                                                               54.84% utilization; own
                                                                                                               checks 7 of 7
bench_mend                        7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      locked bench 16 of 16 items
                                                                                                               (12 runs), interval 2.000,
                                                                                                               latency 13; lock and design
                                                                                                               pass
clear_forward                     7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      make clear-forward: 180
                                                                                                               cases, 440 tiles bound to
                                                                                                               the new clear value, 0
                                                                                                               failures
clear_forward, tile pipe of       7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      24 failures, at d = 2 to 4,
9674fe2                                                                                                        writes and resets alike
register_port_mend                7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      make register-port: REGISTER
                                                                                                               PORT PASS (4 leads, 6
                                                                                                               alignments, 2 reset cases);
                                                                                                               on the register file of
                                                                                                               9674fe2 13 failures
clear_forward_bad                 7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      1 of 1 patched copy caught
register_port_bad_mend            7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      3 of 3 patched copies caught
release_2_1_first                 fa8912d  global route,    \-      \-       \-      \-        \-      \-      clean clone; at the clock-
                                           stopped                                                             tree stage -20.9 ps at
                                                                                                               pc_clear_q (older-clear
                                                                                                               select from LK) and -320.1
                                                                                                               ps from axi_rst_n to
                                                                                                               axi_wready (raw port merged
                                                                                                               with the scan reset mux);
                                                                                                               stopped
bench_bad_2_1                     7a3b2e7  RTL testbench    \-      \-       \-      \-        \-      \-      27 of 27 patched copies
                                                                                                               caught, with two patches
                                                                                                               rebased on the new register
                                                                                                               file; gate check passes
release_2_1                       7a3b2e7  ECO rounds and   +5.5    \-       +4.9    4         0       12,989  clean clone; 0 clock cells
                                           GDS                                                                 stepped; 4,818 hold cells;
                                                                                                               own checks 7 of 7, clock-
                                                                                                               path slew 54.3 ps at SS
signoff_release_2_1               7a3b2e7  whole sign-off   +5.5    0        +4.9    \-        0       12,989  SIGNOFF PASS (27); 41.80 mW,
                                                                                                               23.79 mW outside the macros,
                                                                                                               54.87% utilization
release_2_1_bars                  619467b  release bars     +5.5    0        +4.9    \-        0       12,989  SIGNOFF PASS (28), the
                                                                                                               record among them; make
                                                                                                               views: 9 of 9 views
ci_2_1, CI from a clone           ae387ad  placement        \-      \-       \-      \-        \-      \-      env -i with an empty HOME:
                                                                                                               every step passed in 23 min
                                                                                                               (the clear-forward and
                                                                                                               register-port benches and
                                                                                                               their bad copies among them)
ci_2_1_docs, CI from a clone      68e295c  placement        \-      \-       \-      \-        \-      \-      env -i with an empty HOME:
                                                                                                               every step passed in 20 min;
                                                                                                               documents only, no stage
                                                                                                               input changed
================================  =======  ===============  ======  =======  ======  ========  ======  ======  ============================

Run sram_clocks (commit 4ee1127) reports the SRAM clock pins and the SRAM
paths of the final database of run port_modes, and builds no stage, so the
columns above do not apply to it and it has no row. It places the five SRAM
clock pins 31.1 to 59.6 ps after the register mean at SS and 9.9 to 23.4 ps
at FF, with at least +44.7 ps of setup at SS and +5.2 ps of hold at FF on
the SRAM paths (estimates, from the typical-only SRAM views).
