.. ===========================================================================
.. integration.rst : notes for placing Menkar-ZC in a depth slice
.. ===========================================================================

==============================
Menkar-ZC integration notes
==============================

1 Block
=======

Menkar-ZC sits in each of the 16 depth slices, between the depth-test unit on
its west edge and the L2 slice on its east edge. It is delivered as one flat
hardened block, ``menkar_zc``, of 167.70 x 223.60 um with two clocks,
two resets, a west input link, an east output, an east fill and evict link to
the L2 slice, an AXI4-Lite register port and 32 scan chains. The behaviour at
these ports is defined in the Menkar-ZC interface document, and the design
inside the block in the Menkar-ZC specification.

2 Clocks
========

The clock pins are listed in the following table. Both enter on the north
edge.

=========  =========  ========================================================
Pin        Period     Source
=========  =========  ========================================================
clk        0.909 ns   clock of the depth slice
axi_clk    1.818 ns   divided by 2 from the source of clk, outside the block
=========  =========  ========================================================

Each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``
at the pins. The block has no synchronizer between the two domains, and the
paths between them lie inside the block and are not in its Liberty models.
They are closed with the 27 ps setup and 8 ps hold uncertainty of the
specification. Skew between the two pins beyond that must be checked by a
flat timing run with the hand-off netlist and parasitics.

The insertion delay of each clock from its pin to the registers is recorded in
the following table.

=========  ===================================================================
Clock      Insertion delay at SS
=========  ===================================================================
clk        to be filled from the first routed database
axi_clk    to be filled from the first routed database
=========  ===================================================================

3 Resets
========

Both resets are active low and must be asserted and released on a rising
edge of their clock, since they are timed as synchronous inputs with 40%
of the period outside the block. Their minimum lengths and what each does are
listed in the following table.

==========  ==============  ==================================================
Pin         Minimum length  Must also reset
==========  ==============  ==================================================
rst_n       4 clk cycles    the L2 end of the fill and evict link, and the
                            tiles in flight in the depth-test unit
axi_rst_n   4 axi_clk       the AXI4-Lite master of the register port
            cycles
==========  ==============  ==================================================

A core reset discards the tiles in the block without a result, and the
scoreboard of the depth-test unit must drop them as well. It also restores the
2 credits of the L2 link, and the L2 end must therefore forget the requests
that it has taken. Credit returns and fills that are already on the wires when
the reset begins must reach the block before its tag sweep ends, about 260
cycles after ``rst_n`` rises, because the block ignores both until then.
``in_ready`` rises at most 300 cycles after ``rst_n`` rises.

A register-file reset abandons an AXI4-Lite transfer in progress without a
response. The master must be reset with it, or it waits for that response
forever. The register port accepts a transfer at most 3 cycles of
``axi_clk`` after ``axi_rst_n`` rises. The two resets are independent, and
the core runs on through a register-file reset.

4 West link
===========

The depth-test unit sends each tile as two half tiles, H0 and then H1, on a
valid/ready link with a registered ``in_ready``. Rising edges of ``clk``
alternate between H0 edges and H1 edges from the release of the core reset,
and a half is accepted only at an edge of its kind. The opcode, clear
index and address travel with H0.

The scoreboard of the depth unit can assume the figures in the following
table, which are defined in the Menkar-ZC interface, section 6.3.

=========================  ===================================================
Figure                     Value
=========================  ===================================================
Throughput                 one tile in 2 cycles (32 samples per cycle) while
                           tiles hit
Latency                    13 cycles from the acceptance of H0 to the H0
                           result, for a tile whose halves are accepted back
                           to back without a stall
Latency bound              13 cycles from the latest of the H0 acceptance,
                           the H1 acceptance less one, and the last H0 edge at
                           which ``in_ready`` was low
Order                      results in the order of acceptance
=========================  ===================================================

A miss or a flush holds ``in_ready`` low at H0 edges. A miss with a dirty
victim stalls the link for about L + 21 cycles, where L is the fill latency
of the L2 slice (an estimate from the specification, section 6.3).

5 East output and L2 link
=========================

Each tile produces two output beats, H0 and then H1, in consecutive cycles.
The east output has no back-pressure, and the L2 slice must take a beat in
each cycle in which ``out_valid`` is high. On a spilled beat it writes the
bytes of ``out_depth`` that ``out_byte_mask`` enables.

The fill and evict link uses the rules in the following table.

==============================  ==============================================
Rule                            Value
==============================  ==============================================
Credits after a core reset      2, one taken by each request
Credit return                   one credit per cycle in which
                                ``l2_req_credit`` is high, never more than
                                were taken
Requests                        evict with its 256-bit entry, or fill request
Fills outstanding               at most one, returned without credit
Fill address                    ``l2_fill_addr`` must equal the requested
                                address, or the fill is dropped
Order                           requests to one address served in the order
                                sent
==============================  ==============================================

The order rule matters after a flush or an eviction. An evict followed by a
fill request for the same address must return the evicted entry, or the tile
loses its last update.

6 Register port
===============

The register port is AXI4-Lite on ``axi_clk``, with 8-bit addresses and
32-bit data, on the north edge. Each response is OKAY. The registers are
CLEAR_VALUE[0] to CLEAR_VALUE[15], MODE, CONTROL and STATUS, mapped as in the
Menkar-ZC interface, section 3. Software starts a flush by writing 1 to
CONTROL.flush and waits until STATUS.flush busy reads 0.

7 Pins and layers
=================

The pins are placed by edge as listed in the following table.

=======  =====  ==============================================================
Edge     Pins   Ports
=======  =====  ==============================================================
West     832    ``in_*``
East     1,677  ``out_*``, ``l2_*``
North    168    ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``axi_*``,
                ``scan_*``
=======  =====  ==============================================================

The west and east edges are divided into 32 sample bands of 3.51 um below the
84 um SRAM strip. Sample i of a half lies in band i, counted from the north,
on both edges: ``in_depth[24i+23:24i]`` and ``in_cover[i]`` on the west edge,
and ``out_depth[24i+23:24i]``, ``out_byte_mask[3i+2:3i]`` and bits i and
32 + i of ``out_select`` on the east edge. The buses of the depth-test unit
and of the L2 crossbar can therefore run straight into the block. The other
west and east pins lie beside the SRAM strip. The exact positions are those
of the pin placement script in the hand-off.

The block routes signals on M1 to M7. West and east pins are on M4, and north
pins on M5. M8 and M9 carry the block's power straps, which the top grid
continues. The top level routes no signal over the block on M1 to M7.

8 Power
=======

The block has one supply, VDD and VSS. Its power on the sustained workload is
estimated at about 66 mW at the typical corner, with 14 mW in the SRAMs (3 mW
for each 256x128 and 2 mW for the 256x64). The static IR drop inside the
block must stay within 3% of the supply per rail, measured from its M9
straps. This is the block's share of the IR budget of the chip, and the drop
of the top grid down to those straps adds to it. The block's figure assumes
that the top grid feeds each M9 strap at points no more than 50 um apart.

9 Hand-off views
================

The views delivered with the block are listed in the following table. Figures
in them that depend on the SRAMs are estimates, because the SRAM views are
typical only.

======================  ======================================================
View                    Content
======================  ======================================================
GDS                     layout of the block
Abstract LEF            outline, pins and routing obstructions
Netlist                 Verilog of the routed block, with scan
SDC                     one file for each mode, func and shift
Liberty                 timing models at SS and FF, for the ports only
SPEF                    extracted parasitics, for flat timing
Slice placement script  placement of the sample and plane registers in their
                        bands
======================  ======================================================

10 Scan
=======

The block has 32 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, shifted
at 200 MHz with ``scan_en`` and ``scan_mode`` high. 31 chains are on ``clk``
and one is on ``axi_clk``, and both clocks are pulsed during shift. No chain
crosses a clock domain, and the block has no lock-up latches. With
``scan_mode`` high the resets reach the logic directly from their pins, and
the tester controls them.

The ASAP7 scan flop SDFHx1 has only a QN output, and each flop inverts the
data that it shifts on. The test pattern tool must model the inversion of
each chain, and a chain of odd length shifts out the complement of its input.
The chain lengths are recorded in the Menkar-ZC specification, section 13.
In functional mode ``scan_en`` and ``scan_mode`` must be low, and
``scan_out`` follows the last flop of each chain and must be ignored. The
SRAMs are not covered by the chains.
