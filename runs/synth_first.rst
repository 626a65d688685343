.. ===========================================================================
.. synth_first.rst : first full synthesis at 64 lanes
.. ===========================================================================

===================================
Run: first full synthesis
===================================

1 Run
=====

The RTL at commit aba21d6 was synthesized flat by ORFS at 64 lanes, with the
LVT, RVT and SLVT libraries at SS and an ABC target of 909 ps. The ABC area
script was used (``ABC_AREA = 1``). The same RTL was synthesized once more
with the speed script (``ABC_AREA = 0``) to decide the setting. The worst
setup slack of each netlist was read in OpenROAD with the functional
constraints (uncertainty and derates in), ideal clocks and no wire load.

2 Findings
==========

The netlist holds 76,383 cells, of which 76,378 are standard cells and 5 are
the SRAMs. The standard cells take 10,242 um2. The following lines are from
the synthesis statistics.

::

      76383 1.64E+04 cells
      16557 4.83E+03   DFFHQNx1_ASAP7_75t_L
         28    7.348   ICGx1_ASAP7_75t_L
      13320  582.617   INVx1_ASAP7_75t_R
          4  5.5E+03   fakeram_256x128
          1  687.971   fakeram_256x64
     Chip area for module '\menkar_zc': 16431.589760
       of which used for sequential elements: 4828.021200 (29.38%)

The count is about 1.5 times the plan's 50,000. The difference lies in the
flops and in the inverters behind them. The plan counted about 13,500 flops,
but the sample path alone holds 17 half registers of 768 bits (13,056 flops),
and the netlist has 16,557. The ASAP7 flop DFFHQN, like the scan flop SDFH,
has only a QN output, so 12,150 inverters sit directly on a flop output and
582 more behind one buffer. The flops are DFFHQNx1 until the scan swap.

Of the standard cells, 13.8% are SLVT, 23.3% LVT and 62.9% RVT. The flops and
clock gates are LVT.

The worst setup slack of the area netlist is on an output port, whose 455 ps
output delay leaves 427 ps inside the block. The speed netlist is set by the
plane B anchor path from PD to FPC.

::

  worst slack max 277.0
  Endpoint: out_plane0[49] (output port clocked by clk)
  -455.0  427.0   output external delay
          277.0   slack (MET)

  worst slack max 214.6
  Endpoint: pipe.fpc_plane_b_q[23]$_DFF_P_
          214.6   slack (MET)

The two scripts are compared in the following table.

==================================  ===============  ===============
Figure                              ABC_AREA = 0     ABC_AREA = 1
==================================  ===============  ===============
Standard cells                      73,531           76,378
Flops                               16,557           16,557
Clock gates                         28               28
Standard-cell area                  10,253 um2       10,242 um2
SLVT share of cells                 11.1%            13.8%
Worst setup, ideal clocks, no wire  +214.6 ps        +277.0 ps
==================================  ===============  ===============

3 Decision
==========

``ABC_AREA`` stays at 1. The speed script gives 3.7% fewer cells, but no
less area and 62 ps less slack, and the slack is what placement and the clock
tree will use up.

``LANES`` stays at 64, the only size that meets the locked goals of one tile
in 2 cycles and 13 cycles of latency. The outline was derived again from
these figures (run floorplan_outline).

4 Open points
=============

Slack without wires says little about the 768-bit buses that cross the
block, and placement is the first real measure. The inverters on the QN
outputs make up 15.9% of the standard cells and add one stage to each path
that starts at them. Hold was not read at this stage.
