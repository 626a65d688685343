# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route.png)

The routed layout after the ECO rounds (run port_modes, commit 3e4df0f, in
the table *Menkar-ZC runs*): the SRAM strip along the north edge, and the 32 sample bands
below it with their stage columns from west to east; the tree of `clk` runs
as a trunk down the spine at x = 85.1 um, with a branch into each band.

The block is **signed off**: `make signoff RECORD=1` built it from committed
files at commit 3e4df0f, with the tree of `clk` built as the plan's trunk
down the spine, through the two ECO rounds to GDS (run port_modes), and the
whole `signoff run` on that GDS, in both modes at SS, TT and FF (run
signoff_port_modes), ended in SIGNOFF PASS: 28 checks pass, lock and goals
among them, and frozen, antenna, rebuilt, levels, faults and record have
nothing to judge (run record *Run: port registers within 30 ps*, section
4). The project's seven own checks (`make
own-checks`) pass on the same database. The targets and the measured
figures are listed below, each with the run that gave it (table *Menkar-ZC
runs*) and its commit.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | +31.0 ps                          | signoff_port_modes, 3e4df0f    |
| Hold at FF                      | WNS >= 0           | +5.2 ps; +7.2 ps at TT, +5.5 ps at SS | signoff_port_modes, 3e4df0f |
| Shift mode at 200 MHz           | setup and hold >= 0 | +639.8 ps setup, +5.2 ps hold    | signoff_port_modes, 3e4df0f    |
| Register-port clock (`axi_clk`) | 1818 ps            | +164.2 ps setup at SS, +9.3 ps hold at FF | signoff_port_modes, 3e4df0f |
| Port registers from mean arrival | 30 ps in the specification; sign-off 45.5 ps (func), 250 ps (shift) | 27.7 ps at SS, 21.0 ps at TT and FF, in both modes (4,666 registers in func, 4,753 in shift) | signoff_port_modes, 3e4df0f |
| Clock-pin slew at TT            | 60 ps              | 30.8 ps, 0 of 16,569 pins over    | signoff_port_modes, 3e4df0f    |
| Signal slew                     | 320 ps             | 311.4 ps worst at SS, 0 pins over | signoff_port_modes, 3e4df0f    |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_port_modes, 3e4df0f    |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_port_modes, 3e4df0f    |
| Cells (plan about 50,000)       | 100,000 locked     | 76,209 synthesized, 86,972 placed | signoff_port_modes, 3e4df0f    |
| Utilization, placed with scan   | 54%                | 52.66% routed                     | port_modes (own checks), 3e4df0f |
| Outline                         | 4:3, west and east long | 167.70 x 223.60 um (37,498 um2) | floorplan_outline, 1b6b52d  |
| Static IR drop per rail         | 3% at most         | 2.37% VDD (16.6 mV), 1.66% VSS    | signoff_port_modes, 3e4df0f    |
| Power, workload activity        | none set           | 57.3 mW (clock network 8.2 mW)    | signoff_port_modes, 3e4df0f    |
| DRC and LVS                     | clean              | no marker beyond the 14 rules that stock blocks break (79 of 391 windows); LVS clean | signoff_port_modes, 3e4df0f |
| Router violations               | none               | 0 after the ECO rounds; routing check passes (0 markers, 946,540 vias) | port_modes and signoff_port_modes, 3e4df0f |
| SLVT share of cells             | 32% at most        | 10.59%                            | port_modes (own checks), 3e4df0f |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                   | signoff_port_modes, 3e4df0f    |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                | signoff_port_modes, 3e4df0f    |
| Slice registers in their bands  | every one          | 15,292 of 15,292                  | port_modes (own checks), 3e4df0f |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the final netlist | port_modes (own checks), 3e4df0f |
| clk insertion delay at SS       | none set           | 261.1 to 393.1 ps at the register and SRAM clock pins | port_modes (own checks), 3e4df0f |

The clock skew that sign-off reports for `clk` fell from 109.9 ps (run
signoff_fix) to 70.6 ps with the trunk (run signoff_trunk) and 56.3 ps
after the port-register steps. The worst setup and hold paths are in
runs/worst_paths.txt.

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model); the two protocol models
(`make model`); constraints for both modes; synthesis, floorplan, power grid,
scan insertion (32 chains), slice placement, placement, clock tree, routing
with no violation, the two ECO rounds, fill, GDS and the hand-off views
(`make views`); the tree of `clk` as a trunk down the spine with a branch
into each band; port registers within the specification's 30 ps of the
mean arrival in both modes at SS, TT and FF; the whole sign-off (SIGNOFF
PASS, run signoff_port_modes) and all seven of the project's own checks (`make own-checks`: scan shift,
four-state reset, utilization, clock figures, Vt mix, clock-path slew and
slice bands).

What is open, with the reason:

- A fault of the RTL was found after that sign-off, and signoff/pending
  holds it. With two register writes outstanding, a flush whose write
  response is raised at the `axi_clk` edge at which the synchronized
  register-file reset rises is never served, because the core ignores a
  change of the flush request bit while that reset is high. The directed bench
  `tests/register_port` (`make register-port`) fails on it, and the main
  testbench, whose master runs one transfer at a time, cannot reach it (run
  record *Run: reset and register-port cases*). The RTL is frozen, so it
  has not been mended.

- The clone of a clock gate takes its gate's test-enable net in the
  clock-tree stage, so that a stage's clones share one branch of the
  scan_en tree; the last-violation round moves them to their registers'
  scan-enable nets (151 gates in run trunk). That belongs in the clock-tree
  stage (specification, section 10.4).
- The earlier stages (clock tree and routing) read the SDC before any
  parasitics are annotated, so their repairs count the port budgets from a
  reference register picked on unannotated arrivals. The ECO rounds read
  the SDC again after their extraction and repair what that leaves
  (specification, section 10.3). A trial that changes both stages
  (budgets_trial, runs/eco_fix.rst) cut the hold buffers at global route
  from 2,375 to 1,025, but left the first ECO round at -17.6 ps of hold,
  and was stopped before its last-violation round and sign-off.
- Port registers lie within the specification's 30 ps of the mean arrival
  in both modes only because the last-violation round steps the Vt of six
  clock buffers above the core reset synchronizer and the stage valid
  registers, which the clock-tree stage leaves 31 to 42 ps late at SS; the
  margin at SS is 2.3 ps.
- The IR drop rose from 1.62% to 2.37% on VDD with the trunk (worst at a
  buffer of the strip's tree), within the 3% limit.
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
follows (run signoff_trunk and its own checks; run signoff_port_modes gives
the same cell area and utilization). The standard cells take
12,815 um2, the taps 155 um2 and the SRAM macros 6,320 um2, 19,290 um2 in
all, which needs 35,723 um2 of core at 54%. At 4:3, with the core 2.244 um
narrower and 2.200 um shorter than the die as built, that core is 163.68 x
218.25 um and the die 165.93 x 220.45 um, or **36,578 um2**. The outline as
built is 167.70 x 223.60 um (37,498 um2), 2.5% larger, and holds the
routed design at 52.66%. The earlier layout of run signoff_fix, with the
tree that OpenROAD's builder made, gave 37,536 um2.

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
| `make cts`, `route`, `finish`, `eco`, `eco-fix` | clock tree, routing, fill, the first ECO round, the last-violation round and final database |
| `make signoff`         | every stage to GDS, the whole `signoff` run and `make own-checks` |
| `make own-checks`      | scan shift, four-state reset, utilization, clocks, Vt mix, clock slew, slice bands |
| `make views`           | hand-off views: GDS, abstract LEF, netlist, SPEF, SDC, Liberty at SS and FF |
| `make report-sram-clocks` | SRAM clock pins against the register mean, and SRAM path slack, at SS and FF |
| `make model`           | the Murphi models of the L2 link and the pipe (outside CI) |

A stage runs again only when the content of its inputs changes. `THREADS`
(default 8) sets the threads of each tool, and `SIGNOFF_OUT` gives the
`signoff` reports a folder of their own. CI runs `.ci/run` from a clean clone,
which takes about 20 minutes on 8 threads, most of it in placement.
