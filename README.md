# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` and closes at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

The block is not signed off. Measured results are added to the table below as
the flow reaches them.

| Target                          | Specification     | Measured |
|---------------------------------|-------------------|----------|
| Core clock at SS                | 909 ps            | pending  |
| Register-port clock             | 1818 ps           | pending  |
| Tile interval, sustained        | 2 cycles          | pending  |
| Latency, first half to result   | 13 cycles at most | pending  |
| Utilization, placed with scan   | 54%               | pending  |
| Static IR drop per rail         | 3% at most        | pending  |
| SLVT share of cells             | 32% at most       | pending  |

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

A stage runs again only when the content of its inputs changes. `THREADS`
(default 8) sets the threads of each tool, and `SIGNOFF_OUT` gives the
`signoff` reports a folder of their own. CI runs `.ci/run` from a clean clone,
which takes about 32 minutes on 8 threads, most of it in placement.
