# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route.png)

The routed layout after the ECO round (run eco_swaps, commit f6232ce,
runs/runs.rst): the SRAM strip along the north edge, and the 32 sample bands
below it with their stage columns from west to east.

The block is **not signed off**. `make signoff` builds it from committed
files through the ECO round to GDS (runs leaf_merge and eco_swaps), and the
whole `signoff run` on that GDS (run signoff_swaps) gives SIGNOFF FAIL:
24 checks pass, and drc fails only on the pending row that still listed
the drc failure of the run before (signoff_merge); with that row removed,
drc run alone on the same GDS passes (run signoff_drc). Slack (setup at
two clock-gate enables, hold at FF), electrical (two slew pins) and clocks
(port-register offset and clock-pin slew, each a few ps over) stay open,
listed in signoff/pending with their figures. The
targets and the measured figures are listed below, each with the run that
gave it (runs/runs.rst) and its commit.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | -10.6 ps, 2 endpoints (a clock-gate enable from `in_valid`) | signoff_swaps, f6232ce |
| Hold at FF                      | WNS >= 0           | -13.5 ps, 13 endpoints; -3.1 ps at TT, 1 endpoint | signoff_swaps, f6232ce |
| Shift mode at 200 MHz           | setup and hold >= 0 | +638.1 ps setup, -13.5 ps hold    | signoff_swaps, f6232ce         |
| Register-port clock (`axi_clk`) | 1818 ps            | +160.0 ps setup at SS, +8.8 ps hold at FF | signoff_swaps, f6232ce |
| Port registers from mean arrival | 45.5 ps (5%); 30 ps in the specification | 48.2 ps, 16 of 4,666 registers at SS (12 at TT and FF) | signoff_swaps, f6232ce |
| Clock-pin slew at TT            | 60 ps              | 62.9 ps, 10 of 16,569 pins                         | signoff_swaps, f6232ce         |
| Signal slew                     | 320 ps             | 2 pins over at SS (329.5 ps), none at TT or FF | signoff_swaps, f6232ce |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_swaps, f6232ce         |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_swaps, f6232ce         |
| Cells (plan about 50,000)       | 100,000 locked     | 76,209 synthesized                | signoff_swaps, f6232ce         |
| Utilization, placed with scan   | 54%                | 54.16% routed                     | eco_swaps (own checks), f6232ce |
| Outline                         | 4:3, west and east long | 167.70 x 223.60 um (37,498 um2) | floorplan_outline, 1b6b52d  |
| Static IR drop per rail         | 3% at most         | 1.62% VDD (11.4 mV), 1.25% VSS                              | signoff_swaps, f6232ce         |
| Power, workload activity        | none set           | 54.7 mW                           | signoff_swaps, f6232ce         |
| DRC and LVS                     | clean              | no marker beyond the 14 rules that stock blocks break (79 of 391 windows); LVS clean                             | signoff_swaps and signoff_drc, f6232ce |
| Router violations               | none               | 0 after the ECO round; routing check passes (0 markers, 986,590 vias)  | eco_swaps and signoff_swaps, f6232ce |
| SLVT share of cells             | 32% at most        | 9.55%                             | eco_swaps (own checks), f6232ce |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                        | signoff_swaps, f6232ce         |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                         | signoff_swaps, f6232ce         |
| Slice registers in their bands  | every one          | 15,292 of 15,292                  | eco_swaps (own checks), f6232ce |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the final netlist | eco_swaps (own checks), f6232ce |
| clk insertion delay at SS       | none set           | 296.4 to 445.7 ps at the registers | eco_swaps (own checks), f6232ce |

The worst setup and hold paths are in runs/worst_paths.txt.

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model); the two protocol models
(`make model`); constraints for both modes; synthesis, floorplan, power grid,
scan insertion (32 chains), slice placement, placement, clock tree, routing
with no violation, the ECO round, fill, GDS and the hand-off views
(`make views`, written for the layout of run eco_swaps). On the final GDS,
sign-off's bench, gatesim, coverage, mutants, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, lvs, parasitics,
corners, power, ir, sdc, constrained, exceptions and goals checks pass, and
so does drc when run alone (run signoff_drc). All seven of the project's own checks pass (`make
own-checks`: scan shift, four-state reset, utilization, clock figures, Vt
mix, clock-path slew and slice bands).

What is open, with the reason:

- Setup misses by 10.6 ps at SS on two clock-gate enables fed from the
  `in_valid` port (`ingress.slot[1].h1_gate`), which OpenROAD's extraction
  in the ECO round timed at +6.2 ps. Hold misses by 13.5 ps at FF on 13
  endpoints (worst `pipe.pc_tile_q[30]` to `pipe.mrg_tile_q[30]`) and by
  3.1 ps at TT on one. The ECO round repairs hold with a 10 ps margin on
  the old routes and then routes every net again, which moves the wires it
  judged on; the margin did not carry through (-13.9 ps with 5 ps in run
  leaf_cut). A slower-Vt pass for hold was tried and is not used
  (runs/leaf_merge.rst).
- Two pins stay over the 320 ps slew limit at SS (329.5 ps) after the ECO
  round's Vt swaps, which took the misses of its new routes from 16 to 2.
- Sixteen port registers clock up to 48.2 ps from the mean arrival at SS
  (worst `pipe.out_addr[5]`, on the gated `out_tile_clk` tree), over the
  45.5 ps limit and the specification's 30 ps, and 10 clock pins exceed 60
  ps of slew at TT by up to 2.9 ps (worst `pipe.evl_tile_q[19]`). The clock-tree stage now cuts
  leaves across the whole clock network and merges late single-group cuts
  into their tree points (specification, section 10.2), which took the
  worst offset from 76.2 ps and the worst clock-pin slew from 134.1 ps
  (run signoff_leaf). Clock gates far from their drivers are not yet
  buffered.
- The first sign-off of this layout (run signoff_merge) failed routing
  and drc: the ECO round wrote its database again after the extraction,
  which drops the router's patches. The round now applies its Vt swaps to
  the database written before the extraction (flow/eco_swaps.tcl), and
  routing and drc pass on the new GDS.
- A second ECO round (`make eco2`, flow/eco2.tcl) remains a trial stage,
  not part of `make signoff` (run eco_second, runs/eco_second.rst); it has
  not been run on this layout.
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
  behind it, and hold repair adds thousands of buffers.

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
