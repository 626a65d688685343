# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route.png)

The routed layout after the ECO round (run eco_reroute, commit ab11007,
runs/runs.rst): the SRAM strip along the north edge, and the 32 sample bands
below it with their stage columns from west to east.

The block is **not signed off**. `make signoff` built it from committed files
through the ECO round to GDS, and the whole `signoff run` on that GDS gives SIGNOFF OPEN: 25
checks pass, and slack, electrical and clocks stay open, listed in
signoff/pending with their figures. The targets and the measured figures
are listed below, each with the run that gave it (runs/runs.rst) and its
commit.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | -58.5 ps, 22 endpoints            | signoff_final, ab11007         |
| Hold at FF                      | WNS >= 0           | -36.3 ps, 29 endpoints            | signoff_final, ab11007         |
| Shift mode at 200 MHz           | setup and hold >= 0 | +714.4 ps setup, -36.3 ps hold   | signoff_final, ab11007         |
| Register-port clock             | 1818 ps            | +147.2 ps setup at SS, +8.8 ps hold at FF, before the ECO round | clock_layers, 0a38ea8 |
| Port registers from mean arrival | 45.5 ps (5%)      | 64.7 ps, 17 of 4,661 registers    | signoff_final, ab11007         |
| Clock-pin slew at TT            | 60 ps              | 275.1 ps, 147 of 16,557 pins      | signoff_final, ab11007         |
| Signal slew                     | 320 ps             | 63 pins over at SS                | signoff_final, ab11007         |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_final, ab11007         |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_final, ab11007         |
| Cells (plan about 50,000)       | 100,000 locked     | 76,209 synthesized, 91,720 routed | signoff_final, ab11007         |
| Utilization, placed with scan   | 54%                | 53.1% routed                      | signoff_final, ab11007         |
| Outline                         | 4:3, west and east long | 167.70 x 223.60 um (37,498 um2) | floorplan_outline, 1b6b52d  |
| Static IR drop per rail         | 3% at most         | 1.92% (13.5 mV)                   | signoff_final, ab11007         |
| Power, workload activity        | none set           | 54.2 mW                           | signoff_final, ab11007         |
| DRC and LVS                     | clean              | 0 violations, no open or short    | signoff_final, ab11007         |
| SLVT share of cells             | 32% at most        | 9.65%                             | signoff_final (own checks), ab11007 |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                   | signoff_final, ab11007         |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                | signoff_final, ab11007         |
| Router violations               | none               | 0                                 | eco_reroute, ab11007           |
| Slice registers in their bands  | every one          | 15,292 of 15,292                  | signoff_final (own checks), ab11007 |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the final netlist | signoff_final (own checks), ab11007 |

The worst setup and hold paths are in runs/worst_paths.txt.

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model); the two protocol models
(`make model`); constraints for both modes; synthesis, floorplan, power grid,
scan insertion (32 chains), slice placement, placement, clock tree, routing
with no violation, the ECO round, fill, GDS and the hand-off views
(`make views`). On the final GDS, sign-off's bench, gatesim, coverage,
mutants, equivalence, RTL match, structure, crossings, placement, macros,
grid, routing, drc, lvs, parasitics, corners, power, ir, sdc, constrained,
exceptions and goals checks pass, and so do the project's
own checks (`make own-checks`: scan shift, four-state reset, utilization,
clock figures, Vt mix, clock-path slew and slice bands).

What is open, with the reason:

- Timing misses by 58.5 ps of setup at SS on the forward select of the merge
  stage and by 36.3 ps of hold at FF on 29 endpoints, and 63 pins are over
  the slew limit at SS. The ECO round repaired on the old wires' parasitics
  and then routed every net again, which moved the wires it had judged on
  (runs/eco_reroute.rst). A second repair round on the re-routed layout has
  not been run.
- Seventeen port registers on the ungated register tree (ingress.in_ready
  among them) clock up to 64.7 ps after the mean arrival at SS, and 147
  clock pins exceed 60 ps of slew at TT. The tree builder delayed that tree
  with six buffers to meet the gated branches, and it clusters its leaves
  by load, so one leaf spans 112 um. Both need a change of the clock-tree
  stage (a bound on the cluster diameter) and a new route.
- The clock tree is OpenROAD's H-tree below a trunk from the north-edge port
  to the middle of the core, not the plan's trunk down the spine with a
  branch for each band (specification, section 10).
- The SDCs set no clock-path slew limit (set_max_transition -clock_path), so
  the project's clock-slew check reports not applicable in every mode and
  corner; sign-off's own clock-pin slew limit still applies.
- SRAM timing rests on typical-only views with a 10% derate, and SRAM power
  on the stated 3 mW and 2 mW, so every figure that depends on them is an
  estimate.
- The cell count is about 1.8 times the plan's 50,000, because the sample
  path holds 16,557 flops, each ASAP7 flop has only a QN output with an
  inverter behind it, and hold repair adds about 11,000 buffers.

## RTL freeze

The RTL is frozen at commit a1fe105, the last change to `rtl/`. A later RTL
change needs a reason from a report, a review or a failing test. The hold,
slew and clock misses of the routed reports lie in the back end. The setup
miss lies on the forward select of the merge stage, one register whose
inverted output reaches 64 lanes through a three-level buffer tree
(runs/eco_reroute.rst). It is the one candidate for a change after the
freeze: a copy of that register in each group of bands, with the report as
its reason, if a repair round on the re-routed layout does not close it. Coverage of that RTL is 99.6% of lines and 99.5% of branches, and the
coverage check runs in CI with the rest of `make test`.

The outline that 54% utilization gives for the routed design is derived as
follows (run signoff_final). The standard cells and taps take 12,977 um2
and the SRAM macros 6,320 um2, 19,297 um2 in all, which needs 35,735 um2 of
core at 54%. At 4:3, with the core 2.244 um narrower and 2.200 um shorter
than the die as built, that core is 163.41 x 218.68 um and the die 165.66 x
220.88 um, or **36,590 um2**. The outline as built is 167.70 x 223.60 um
(37,498 um2, 53.1%), 2.5% larger. A goal at 36,590 um2 would need the
outline redrawn and the design placed and routed again.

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
