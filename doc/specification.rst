.. ===========================================================================
.. specification.rst : Menkar-ZC datasheet and implementation plan
.. ===========================================================================

==========================
Menkar-ZC specification
==========================

1 Design
========

Menkar-ZC is the depth-compression and fast-clear codec of one depth slice of
the GPU. It takes half tiles of D24 depth from the depth-test unit on its west
edge, rewrites the compression entry of each 8x8 tile in a 2-way cache of 512
entries, and sends the new encoding east to the L2 slice, with the samples
themselves whenever the tile is stored uncompressed. Entries move between the
cache and the L2 slice over a credit-based fill and evict link. The block is
hardened as one flat ASAP7 block, ``menkar_zc`` (top module ``menkar_zc``).

The main figures are listed in the following table. A measured figure names
the run that made it, as listed in the Menkar-ZC runs table.

=====================  =======================================================
Item                   Value
=====================  =======================================================
Core clock             1.1 GHz (909 ps) at SS, 0.63 V, 100 C
Register clock         550 MHz (1.818 ns), from the source of the core clock
Throughput             one tile in 2 cycles, 32 samples per cycle
Latency                at most 13 cycles (section 4)
Cache                  2 ways of 256 sets, 512 tiles
Memories               one fakeram_256x64, four fakeram_256x128
Cells                  76,122 synthesized, 86,734 placed
                       (signoff_flush_pulse)
Core                   163.404 x 217.080 um, sized for 54% utilization
                       of the routed layout (section 8.1)
Modes                  func, shift
=====================  =======================================================

The clock follows from the depth rate of the GPU. The 16 depth slices must
take 563 Gsample/s together, and one slice takes 32 samples per cycle. The
clock must therefore be at least 563e9 / 16 / 32 = 1.0996 GHz. It is set at
1.1 GHz, at which the 16 slices take 563.2 Gsample/s.

The behaviour at the ports and registers is defined in the Menkar-ZC
interface document, which the RTL, the reference model and the testbench
share. Where this specification describes the inside of the block, the
interface document governs what is seen outside it.

2 Function
==========

A tile arrives as two half tiles, H0 (rows 0 to 3) and then H1 (rows 4 to 7).
Each half carries 32 samples of 24 bits and 32 coverage bits, and H0 also
carries the tile address, the opcode (write or clear) and the clear-value
index. Each tile is a read-modify-write of its cache entry. The entry is
decoded into 64 samples, either from its stored planes or from one of 16
clear values, the covered samples are replaced by the incoming ones, and the
plane fitter tries to describe the merged tile with one or two planes. The
tile leaves east with its new entry. A tile that cannot be fitted spills and
leaves with its samples and a byte mask, and it stays uncompressed until a
fully covered write or a clear. The decoding, merging and fitting rules are
given in the Menkar-ZC interface, section 5.

The block is built from the units in the following table.

==================  ==========================================================
Unit                Function
==================  ==========================================================
Ingress             west link, skid buffer, tag lookup, issue into the pipe
Tile pipe           entry decode, merge, plane derivation, fitter, output
Miss and flush      victim choice, evict and fill requests, flush sweep
Register file       AXI4-Lite port, CLEAR_VALUE, MODE, CONTROL and STATUS
Memories            tag_ram and entry_ram_0 to entry_ram_3 behind wrappers
==================  ==========================================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has the two clocks listed in the following table. Both come from
one source outside the block, and each rising edge of ``axi_clk`` coincides
with a rising edge of ``clk`` at the ports.

=========  =========  ========================================================
Port       Period     Domain
=========  =========  ========================================================
clk        0.909 ns   ingress, tile pipe, cache, miss and flush, L2 link
axi_clk    1.818 ns   register file and its AXI4-Lite port
=========  =========  ========================================================

Paths between the two domains are ordinary synchronous paths and have no
synchronizer. A path from clk into the register file has one clk period,
because it can be launched at the clk edge between two axi_clk edges. A signal
from the register file to the core changes only at axi_clk edges and is seen
by the core for two clk cycles. The flush request therefore crosses as a
pulse of one axi_clk cycle. The register file raises a request bit for the
axi_clk cycle after the edge that takes a new flush, and the core copies it
into an acknowledge bit in the clk domain and turns a rising edge of the
request bit (request high, acknowledge low) into a pending flush at the next
clk edge. A register-file reset only lowers the request bit, so that it
neither starts a flush nor loses one whose write takes effect at the edge
where the synchronized reset rises, one edge before it acts. A flush write
that takes effect at an edge that samples ``axi_rst_n`` low is requested
without a response (section 3.2). A flush write that has not taken effect
when the reset acts is abandoned, and no flush is requested. The levels that the core returns (flush busy, miss
pending) are read by the register file at axi_clk edges.

3.2 Resets
----------

Each reset acts on its own domain alone. Both are active low, are asserted
and released on their clock's edge, and pass a two-flop synchronizer on that
clock before they are applied as synchronous resets. The synchronizers are
bypassed when ``scan_mode`` is high. The resets are listed in the following
table.

==========  ========  ==============  ========================================
Port        Domain    Minimum length  Effect
==========  ========  ==============  ========================================
rst_n       clk       4 clk cycles    empties the pipe and the skid buffer,
                                      drops the cache entries without evicts,
                                      ends a flush, restores the 2 credits and
                                      the slot phase, starts the tag sweep
axi_rst_n   axi_clk   4 axi_clk       from the first edge that samples it
                      cycles          low: ``axi_bvalid`` and ``axi_rvalid``
                                      low and no response raised; when the
                                      synchronized reset acts: returns the
                                      registers to their reset values,
                                      abandons a transfer in progress
==========  ========  ==============  ========================================

The minimum length is derived from the synchronizer. A reset that is low for
4 cycles leaves the synchronizer two edges later, still 4 cycles long, and is
applied at 4 consecutive edges. One edge is enough to clear the valid bits,
the credit count, the slot phase and the sweep counter, because all of them
have a synchronous reset. The remaining edges are margin for the L2 end of
the link, which is reset by the same ``rst_n``. The register-file reset
clears the AXI4-Lite handshake and the registers in one edge. ``axi_rst_n``
is also taken, ahead of the synchronizer, by a plain register at every
``axi_clk`` edge, which holds ``axi_bvalid``, ``axi_rvalid`` and the counter
clear low from the first edge that samples it low for as long as it is low,
as the AMBA AXI protocol specification, section A3.1.2, requires of a
slave. A response waiting at that edge is taken there if its ready input is
high. One that is not taken there, or is raised while ``axi_rst_n`` is low,
stays hidden until the synchronized reset clears it, and a write held behind
it is abandoned. A write whose address and data were taken before that edge
takes effect without a response at that edge if no response waits there,
and at the next edge if the response waiting there is taken; the CONTROL
counter clear, which the response makes, is hidden with the response.
``axi_rst_n`` reaches no output of the block without a register, so that
synthesis cannot merge the raw port with the scan-mode reset multiplexer
into the cone of the ready outputs, which would make a logically false path
from the input to the outputs. The behaviour
of the ports during and after each reset, including the cycle at which each
port is ready again, is given in the Menkar-ZC interface, section 8.

After a core reset the tag sweep writes an invalid tag word to each of the 256
sets, one set per cycle, since no lookup runs during the sweep. It ends 256
cycles after the reset is released, and ``in_ready`` rises at the next H0
edge. The count from the rise of ``rst_n`` is about 2 + 256 + 2 = 260 cycles,
against the bound of 300 in the interface. A sweep that kept to the write
slots would take 512 cycles and miss that bound. Until the sweep ends, the
block ignores ``l2_req_credit`` and ``l2_fill_valid``, because pulses sent
before the reset can still be on the link.

The core and the register file keep running through the reset of the other
domain. A flush whose write took effect before a register-file reset acts is
completed, with or without its response, because the flush state is held in the clk domain. A core
reset ends a flush in progress, since the entries are dropped in any case,
and STATUS.flush busy then reads 0.

3.3 Modes
---------

Two modes are signed off. Their settings are listed in the following table.

=======  ========  ========  =======  =========  =============================
Mode     clk       axi_clk   scan_en  scan_mode  Use
=======  ========  ========  =======  =========  =============================
func     0.909 ns  1.818 ns  0        0          normal operation
shift    5.0 ns    5.0 ns    1        1          scan load and unload
=======  ========  ========  =======  =========  =============================

In shift mode the clock gates are held open through their test enable, which
is driven by ``scan_en``, and both resets reach the logic directly from their
ports.

4 Pipeline
==========

The pipe does not stall. A tile enters it only once its entry is resident and
both of its halves are held, and it leaves after a fixed number of cycles.
Ahead of the pipe, the ingress stage (ING) captures each half from the port
into a skid buffer and looks the tile's tag up as its H0 is captured. A tile
is issued into IN when its tag hits, both halves are held and the cycle is a
read slot.

The stages are listed in the following table, with the cycle in which a
tile's H0 is in each. Cycle 0 is the cycle in which H0 is in IN. The H1 of
the tile follows one cycle later through the same stages.

=====  =====  ================================================================
Cycle  Stage  Work
=====  =====  ================================================================
-2     ING    H0 captured behind the port, tag read launched
-1     ING    tag compare, H1 captured, issue decided, new tag word formed
0      IN     input register of the pipe, entry read of the hit way
              launched, older clears of the entry matched
1      LK     entry register (or the new entry of an older same-address
              tile, or the entry of an older clear of the address), clear
              value looked up, address match against older tiles, tag word
              written
2      PC     decode precompute of the row terms (4 anchor + y dy + 2) and
              the column terms (x dx) of both stored planes
3      DEC    32 decode lanes, each adding row term and column term and
              shifting right by 2, plane chosen by the select bit, or the
              clear value
4      MRG    covered samples replace the decoded or forwarded samples
6      PD     candidate planes A and B derived from the merged tile
7      FPC    fitter precompute of the row and column terms of both
              candidates
8      EVL    64 lanes, both candidates predicted and compared on a half tile,
              match bits registered
10     FIT    fit or spill from the 64 registered per-sample results of the
              tile in one cycle, new entry formed
11     OUT    output register, entry written to the hit way
=====  =====  ================================================================

The latency is counted as in the Menkar-ZC interface, section 6.3. For a tile
whose halves arrive back to back, H0 is captured in cycle -2 and its result
is in the output register in cycle 11, which is 13 cycles. The bound is 13,
which leaves no room for another stage. A tile that waits in the skid buffer,
for its H1 or behind a miss or a flush, is counted from the end of that wait
and takes 11 cycles from IN to OUT.

An H0 is accepted only at an edge that lets it reach IN in a read slot, and a
gap on the link therefore does not shift the slot phase. Because ``in_ready``
is registered, a miss is known only after the next H0 has been accepted. The
skid buffer therefore holds two tiles, the tile that missed and the one
behind it. After a miss or a flush, ``in_ready`` is raised at the H0 edge
that follows the one at which the last held tile enters IN. A held tile that
misses again on its repeated lookup therefore extends the same stall, and a
new tile loses one slot after each stall. A tile that waited only for its own
H1 loses no slot.

5 Memories
==========

The memories are listed in the following table. Each is single ported and is
reached through a wrapper. The wrappers carry a corrected simulation model,
because the model shipped with the fakeram views ORs the written data into
the word.

============  ===============  ===============================================
Instance      Macro            Contents
============  ===============  ===============================================
tag_ram       fakeram_256x64   per set: valid, dirty and 16-bit tag of both
                               ways, one LRU bit (37 of 64 bits used)
entry_ram_0   fakeram_256x128  way 0, entry bits 127:0
entry_ram_1   fakeram_256x128  way 1, entry bits 127:0
entry_ram_2   fakeram_256x128  way 0, entry bits 255:128
entry_ram_3   fakeram_256x128  way 1, entry bits 255:128
============  ===============  ===============================================

A tile address has 24 bits. Bits 7:0 select the set and bits 23:8 are the
tag. The entry is a 256-bit word whose fields are given in the Menkar-ZC
interface, section 4. It is the same word in the cache and on the L2 link.

A tile needs one read and one write of its set in each memory. A free-running
phase bit divides the cycles into read slots (even) and write slots (odd),
and the two-cycle read-modify-write cadence then needs no second port. The use
of each slot is listed in the following table.

=========  ===============================  ==================================
Slot       tag_ram                          entry_ram_0 to entry_ram_3
=========  ===============================  ==================================
Read       lookup of the H0 just captured   entry read of the tile in IN
Write      rewrite (LRU, dirty) of the      entry write of the tile in OUT
           tile issued one slot before
=========  ===============================  ==================================

Fills, evictions and the flush sweep use the memories only while the pipe is
empty. The tag sweep after a core reset writes in both slots.

6 Hazards
=========

6.1 Forwarding
--------------

An entry is read at IN (cycle 0) and written at OUT (cycle 11). A younger tile
to the same address whose read comes before an older tile's write would
decode a stale entry. Distance is counted in two-cycle slots between the IN
cycles of the two tiles, idle slots included. A younger tile k slots behind
therefore reads in cycle 2k of the older tile's time line. The write lands at
the edge that ends cycle 11, and a read in cycle 12 or later sees it. Tiles
one to five slots apart are inside the window, and tiles six slots apart are
outside it.

The slot arithmetic for each distance is worked through in the following
table, on the older tile's time line.

=====  ======  =======  ==========  ================================  ========
Slots  Read    Write    Younger     Source of the older tile's data   Younger
k      (2k)    (11)     MRG                                           FIT
=====  ======  =======  ==========  ================================  ========
1      2       11       6, 7        merged halves in PD               12
2      4       11       8, 9        merged halves in EVL              14
3      6       11       10, 11      merged halves in FIT              16
4      8       11       12, 13      one-half register behind OUT      18
5      10      11       14, 15      new entry in OUT, taken at LK     20
                                    (cycle 11) in place of the SRAM
                                    word
6      12      11       16, 17      none, the SRAM read follows the   22
                                    write
=====  ======  =======  ==========  ================================  ========

For one to four slots, when the youngest older tile of the address is a
write, its merged samples replace the younger tile's decoded samples, and the
younger tile's covered samples are merged on top of them. When it is a clear,
the younger tile takes nothing by forwarding. A clear's result is its entry,
state 0 and a clear index, not the clear value that it looked up at its own
LK, so the younger tile takes that entry at LK in place of the SRAM word, as
at five slots, and looks the clear value up itself (section 6.6). The older
tiles are matched one cycle earlier, while the younger tile's H0 is in IN
and theirs are in PC, MRG, PD and EVL, whose tile registers hold them for
both cycles. The match and the index to look up are registered into LK, so
the path from the SRAM through the clear-value lookup keeps one 2:1 mux,
selected by a register, ahead of the 16:1 lookup. Matched at LK from the
stages that the older tiles occupy then, the select comes from across the
die and misses setup at ``pc_clear_q`` by 20.9 ps at the clock-tree stage
(run release_2_1_first). The older tile's new state is held from its FIT stage (cycle 10)
to the younger tile's FIT stage (cycle 2k + 10), where a spilled older state
keeps a partially covered younger tile uncompressed. The one-half register
behind OUT holds each half for one more cycle and serves only as the source
at four slots. At five slots the older tile's new entry is already in the OUT
register while the younger tile is in LK, and LK takes it in place of the
SRAM word.

When several older tiles in the window share the address, only the youngest
of them is used, since its data already includes the others. Forward selects
are computed at LK and registered. In each sample band the four sources (PD,
EVL, FIT and the register behind OUT) are chained onto one westbound 24-bit
bus, and each source column muxes its half in under its registered select. A
band thus carries one return bus instead of four. The MRG registers of the
selects are held in four copies, one for each group of eight samples, so
that no select drives more than 192 lanes: with one copy the select reached
all 768 lanes through a three-level buffer tree and set the worst setup path
of the routed layout (run eco_reroute).

6.2 Tag updates
---------------

The tag word of a tile's set is rewritten (LRU way, dirty bit) only when the
tile is issued. The new word is formed in the compare cycle and written in the
next write slot, after the next tile has already read its tag word. When that
tile reads the same set, it takes the new word from a bypass instead of the
stale word from the SRAM. A tile that is held makes no rewrite. Otherwise a
tile held behind a miss in the same set could change the victim of the miss
ahead of it, and a tile held across a flush could mark a clean entry dirty and
cause an evict that the interface does not allow. Only a tile that enters the
pipe updates the LRU way and the dirty bit, as the Menkar-ZC interface,
section 7.1, requires.

The rewrite one slot after issue changes only the dirty bit of the hit way
and the LRU bit. Every other bit must keep its last written value, so the
write acts as one masked to those two bits and never as a copy of the whole
word read at the lookup. A whole word as read would put back the dirty bit
of the other way from before an older tile's rewrite, and a later miss would
then drop that entry without an evict (fault M-4 of the Menkar-ZC protocol
models, section 6). The tag wrapper has no write mask, so the new word is
formed from the word that the bypass above gives, which already holds the
rewrite of the tile issued one slot earlier.

6.3 Misses
----------

A tile that misses holds ``in_ready`` low at H0 edges, and the tiles accepted
after it are held in order. The miss is served in the following steps.

1. Wait until the older tiles have left the output register, so that no entry
   in the pipe is evicted before its last write.
2. Choose the victim: way 0 if it is invalid, else way 1 if it is invalid,
   else the least recently used way.
3. If the victim is valid and dirty, read its entry (both 128-bit words in one
   read slot) and send an evict request with its address and entry.
4. Send a fill request for the missing address, and wait for a fill whose
   address matches it. A fill with another address is dropped.
5. Write the fill to the victim's entry words and its tag (valid, clean).
6. Repeat the lookups of the held tiles in order, because the fill may have
   replaced the entry of a later held tile.

Each request takes one of the 2 credits, and a miss with a dirty victim can
send its evict and its fill request without waiting for a credit. At most one
fill is outstanding. A miss with a dirty victim takes about L + 21 cycles from
the compare to the issue of the missing tile, where L is the fill latency of
the L2 slice in cycles. The estimate counts 11 cycles to drain the pipe, 2 to
read the victim, 2 to send the requests, 2 to install the fill and 4 to
repeat the lookup and issue.

6.4 Flushes
-----------

A write of 1 to CONTROL.flush starts a flush. The flush holds ``in_ready`` low
at H0 edges, issues no held tile and lets the pipe empty. A fill that is
outstanding is installed first. The sweep then evicts each valid dirty entry,
set 0 to 255 and way 0 before way 1, at the rate at which credits return, and
invalidates all tags. After the sweep the lookups of the held tiles are
repeated, and a tile held across a flush therefore misses and is fetched
again. This includes a tile whose H0 was accepted before the flush and whose
H1 arrives during it.

A flush request that arrives while a flush is in progress is merged into it,
since the cache is empty at its end either way. STATUS.flush busy is a level
from the core, high from the request until the last tag is invalidated.

6.5 Spills
----------

The samples of an uncompressed tile are kept in the L2 slice and not in the
block. A partial write to an uncompressed tile is sent with a byte mask that
enables the three bytes of each covered sample only. A tile that spills from
a compressed state, or that is fully covered, is sent whole with all bytes
enabled. A fully covered write or a clear leaves the uncompressed state. The
spill rules at the ports are in the Menkar-ZC interface, section 5.4.

6.6 Register values in flight
-----------------------------

A tile samples the MODE bits once, when it is issued, and its clear value
once, at LK, and carries both to OUT. This holds for a tile that decodes the
entry of an older clear of its address one to five slots ahead, which looks
the value up at its own LK (section 6.1), so no tile uses a clear value older
than one that a tile accepted before it used. A register write or a register-file
reset therefore cannot split a tile between two values. A register write
takes effect no later than the edge at which its write response is raised,
and a tile whose H0 is accepted after the response uses the new value.

7 Size driver
=============

The size of the block is set by the number of fitter evaluation lanes,
``LANES``. Each lane predicts one sample from one candidate plane and compares
the prediction with the merged sample. A tile needs 64 samples x 2 candidates
= 128 evaluations. The sizes allowed by the requirements are compared in the
following table against the locked goals of one tile in 2 cycles and a
latency of 13 cycles.

=====  ================  =======================  ============================
Lanes  Cycles per tile   Latency from capture     Goals met
=====  ================  =======================  ============================
64     128 / 64 = 2      13                       both
32     128 / 32 = 4      15 (EVL takes 4 cycles)  neither
=====  ================  =======================  ============================

Only 64 lanes meet the goals. ``LANES`` is therefore 64, and both candidate
planes are evaluated over a half tile in each cycle.

The first full synthesis at 64 lanes (run synth_first) is recorded in the
following table, next to the plan figures. The netlist also holds the five
SRAMs.

===========================  ================  ==============================
Figure                       Plan              First synthesis
===========================  ================  ==============================
Standard cells               about 50,000      76,378
Flip-flops                   about 13,500      16,557 (DFFHQNx1, before the
                                               scan swap)
Clock gates                                    28
Standard-cell area           about 9,000 um2   10,242 um2
Cells by threshold voltage                     13.8% SLVT, 23.3% LVT,
                                               62.9% RVT
Worst setup, ideal clocks,                     +277 ps
no wires
===========================  ================  ==============================

The cell count is about 1.5 times the plan figure, because of the flops
(section 8.1) and the inverters behind them. The ASAP7 flops DFFHQN and SDFH
have only a QN output, and 12,150 inverters sit directly on flop outputs.
Synthesis uses the ABC area script (``ABC_AREA = 1``). The speed script gave
3.7% fewer cells but no less area and +215 ps of slack, against +277 ps.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of aspect 4:3 with west and east as the long
edges, sized for 54% utilization (standard cells, taps and macros over the
core area) in the placed design after scan insertion, with hold buffers and
taps counted. The plan derives it from the estimates in the following table.

=========================================  ===================================
Item                                       Area
=========================================  ===================================
13,500 scan flops (SDFHx1, 0.3645 um2)     4,920 um2
36,000 other cells                         about 4,080 um2
Standard cells                             about 9,000 um2
4 x fakeram_256x128 (16.72 x 84.0 um)      5,618 um2
1 x fakeram_256x64 (16.72 x 42.0 um)       702 um2
Cells and macros                           about 15,320 um2
=========================================  ===================================

At 54%, 15,320 um2 needs 28,370 um2 of core. The core is set at about
30,000 um2, which leaves about 900 um2 for hold buffers, timing repair and
taps. A 4:3 rectangle of 30,000 um2 is sqrt(30,000 x 3 / 4) = 150 um wide
and 200 um tall. The outline is derived again from the first synthesis and
fixed at RTL freeze.

The flop estimate of the plan was low. The sample path alone holds 17 half
registers of 768 bits (4 in the skid buffer, 12 from IN to OUT and the one
behind OUT), which is 13,056 flops. Coverage, addresses, planes, entries,
match results, the register file and the L2 link add the rest, and the first
synthesis has 16,557 flops. With the statistics counters and the gates of
release 2.0, synthesis gave 76,975 cells, 16,644 of them flops (run
respin_first). With the registered older-clear select of the tile pipe and
the register that takes ``axi_rst_n`` (release 2.1), it gives 77,219 cells,
16,651 of them flops (run release_2_1), and the placed design adds 1,034
spare cells of 143.2 um2.

The first outline as built was derived from the first synthesis (run
floorplan_outline), with every cell that is added after synthesis
estimated: a die of 167.70 x 223.60 um and a core of 165.456 x 221.400 um
(36,632 um2) at a predicted 53.6%. The routed layout on it came out at
52.66% (run signoff_port_modes), because the clock tree and the hold
buffers took less than the estimate.

The outline as built is derived again from the areas of that routed
layout, with the clock tree, the hold buffers and every repair in, as
listed in the following table.

=====================================================  ==========
Item                                                   Area (um2)
=====================================================  ==========
Standard cells, routed (run signoff_port_modes)        12,815
Taps and end caps                                      155
SRAM macros                                            6,320
Cells, taps and macros                                 19,290
Core at 54%                                            35,723
=====================================================  ==========

The core edges lie on a 0.108 um grid across, from x = 1.08 um, and the
top edge on a 2.16 um grid up, with the bottom edge at y = 1.08 um, so
that the rows and the SRAM pins along the top edge land on the grid.
Every die from 219.24 um to just under 221.40 um tall therefore gives a
core 217.080 um tall. A taller core needs a die at least 221.40 um tall
and, at 4:3, 166.05 um wide, or 36,763 um2, which is more than the
36,600 um2 that the specification allows the die. At 217.080 um, the
35,723 um2 of core would need 164.56 um across, and a die that wide is
222.3 um tall at 4:3, again outside that limit. The core is therefore the
widest that a 4:3 die under 36,600 um2 gives, 163.404 um, from a die of
165.60 x 220.80 um (36,564 um2). That core of 35,472 um2 holds the routed
areas at 54.4%.

The plan and the build are compared in the following table.

===================================  ==============  ========================
Figure                               Plan            As built
===================================  ==============  ========================
Die                                                  165.60 x 220.80 um
Die area                                             36,564 um2
Core                                 150 x 200 um    163.404 x 217.080 um
Core area                            30,000 um2      35,472 um2
Cells and macros                     15,320 um2      19,290 um2
                                                     (signoff_port_modes)
Utilization, predicted               51%             54.4%
Utilization, routed                                  see the README
===================================  ==============  ========================

The smaller outline moves the parts of the floorplan that are derived
from it, as listed in the following table. The SRAMs keep their x
positions, so the strip's west end and widths do not change.

===================================  ====================  ===================
Figure                               167.70 x 223.60 um    165.60 x 220.80 um
===================================  ====================  ===================
North core edge, SRAM tops           222.48 um             218.16 um
South edge of the strip              138.48 um             134.16 um
North edge of the bands              136.48 um             132.16 um
Band height                          4.231 um (15.7 rows)  4.096 um (15.2 rows)
East of the strip                    36.496 um             34.444 um
===================================  ====================  ===================

8.2 SRAM strip
--------------

The SRAMs form one strip along the north edge of the core, flush with it and
upright, which leaves the middle of the block to the sample bands. The strip
holds, from west to east, the parts listed in the following table.

==================================  ==========  ==============================
Part of the strip                   Width       Notes
==================================  ==========  ==============================
lookup and register-file logic      remainder   beside the AXI4-Lite pins
tag_ram                             16.72 um    pins facing west
entry_ram_0, entry_ram_1            33.44 um    pins facing each other across
                                                one channel (way mux of bits
                                                127:0)
entry_ram_2, entry_ram_3            33.44 um    likewise (bits 255:128)
L2 link and output control          remainder   beside the l2\_ pins
==================================  ==========  ==============================

The macros are placed as listed in the following table (run
outline_54). Each is flush with the north core edge at y = 218.16 um
and has a 2 um halo. The fakeram pins lie on the west side of the master, so
MY turns them east.

============  ===========  ===========  =====================================
Instance      Orientation  West x (um)  West of it
============  ===========  ===========  =====================================
tag_ram       R0           22.68        21.6 um of lookup and register-file
                                        logic
entry_ram_0   MY           40.48        1.08 um gap, blocked
entry_ram_1   R0           68.00        10.8 um pin channel
entry_ram_2   MY           85.80        1.08 um gap, blocked
entry_ram_3   R0           113.32       10.8 um pin channel
============  ===========  ===========  =====================================

The strip ends at x = 130.04 um and leaves 34.4 um for the L2 link and output
control on the east. It is 84 um tall.

The 64 flops of the statistics counters are read only through the register
file's read multiplexer, so the slice placement script places them with the
register file, in eight rows from y = 190 um down, 2 um east of the west core
edge, and fixes them before placement. Placed into free sites by ECO 1, they
had formed a dense cluster in the north-west corner, 140 um from some of
their scan successors.

8.3 Sample bands and spine
--------------------------

South of the strip, 32 sample bands fill the full width, one for each sample
position of a half, ordered north to south as the pins. They fill the core
from the south halo of the strip at y = 132.16 um down to the south core edge
at y = 1.08 um, so each band is 4.096 um tall (about 15.2 rows of 0.27 um).

In each band the sample's registers are placed by the slice placement script
as bit-sliced rows, stage by stage from west to east, and fixed before the
rest of the logic is placed. After routing and all timing repair, each such
register, clones and resized instances included, must lie inside its band.

A vertical spine at the PC, FPC and FIT columns carries the precomputed plane
terms down to the lanes and gathers the 64 match results. The fit decision is
placed at the middle of the spine. The plane registers are placed as
bit-sliced rows in the spine, in the order of their output pins.

8.4 Spare cells
---------------

Spare cells are placed and fixed before global placement so that a later
functional fix can be made in metal alone. They stand in 47 clusters on a
grid of 6 columns by 8 rows over the core, a pitch of 27.2 um across and
27.1 um up. A grid point that falls on an SRAM or its halo moves to the
nearest free core, which puts clusters in both pin channels, beneath
tag_ram and on both sides of the strip. Every core point outside the
macros and their halos then lies within 19.4 um of a cluster's centre,
against a limit of 25 um (run spare_cells).

Each cluster holds 4 SDFHx1 flops, 1 XOR2x1, 1 AOI22x1, 1 OAI22x1, 1
AOI21x1, 1 OAI21x1, 3 NAND2x1, 3 NOR2x1, 2 BUFx2 and 4 INVx1, all LVT,
and one TIELOx1 that holds every input low, the flops' clock, scan enable
and scan input included. The 1,034 cells take 143.2 um2, which is 1.19% of
the standard-cell area and 0.40 points of utilization. The spare flops are
kept off the scan chains and the clock tree.

8.5 Pins
--------

Inputs enter on the west edge, outputs and the L2 link leave on the east
edge, and the register port, scan and clocks use the north edge. The pins of
sample i lie within the height of band i: ``in_depth[24i+23:24i]`` and
``in_cover[i]`` on the west edge, and ``out_depth[24i+23:24i]`` and
``out_byte_mask[3i+2:3i]`` on the east edge. The east pins thus carry the
samples in the same order, north to south, as the west pins. The other west
and east pins, ``out_select`` included, lie beside the strip. The west and
east pins use M4 and the north pins M5. Each group is spread evenly over its
part of the edge on the 0.048 um track grid, at two tracks (0.096 um) or
more. The pins as built are listed in the following table (run
outline_54).

==========================  =====  =============  ==========  ===============
Edge part                   Pins   Length         Pitch       Share of the
                                                              two-track slots
==========================  =====  =============  ==========  ===============
West, each band             25     4.096 um       0.144 um    67%
West, beside the strip      32     86.0 um        2.64 um     4%
East, each band             27     4.096 um       0.144 um    67%
East, beside the strip      813    86.0 um        0.096 um    100%
North, register port        100    21.6 um        0.192 um    50%
North, clk, rst_n,          4      1.08 um        0.240 um    40%
scan_en, scan_mode
North, scan chains          64     34.4 um        0.528 um    18%
==========================  =====  =============  ==========  ===============

The west edge carries 832 pins, the east edge 1,677 and the north edge 168.
The east edge beside the strip is full at two-track spacing.

9 Timing budgets
================

9.1 Stages
----------

Each stage is one cycle of ``clk`` at SS. The budget of a register-to-register
path is derived in the following table. The flop figures are estimates read
from the SS Liberty of the LVT flops at light load.

====================================  =========
Term                                  ps
====================================  =========
Period                                909
Setup uncertainty                     -27
Derates (5% of the period)            -45
Clock to output (DFFHQNx1)            -55
Setup (SDFHx1)                        -20
Logic and wire                        about 760
====================================  =========

Placement is accepted when the setup slack at SS is within 5% of the period
(-45 ps), with scan flops, clock gates, derates and uncertainty in. The placed
design has +50.3 ps with ideal clocks and a total negative slack of 0 (run
place_first).

9.2 Ports
---------

Port budgets count from the mean clock arrival at the port registers, which
must lie within 30 ps of that mean. The budgets are listed in the following
table.

=====================  ========  =========  ==========================  =======
Ports                  Clock     Outside    Structure                   Inside
=====================  ========  =========  ==========================  =======
in\_ (inputs)          clk       365 ps     input straight to a         544 ps
                                            register
out\_, l2\_ (outputs)  clk       455 ps     register within 20 um of    454 ps
                                            the east edge
l2\_ (inputs)          clk       455 ps     input straight to a         454 ps
                                            register
axi\_                  axi_clk   1,000 ps   register near the strip     818 ps
rst_n, axi_rst_n,      as port   40%        first synchronizer flop     60%
scan\_ (func)
all ports (shift)      as port   40%        scan flop or chain end      60%
=====================  ========  =========  ==========================  =======

An input has 544 - 27 - 20 - 27 (derate) = 470 ps for its buffer and wire and
goes straight to a register in its band. An output has 454 - 27 - 55 - 23
(derate) = 350 ps from its register to the pin. Its register is placed within
20 um of the east edge and drives the pin through one buffer.

9.3 Memories and critical paths
-------------------------------

The SRAM views are typical only, and each figure that depends on them is an
estimate. They are derated by 10% at all corners, which makes the read clock
to output 218 x 1.1 = 240 ps and the input setup 50 x 1.1 = 55 ps.

The critical paths known from the plan are listed in the following table.
Paths that start or end at an SRAM include its derated clock to output or
setup in the estimate, and their budget is the period less the uncertainty.

==============================================  ============  ===============
Path                                            Estimate      Budget
==============================================  ============  ===============
LK: entry read, five-slot forwarding mux,       about 630 ps  882 ps
index select (entry or an older clear), clear-
value lookup
ING: tag read, bypass, compare, issue           about 630 ps  882 ps
decision, new tag word
FIT: gather of the 64 match results, fit or     about 480 ps  about 760 ps
spill decision
MRG: westbound forwarding bus into the merge    slack over    about 760 ps
                                                +68.8 ps at
                                                placement
LK: address match against OUT, select of the    786 ps at     836 ps
222-bit entry multiplexer                       placement
==============================================  ============  ===============

The 20 worst clk paths at placement (run place_first) all start at the address
register of OUT and end at ``pc_select_q`` in the PC spine. The worst takes
137 ps from clock to output at 202 ps of slew, 188 ps for the address compare,
173 ps for the select fanout through buffers of 27 and 90 loads, 95 ps in the
entry multiplexer and 193 ps of repeaters and wire. The MRG path is not among
the 20, so its slack is above that of the 20th path.

10 Clock tree
=============

``clk`` has one tree rooted at the north edge, with a trunk down the spine and
balanced branches into the bands. The SRAM clock pins are taken off before
the tree is built and hung on the register tree after it, at the insertion
delay of the registers around them. Registers on port paths must lie within
30 ps of their clock's mean arrival, and the clock pin slew must be at most
60 ps at the typical corner.

Each pipeline stage is gated on its valid bit by a clock gate (ICG behind the
clock gate wrapper). A stage that holds no tile keeps its values, which also
keeps the ``out_`` ports steady while ``out_valid`` is low.

The ``axi_clk`` tree is small and rooted near the register file. Its insertion
delay is matched to that of the ``clk`` tree at the register file, which keeps
the skew of the paths between the domains small.

The tree of ``clk`` as built since run trunk follows the plan; section 10.4
describes it. Up to run signoff_fix it differed from the plan, as the rest
of this section and sections 10.1 and 10.2 describe (run clock_layers). The
``clk`` port lies on the north edge at x = 85.1 um, and its wire ran south
to the root buffer near the middle of the core, from which OpenROAD's tree
builder branched as an H-tree over the whole core. The tree builder puts the 28 clock gates
on a tree of their own and builds a tree below each gate, and it lengthens
the branches of the small gated groups with delay buffers to match the large
ones. Clock wires are routed on M6 and M7. The ``axi_clk`` tree gets 11
BUFx8 cells between its port and its root, which bring its mean register
arrival at SS to that of ``clk``.

The tree builder clusters the sinks only of trees with 200 sinks or more.
On the smaller trees (the ungated register tree and the tile-state trees)
it hangs each group of sinks on the H-tree point of its share of the sink
region, up to 128 um away, and such a leaf net is routed on the signal
layers, since the router keeps only branch nets on the clock layers. The
clock-tree stage therefore cuts each leaf that reaches more than 30 um from
its driver into groups no wider than 30 um, each with a BUFx8 at its
centre driven from the old leaf driver, whose net becomes a branch on M6
and M7 (run leaf_cut: 45 leaves cut, 139 buffers).

The leaf cut leaves three kinds of fault that the whole sign-off of run
signoff_leaf traced (section 10.2 describes how the clock-tree stage now
deals with them):

- A buffer that the tree builder's wire repair put on a leaf (``wire11443``)
  is not a ``clkbuf_`` cell, so its ten registers, up to 108 um away,
  stayed on one leaf net on the signal layers (134 ps of clock-pin slew at
  TT).
- Nets that drive both buffers and sinks are not cut, so clock gates hang
  up to 73 um from their drivers; the ``out_tile_clk`` gate saw 138 ps of
  slew and 45 ps of wire delay at SS, and its 245 registers, the output
  port registers among them, arrive 28 to 60 ps after the mean.
- A leaf whose sinks make one group gets one buffer up to 65 um from its
  tree point, a second buffer level; the tile-state trees arrive 40 to
  100 ps after the mean, one port register (``pipe.in_tile_q[16]``) 76 ps.

10.1 Second ECO round, first trial
----------------------------------

A first trial of a second ECO round (``make eco2``, removed since) worked on
the first round's routed database and extraction. It merged each tree point
that drove a single cut buffer with that buffer, gave each register or clock
gate more than 35 um from its driver a BUFx8, repaired slew, setup and hold
with 10 ps margins, put plane registers back in their spines, and routed
every net again. A route of only the changed nets diverged (2.98 million
violations at 90% of its first pass) and was stopped; the kept wires crossed
the pins of the 1,991 new hold buffers.

In its one run (eco_second) hold at FF went from -13.9 ps to -35.0 ps on 87
endpoints and setup missed by 2.5 ps at one clock gate: the repair judged
the edited clock nets without parasitics, and the SS latency of the ``clk``
registers spread to 519.4 ps (from 475.0 ps). The 245 registers of the
``out_tile_clk`` tree went over the port-register limit (83.0 ps): the sink
buffer in front of its gate added a 71.6 ps stage. The clock edits that
serve belong in the clock-tree stage (section 10.2); the round that replaced
the trial is described in section 10.3.

10.2 Clock edits in the clock-tree stage
----------------------------------------

The clock-tree stage now makes two of those edits itself, before its
repair (run leaf_merge):

- The leaf cut follows the clock network through every buffer, so nets
  of the wire repair are cut too, and it judges each net by its registers
  alone; tree buffers and clock gates on a net stay where the builder put
  them (45 leaves cut, 141 buffers). An SRAM clock buffer is hung above
  any wire-repair buffer, since on the cut wire-repair net ``tag_ram``
  clocked 81 ps after the mean in a trial (cts_leaf_moves).
- Where a cut made a single group whose registers arrive more than 20 ps
  after the mean at SS, the tree point takes the cut buffer's place, where
  no register below then arrives more than 30 ps ahead of the mean (5
  tile-state leaves, each 32 to 35 ps earlier).

Moving every single-group driver to its group instead moved leaves of the
ungated register tree by up to 128 um and made the ``engine.fill_addr_q``
port registers 20 to 27 ps earlier (trial cts_leaf_moves); driving the
late cut buffers of shared nets from one level higher loaded those nets
and made their other registers later (trial cts_leaf_hop). Neither is
done. Clock gates far from their drivers are not buffered, since a buffer
in front of a gate delays every register behind it (section 10.1).

On the whole sign-off of that layout (run signoff_merge) 16 port registers
stand up to 48.2 ps from the mean at SS (76.2 ps in run signoff_leaf),
over the 45.5 ps limit, the worst on the ``out_tile_clk`` tree, and 10
clock pins exceed 60 ps of slew at TT by up to 2.9 ps (134.1 ps before).
The ECO rounds of section 10.3 took both under their limits.

10.3 ECO rounds
---------------

The first ECO round (flow/eco.tcl) works on the filled database of the
routing stage. It extracts the routes, reads the SDC again so that the
port budgets count from the register nearest the mean arrival with the
wires annotated, repairs slew with a 10% margin, setup with 20 ps and hold
with 10 ps, gives resized slice registers back their cells, legalizes the
new and resized cells alone, routes every net again, and lists Vt swaps
for the slew and setup misses of the new routes. Read before the
extraction, the SDC had picked a reference register 38 ps ahead of the
one sign-off picks at SS, so that the round timed the ``in_valid`` path to
a clock-gate enable at +6.2 ps where sign-off found -10.6 ps (run
signoff_swaps), and it repaired the input hold paths against too early a
budget. The clock-tree and routing stages likewise read the SDC after
their wire estimates: at global route the hold slack then read -4.9 ps
instead of -24.1 ps, and the repair there added 112 hold buffers instead
of 346 (run outline_54 against run trunk).

Routing every net again moves the paths the round judged: in run
signoff_swaps 13 endpoints missed hold at FF after it. One of them
(``pipe.mrg_tile_q[30]``) missed because the hold repair had put a buffer
at its driver for another load, which took the long wire off that driver,
while the timer still saw the old wire on the changed net.

The last-violation round (flow/eco_fix.tcl) therefore works on the first
round's routes and extraction and routes only what it changes:

- Each register clock pin over 50 ps of slew at SS or FF (the limit is
  60 ps at TT; at these pins the wire sets the slew, and it differs by
  under 2 ps between the corners) gets a BUFx8 at the centre of its slow
  sinks, or, where every sink of the net is slow, their driver moves to
  them.
- Each input of a clock-tree buffer or clock gate over 56 ps of slew at SS
  or FF (the SDCs' clock-path limit of 60 ps covers these pins too) gets
  the driver of its net one size larger, of the same Vt (ICGx3 to ICGx5,
  ICGx5 to ICGx8DC, BUFx4 to BUFx8, BUFx8 to BUFx12f, BUFx12f to BUFx16f,
  BUFx16f to BUFx24). In run release_2_0 the router took the 34 um net of
  the band clone ``pipe.u_back_gate.gate_band0_2`` over 94 um round the
  signal wires east of the spine, and its two branch buffers read 67.5 ps
  at SS; an ICGx8DC slews at 0.62 times an ICGx5's on the same load.
- Each port register more than 28 ps from the mean clk arrival at SS or FF
  (the floorplan plan's 30 ps; sign-off's limit is 45.45 ps in functional
  mode) gets its clock driver one Vt faster, or slower if it is early;
  where the driver has no further Vt, the driver above it takes the step,
  for up to four passes. The port registers are those on paths from a
  data input or to an output, traced with the scan controls free, so that
  they include shift mode's: there the reset synchronizers' bypass takes
  ``rst_n`` to every register with a synchronous reset, the stage valid
  registers among them. That is 4,753 registers on clk, sign-off's count
  for shift mode (4,666 in functional mode).
- Each clock gate whose test enable is over 280 ps of slew takes the
  scan-enable net of the nearest of its own registers, another branch of
  the scan_en tree. The clock-tree stage already connects every gate and
  clone so (section 10.4), and the round moved none in run outline_54
  (151 in run trunk, before the stage did it).
- Each pin over the slew limit at SS whose driver is a register, whose
  cell the round keeps, gets a BUFx4 at the register's output that drives
  that pin alone (one scan input in run outline_54).
- The SDC is read again, since the edits move the mean. Slew is repaired
  with a 5% margin, setup with 5 ps by buffer removal, Vt swaps and
  buffering only.
- Each endpoint with less than 5 ps of hold slack at SS or FF gets a chain
  of BUFx2 hold buffers at its pin, one for each 9 ps it needs, as many as
  its setup slack pays for at 40 ps each, so that its driver keeps its
  other loads and wires.
- Only the cells it added, resized or moved are legalized. The nets whose
  pins changed and the nets of those cells lose their wires; the
  incremental global route and the detailed router take them, every other
  wire stays, and the nets named in the router's markers are routed again,
  up to three times.

The extraction of the new routes then judges the round, and Vt swaps for
slew and setup are listed and applied as in the first round. The ECO stage
runs the round twice: the second pass judges the first on its own
extraction, and changes nothing where no figure is over its limit (run
eco_fix: the first pass changed 27 cells and 52 nets, and the second
nothing).

10.4 Trunk down the spine
-------------------------

The clock-tree stage builds the tree of ``clk`` itself (flow/clock_trunk.tcl);
OpenROAD's tree builder makes only the ``axi_clk`` tree.

Clock gates. Each stage's clock gate drives that stage's registers in all 32
bands, a column 2 to 22 um wide that spans the bands (768 to 1,241
registers for each sample stage), so a branch into a band needs a gate of
each stage in that band. Each gate is therefore cloned. Its registers are
grouped by band and by half of the core (west or east of the spine), or as
the strip's (north of the bands), and each group is halved along its longer
side until it has at most 20 registers within 20 um (width plus height).
Every group but the first gets a clone, an ICGx5 for more than 12
registers and an ICGx3 for fewer, with the gate's enable and test enable;
the gate itself, resized the same way, keeps the first. Each gate and
clone then takes the scan-enable net of the nearest of its own registers,
once buffers are seen to lead from that net back to ``scan_en``, so that
the clones of a stage do not share the one branch of the scan_en tree
that their gate was on. A register up to
5 um north of the bands counts to the northernmost band, and so do a
band gate's registers in the strip when they are fewer than 4 (the stages'
half flags, such as ``pipe.in_half_q``, which alone on its gate in the
strip clocked 210 ps ahead of the band registers in a trial).
Each register thus sees the gated clock that it saw before, and the
sign-off's equivalence check, which proves clock gates as enables, passes
on the cloned netlist. The stage makes 1,298 clones of the 28 gates (run
trunk). Registers that no gate drives hang in groups of the same size on a
pair of buffers (BUFx4, then BUFx8), which stands in for a clone's delay.
A stage's enable then reaches 64 to 68 gates and clones down its column,
and the stage's repair buffers it. On the outline of run outline_54 the
stage makes 1,302 clones, and 1,310 gates and clones change their test
enable.

Trunk and bands. The port drives a BUFx24 at the north edge, which drives
the strip buffer and the spine head at the north end of the bands. Below
the head, a binary tree of BUFx12f buffers runs down the spine (x = 85.1
um): one node for all 32 bands, then for 16, 8, 4, 2 and each band, each
node at the middle of its bands, so that the wires from a node to its two
children have the same length. Each band's node drives BUFx8 branch
buffers, each at the middle of up to 8 of the band's clock pins (the
clones and buffer pairs), 8 for each band.

Strip. The SRAM strip's clock pins (121 clock gates and clones and 36
buffer pairs) are halved along the longer side of their bounding box to one
depth on every branch, with a buffer at the middle of each part, until a
part has at most 6 pins: a tree of 63 buffers in 6 levels. The clock layers
do not cross an SRAM, so where an SRAM parts the pins of a last node, those
off the side that holds most of them move to the nearest last node whose
pins lie on their side and that has fewer than 6 pins, and each node that
gave or took one stands again at the middle of its pins. In run
release_2_0 the last node ``clknet_strip_tree_75``, west of entry_ram_3,
drove a clone 22 um east of it over 76 um of wire round the SRAM's south
end, at 67.9 ps of slew at SS; on that placement the stage now moves three
leaf cells (run cts_strip). Each SRAM
clock pin gets a copy of the leaf buffer of the nearest register that no
gate drives, driven from that register's buffer pair. Buffers ahead of
the strip buffer then bring the strip's mean register arrival at SS within
15 ps of the bands' (2 buffers: 321.8 ps against 328.7 ps on the stage's
placement estimate), as the ``axi_clk`` delay buffers do for that tree
(9 buffers).

The leaf cut and merge of sections 10 and 10.2 stay in the stage, and find
nothing to do on this tree (no leaf reaches more than 25.8 um from its
driver).

On the layout built with this tree (runs trunk and signoff_trunk) the
clock-tree repair inserted 5,240 hold buffers (11,365 with the builder's
tree, run leaf_merge) and the repair at global route 346 (2,375); the
whole sign-off passed at +28.9 ps of setup at SS and +4.9 ps of hold at
FF, with the port registers within 33.3 ps of the mean at SS and 21.0 ps
at TT and FF (39.7 and 40.5 ps in run signoff_fix), and a clock skew of
70.6 ps (109.9 ps).

The tree left the core reset synchronizer (in the strip) 33.3 ps and the
ten stage valid registers (in a band) 31.3 to 42.0 ps after the mean at SS
(runs trunk and port_offset), and the last-violation round stepped six
clock buffers above them from LVT to SLVT (run signoff_port_modes).

Port registers. Once the tree is final and its wires estimated, the stage
measures every register on a port path of clk, traced with the scan
controls free, against the mean arrival at SS and FF. A register more
than 18 ps from the mean moves to a leaf of its own kind within 20 um
(another clone of its own gate, or another ungated leaf) whose registers
lie nearest the mean, and at least 5 ps nearer than it; a late ungated
register may instead hang one level up, on the net that drives its leaf
buffer. No leaf takes more than 24 registers, and three passes are made.
A pair's first buffer (a BUFx4) whose net takes more than 4 registers
becomes a BUFx8: in run release_2_0 nine statistics registers hung on
``clknet_ungated_mid_10`` behind its BUFx4 at 59.6 ps of slew routed, and
the last-violation round gave them a sink buffer and then stepped it.
The 18 ps leave room for routing and extraction. In run outline_54 the
stage moved 45 port registers (the core reset synchronizer and seven
stage valid registers among them) and left the worst at 22.8 ps on its
estimate. The extraction then read five registers on two leaves of the
strip's tree 31.0 to 40.2 ps late, which the estimate had put at 0.4 to
15.2 ps, and the last-violation round stepped five clock cells for them.
The whole sign-off of that layout (run signoff_outline_54) puts every port
register of clk within 27.5 ps of the mean at SS and 21.9 ps at TT and FF,
in both modes, with +33.9 ps of setup at SS, +6.3 ps of hold at FF and a
clock skew of 62.3 ps.

The same flow on the RTL of commit 4f5328f (run flush_pulse) moved 53
port registers at the stage and left the worst at 22.8 ps on its
estimate. The extraction read the write-data registers of the L2 link,
behind three strip clones of the link's clock gate, up to 42.1 ps late, and
the last-violation round stepped six clock cells for them and one
fill-address register. Its sign-off (run signoff_flush_pulse) puts every
port register of clk within 28.5 ps of the mean at SS and 26.8 ps at TT and
FF, in both modes, with +19.2 ps of setup at SS, +4.2 ps of hold at FF and
a clock skew of 80.5 ps. The stage's estimate of the strip's leaves thus
remains the weak point of its moves.

10.5 Class gates and SRAM gates
-------------------------------

From release 2.0 the stage gates of the pipe and the ingress slots sit
behind three parent gates of the RTL (Menkar-ZC power plan, section 4):
front (the gates of the IN to PD registers), back (FPC to HOLD) and slot
(the ingress slots). A parent drives only clock gates. The stage clones its
stage gates as before, and then each parent once for each group of up to
three of the class's branch buffers in a band, halfway between the band's
node on the spine and the group's middle, and once for each group of
up to 6 of its children in the strip, at the group's middle. A parent clone
is an ICGx5 with the parent's enable and the scan-enable net of the nearest
of its children. In a band, the node drives the branch buffers of the
registers that no gate drives directly, and each class's branch buffers
through the band's clone of its parent, so that a class's branch buffers
and clone clock pins stop whenever its parent is closed. In the strip, the
parent clones stand in place of leaf buffers of the strip's tree, so that
every register of the strip has the same depth. With one band clone at
the node for each class, the clones of the ingress slots drove one branch
buffer 77 um west of the spine, and the back class's clone in the
northernmost band seven across 61 um: 22 branch-buffer inputs stood over
the clock paths' 60 ps at SS in run respin_first, up to 75.9 ps, and 27 in
run respin, up to 90.8 ps. Halfway, the node and the clone each drive half
of the wire, and the stage's placement estimate reads no branch-buffer
input over 60 ps (48 with the clones at the node; run cts_midpoint).

Hold repair in the clock-tree, routing and ECO stages may use
HB1xp67_ASAP7_75t_R, the platform's smallest delay cell, which the flow
otherwise leaves out with the other fractional-drive cells. On the
placement of run respin the clock-tree stage met hold with 4,285 of them
(250 um2), where 5,371 BUFx2 took 392 um2 (run cts_midpoint). The
last-violation round keeps its BUFx2 chains (section 10.3).

Each SRAM has a clock gate in its wrapper, enabled by its access enable. The
stage takes it off the tree with the SRAM and hangs it where release 1.1
put the SRAM's own leaf buffer, at the SRAM clock pin, so the SRAM keeps its
depth in the tree.

11 Power grid
=============

The grid has M1 and M2 rails, straps on M5, M6 and M7, and M8 and M9 straps
that join the top grid. Signal routing uses M2 to M7. The static IR drop must
be at most 3% per rail, which is 21 mV at the typical corner (0.7 V) at which
sign-off measures it.

The current is estimated in the following table for the sustained workload at
1.1 GHz, with all stages active and the flop count of section 8.1 at its
higher figure.

===================================================  ===========
Part                                                 Power
===================================================  ===========
Flop clock pins, 17,000 x 1.44 fJ per cycle          27 mW
Clock tree buffers and wire (half the sink load)     10 mW
Data flops and logic                                 about 15 mW
4 x fakeram_256x128 at 3 mW                          12 mW
1 x fakeram_256x64 at 2 mW                           2 mW
Total                                                about 66 mW
===================================================  ===========

At 0.7 V that is about 94 mA, and the grid is sized for 100 mA. Over the
36,632 um2 core the density is 2.7 uA/um2. A 256x128 macro draws 3 mW / 0.7 V
= 4.3 mA over 1,404 um2, which is 3.1 uA/um2. The macros have their supply
pins on M4 bars across the whole macro. M5 straps of 0.120 um at 2.16 um over
each macro take them up to the M6 straps of the core grid.

The drop of each layer of the grid as built is estimated in the following
table for a strap of width w at pitch p for each net, fed by the layer above
at pitch L. The drop of a uniformly loaded segment fed at both ends is
i r L^2 / 8. Sheet resistance is taken as 0.5 ohm/sq for the M1 and M2 rails
together, 0.46 ohm/sq on M5 and 0.4 ohm/sq on M6 to M9.

=========  ========  ========  ==========  ==================================
Layer      w (um)    p (um)    L (um)      Drop (mV)
=========  ========  ========  ==========  ==================================
M1, M2     0.018     0.54      5.4         0.15
M5         0.120     5.4       10.8        0.82
M6         0.288     10.8      21.6        2.39
M7         0.544     21.6      21.6        2.53
M8         1.6       21.6      21.6        0.86
M9         1.6       21.6      50          4.61
Vias                                       about 1
Total                                      about 12 (1.8%)
=========  ========  ========  ==========  ==================================

The default via arrays between the wide straps break the cut spacing of V6
and V8, so the M6 to M7 and M8 to M9 arrays use cut pitches of 0.078 um and
0.114 um.

The core M5 straps were first at 10.8 um. The core grid stops at each SRAM
halo, so the rows just east of a halo were then fed from one side over about
10 um, and they reached 3.2% in the IR analysis. Halving the M5 pitch fixed
it (run pdn_pitch). The OpenROAD static analysis of a placed database of the
first outline, at the typical corner with 54.9 mW (about 15.5 mW in the
SRAMs), an input activity of 0.2 and wires estimated from placement, then
gave 10.7 mV on VDD (1.53%) and 10.6 mV on VSS (1.51%). These figures are
estimates, and sign-off measures the drop again on the routed design.

The M9 term assumes that the top grid feeds each M9 strap at points no more
than 50 um apart. Fed only at the edge of the block, a 200 um M9 strap would
drop several hundred millivolts, and the feed pattern is therefore part of
the integration. The 3% is the block's share of the IR budget of the chip,
and the drop of the top grid down to the block's straps adds to it.

12 Threshold voltage mix
========================

LVT is the primary flavor and RVT is allowed. SLVT may be used on at most 32%
of the cells, which is the leakage budget of the slice. Leakage at SS is
about 7 times that at TT, and SLVT is kept to the paths that miss timing with
LVT.

The measured mix is listed in the following table. The flops and clock gates
are LVT, and synthesis maps most of the logic to RVT.

======================================  ========  ========  ========
Netlist                                 SLVT      LVT       RVT
======================================  ========  ========  ========
First synthesis, 76,378 cells           13.8%     23.3%     62.9%
(synth_first)
Placed and repaired, 79,076 cells       10.24%    30.30%    59.47%
(place_first)
======================================  ========  ========  ========

13 Scan
=======

The block has 32 scan chains shifted at 200 MHz. Each chain stays in one clock
domain, and no lock-up latch is needed. 31 chains on ``clk`` are stitched by
location along the bands and the strip, and one chain on ``axi_clk`` holds the
register file. In release 1.0 the 16,107 flops on ``clk`` made chains of
519 or 520 flops, and the 450 flops on ``axi_clk`` (16 x 24 clear-value bits, the MODE bits and
the AXI4-Lite state) one shorter chain. A load or unload took
520 x 5 ns = 2.6 us.

The scan flop swap and stitching are done by a script of the project, because
scan_replace does not work on ASAP7. The ASAP7 scan flop SDFHx1 has only a QN
output. Each flop inverts the shifted data, and a chain of odd length shifts
out the complement of what was shifted in.

The chain lengths are recorded in the following table.

======================  ==================================================
Chains                  Flops per chain (run place_first)
======================  ==================================================
31 clk chains           520 in 18 chains and 519 in 13 chains, 16,107 in
                        all
1 axi_clk chain         450
======================  ==================================================

The scan shift simulation of the project passes every chain of the placed
netlist, with 128 bits compared on each.

From release 2.0 the statistics counters are part of the RTL, and the
chains are stitched again by location, as listed in the following table
(run release_2_1). The 188 spare flops are on no chain. A load or unload takes
523 x 5 ns = 2.6 us. The layout of ECO 1 (release 1.1) had grown chains 0
and 1 to 559 and 545 flops.

======================  ==================================================
Chains                  Flops per chain (run release_2_1)
======================  ==================================================
31 clk chains           522 or 523, 16,191 in all
1 axi_clk chain         460
======================  ==================================================

14 Verification
===============

14.1 Testbench
--------------

The self-checking testbench is written from the Menkar-ZC interface,
independently of the RTL. It drives the west link, the L2 link (with an L2
model that is reset with ``rst_n``) and the register port, compares each
output beat and each L2 request with the reference model, and measures the
latency and the tile interval as defined in the Menkar-ZC interface, section
6.3. Its runs are listed in the following table.

==================  ==========================================================
Run                 Content
==================  ==========================================================
test=workload       sustained traffic of hits, measures throughput and latency
                    and gives the activity for power
test=forward        same-address tiles at each distance, chains of one
                    address, A, B, C, D, A at full rate, idle slots between
test=miss           victim choice, held tiles whose entry the fill evicts,
                    credits held back, slow fills, fills with a wrong address
                    or with no request outstanding
test=flush          flushes with the link idle, against traffic, between the
                    halves of a tile and while a miss is served
test=gaps           gaps on the west link between halves and between tiles
test=core_reset     core reset in mid-traffic, in mid-miss with the stale fill
                    after it, between the halves of a tile and during misses,
                    and an access on every port in the first cycle after it
test=axi_reset      register-file reset in mid-traffic, during a write, with
                    MODE changed and with a flush in progress, and accesses in
                    the first cycle after it
test=min_reset      both resets at their minimum length, alone and together,
                    in each phase of a transfer between the clocks, and swept
                    across the flush request
test=registers      reset values, byte strobes, unmapped addresses, write
                    order, reads that meet a write on one register, register
                    writes against tiles in flight
test=fit            each fitting rule, each residue of the gradients of plane
                    B, anchors and predictions out of range, stored states
test=random         random traffic, opcodes, coverage and register writes
==================  ==========================================================

The results of the runs, the coverage, the mutants and what the testbench
leaves unchecked are given in the Menkar-ZC verification document.

14.2 Reference model
--------------------

The reference model processes the accepted tiles one at a time in the order of
acceptance, with the cache, the LRU rule, the credits and the register file of
the Menkar-ZC interface. It predicts each output beat and each L2 request, and
it is written before the RTL.

14.3 Protocol models
--------------------

The fill and evict link and the read-modify-write pipe with its forwarding are
each checked by a small Murphi model before their RTL is written, at the
smallest size at which requests collide. The link model checks ownership of
the latest value of each entry, its data, credit conservation and deadlock
through misses, evictions, flushes and core resets. The pipe model follows
the pipe cycle by cycle with its tables and the stalls and bypasses of
sections 4 and 6. Both run with ``make model``, outside CI. Their findings,
what each leaves out, and the test made from each counterexample are recorded
in the following table, from the Menkar-ZC protocol models, sections 2, 3, 5
and 6.

==========  ==================================================================
Model       Findings
==========  ==================================================================
Link        2,115 states with liveness, under 1 s, no error. Found M-1 (a
            credit pulse outlives a core reset and the count reaches 3), M-2
            (a fill sent before a core reset matches a new request) and M-3
            (a fill request served ahead of the evict before it). Leaves out
            the pipe timing and the register file, and has one set, so the
            flush sweep and the tag invalidation are single steps. Cases
            model_link_credit_after_reset, model_link_late_fill_same_address
            and model_link_evict_overtaken.
Pipe        1,613,686 states, about 30 s, no error. Found M-4 (a whole-word
            tag rewrite clears the dirty bit of a tile issued one slot
            earlier), M-5 (``in_ready`` rises with a second tile held and the
            skid buffer overflows), M-6 (``in_ready`` guesses a hit on a
            replayed lookup and the latency window misses the stall) and a
            flush sweep read in the read slot of a new lookup. Leaves out core
            resets, the register file, the spill and byte-mask rules and the
            32-lane mode, does not trace the result state at FIT, and has one
            set. Liveness was dropped because it took most of a 279 s run.
            Cases model_pipe_tag_rewrite_dirty, model_pipe_ready_two_held,
            model_pipe_replay_miss_latency and model_pipe_flush_with_lookup.
==========  ==================================================================

The rules that fix the faults are stated where they apply. M-1 is in section
3.2, M-4 in section 6.2, and M-5 and M-6 in section 4. M-2 and M-3 bind the
L2 end of the link and are stated in the Menkar-ZC interface, section 2.4.

14.4 Sign-off
-------------

Sign-off is the ``signoff`` command with the block's configuration, run by
``make signoff`` from a clean checkout. It covers the testbench on the RTL and
the netlists, coverage and mutants, equivalence, clock-domain crossings,
timing in both modes at the slow and fast corners with extracted parasitics,
port budgets, electrical limits, placement, routing, the power grid, IR drop,
DRC and LVS. Scripts of the project cover a scan shift simulation through
each chain, a short four-state simulation in which no control output is
unknown after reset, and the targets that the command does not measure, such
as the band placement of the sample registers, the SLVT share and the pin
sides.
