.. ===========================================================================
.. place_first.rst : first placement on the derived outline
.. ===========================================================================

======================================
Run: first placement
======================================

1 Run
=====

The netlist of the first full synthesis (run synth_first) was placed on the
derived outline (run floorplan_outline). The placement script swaps every
flop for its scan flop, places and fixes the slice registers, runs timing-
and routability-driven global placement at a density of 0.62, stitches the
32 chains, repairs slew, capacitance and fanout, and legalizes. Timing is
read at SS with ideal clocks, uncertainty and derates in.

2 Findings
==========

The first placement on this outline ended at +3.4 ps worst setup slack. The
worst path was a hop from a ``scan_in`` port to the SI pin of the first flop
of its chain at 1 ns slew. Synthesis leaves a single TIELO cell for all
constant-0 loads, and after placement its net ran across the block to 40
port buffers at 1.3 ns slew. The first repair also left slew violations on
25 long scan hops. The report of this run was overwritten by the next one,
so these figures come from the notes of the run and no report lines are
quoted.

3 Fix
=====

Each constant load now gets its own tie cell before the port buffers are
inserted, and a second repair and legalization on legal positions clear the
long scan hops (commit 75a3c64). The following lines are from the placement
log after the fix.

::

  [INFO RSZ-0042] Inserted 71 tie TIELOx1_ASAP7_75t_L instances.
  [INFO FLW-0309] Stitched 32 chains: clk 519 to 520 flops, axi_clk 450 flops.
  [INFO RSZ-0034] Found 66 slew violations.
  [INFO RSZ-0036] Found 12 capacitance violations.
  [INFO RSZ-0038] Inserted 762 buffers in 66 nets.
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
  Design area 18311 um^2 50% utilization.
  worst slack max 50.3
  tns max 0.0

The report lists no slew, capacitance or fanout violator. The 20 worst clk
paths all start at ``pipe.out_addr[1]`` in the OUT register and end at
``pc_select_q`` in the PC spine. Each runs through the five-slot address
match at LK, whose result selects between the SRAM word and the new entry of
the older tile for all 222 entry bits. The worst of them is quoted below.

::

       3   15.7  201.9  137.3  137.3 ^ pipe.out_addr[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      10   12.9  135.3   56.2  324.9 ^ _068601_/Y (NOR2x1_ASAP7_75t_SL)
      27   24.3   58.5   62.6  387.5 ^ place7449/Y (BUFx6f_ASAP7_75t_L)
      90   57.5  156.8  110.7  498.2 ^ place7448/Y (BUFx5_ASAP7_75t_L)
       1    0.6   16.1   25.4  593.4 ^ _068692_/Y (AO21x2_ASAP7_75t_R)
                 130.8   33.5  786.0 ^ pipe.pc_select_q[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        -45.7  836.3   library setup time
                                50.3   slack (MET)

Its 786 ps of arrival divide as listed in the following table.

================================================  ==========
Part of the path                                  Delay (ps)
================================================  ==========
Clock to QN of the address flop, at 202 ps slew   137
Address compare, XNOR2 to NOR2                    188
Select fanout, two buffers to 27 and 90 loads     173
Entry multiplexer, AND2 and AO21                  95
Repeaters and wire to the PC register             193
================================================  ==========

The results before and after the fix are listed in the following table.

==================================  ==================  ==================
Figure                              Shared tie cell     Tie per load,
                                                        second repair
==================================  ==================  ==================
Worst setup slack at SS             +3.4 ps             +50.3 ps
Total negative slack                0                   0
Worst path                          scan_in hop to SI   out_addr[1] to
                                                        pc_select_q[47]
Slew violations after repair        25 scan hops        none
Utilization                         not recorded        50.0%
==================================  ==================  ==================

4 Supplies
==========

The checks before routing (``make early``) also run the sign-off grid check
on the placed database, which failed. The scan flops, tie cells and repair
buffers are added after the supplies were connected, so their supply pins
were on no net. The
database now in the build folder was written before the fix and still shows
the fault.

::

  47294 supply pins are on no net of their kind (global_connect ties cells that were added late): place7996/VDD, place7996/VSS, place7992/VDD, place7992/VSS, place7768/VDD and 47289 more

Both the scan swap and the placement script now connect the supplies after
they add cells (commit 4f2ab1d). The placement has not been rebuilt since, so
the fix is not yet confirmed by the check. The constraint and tap checks of
the same early run passed, with 70,396 timed endpoints and none
unconstrained.

5 Open points
=============

The scripts of the project were run on the same database. The scan shift
simulation passed on all 32 chains (128 bits compared on each), the SLVT
share is 10.24% against 32%, and all 15,292 slice registers lie inside their
bands. The utilization check failed at 49.99%, because it judges the final
database against 54% and this one has no clock tree or hold buffers yet. The
clock report failed for the same reason. The four-state reset simulation did
not run, because Icarus does not elaborate the RTL (``lookup_valid`` is used
in ``rtl/ingress.sv`` before its declaration). The MRG forwarding path, the
concern of the plan, is not among the 20 worst clk paths, so its slack is at
least +68.8 ps before the clock tree.
