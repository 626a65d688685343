# Menkar-ZC

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth slice.
It takes half tiles of D24 depth from the depth-test unit on its west edge,
keeps the compression metadata of 512 tiles in a two-way cache held in five
SRAM macros, and sends each tile's new encoding, or on a spill the tile itself,
to the L2 slice on its east edge. The block is hardened flat in ASAP7 as
`menkar_zc` for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![Routed layout of menkar_zc](runs/route_small.png)

The routed layout after the ECO rounds (run flush_pulse, commit 4f5328f, in
the table *Menkar-ZC runs*; runs/route.png is the same picture at
1200 x 1600 px): the SRAM strip along the north edge, and the 32 sample
bands below it with their stage columns from west to east; the tree of
`clk` runs as a trunk down the spine at x = 85.1 um, with a branch into
each band.

The layout is **signed off** at the specification's outline: `make signoff
RECORD=1 THREADS=12` built every stage from synthesis to GDS from the
committed files at commit 4f5328f, the commit that mends the RTL fault
that the register-port bench had found, on a die of 165.60 x 220.80 um
(36,564 um2), through the two ECO rounds (run flush_pulse), and the whole
`signoff run` on that GDS, in both modes at SS, TT and FF (run
signoff_flush_pulse), ended in SIGNOFF PASS: 28 checks pass, lock and goals
among them (the die area within 35,900 to 36,600 um2), and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge (run
record *Run: flush request as a pulse*, section 5). The project's seven own
checks (`make own-checks`) pass on the same database, and `make views`
writes all nine hand-off views from it. Nothing is pending (there is no
signoff/pending list).
A clean clone rebuilt the same layout, and `signoff run --release` passed
on it: this is **release 1.0** (section Release 1.0 below). The
targets and the measured figures are listed below, each with the run that
gave it (table *Menkar-ZC runs*) and its commit. Figures that rest on the
typical-only SRAM views or the stated SRAM power are estimates.

| Target                          | Specification      | Measured                          | Run, commit                    |
|---------------------------------|--------------------|-----------------------------------|--------------------------------|
| Core clock at SS (setup WNS)    | 909 ps, WNS >= 0   | +19.2 ps, an output path of the L2 link; +31.5 ps to a clock-gate enable | signoff_flush_pulse, 4f5328f |
| Hold at FF                      | WNS >= 0           | +4.2 ps; +10.9 ps at TT, +7.7 ps at SS | signoff_flush_pulse, 4f5328f |
| Shift mode at 200 MHz           | setup and hold >= 0 | +652.0 ps setup, +4.2 ps hold    | signoff_flush_pulse, 4f5328f   |
| Register-port clock (`axi_clk`) | 1818 ps            | +138.3 ps setup at SS, +8.4 ps hold at FF | signoff_flush_pulse, 4f5328f |
| Port registers from mean arrival | 30 ps in the specification; sign-off 45.5 ps (func), 250 ps (shift) | 28.5 ps at SS, 26.7 ps at TT, 26.8 ps at FF, in both modes (4,664 registers in func, 4,751 in shift); `axi_clk` 2.7 ps | signoff_flush_pulse, 4f5328f |
| Clock-pin slew at TT            | 60 ps              | 35.3 ps, 0 of 16,569 pins over    | signoff_flush_pulse, 4f5328f   |
| Signal slew                     | 320 ps             | 316.1 ps worst at SS, 0 pins over | signoff_flush_pulse, 4f5328f   |
| Tile interval, sustained        | 2 cycles at most   | 2.000 cycles                      | signoff_flush_pulse, 4f5328f   |
| Latency, first half to result   | 13 cycles at most  | 13 cycles, every tile             | signoff_flush_pulse, 4f5328f   |
| Cells (plan about 50,000)       | 100,000 locked     | 76,122 synthesized, 86,734 placed | signoff_flush_pulse, 4f5328f   |
| Die area                        | 35,900 to 36,600 um2 | 36,564 um2 (165.60 x 220.80 um, 4:3) | signoff_flush_pulse, 4f5328f |
| Utilization, routed             | 54% within 1 point | 54.32%                            | flush_pulse (own checks), 4f5328f |
| Static IR drop per rail         | 3% at most         | 2.68% VDD (18.8 mV), 2.12% VSS (14.8 mV) | signoff_flush_pulse, 4f5328f |
| Power, workload activity        | none set           | 57.4 mW, clock network 8.2 mW (estimate) | signoff_flush_pulse, 4f5328f |
| DRC and LVS                     | clean              | no marker beyond the rules that stock blocks break; LVS clean | signoff_flush_pulse, 4f5328f |
| Router violations               | none               | 0 after the ECO rounds; routing check passes (0 markers, 932,511 vias) | flush_pulse and signoff_flush_pulse, 4f5328f |
| SLVT share of cells             | 32% at most        | 11.04%                            | flush_pulse (own checks), 4f5328f |
| Coverage, lines and branches    | 90%                | 99.6% and 99.5%                   | signoff_flush_pulse, 4f5328f   |
| Mutants caught                  | 26 of 30, 14 of 20 | 30 of 30, 18 of 20                | signoff_flush_pulse, 4f5328f   |
| Slice registers in their bands  | every one          | 15,292 of 15,292                  | flush_pulse (own checks), 4f5328f |
| Scan shift, every chain         | 32 chains          | 32 of 32 pass on the final netlist | flush_pulse (own checks), 4f5328f |
| clk insertion delay at SS       | none set           | 256.1 to 392.4 ps at the register and SRAM clock pins | flush_pulse (own checks), 4f5328f |

The clock skew that sign-off reports for `clk` is 80.5 ps (62.3 ps on the
layout of run signoff_outline_54, from the RTL before the flush fix). The
worst setup and hold paths are in runs/worst_paths.txt.

What is closed: the specification, interface and review table; the RTL and its
testbench (12 runs, all passing, on a reference model, with the reset and
register-port cases of the run record *Run: reset and register-port cases*);
the directed bench of the register port (`make register-port`), which
passes since commit 4f5328f and fails on the old flush toggle (`make
register-port-bad`); the two protocol models (`make model`); constraints
for both modes; synthesis, the outline at 54% of the routed areas,
floorplan, power grid, scan insertion (32 chains), slice placement,
placement, clock tree, routing with no violation, the two ECO rounds, fill,
GDS and the hand-off views (`make views`); the tree of `clk` as a trunk
down the spine with a branch into each band; each clock gate and clone on
the scan-enable net of its own registers, set by the clock-tree stage; the
SDC read after the wire estimates in the clock-tree and routing stages;
port registers within the specification's 30 ps of the mean arrival in
both modes at SS, TT and FF; the whole sign-off (SIGNOFF PASS, run
signoff_flush_pulse) and the project's own checks (`make own-checks`: scan
shift, four-state reset, utilization, clock figures, Vt mix and slice bands
pass, and the clock-path slew check has nothing to judge, since the SDCs set
no clock-path slew limit).

What is open, with the reason:

- The clock-tree stage places the port registers on its placement
  estimate, but behind three strip clones of the L2 link's clock gate the
  extraction reads the link's write-data registers up to 42.1 ps late, and
  the last-violation round steps six clock cells for them. The margin of
  the worst port register at SS is 1.5 ps against the specification's
  30 ps (run record *Run: flush request as a pulse*, section 4.1).
- Hold at FF is +4.2 ps, on an input of the L2 fill data, the least margin
  of the layouts at this outline (+6.3 ps on run signoff_outline_54).
- The SRAM clock pins lie 37 to 60 ps after the register mean at SS on
  this layout (`make report-sram-clocks` on run flush_pulse, run record
  *Run: SRAM clock pins against the register mean*, section 2.2). The SRAM
  views apply their own 50 ps setup time, not the 55 ps that the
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
- `duplicates` lists four pairs of places in the testbench changes of the
  reset and register-port cases (port lists and hookups of the same shape).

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

What stays open is the list above, with its reasons: the port registers
behind the strip clones of the L2 link's clock gate, which the
last-violation round still steps six clock cells for (28.5 ps against
30 ps); the hold margin of +4.2 ps at FF; the SRAM clock pins 37 to 60 ps
after the register mean at SS; the clock-path slew limit missing from the
SDCs; the typical-only SRAM views and the stated SRAM power, on which every
figure that depends on them is an estimate; and the cell count above the
plan. None of them is a failed check, and nothing is pending.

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
| `make ci`              | the test, the register-port bench and its bad copy, the ECO 1 checks on the patched copy, and all the stages above, as CI runs them |
| `make cts`, `route`, `finish`, `eco`, `eco-fix` | clock tree, routing, fill, the first ECO round, the last-violation round and final database |
| `make signoff`         | every stage of both layouts to GDS, the whole `signoff` run of both configurations and the own checks of both final databases |
| `make eco1-src`        | the patched copy of ECO 1 in `build/eco1/src`, with its design file `build/eco1/design.json` |
| `make eco1-test`, `eco1-ci` | `signoff run signoff/menkar_zc_eco1.toml --only lock,design,bench,coverage,mutants` (or `lock,design,bench`) on the patched copy |
| `make eco1-prove`      | the proofs of the counters' saturation and read path (SBY, smtbmc with z3) |
| `make eco1-bench-bad`  | the ECO testbench and proofs on copies with one fault of the counters each, every one caught |
| `make eco1-synth`, `eco1-logic` | the patched RTL synthesized whole (the equivalence reference) and the new logic alone (the ECO's cells) |
| `make eco1`            | the ECO 1 layout from the 1.0 final database, in `build/eco1` |
| `make eco1-signoff-full`, `eco1-own-checks`, `eco1-views`, `eco1-picture` | the ECO layout's sign-off, own checks, hand-off views in `build/eco1/views` and picture |
| `make own-checks`      | scan shift, four-state reset, utilization, clocks, Vt mix, clock slew, slice bands |
| `make views`           | hand-off views: GDS, abstract LEF, netlist, SPEF, SDC, Liberty at SS and FF |
| `make report-sram-clocks` | SRAM clock pins against the register mean, and SRAM path slack, at SS and FF |
| `make picture`         | runs/route_small.png and runs/route.png from the final layout |
| `make bench-bad`       | the testbench on copies of the RTL with one fault each, every one caught |
| `make register-port`   | the directed bench of a flush against a register-file reset, two writes outstanding |
| `make register-port-bad` | the same bench on a copy of the RTL with the old flush toggle, which it must fail |
| `make model`           | the Murphi models of the L2 link and the pipe (outside CI) |

A stage runs again only when the content of its inputs changes. OpenROAD
reads a flow script as it runs it, so a script must not be edited while its
stage runs. `THREADS`
(default 8) sets the threads of each tool, and `SIGNOFF_OUT` gives the
`signoff` reports a folder of their own. CI runs `.ci/run` from a clean clone,
which takes about 20 minutes on 8 threads, most of it in placement.
