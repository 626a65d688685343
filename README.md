# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Placed layout of menkar_zc](runs/place.png)

The placed design at commit 4f2ab1d (run place_first in runs/runs.rst): the
SRAM strip along the north edge, and the 32 sample bands below it with their
stage columns from west to east.

The block is **not signed off**. It is placed, and a clock tree and global
route have been run on it; detailed routing has not finished, so the layout
has no signal wires yet. The design is at its full size, with 64
fitter lanes. The targets and the figures measured so far are listed below,
each with the run that gave it (runs/runs.rst) and its commit.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | +50.3 ps placed, ideal clocks     | place_first, 4f2ab1d           |
|                                 |                    | +11.5 ps after tree and repair    | cts_first, 07fff2b             |
|                                 |                    | +59.7 ps placed, wider ingress column | ingress_column, db0ddcd    |
|                                 |                    | -121.2 ps at global route         | ingress_column, db0ddcd        |
| Hold at FF                      | WNS >= 0           | -4.8 ps after tree and repair     | cts_first, 07fff2b             |
|                                 |                    | -81.8 ps at global route          | ingress_column, db0ddcd        |
| Register-port clock             | 1818 ps            | +283.4 ps placed, ideal clocks    | place_first, 4f2ab1d           |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | bench_first (workload), 9bcd040 |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | bench_first (workload), 9bcd040 |
| Cells (plan about 50,000)       | 100,000 locked     | 76,383 at synthesis, 92,789 placed after tree and hold repair | synth_first, aba21d6; route_first, 0bd59fc |
| Utilization, placed with scan   | 54%                | 50.0% placed, 54.0% estimated with tree and hold buffers | place_first, 4f2ab1d |
| Outline                         | 4:3, west and east long | 167.70 x 223.60 um           | floorplan_outline, 1b6b52d     |
| Static IR drop per rail         | 3% at most         | 1.53% VDD, 1.51% VSS (estimate, placed) | pdn_pitch, 1b6b52d       |
| SLVT share of cells             | 32% at most        | 13.8% at synthesis, 8.74% on the first final database | synth_first, aba21d6; route_first, 0bd59fc |
| Coverage, lines and branches    | 90%                | 99.5% and 99.0%                   | bench_first, 687622b           |
| Mutants caught                  | 26 of 30, 14 of 20 | 29 of 30, 18 of 20                | bench_first, 9bcd040           |
| Global-route overflow           | none               | 33,509 in the ingress column      | route_ingress_congestion, a06278e |
|                                 |                    | 15 with the wider ingress column  | ingress_column, db0ddcd        |
| Slice registers in their bands  | every one          | 15,292 of 15,292 after tree and repair | route_first, 0bd59fc      |

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model); the two protocol models
(`make model`); constraints for both modes, judged clean by `signoff --early`;
synthesis, floorplan, power grid, scan insertion (32 chains), slice placement
and placement, held to the floorplan targets by `make check-floorplan`.

What is open, with the reason:

- Routing is not finished. The first detailed route stopped in the west
  ingress column, where the four skid-buffer slots of the 800 input bits,
  their hold buffers and four gated clock trees reached 100% density
  (runs/route_first.rst). The column has since been widened at placement,
  which brings global-route overflow from 33,509 to 15, but setup (-121.2 ps
  at SS) and hold (-81.8 ps at FF) still miss at global route, and detailed
  routing has not been run on that placement (runs/ingress_column.rst). Most
  hold buffers sit on the input paths, because each slot register hangs on
  its own gated tree and clocks about 45 ps after the mean arrival that the
  input budget counts from.
- The only GDS so far (run route_first) holds placed cells, the clock tree and
  the power grid without signal wires. The whole `signoff run` on it, and the
  project's own checks, are recorded in signoff/pending. The hand-off views and
  the ECO round have not run on a routed layout.
- The SDCs set no clock-path slew limit (set_max_transition -clock_path), so
  the project's clock-slew check reports not applicable in every mode and
  corner; sign-off's own clock-pin slew limit still applies.
- The whole `signoff run` on the first final database (no signal wires) gave
  SIGNOFF FAIL; every failing item stands in signoff/pending with its cause.
  Structure, equivalence and crossings pass since the scan ports, the
  register port's constant and unread bits, and the fixed phase of the two
  clocks were declared in the configuration.
- The IR-drop and SLVT figures are OpenROAD and synthesis estimates, not
  sign-off figures. SRAM timing rests on typical-only views with a 10% derate,
  so every figure that depends on it is an estimate.
- The cell count is about 1.5 times the plan's 50,000, because the sample path
  holds 16,557 flops and each ASAP7 flop has only a QN output with an inverter
  behind it.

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
