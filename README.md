# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route.png)

The routed layout of run clock_layers (commit 0a38ea8, runs/runs.rst): the
SRAM strip along the north edge, and the 32 sample bands below it with their
stage columns from west to east.

The block is **not signed off**. It is routed with no router violation, and
the whole `signoff run` on its GDS gives SIGNOFF FAIL on three checks
(slack, electrical and clocks), listed in signoff/pending with their
figures. Every other check passes or does not apply. The targets and the
measured figures are listed below, each with the run that gave it
(runs/runs.rst) and its commit.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | -79.4 ps routed, 18 endpoints     | signoff_route, 0a38ea8         |
| Hold at FF                      | WNS >= 0           | -73.9 ps routed, 134 endpoints    | signoff_route, 0a38ea8         |
| Shift mode at 200 MHz           | setup and hold >= 0 | +718.8 ps setup, -73.9 ps hold    | signoff_route, 0a38ea8         |
| Register-port clock             | 1818 ps            | +147.2 ps setup at SS, +8.8 ps hold at FF | clock_layers, 0a38ea8 |
| Port registers from mean arrival | 45.5 ps (5%)      | 90.6 ps, 8 of 4,661 registers     | signoff_route, 0a38ea8         |
| Clock-pin slew at TT            | 60 ps              | 375.4 ps, 137 of 16,557 pins      | signoff_route, 0a38ea8         |
| Signal slew                     | 320 ps             | 182 pins over at SS               | signoff_route, 0a38ea8         |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_route, 0a38ea8         |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_route, 0a38ea8         |
| Cells (plan about 50,000)       | 100,000 locked     | 76,209 synthesized, 91,398 placed and routed | signoff_route, 0a38ea8 |
| Utilization, placed with scan   | 54%                | 53.0% routed                      | signoff_route, 0a38ea8         |
| Outline                         | 4:3, west and east long | 167.70 x 223.60 um (37,498 um2) | floorplan_outline, 1b6b52d  |
| Static IR drop per rail         | 3% at most         | 1.93% (13.5 mV)                   | signoff_route, 0a38ea8         |
| Power, workload activity        | none set           | 54.2 mW                           | signoff_route, 0a38ea8         |
| DRC and LVS                     | clean              | 0 violations, no open or short    | signoff_route, 0a38ea8         |
| SLVT share of cells             | 32% at most        | 9.66% routed                      | signoff_route (own checks), 0a38ea8 |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                   | signoff_route, 0a38ea8         |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                | signoff_route, 0a38ea8         |
| Router violations               | none               | 0                                 | clock_layers, 0a38ea8          |
| Slice registers in their bands  | every one          | 15,292 of 15,292 routed           | signoff_route (own checks), 0a38ea8 |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the routed netlist | signoff_route (own checks), 0a38ea8 |

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model); the two protocol models
(`make model`); constraints for both modes; synthesis, floorplan, power grid,
scan insertion (32 chains), slice placement, placement, clock tree, routing
with no violation, fill and GDS. On the routed GDS, sign-off's bench,
gatesim, coverage, mutants, equivalence, RTL match, structure, crossings,
placement, macros, grid, routing, drc, lvs, parasitics, corners, power, ir,
sdc, constrained, exceptions and goals checks pass, and so do the project's
own checks (`make own-checks`: scan shift, four-state reset, utilization,
clock figures, Vt mix, clock-path slew and slice bands).

What is open, with the reason:

- Timing misses by 79.4 ps of setup at SS on the forward select of the merge
  stage, whose wires the placement estimate put short, and by 73.9 ps of hold
  at FF on 134 engine and ingress endpoints. Slew is over the limit on 182
  pins, most on the scan enable trees. These are left to the ECO round, whose
  first detailed route diverged (runs/signoff_route.rst) and which now
  re-routes the whole design after its changes.
- Eight port registers on the ungated register tree (ingress.in_ready among
  them) clock 90.6 ps after the mean arrival at SS, because the tree builder
  delayed that tree with six buffers to meet the gated branches, and 137
  clock pins exceed 60 ps of slew at TT. Both need a change of the clock-tree
  stage and a new route.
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

The RTL is frozen at commit a1fe105, the last change to `rtl/`. The routed
reports call for no RTL change: the setup miss lies in the buffering and
wiring of one select net, and the hold, slew and clock misses in the back
end. A later RTL change needs a reason from a report, a review or a failing
test. Coverage of that RTL is 99.6% of lines and 99.5% of branches, and the
coverage check runs in CI with the rest of `make test`.

The outline that 54% utilization gives for the routed design is derived as
follows (run signoff_route). The standard cells and taps take 12,953 um2
and the SRAM macros 6,320 um2, 19,273 um2 in all, which needs 35,691 um2 of
core at 54%. At 4:3, with the core 2.244 um narrower and 2.200 um shorter
than the die as built, that core is 163.31 x 218.54 um and the die 165.56 x
220.74 um, or **36,545 um2**. The outline as built is 167.70 x 223.60 um
(37,498 um2, 53.0%), 2.6% larger. A goal at 36,545 um2 would need the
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
