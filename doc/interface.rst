.. ===========================================================================
.. interface.rst : ports, registers and behaviour seen at the boundary
.. ===========================================================================

==========================
Menkar-ZC interface
==========================

1 Overview
==========

Menkar-ZC compresses the depth of 8x8 tiles of D24 samples. Each tile arrives
from the depth-test unit as two half tiles on the west link, is merged with the
tile's stored encoding, and leaves on the east edge as a new encoding, with the
samples themselves whenever the tile is stored uncompressed. The block keeps
the encodings of 512 tiles in a 2-way cache of 256 sets and moves entries to and
from the L2 slice over a credit-based link. Everything in this document can be
seen at the ports or through the register file, and is the basis of the
testbench and its reference model.

Results are exactly those of processing the accepted tiles one at a time, in
the order in which they were accepted. Tiles in flight to the same address,
cache misses, fills, evictions and flushes never change a result. The only
freedom is listed in section 9.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table. Both clocks
come from one source, and every rising edge of ``axi_clk`` coincides with a
rising edge of ``clk``.

===============  =====  ================================================================
Port             Dir    Function
===============  =====  ================================================================
clk              in     core clock, 0.909 ns
axi_clk          in     register-file clock, 1.818 ns
rst_n            in     core reset, active low
axi_rst_n        in     register-file reset, active low
scan_en          in     scan shift enable, low in functional mode
scan_mode        in     scan test mode, low in functional mode
scan_in[31:0]    in     scan chain inputs
scan_out[31:0]   out    scan chain outputs, low in functional mode before scan insertion
===============  =====  ================================================================

2.2 West link
-------------

The west link carries half tiles from the depth-test unit. A half is
transferred at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready``
are both high.

===================  ====  ====================================================
Port                 Dir   Function
===================  ====  ====================================================
in_valid             in    a half is offered
in_ready             out   the block accepts a half at this edge (registered)
in_half              in    0 for rows 0-3 (H0), 1 for rows 4-7 (H1)
in_op                in    0 write, 1 clear
in_clear_index[3:0]  in    clear-value index of a clear
in_addr[23:0]        in    tile address, set in bits 7:0, tag in bits 23:8
in_cover[31:0]       in    coverage, bit i for sample i of this half
in_depth[767:0]      in    32 samples, sample i in bits 24i+23:24i
===================  ====  ====================================================

Sample ``i`` of half ``h`` lies at column ``x = i % 8`` and row
``y = 4h + i / 8`` of the tile. Its tile sample number is ``32h + i = 8y + x``,
which also numbers the select mask and the byte mask below.

A tile is an H0 followed by an H1. The op, clear index and address are taken
from H0 and ignored on H1. Coverage and depth are taken from each half.

2.3 East output
---------------

Each tile produces two output beats, H0 and then H1, in consecutive cycles.
There is no back-pressure. The encoding fields are equal on both beats.

=====================  ====  ==================================================
Port                   Dir   Function
=====================  ====  ==================================================
out_valid              out   a beat is present
out_half               out   0 for the H0 beat, 1 for the H1 beat
out_addr[23:0]         out   tile address
out_spill              out   the tile is stored uncompressed (state 3)
out_state[1:0]         out   new state of the entry
out_clear_index[3:0]   out   new clear-value index
out_plane0[75:0]       out   new plane 0: dy[75:50], dx[49:24], anchor[23:0]
out_plane1[75:0]       out   new plane 1, same layout
out_select[63:0]       out   new plane-select mask
out_depth[767:0]       out   merged samples of this half, same order as in_depth
out_byte_mask[95:0]    out   bytes of out_depth that L2 writes, bit 3i+b for
                             byte b of sample i
=====================  ====  ==================================================

While ``out_valid`` is low, every other ``out_`` port holds the value it had in
the cycle before. Before the first beat after a reset its value is undefined.

2.4 East L2 link
----------------

The L2 link moves 256-bit entry words. Requests travel east on a credit-based
channel. Fills return west without credit, since at most one fill request is
outstanding.

=====================  ====  ==================================================
Port                   Dir   Function
=====================  ====  ==================================================
l2_req_valid           out   one-cycle request
l2_req_evict           out   1 evict with data, 0 fill request
l2_req_addr[23:0]      out   tile address of the entry
l2_req_data[255:0]     out   entry word of an evict, zero on a fill request
l2_req_credit          in    one credit returned in each cycle that it is high
l2_fill_valid          in    one-cycle fill
l2_fill_addr[23:0]     in    tile address of the fill
l2_fill_data[255:0]    in    entry word
=====================  ====  ==================================================

The block starts with 2 credits after a core reset, and each request takes
one. It never sends a request without a credit. The L2 never returns more
credits than it has taken. A fill whose address is not that of the
outstanding fill request, or that arrives with no request outstanding, is
dropped. The L2 serves requests in order, so a fill request that follows an
evict of the same address returns the evicted entry. The L2 end of the link is
reset with ``rst_n``, so no fill or credit of a request sent before a core
reset reaches the block after the tag invalidation that follows it.

2.5 North register port
-----------------------

The register port is AXI4-Lite on ``axi_clk``, with 8-bit addresses and
32-bit data. Its signals are ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[7:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[7:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The address and
data of a write may arrive in either order or together. Every response is
OKAY.

3 Registers
===========

The registers are listed in the following table. Address bits 1:0 are ignored.
Byte strobes select the bytes written. Addresses not listed read as zero and
ignore writes.

=======  ==================  ====  =========  =================================
Offset   Name                Type  Reset      Fields
=======  ==================  ====  =========  =================================
0x00+4n  CLEAR_VALUE[n]      RW    0x000000   bits 23:0 clear value n (n 0-15);
                                              bits 31:24 read as zero
0x40     MODE                RW    0x3        bit 0 compression enable,
                                              bit 1 two-plane enable;
                                              bits 31:2 read as zero
0x44     CONTROL             WO    0          bit 0 flush: writing 1 starts a
                                              flush; bit 1 clear: writing 1
                                              zeroes STAT_TILES and
                                              STAT_SPILLS; reads as zero
0x48     STATUS              RO    0          bit 0 flush busy, bit 1 miss
                                              pending; bits 31:2 read as
                                              zero
0x4C     STAT_TILES          RO    0          bits 31:0 tiles whose H0 beat
                                              left on the east output
0x50     STAT_SPILLS         RO    0          bits 31:0 of those, the tiles
                                              with ``out_spill`` high
=======  ==================  ====  =========  =================================

STAT_TILES, STAT_SPILLS and CONTROL bit 1 were added by ECO 1 (release 1.1)
and are part of the RTL from release 2.0.
In release 1.0, 0x4C and 0x50 read as zero and CONTROL bit 1 is ignored.

STAT_TILES counts every tile whose H0 beat leaves on the east output, writes
and clears alike, at the ``clk`` edge at which the receiver takes the beat.
STAT_SPILLS counts those of them with ``out_spill`` high. Both counters are 32
bits wide, saturate at 0xFFFF_FFFF and never wrap. A read returns the counts
of every H0 beat taken before the ``axi_clk`` edge at which the read's
address is taken. A write of CONTROL with bit 1 set and ``axi_wstrb[0]`` high
zeroes both counters at the first ``clk`` edge after the ``axi_clk`` edge
that raises its write response, and a beat taken at that ``clk`` edge is the
first count after the clear. A write with bits 0 and 1 set starts a flush and
clears the counters. A clear that takes effect at an ``axi_clk`` edge that
samples ``axi_rst_n`` low raises no response and clears nothing (section
8.2). The core reset zeroes both counters, and the
register-file reset leaves them.

STATUS.flush busy reads 1 from the first read accepted after the write response
of a flush until the flush has evicted every dirty entry and invalidated every
tag. A flush that a core reset drops or abandons (section 9) reads 0 once the
reset has acted. A flush written while one is in progress is merged into it. A
flush written while a miss is served starts after the fill has been installed.
STATUS.miss pending is 1 from the end of the tag compare that finds a miss
until its fill has been installed, and 0 during a flush.

4 Entry format
==============

An entry is a 256-bit word, held in the cache and moved over the L2 link. Its
fields are listed in the following table.

=========  ================  ==================================================
Bits       Field             Meaning
=========  ================  ==================================================
1:0        state             0 clear, 1 one plane, 2 two planes, 3 uncompressed
5:2        clear_index       clear-value index, state 0 only
81:6       plane0            dy[75:50], dx[49:24], anchor[23:0]
157:82     plane1            same layout, state 2 only
221:158    select            bit k set when sample k takes plane 1, state 2 only
255:222    reserved          written as zero, ignored when read
=========  ================  ==================================================

Fields that the state does not use are zero in every entry that the block
forms. The anchor is unsigned. The gradients dx and dy are signed two's
complement with 2 fraction bits, so a gradient of one depth step per sample is
4.

5 Function
==========

5.1 Decoding
------------

The stored image of a tile is found from its entry as follows.

- State 0: every sample is CLEAR_VALUE[clear_index].
- States 1 and 2: sample (x, y) is ``(4 anchor + x dx + y dy + 2) >> 2``
  computed at full width with an arithmetic shift, of the plane that the
  select bit names (plane 0 in state 1), and reduced to its low 24 bits.
- State 3: every sample is zero, since the samples of an uncompressed tile are
  kept in L2 and not on the block.

5.2 Merging
-----------

For a write, the merged image takes each covered sample from ``in_depth`` and
every other sample from the stored image. For a clear, the merged image is
CLEAR_VALUE[in_clear_index] in every sample, and coverage is ignored.

5.3 Plane fitting
-----------------

Two candidate planes are derived from the merged image ``s(x, y)`` of every
write.

=========  ==========================================  =======================
Candidate  Gradients                                   Anchor
=========  ==========================================  =======================
A          dx = s(4,0) - s(0,0), dy = s(0,4) - s(0,0)  s(0,0)
B          dx = s(7,7) - s(3,7), dy = s(7,7) - s(7,3)  (4 s(7,7) - 7 dx - 7 dy
                                                       + 1) >> 2
=========  ==========================================  =======================

The shift is arithmetic. Candidate B's anchor carries its plane back to the
origin so that it reproduces its three defining samples for every gradient.
A candidate whose anchor lies outside 0 to 2^24 - 1 matches no sample.
A candidate predicts sample (x, y) as ``(4 anchor + x dx + y dy + 2) >> 2`` at
full width, and matches the sample when the prediction lies in 0 to 2^24 - 1
and equals ``s(x, y)`` exactly.

The new entry of a write is chosen by the first rule that applies.

1. Compression disabled (MODE bit 0 low): state 3.
2. The previous state is 3 and the write is not fully covered (some of the 64
   coverage bits low): state 3.
3. Every sample matches A: state 1 with plane0 = A.
4. Every sample matches B: state 1 with plane0 = B.
5. Two-plane enable (MODE bit 1) high, and every sample matches A or B:
   state 2 with plane0 = A, plane1 = B, and select bit k set where sample k
   does not match A.
6. Otherwise: state 3.

A clear forms state 0 with clear_index = in_clear_index. The previous state of
a tile is that of its entry after every older tile to the same address.

5.4 Output beats
----------------

The two beats of a tile carry ``out_addr``, the new entry's fields
(``out_state``, ``out_clear_index``, ``out_plane0``, ``out_plane1``,
``out_select``), ``out_spill`` = (new state is 3), and the merged samples of
their half in ``out_depth``.

``out_byte_mask`` is zero unless ``out_spill`` is high. A tile that enters
state 3 from states 0 to 2, or that is fully covered, has every byte enabled.
A tile that was in state 3 and is not fully covered enables the three bytes of
each covered sample of the beat's half only. On a spilled beat, the bytes of
``out_depth`` whose mask bits are low are undefined.

6 West link timing
==================

6.1 Slots and phases
--------------------

The core runs on two-cycle slots from the release of the core reset. Rising
edges of ``clk`` alternate between H0 edges and H1 edges. An H0 is accepted
only at an H0 edge and an H1 only at an H1 edge, so ``in_ready`` is low at an
edge of the other kind. A half offered at an edge of the wrong kind waits
until the next edge. When the block is idle, ``in_ready`` is therefore high at
H0 edges and low at H1 edges.

A half whose ``in_half`` is not the one that the block expects is accepted and
discarded. This covers the H1 of a tile whose H0 was lost to a core reset:
after a core reset the block discards every H1 until the first H0.

6.2 Stalls
----------

``in_ready`` is registered, so it is decided one cycle ahead. It is low at an
H0 edge when the block knows by then that it cannot take a new tile into its
pipe two edges later. This happens while a miss is served, during a flush,
during the tag invalidation after a core reset, and while the tile ahead is
still waiting for its H1. A miss is known only after the H0 edge that follows
the missing tile's H1, so the H0 accepted at that edge is held with the
missing tile. After a miss or a flush, ``in_ready`` is high again at the H0 edge
that follows the one at which the last held tile enters the pipe, also when
that tile waited for its own H1. A repeated lookup that misses again therefore
extends the stall instead of starting a new one, and a new tile loses one slot
after each such stall. A tile that waited only for its own H1 loses no slot.
``in_ready`` is high at every H1 edge at which the block expects an H1,
outside a core reset.

6.3 Latency and throughput
--------------------------

The pipe takes one tile every 2 cycles and never stalls. A tile enters the
pipe only once its entry is resident, and its H0 beat reaches the output
register 11 cycles later. The depth unit's bound is 13 cycles. The testbench
measures it for every tile as follows.

- ``E0`` is the edge that accepted the tile's H0 and ``E1`` the edge that
  accepted its H1.
- ``W`` is the last H0 edge before ``R`` at which ``in_ready`` was low, taken
  only from a run of consecutive low H0 edges whose first edge is at most 4
  edges after ``max(E0, E1 - 1)``. A stall that begins later is caused by a
  younger tile and does not count. The kind of an edge follows from the edge
  of any accepted H0. Without such a run, ``W`` is not used.
- ``R`` is the edge that loaded the H0 beat into the output register, one edge
  before the testbench samples it.
- The latency is ``R - max(E0, E1 - 1, W)``, and is at most 13 for every tile.

For a tile whose halves arrive back to back with no stall, this is the count
from the acceptance of H0 to its result, which is exactly 13. The tile
interval is measured on the sustained workload as the edges between the first
and last results of its measured window divided by the tiles less one, and is
2.0.

7 Misses, fills, evictions and flushes
======================================

7.1 Cache
---------

Each set has two ways. A tile hits when a valid way of its set holds its tag.
Every tile that enters the pipe makes its way the most recently used one of
the set and marks it dirty.

7.2 Miss
--------

A tile that misses is held with every tile accepted after it, and ``in_ready``
is low at H0 edges until it enters the pipe. Once every older tile has left
the output register, the victim is chosen: way 0 if it is invalid, else way 1
if it is invalid, else the least recently used way. A valid and dirty victim
is evicted with an evict request carrying its address and entry. A fill
request for the missing address follows. The fill's entry is installed clean
in the victim's way, and the lookups of all held tiles are repeated in order.

7.3 Flush
---------

A flush holds ``in_ready`` low at H0 edges, lets the pipe empty, and issues no
held tile. It then evicts every valid dirty entry, set 0 to 255 and way 0
before way 1, and invalidates every tag. The lookups of held tiles are then
repeated, so a tile held across a flush misses and is fetched again.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is synchronized in the ``clk`` domain and applied as a synchronous
reset. Its minimum length is 4 cycles of ``clk``. A core reset discards every
tile in the block without a result, drops every cache entry without an evict,
restores the 2 credits and the slot phase, and then invalidates the 256 tag
words, during which ``in_ready`` stays low. ``in_ready`` is low at every edge
up to the 256th after ``rst_n`` rises, and high at an H0 edge at most 300
cycles after it, unless a flush is served after the reset (section 9).
``in_ready``, ``out_valid`` and ``l2_req_valid`` are low from the third edge
after ``rst_n`` falls until the end of the tag invalidation, the first tile and
the first request after the reset. ``l2_req_credit`` and ``l2_fill_valid`` are
ignored from that edge until the tag invalidation ends. A flush in progress is
abandoned and STATUS flush busy reads 0 once the core reset has acted.
STAT_TILES and STAT_SPILLS are zero from that same edge. A read whose address
is taken at the edge at which the core reset acts returns the values before
it. The register file keeps its contents.

8.2 Register-file reset
-----------------------

``axi_rst_n`` is synchronized in the ``axi_clk`` domain and applied as a
synchronous reset, which acts from the third ``axi_clk`` edge that samples
``axi_rst_n`` low. Its minimum length is 4 cycles of ``axi_clk``.

From the first ``axi_clk`` edge that samples ``axi_rst_n`` low, and for as
long as it stays low, ``axi_bvalid`` and ``axi_rvalid`` are low and no
response is raised, as the AMBA AXI protocol specification, section A3.1.2,
requires of a slave. A response waiting at that edge is taken there if its
ready input is high, and is dropped otherwise. A write whose address and data
were taken before that edge takes effect without a response at that edge if
no response waits there, at the next edge if the response waiting there is
taken, and not at all if it is dropped: its register holds the written value
until the reset acts, and a flush that it writes is requested, but a counter
clear, which its response would make, is not.

When the reset acts, it returns every register but STAT_TILES and
STAT_SPILLS to its reset value, leaves the two counters counting, abandons a
transfer still held without a response, and holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` low until it has ended. The register port
accepts a transfer at most 3 cycles of ``axi_clk`` after ``axi_rst_n`` rises.
The core keeps running. A flush whose write took effect before the reset
acts, and which is not yet complete, is completed, whether or not its
response was raised.

8.3 Both resets
---------------

The two resets are independent and may overlap in any way. Each acts as above
on its own domain. Until its first reset acts, the register file holds
undefined values and can request a flush. If the core reset ends first, that
flush runs after the tag invalidation and evicts nothing.

8.4 Resets in scan mode
-----------------------

With ``scan_mode`` high, both reset ports bypass their synchronizers and
drive the synchronous resets directly, so that a tester controls them. A reset
then acts from the first edge after its port falls and ends at the first edge
after it rises. Its minimum length is unchanged.

9 Requests that meet
====================

The following table gives the outcome wherever requests meet on one address or
resource.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
Same-address tiles at any distance                 as if processed one at a time in order
Miss while older tiles of the set are in flight    served after they leave; results in order
Fill or evict against traffic                      none: the west link is held during a miss
Flush against traffic                              pipe empties first; held tiles refetched
Flush between the halves of a tile                 the tile is held, refetched after the flush
Register write against a tile in flight            the tile uses the old or the new value of
                                                   each register, the same for both halves;
                                                   the order is free, but a tile never uses
                                                   an older value than a tile accepted
                                                   before it
Register write completed before a tile's H0        the tile uses the new value
is accepted
Read and write of one register (CLEAR_VALUE[n]     the read returns the value before the write,
or MODE), the read's address taken at the same     which takes effect at the next edge with
``axi_clk`` edge as the write's address and data   its response
Read and write of one register, the read's         the value before the write
address taken after the write's address and data
but before ``axi_bvalid`` is high (the edge that
raises ``axi_bvalid`` included)
Read of a register whose write response is         the written value, since the write took
pending (``axi_bvalid`` high, not yet taken)       effect at the edge that raised ``axi_bvalid``
Core reset in mid-traffic                          tiles in flight lost, entries dropped
CONTROL flush written while ``rst_n`` is low       the write completes with OKAY and the flush
                                                   is dropped, since the reset drops every
                                                   entry without an evict. STATUS.flush busy
                                                   reads 0.
CONTROL flush whose response is raised near a      dropped when raised from the second ``clk``
core reset                                         edge at which ``rst_n`` is low to the first
                                                   at which it is high again, abandoned when
                                                   the reset acts if raised earlier, and
                                                   served after the tag invalidation if raised
                                                   later, with ``in_ready`` low until it ends
Register-file reset in mid-traffic                 tiles use old or reset values, as for a
                                                   register write
CONTROL flush whose write takes effect before a    served, whether or not its response is
register-file reset acts                           raised (it is not at an edge that samples
                                                   ``axi_rst_n`` low) and whether or not the
                                                   master takes it
CONTROL flush whose address and data are taken     dropped without a response, since the
but whose write has not taken effect when a        reset abandons the write
register-file reset acts
Write or read response waiting, or due, at an      dropped, unless its ready input is high at
``axi_clk`` edge that samples ``axi_rst_n`` low    the first such edge, which takes it if it
                                                   waits there: ``axi_bvalid`` and
                                                   ``axi_rvalid`` are low from that edge for
                                                   as long as ``axi_rst_n`` is low, and no
                                                   response is raised in that time; a write
                                                   held behind a dropped response is
                                                   abandoned, and one held behind a response
                                                   taken there takes effect at the next edge
                                                   without a response
Register access during a core reset or in the      served as at any other time, since the
first ``axi_clk`` cycle after it                   register file keeps running
Fill with a wrong address                          dropped
H0 beat taken at the ``clk`` edge at which a       counted after the clear; a beat taken at the
CONTROL clear takes effect                         response edge or earlier is cleared
Read whose address is taken at the ``axi_clk``     the count before that beat, which the next
edge at which an H0 beat is taken                  read includes
CONTROL clear written while ``rst_n`` is low, or   the counters read zero after the reset, and
whose response is raised near a core reset         the write completes with OKAY
Read of a counter during a core reset              zero from the third ``clk`` edge after
                                                   ``rst_n`` falls, the count before it; a
                                                   read whose address is taken at the edge
                                                   at which the core reset acts returns the
                                                   values before it
Read of a counter near a register-file reset       the count, which the reset leaves; a read
                                                   whose response is dropped (section 8.2)
                                                   or that the reset abandons has no
                                                   response
CONTROL clear whose response is raised before the  served
first ``axi_clk`` edge that samples ``axi_rst_n``
low
CONTROL clear whose address and data are taken     dropped without a response, since no
but whose response is not raised before the first  response is raised while ``axi_rst_n`` is
``axi_clk`` edge that samples ``axi_rst_n`` low    low and the reset abandons a write still
                                                   held (section 8.2)
=================================================  ============================================
