# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route_small.png)

The routed layout after the ECO rounds (run outline_54, commit 6fdfe19, in
the table *Menkar-ZC runs*; runs/route.png is the same picture at
1200 x 1600 px): the SRAM strip along the north edge, and the 32 sample
bands below it with their stage columns from west to east; the tree of
`clk` runs as a trunk down the spine at x = 85.1 um, with a branch into
each band.

The layout is **signed off** at the specification's outline: `make signoff
RECORD=1` built it from committed files at commit 6fdfe19 on a die of
165.60 x 220.80 um (36,564 um2), through the two ECO rounds to GDS (run
outline_54), and the whole `signoff run` on that GDS, in both modes at SS,
TT and FF (run signoff_outline_54), ended in SIGNOFF PASS: 28 checks pass,
lock and goals among them (the die area within 35,900 to 36,600 um2), and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge
(run record *Run: outline at 54% of the routed areas*, section 6). The
project's seven own checks (`make own-checks`) pass on the same database,
and `make views` writes all nine hand-off views from it. The RTL has one
open fault, found by a directed bench after the RTL freeze and listed in
signoff/pending with the project's own key `register_port` (see the open
list), so the block is not released. The targets and the measured figures
are listed below, each with the run that gave it (table *Menkar-ZC runs*)
and its commit. Figures that rest on the typical-only SRAM views or the
stated SRAM power are estimates.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | +33.9 ps, from an SRAM output (estimate) | signoff_outline_54, 6fdfe19 |
| Hold at FF                      | WNS >= 0           | +6.3 ps; +9.6 ps at TT, +7.7 ps at SS | signoff_outline_54, 6fdfe19 |
| Shift mode at 200 MHz           | setup and hold >= 0 | +628.7 ps setup, +6.3 ps hold    | signoff_outline_54, 6fdfe19    |
| Register-port clock (`axi_clk`) | 1818 ps            | +182.0 ps setup at SS, +9.8 ps hold at FF | signoff_outline_54, 6fdfe19 |
| Port registers from mean arrival | 30 ps in the specification; sign-off 45.5 ps (func), 250 ps (shift) | 27.5 ps at SS, 21.9 ps at TT and FF, in both modes (4,665 registers in func, 4,752 in shift); `axi_clk` 2.0 ps | signoff_outline_54, 6fdfe19 |
| Clock-pin slew at TT            | 60 ps              | 33.1 ps, 0 of 16,569 pins over    | signoff_outline_54, 6fdfe19    |
| Signal slew                     | 320 ps             | 316.3 ps worst at SS, 0 pins over | signoff_outline_54, 6fdfe19    |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_outline_54, 6fdfe19    |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_outline_54, 6fdfe19    |
| Cells (plan about 50,000)       | 100,000 locked     | 76,209 synthesized, 86,756 placed | signoff_outline_54, 6fdfe19    |
| Die area                        | 35,900 to 36,600 um2 | 36,564 um2 (165.60 x 220.80 um, 4:3) | signoff_outline_54, 6fdfe19 |
| Utilization, routed             | 54% within 1 point | 54.30%                            | outline_54 (own checks), 6fdfe19 |
| Static IR drop per rail         | 3% at most         | 1.80% VDD (12.6 mV), 1.97% VSS (13.8 mV) | signoff_outline_54, 6fdfe19 |
| Power, workload activity        | none set           | 57.3 mW, clock network 8.2 mW (estimate) | signoff_outline_54, 6fdfe19 |
| DRC and LVS                     | clean              | no marker beyond the rules that stock blocks break; LVS clean | signoff_outline_54, 6fdfe19 |
| Router violations               | none               | 0 after the ECO rounds; routing check passes (0 markers, 939,031 vias) | outline_54 and signoff_outline_54, 6fdfe19 |
| SLVT share of cells             | 32% at most        | 10.56%                            | outline_54 (own checks), 6fdfe19 |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                   | signoff_outline_54, 6fdfe19    |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                | signoff_outline_54, 6fdfe19    |
| Slice registers in their bands  | every one          | 15,292 of 15,292                  | outline_54 (own checks), 6fdfe19 |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the final netlist | outline_54 (own checks), 6fdfe19 |
| clk insertion delay at SS       | none set           | 255.6 to 391.7 ps at the register and SRAM clock pins | outline_54 (own checks), 6fdfe19 |

The clock skew that sign-off reports for `clk` is 62.3 ps (56.3 ps on the
larger outline of run signoff_port_modes). The worst setup and hold paths
are in runs/worst_paths.txt.

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model, with the reset and
register-port cases of the run record *Run: reset and register-port cases*);
the two protocol models (`make model`); constraints for both modes;
synthesis, the outline at 54% of the routed areas, floorplan, power grid,
scan insertion (32 chains), slice placement, placement, clock tree, routing
with no violation, the two ECO rounds, fill, GDS and the hand-off views
(`make views`); the tree of `clk` as a trunk down the spine with a branch
into each band; each clock gate and clone on the scan-enable net of its own
registers, set by the clock-tree stage; the SDC read after the wire
estimates in the clock-tree and routing stages; port registers within the
specification's 30 ps of the mean arrival in both modes at SS, TT and FF;
the whole sign-off (SIGNOFF PASS, run signoff_outline_54) and all seven of
the project's own checks (`make own-checks`: scan shift, four-state reset,
utilization, clock figures, Vt mix, clock-path slew and slice bands).

What is open, with the reason:

- The RTL has a fault that the directed bench `tests/register_port` (`make
  register-port`) finds, and signoff/pending holds it. With two register
  writes outstanding, a flush whose write response is raised at the
  `axi_clk` edge at which the synchronized register-file reset rises is
  never served, because the core ignores a change of the flush request bit
  while that reset is high. The main testbench, whose master runs one
  transfer at a time, cannot reach it (run record *Run: reset and
  register-port cases*). The RTL is frozen and the signed layout is built
  from it, so the fault is not mended in this layout. Mending it needs an
  RTL change and a rebuild of every stage.
- The clock-tree stage places the port registers on its placement
  estimate, but at two ungated leaves of the strip's tree the extraction
  reads five of them 31 to 40 ps late, where the estimate gave 0.4 to
  15.2 ps, and the last-violation round steps five clock cells for them.
  The margin of the worst port register at SS is 2.5 ps (run record *Run:
  outline at 54% of the routed areas*, sections 3 and 5).
- The SRAM clock pins lie 45 to 59 ps after the register mean at SS on
  this layout, and the worst setup path of the block starts at an SRAM
  output (`make report-sram-clocks` on run outline_54, run record *Run:
  SRAM clock pins against the register mean*, section 2.1). The
  SRAM views apply their own 50 ps setup time, not the 55 ps that the
  specification's memory budget assumes.
- The SDCs set no clock-path slew limit (set_max_transition -clock_path), so
  the project's clock-slew check reports not applicable in every mode and
  corner; sign-off's own clock-pin slew limit still applies.
- SRAM timing rests on typical-only views with a 10% derate, and SRAM power
  on the stated 3 mW and 2 mW, so every figure that depends on them is an
  estimate.
- The cell count is well above the plan's 50,000, because the sample path
  holds 16,569 flops, each ASAP7 flop has only a QN output with an inverter
  behind it, and hold repair adds thousands of buffers.
- Release 1.0 is not made: `signoff run --release` must pass with nothing
  open, and the RTL fault above is open.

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

The outline is derived from the routed areas of run signoff_port_modes
in the specification, section Outline: a die of 165.60 x 220.80 um, whose
core of 163.404 x 217.080 um holds the layout of run outline_54 at 54.30%.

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
| ImageMagick (`convert`)             | the README's layout picture (`make picture`) |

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
| `make picture`         | runs/route_small.png and runs/route.png from the final layout |
| `make bench-bad`       | the testbench on copies of the RTL with one fault each, every one caught |
| `make register-port`   | the directed bench of a flush against a register-file reset (fails, see the open list) |
| `make model`           | the Murphi models of the L2 link and the pipe (outside CI) |

A stage runs again only when the content of its inputs changes. OpenROAD
reads a flow script as it runs it, so a script must not be edited while its
stage runs. `THREADS`
(default 8) sets the threads of each tool, and `SIGNOFF_OUT` gives the
`signoff` reports a folder of their own. CI runs `.ci/run` from a clean clone,
which takes about 20 minutes on 8 threads, most of it in placement.
