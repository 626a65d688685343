.. ===========================================================================
.. eco1.rst : ECO 1, compression statistics
.. ===========================================================================

=======================================
Menkar-ZC ECO 1: compression statistics
=======================================

ECO 1 adds two read-only event counters to the register port, so that the
depth unit's driver can see how well each slice compresses. The change is
made as a functional ECO on the final routed database of release 1.0: every
cell of that layout keeps its place, and the new cells are placed in free
sites and routed incrementally. The 1.0 design files stay as released, and
the ECO's RTL and testbench changes are patches that the Makefile applies to
a copy.

This document is the plan of release 1.1, whose files (eco/, the ECO
configuration and its targets) stand at that release's commit, b47c899.
From release 2.0 the counters are part of the RTL, and the ECO's patches,
stage and configuration are no longer in the tree.

1 Function
==========

1.1 Registers
-------------

The register map gains the two registers in the following table. Both are
32 bits wide and saturate at 0xFFFF_FFFF.

=======  ===========  ====  =====  ==============================================
Offset   Name         Type  Reset  Counts
=======  ===========  ====  =====  ==============================================
0x4C     STAT_TILES   RO    0      tiles whose H0 result beat left on the east
                                   output, writes and clears alike
0x50     STAT_SPILLS  RO    0      of those, the tiles with ``out_spill`` high
=======  ===========  ====  =====  ==============================================

CONTROL gains bit 1. Writing 1 to it (with ``axi_wstrb[0]`` high) zeroes both
counters. Bit 0 starts a flush as before, and a write with both bits set does
both. The core reset zeroes both counters. The register-file reset alone
leaves them.

1.2 Counting
------------

A tile is counted at the ``clk`` edge that ends the cycle in which its H0
beat is on the east output (``out_valid`` high, ``out_half`` low), which is
the edge at which the receiver takes the beat. A read returns the count of
every H0 beat taken before the ``axi_clk`` edge at which the read's address
is taken. A beat taken at that edge is in the next read.

A clear written to CONTROL takes effect at the first ``clk`` edge after the
``axi_clk`` edge that raises its write response. The beats taken up to and
including that response edge are cleared, and a beat taken at the clear's
own edge is the first count after it, so the clear loses no beat. A clear
written during a core reset leaves the counters at zero, as does a clear
whose response is raised in the cycles in which the core reset acts.

2 Logic
=======

2.1 Counters
------------

The counters sit in a new module, ``statistics``, in the ``clk`` domain and
reset by the core reset. Its inputs are the east output register's
``out_valid``, ``out_half`` and ``out_spill``, taken at the register outputs
so that the output paths keep their timing, and a clear request from the
register file.

The clear request is a register of the register file, high for the one
``axi_clk`` cycle after the edge that raises the write response of a CONTROL
write with bit 1 set, and lowered by the register-file reset. The core counts its rising edge with
a flop of its own (``clear_seen``), as the miss engine counts the flush
request, so the counters clear once although the request stays high for two
``clk`` cycles. A register-file reset only lowers the request, which the
core does not count.

2.2 Read path
-------------

The register file's read multiplexer takes the two counters at indices 0x13
and 0x14, where it returned zero before. Bits 31:24 of ``axi_rdata``, which
were tied to zero, get eight read-data flops of their own. The counters are
read in the ``axi_clk`` domain without synchronizers, since both clocks come
from one source and every rising edge of ``axi_clk`` coincides with one of
``clk``. The path from a counter to the read-data flops is one ``clk``
period.

3 Netlist edit
==============

The new cells are a synthesis of the patched RTL's new logic alone: the
``statistics`` module, the clear-request flop, the eight read-data flops and
the merge of the counters into the read data. The ECO stage adds those cells
to the 1.0 database and connects them by query, in the following steps.

1. Each input of the new logic is found by name or by structure in the 1.0
   database: the nets at the inputs of the output buffers of ``out_valid``,
   ``out_half``, ``out_spill`` and ``axi_arready``, which carry the ports'
   own polarity, the register port's buffered input nets, the QN nets of the
   register file's write and valid flops, and the second stages of both
   reset synchronizers with ``scan_mode``, from which the two resets are
   formed again. Each of these nets takes one new buffer beside its driver,
   which drives the new loads, so that a 1.0 net (a port path among them)
   gains one pin and no new wire.
2. Each of the 24 existing read-data flops takes a two-input OR in front of
   its data pin. The OR adds the selected counter bit, gated by the read
   load, to the flop's old next-state value, which is zero whenever one of
   the two new registers is addressed. The eight new read-data flops drive
   the output buffers of ``axi_rdata[31:24]`` in place of the tie cells,
   which stay in place, unconnected.
3. Every new flop is a scan flop (SDFH). Its clock pin joins the nearest
   leaf net of its own clock that no clock gate lies behind, with at most
   four new flops on a leaf and fewer than 24 sinks in all, the most that
   the clock-tree stage gives a leaf. Its scan enable joins the scan-enable
   net of the nearest 1.0 scan flop. It is stitched into a chain of its clock
   domain behind the chain flop whose link it lengthens least, one of its
   own clock leaf where that link grows by under 40 um, so that the scan
   path between the two has no skew, and else one of an ungated leaf.
   Every ungated ``clk`` flop of the north-west corner lies on chain 0 or 1,
   so those two chains take the counters, at most 40 new flops each, under
   8% of their length.

4 Placement, routing and timing
===============================

Every 1.0 cell is locked. The new cells start at the mean location of the
cells that they connect with and are legalized into free sites, so that the
read merge sits beside the read-data flops in the register file at the
north-west corner, and the counters sit between it and the east output
register at the north-east corner. The three event nets cross the north edge
of the block, about 150 um.

The 1.0 database is filled, so the stage removes the fill cells first and
fills the free sites again after routing. It then routes the new and changed
nets incrementally, repairs the timing of the new logic where it fails, and
writes the views. The budgets of the new paths, for logic and wire once the
uncertainty, the clock-to-output and setup times and the derates are taken
off, are listed in the following table. They are estimates until the ECO's
first run gives the figures.

=====================================  =========  =============================
Path                                   Budget     Note
=====================================  =========  =============================
East output flop to counter            760 ps     one ``clk`` period, about
                                                  150 um of wire
Clear request to ``clear_seen`` and    760 ps     ``axi_clk`` edge to the next
counters                                          ``clk`` edge
Counter to read-data flop              760 ps     ``clk`` edge to the next
                                                  ``axi_clk`` edge
``axi_araddr`` to read-data flop       730 ps     after the 1,000 ps input
                                                  delay, two gates more than
                                                  in 1.0
New read-data flop to ``axi_rdata``    695 ps     after the 1,000 ps output
                                                  delay
``out_valid``, ``out_half``,           as 1.0     one buffer pin more on the
``out_spill``, ``axi_arready``                    1.0 port path
=====================================  =========  =============================

A last-violation stage on the routed ECO database swaps the driver of each
clock leaf with a clock pin over 55 ps at SS one Vt faster, since the new
flops load the leaves that they join. A Vt swap keeps the cell's footprint
and pins, so no cell moves and no wire changes.

5 Sign-off
==========

The ECO layout is signed off under its own configuration, with the
specification's limits and goals, the patched RTL resynthesized as the
reference of the equivalence proof, and a frozen table that starts from the
1.0 final database and keeps its ports, placement, pins, pin order and
outline. Fill cells are not counted by the frozen comparison, so the fill
that the stage removes and places again is neither a removed nor an added
cell. Its own goals bound the cells added and the nets rerouted, and hold
the cells removed and moved at zero.
