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
hardened block, ``menkar_zc``, of 165.60 x 220.80 um with two clocks,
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
clk        270.0 to 399.6 ps at the register and SRAM clock pins
           (release 2.1, run release_2_1)
axi_clk    286.1 to 385.2 ps (release 2.1, run release_2_1)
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

STAT_TILES at 0x4C and STAT_SPILLS at 0x50 (added by ECO 1 in release 1.1,
part of the RTL from release 2.0) count the tiles that leave on the east output and the spilled
ones among them, and CONTROL bit 1, which zeroes both. The driver reads the
two counters of a slice to follow its compression rate, and clears them
with one write. They saturate at 0xFFFF_FFFF and never wrap, so software
that samples them should clear them well within 2^32 tiles, about 7.8 s at
one tile every 2 cycles.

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

The west and east edges are divided into 32 sample bands of 4.096 um below the
84 um SRAM strip. Sample i of a half lies in band i, counted from the north,
on both edges: ``in_depth[24i+23:24i]`` and ``in_cover[i]`` on the west edge,
and ``out_depth[24i+23:24i]`` and ``out_byte_mask[3i+2:3i]`` on the east
edge. The buses of the depth-test unit and of the L2 crossbar can therefore
run straight into the block. The other west and east pins, the 64 pins of
``out_select`` among them, lie beside the SRAM strip. The exact positions are those
of the pin placement script in the hand-off.

The block routes signals on M1 to M7. West and east pins are on M4, and north
pins on M5. M8 and M9 carry the block's power straps, which the top grid
continues. The top level routes no signal over the block on M1 to M7.

8 Power
=======

The block has one supply, VDD and VSS. Its power on the sustained workload is
41.8 mW at the typical corner (release 2.1, run signoff_release_2_1), 6.1 mW
of it in the clock network and 18.0 mW in the macros as sign-off reports
them, and 23.8 mW outside the macros. The SRAM power rests on the fakeram
views, whose clock-pin energy is charged at every edge that reaches the
macro, so the figure is an estimate; 11.5 mW of the macros' share is saved
by the SRAM clock gates on that energy alone (Menkar-ZC power plan). The static IR drop inside the
block must stay within 3% of the supply per rail, measured from its M9
straps. This is the block's share of the IR budget of the chip, and the drop
of the top grid down to those straps adds to it. The block's figure assumes
that the top grid feeds each M9 strap at points no more than 50 um apart.

9 Hand-off views
================

The views are written by ``make views`` from the final database into
``build/views`` (``VIEWS_DIR``). The GDS and the netlist are copies of those
that ``make eco-fix`` writes at the end of the flow, and the database that
the other views are read from (``OWN_DB``, by default
``build/flow/final.odb``) comes from the same target. Each Liberty view and
each SPEF is written in a session with one corner loaded, because with both
loaded every arc gets the slow corner's clock to output. The SDC and
Liberty views give times in ps and capacitances in fF, as the ASAP7
libraries do. The target fails when a view is missing or empty.

The views are listed in the following table. The fourth column names the
make targets that rebuild each view, in order.

==================  ==============================  ============  =========  ==================================
View                File                            Corner or     Targets    Rests on
                                                    mode
==================  ==============================  ============  =========  ==================================
GDS                 menkar_zc.gds                   all           eco-fix,   kit cell layouts; the SRAM cells
                                                                  views      are empty, because the fakeram
                                                                             macros ship no layout; power grid
                                                                             signed off for IR drop with the
                                                                             SRAM power of the specification
                                                                             (estimate)
Abstract LEF        menkar_zc.lef                   all           views      outline, pins and obstructions of
                                                                             the routed database
Verilog netlist     menkar_zc.v                     all           eco-fix,   routed netlist with scan; the
                                                                  views      SRAMs are fakeram_256x64 and
                                                                             fakeram_256x128 instances, with
                                                                             simulation models in tb/models
SPEF, SS            spef/menkar_zc_slow.spef        SS            views      the kit's one set of extraction
                                                                             rules
SPEF, FF            spef/menkar_zc_fast.spef        FF            views      the same extraction as at SS
SDC, func           sdc/menkar_zc_func.sdc          func          views      the committed constraints, which
                                                                             source the signoff command's
                                                                             sdc.tcl for the mean clock arrival
SDC, shift          sdc/menkar_zc_shift.sdc         shift         views      as the func file
SDC, func, routed   sdc/menkar_zc_func_routed.sdc   func, read    views      the SS SPEF; port delays
                                                    at SS                    referenced to an inner register
                                                                             clock pin; SRAM derate of 10%
                                                                             (estimate)
SDC, shift, routed  sdc/menkar_zc_shift_routed.sdc  shift, read   views      as the func file
                                                    at SS
Liberty, SS         lib/menkar_zc_slow.lib          SS, 0.63 V,   views      the func SDC without
                                                    100 C, func              set_driving_cell, and the SS SPEF;
                                                                             no power data
Liberty, FF         lib/menkar_zc_fast.lib          FF, 0.77 V,   views      the func SDC without
                                                    0 C, func                set_driving_cell, and the FF SPEF;
                                                                             no power data
Slice placement     slices.tcl                      placement     views      a copy of flow/slices.tcl, which
script                                                                       runs from the project's checkout
==================  ==============================  ============  =========  ==================================

The SRAM views are typical only. The SDC derates their cell delays by 10%
at every corner, which reaches the read delay (218 ps in the view, 239.8 ps
at SS and 196.2 ps at FF) but not their setup and hold times, which the
timer takes unchanged (50 ps, run sram_clocks). Every figure of a path into
or out of an SRAM is therefore an estimate. No port path of the block
crosses an SRAM (run sram_clocks), so the Liberty views do not rest on the
SRAM views. They carry no power data. The power of the block and its IR
drop (section 8) rest on the SRAM power that the specification states,
3 mW for each ``fakeram_256x128`` and 2 mW for the ``fakeram_256x64``,
which are estimates.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
extraction and differ only in the corner that reads them. The routed SDC
files name inner register clock pins, so they serve a flat timing run with
the netlist and the SPEF, while the Liberty views serve a run that treats
the block as one cell. The netlist must be simulated with the SRAM models
of the project, because the kit's fakeram model ORs each write into the
stored word.

The slice placement script places the sample and plane registers of each
band and of the spine, and fixes them before the rest of the logic is
placed. It sources ``flow/common.tcl`` beside it and needs ``FLOW_HOME``,
so it is run from the project's checkout. ``make slices`` runs it in
placement mode on ``build/flow/3_1_scan.odb``, and it writes
``3_2_slices.odb`` and the band and spine boxes in ``slices.tsv``.
``make check-slices SLICE_DB=DATABASE`` runs it in check mode (it sets
``SLICE_CHECK_DB``) on that or any later database, and fails with
FLW-0210 when a slice register, a clone or a resized cell lies outside its
band or spine. The check reads the boxes from ``slices.tsv`` in
``FLOW_DIR``, which ``make views`` does not copy. On the final database of
run flush_pulse, all 15,292 slice registers lie inside their bands.

The sizes of the views of run flush_pulse (commit 4f5328f), as ``make
views`` wrote them, are listed in the following table. ``make views``
printed one line for each of the nine files that it checks, from
``views: menkar_zc.gds`` to ``views: sdc/menkar_zc_shift_routed.sdc``, and
none was missing.

==================================  ==========  ==================================
File                                Size        Content
==================================  ==========  ==================================
menkar_zc.gds                       149.8 MB    165.60 x 220.80 um
menkar_zc.lef                       4.6 MB      2,679 pins (2,677 signal pins, VDD
                                                and VSS)
menkar_zc.v                         10.5 MB     86,734 standard cells and 5 SRAMs
spef/menkar_zc_slow.spef            159.1 MB    88,463 nets
spef/menkar_zc_fast.spef            159.1 MB    88,463 nets
sdc/menkar_zc_func.sdc              4.0 kB
sdc/menkar_zc_shift.sdc             3.0 kB
sdc/menkar_zc_func_routed.sdc       1.1 MB      5,350 port delays
sdc/menkar_zc_shift_routed.sdc      1.1 MB
lib/menkar_zc_slow.lib              2.3 MB      one cell, menkar_zc
lib/menkar_zc_fast.lib              2.3 MB      one cell, menkar_zc
slices.tcl                          20.3 kB
==================================  ==========  ==================================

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

11 Spare cells
==============

The block carries 1,034 spare cells in 47 clusters, so that a functional fix
after tape-out can be made in the metal layers alone. The clusters lie on a
grid of about 27 um over the core, and every core point outside the SRAMs and
their halos is within 19.4 um of a cluster (run spare_cells). The kinds are
listed in the following table. Each cluster holds the same set.

=========  =====================  ===========  =========  ============
Kind       Cell                   Per cluster  In all     Area (um2)
=========  =====================  ===========  =========  ============
flop       SDFHx1_ASAP7_75t_L     4            188        68.53
xor        XOR2x1_ASAP7_75t_L     1            47         8.22
aoi22      AOI22x1_ASAP7_75t_L    1            47         6.85
oai22      OAI22x1_ASAP7_75t_L    1            47         6.85
aoi21      AOI21x1_ASAP7_75t_L    1            47         5.48
oai21      OAI21x1_ASAP7_75t_L    1            47         5.48
nand       NAND2x1_ASAP7_75t_L    3            141        12.34
nor        NOR2x1_ASAP7_75t_L     3            141        12.34
buf        BUFx2_ASAP7_75t_L      2            94         6.85
inv        INVx1_ASAP7_75t_L      4            188        8.22
tie        TIELOx1_ASAP7_75t_L    1            47         2.06
Total                             22           1,034      143.22
=========  =====================  ===========  =========  ============

The spares take 1.19% of the standard-cell area. Each is named
``spare_NN_KIND_I``, where NN is the cluster and I the index within its
kind, and each cluster's tie cell is ``spare_NN_tie`` on net
``spare_NN_low``. ``make spare-cells`` writes the place and size of every
cluster from the placed or any later database to
``build/flow/reports/spare_cells.txt``, with a picture in which the spares
are highlighted. The final layout picture marks them in the same way.

Every input of a spare, the clock, scan enable and scan input of the flops
included, is held low by its cluster's tie cell, and every output is left
open. The spares are fixed in place and marked dont_touch, so that repair,
buffering and tie splitting leave them alone. The spare flops are on no scan
chain and no clock net.

A metal-only change picks the nearest cluster with a free cell of the kind
it needs, disconnects the used inputs from the tie net, connects them and
the output to the functional nets, and routes the changed nets again. The
tie cell keeps the unused inputs low. The change must first clear the
dont_touch mark of the spares and the tie net that it edits, because
OpenROAD refuses to connect a pin to a dont_touch net (ODB-0373). A spare
flop that is used must also have its clock pin joined to a nearby leaf of
the ``clk`` tree, and its arrival checked against that of its neighbours. It then has no
scan path unless the change also joins it into a chain, in which case the
chain list for the test pattern tool changes as well. Cells, places and
base layers stay as they are, which the sign-off frozen check can confirm.
