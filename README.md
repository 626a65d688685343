# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route.png)

The routed layout after the ECO round (run leaf_cut, commit 82b066b,
runs/runs.rst): the SRAM strip along the north edge, and the 32 sample bands
below it with their stage columns from west to east.

The block is **not signed off**. `make signoff` built it from committed files
through the ECO round to GDS (run leaf_cut), and the whole `signoff run` on
that GDS gives SIGNOFF OPEN (run signoff_leaf): 25 checks pass, and slack
(hold only), electrical and clocks stay open, listed in
signoff/pending with their figures. The targets and the measured figures
are listed below, each with the run that gave it (runs/runs.rst) and its
commit.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | +11.0 ps                          | signoff_leaf, 82b066b          |
| Hold at FF                      | WNS >= 0           | -13.9 ps, 21 endpoints            | signoff_leaf, 82b066b          |
| Shift mode at 200 MHz           | setup and hold >= 0 | +664.4 ps setup (output), -13.9 ps hold | signoff_leaf, 82b066b    |
| Register-port clock             | 1818 ps            | +29.1 ps setup at SS, +6.5 ps hold at FF (OpenROAD extraction) | leaf_cut, 82b066b |
| Port registers from mean arrival | 45.5 ps (5%); 30 ps in the specification | 76.2 ps, 13 of 4,666 registers | signoff_leaf, 82b066b |
| Clock-pin slew at TT            | 60 ps              | 134.1 ps, 10 of 16,569 pins       | signoff_leaf, 82b066b          |
| Signal slew                     | 320 ps             | 15 pins over at SS, none at TT or FF | signoff_leaf, 82b066b       |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_leaf, 82b066b          |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_leaf, 82b066b          |
| Cells (plan about 50,000)       | 100,000 locked     | 76,209 synthesized                | signoff_leaf, 82b066b          |
| Utilization, placed with scan   | 54%                | 53.69% routed                     | signoff_leaf (own checks), 82b066b |
| Outline                         | 4:3, west and east long | 167.70 x 223.60 um (37,498 um2) | floorplan_outline, 1b6b52d  |
| Static IR drop per rail         | 3% at most         | 2.13% VDD (14.9 mV), 1.57% VSS    | signoff_leaf, 82b066b          |
| Power, workload activity        | none set           | 54.5 mW                           | signoff_leaf, 82b066b          |
| DRC and LVS                     | clean              | 0 violations, no open or short    | signoff_leaf, 82b066b          |
| SLVT share of cells             | 32% at most        | 9.77%                             | signoff_leaf (own checks), 82b066b |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                   | signoff_leaf, 82b066b          |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                | signoff_leaf, 82b066b          |
| Router violations               | none               | 0                                 | leaf_cut, 82b066b              |
| Slice registers in their bands  | every one          | 15,291 of 15,292: one resized register 0.054 um outside its spine, a listed miss | signoff_leaf (own checks), 82b066b |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the final netlist | signoff_leaf (own checks), 82b066b |

The worst setup and hold paths are in runs/worst_paths.txt.

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model); the two protocol models
(`make model`); constraints for both modes; synthesis, floorplan, power grid,
scan insertion (32 chains), slice placement, placement, clock tree, routing
with no violation, the ECO round, fill, GDS and the hand-off views
(`make views`, written again for the layout of run leaf_cut: all nine
views present). On the final GDS, sign-off's bench, gatesim, coverage,
mutants, equivalence, RTL match, structure, crossings, placement, macros,
grid, routing, drc, lvs, parasitics, corners, power, ir, sdc, constrained,
exceptions and goals checks pass, and so do six of the seven project's
own checks (`make own-checks`: scan shift, four-state reset, utilization,
clock figures, Vt mix and clock-path slew); the slice-band check fails on
one register (below).

What is open, with the reason:

- Hold misses by 13.9 ps at FF on 21 endpoints, and 15 pins are over the
  slew limit at SS. The ECO round repaired on the old wires' parasitics and
  then routed every net again, which moved the wires it had judged on
  (runs/leaf_cut.rst). Setup is met (+11.0 ps).
- A second ECO round (`make eco2`, flow/eco2.tcl) edits the clock tree at
  the faults that the sign-off traced (specification, section 10), repairs
  again and routes every net again. Its one run (eco_second, commit
  2fa1a17) is a trial and not part of `make signoff`: on a partial sign-off
  (slack, electrical, clocks) it took the clock-pin slew misses from 10 to
  1 pin (72.5 ps) and the signal slew misses from 15 to 6, and the slice
  check passes, but hold went to -35.0 ps on 87 endpoints, setup to -2.5
  ps, and 245 port registers (the `out_tile_clk` tree, worst 83.0 ps)
  over the limit; its repair judged the edited clock nets without
  parasitics. The clock edits are to move into the clock-tree stage.
  A route of only the changed nets diverged (2.98 million violations) and
  was stopped (runs/eco_second.rst).
- Thirteen port registers clock up to 76.2 ps after the mean arrival at SS
  (worst pipe.in_tile_q[16], on the gated in_tile_clk tree), over the 45.5 ps
  limit and the specification's 30 ps, and 10 clock pins exceed 60 ps of
  slew at TT (worst 134.1 ps). The leaf cut of the clock-tree stage took
  the clock-pin slew misses from 147 pins (275.1 ps) to 10, but it adds a
  buffer level to the leaves it cuts, which makes those registers later
  than the tree builder balanced them (runs/leaf_cut.rst).
- The slice check of the final layout fails on one register: the ECO round
  upsized pipe.evl_column[274] and legalization moved it one site (0.054 um)
  west of the EVL spine. The round lets resized slice registers move but
  does not yet hold them inside their band.
- The clock tree is OpenROAD's H-tree below a trunk from the north-edge port
  to the middle of the core, not the plan's trunk down the spine with a
  branch for each band (specification, section 10).
- The SDCs set no clock-path slew limit (set_max_transition -clock_path), so
  the project's clock-slew check reports not applicable in every mode and
  corner; sign-off's own clock-pin slew limit still applies.
- SRAM timing rests on typical-only views with a 10% derate, and SRAM power
  on the stated 3 mW and 2 mW, so every figure that depends on them is an
  estimate.
- The cell count is well above the plan's 50,000, because the sample path
  holds 16,569 flops, each ASAP7 flop has only a QN output with an inverter
  behind it, and hold repair adds about 2,900 buffers (run leaf_cut).

## RTL freeze

The RTL is frozen at commit a1fe105, the last change to `rtl/` before the
first whole sign-off. A later RTL change needs a reason from a report, a
review or a failing test. One such change has been made since, at commit
8be6bcb: the forward selects of the merge stage are held in four copies,
one for each group of eight samples. Its reason is the worst setup path of
the routed layout of run eco_reroute (-58.5 ps at SS), on which one select
register reached all 768 lanes through a three-level buffer tree
(runs/eco_reroute.rst). `make test` passes on it (lock, design, bench,
coverage and mutants), with coverage at 99.6% of lines and 99.5% of
branches, and the coverage check runs in CI with the rest of `make test`.

The outline that 54% utilization gives for the routed design is derived as
follows (run signoff_leaf). The standard cells and taps take 13,192 um2
and the SRAM macros 6,320 um2, 19,512 um2 in all, which needs 36,133 um2 of
core at 54%. At 4:3, with the core 2.244 um narrower and 2.200 um shorter
than the die as built, that core is 164.62 x 219.49 um and the die 166.86 x
221.69 um, or **36,993 um2**. The outline as built is 167.70 x 223.60 um
(37,498 um2), 1.4% larger. A goal at 36,993 um2 would need the outline
redrawn and the design placed and routed again.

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

## 2 Test

The testbench and the design description are checked with

    signoff run signoff/menkar_zc.toml --only lock,design,bench,coverage,mutants

which `make test` also runs.

## 3 Build

Each stage of the flow is a make target, and each runs the stages before it.

| Target                 | Result                                                    |
|------------------------|-----------------------------------------------------------|
| `make synth`           | `build/flow/1_synth.v`, synthesized with ORFS             |
| `make floorplan`       | `build/flow/2_floorplan.odb` with outline, SRAMs, taps and pins |
| `make pdn`             | `build/flow/3_pdn.odb` with the power grid                |
| `make place`           | scan insertion and global placement                       |
| `make early`           | constraints, taps, macros and supplies of the placed design |
| `make check-floorplan` | floorplan targets of the placed design                    |
| `make ci`              | the test and all the stages above, as CI runs them        |
| `make cts`, `route`, `finish`, `eco` | clock tree, routing, fill and final database, ECO round |
| `make signoff`         | every stage to GDS, the whole `signoff` run and `make own-checks` |
| `make own-checks`      | scan shift, four-state reset, utilization, clocks, Vt mix, clock slew, slice bands |
| `make views`           | hand-off views: GDS, abstract LEF, netlist, SPEF, SDC, Liberty at SS and FF |
| `make model`           | the Murphi models of the L2 link and the pipe (outside CI) |

A stage runs again only when the content of its inputs changes. `THREADS`
(default 8) sets the threads of each tool, and `SIGNOFF_OUT` gives the
`signoff` reports a folder of their own. CI runs `.ci/run` from a clean clone,
which takes about 35 minutes on 8 threads, most of it in placement.
