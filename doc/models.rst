.. ===========================================================================
.. models.rst : protocol models of the L2 link and the pipe
.. ===========================================================================

==========================
Menkar-ZC protocol models
==========================

1 Design
========

Two Murphi models check the protocols of Menkar-ZC that a single wrong cycle
would break without any visible error. The link model follows the messages
between the miss engine and the L2 end of the fill and evict link. The pipe
model follows the ingress, the tag and entry SRAMs and the read-modify-write
pipe cycle by cycle, with only the stalls and bypasses of the specification
(sections 5 and 6) and the interface specification (sections 6 and 7).
``make model`` builds both with rumur into ``build/model``, runs them on
2 threads, and then runs each model once more with each rule of section 5
turned off, where it must fail with the expected message.

The sizes of the two models are given in the following table. Each is the
smallest at which requests meet on one address, one way and one SRAM port.

=================  ==========================  ==============================
Size               Link model                  Pipe model
=================  ==========================  ==============================
Sets, ways         1, 2                        1, 2
Addresses          3                           3 (symmetric)
Credits            2                           not modelled
Messages           queues of 4 per direction   one fill, any delay
Pipe               not modelled                IN to OUT and the one-half
                                               register, one slot per tile
Skid buffer        one held tile               2 tiles (4 halves)
Core resets        1                           none
Flushes            any number                  any number
Data               latest or stale per copy    version age per address
=================  ==========================  ==============================

2 Link model
============

2.1 Contents
------------

The block end holds two cache lines, the LRU bit, the credit count and the
miss engine (evict the victim if dirty, request the fill, wait, install and
replay the held tile). A flush evicts every valid dirty line and invalidates
both ways. The L2 end holds a request buffer of 2 entries and one copy of
each address. Requests, credit pulses and fills travel on queues, so any
message can be late. A core reset clears the block and the L2 buffer, while
messages already on the link survive it.

2.2 Checks
----------

- Data. A fill that is installed carries the latest value, and every resident
  entry holds it.
- Ownership. The latest value of each address is owned by exactly one of a
  dirty line, an evict in flight or the L2. A clean line matches the L2 copy.
- Credits. The count never exceeds 2, the L2 buffer never overflows, and
  credits are conserved outside a reset.
- Messages. A fill that no state expects is an error, unless it was sent
  before the last core reset.
- Progress. Rumur stops on a state with no rule left (stuck deadlock), and
  the miss engine must be able to return to idle from every state (liveness).

2.3 Left out
------------

The model has one set, so the 256-set flush sweep and the tag invalidation
after a reset are single steps. Pipe timing is left to the pipe model, and
the register file is not modelled.

3 Pipe model
============

3.1 Contents
------------

Each rule fires one rising edge of ``clk``. The west link source offers halves
with any gap and holds an offer until it is taken. The ingress holds up to two
tiles, launches a tag read as an H0 is captured, compares at the next edge and
issues a tile into IN at an H0 edge when it hits and both halves are held.
``in_ready`` is a register whose value for an edge is set two edges earlier.
The pipe is a shift register of tiles, one slot per tile, with the H0 of slot
``j`` at stage ``2j`` or ``2j + 1``. SRAM operations are performed at the edge
that ends their cycle: tag and entry reads in even cycles, the tag rewrite at
+1 and the entry write at 11 in odd cycles. At LK the youngest same-address
tile one to five slots ahead is selected. At MRG a tile takes the halves of a
tile one to four slots ahead from the stage register or the one-half register
behind OUT, and otherwise the entry word or the new entry taken at LK. The
miss engine waits until the pipe holds no tile, reads the victim, evicts it,
installs the fill in a write slot and replays every held lookup. A flush waits
for the pipe to empty, reads and invalidates each way, and replays the held
lookups.

Sample data is replaced by a version age: the number of same-address tiles
issued since the version was written, so 0 is the latest. Fields of idle slots
and of tiles past their last use are undefined.

3.2 Checks
----------

- Merge order. Each half of each tile merges with the version written by the
  tile before it to the same address, at every distance and with idle slots.
- Forwarding sources. The register that a select names still holds the older
  tile.
- Entry store. An address with no tile in the pipe has its latest version in
  the store, and every entry write goes to a way that still holds its address.
- Evictions. An evict carries the latest version, and a way dropped without an
  evict was never written.
- Ports. The tag SRAM and the entry SRAM see at most one operation per cycle.
- West link. A half is accepted only at an edge of its kind and the skid
  buffer never overflows. A tile enters IN at most 2 edges after
  ``max(E0, E1 - 1, W)``, with ``W`` taken only from a run of low H0 edges
  that starts at most 4 edges after ``max(E0, E1 - 1)``. This is the 13-cycle
  bound of the interface specification, section 6.3.

3.3 Left out
------------

The result state used at FIT is not traced separately, because it comes from
the same older tile as the merged halves that MRG checks, and that tile forms
it at its own FIT, at least two cycles before the younger FIT. The model has
one set, so it cannot tell "no older tile of the set" from "no older tile" in
the miss rule. Core resets, the register file, spill and byte-mask rules and
the 32-lane mode are not modelled. A liveness property was tried and dropped,
since it took 250 s of a 279 s run. Progress of the pipe itself follows from
its single clock rule being enabled in every state.

4 Decisions
===========

The specification leaves the following points open. The models take the
readings below.

- A flush starts only when the miss engine is idle, so a miss in service
  completes first.
- The L2 returns a credit when it frees a buffer entry, after it serves the
  request.
- Tag lookups of captured H0s and replayed lookups keep the tag port. The
  victim read and the flush sweep use the next read slot without a lookup.
- The victim is chosen from a tag word read after the pipe has drained, and
  not from the word read by the missing tile's lookup.
- Replayed lookups run oldest first, one per read slot.
- ``in_ready`` at an H0 edge is set before the held tile's compare is known.
  For a first lookup it assumes a hit, and a miss leaves the new tile in the
  skid buffer, which is why it holds two tiles. For a replayed lookup it
  waits for the compare (M-6).
- After a core reset, an evict that was on the link may or may not reach the
  L2 copy, so the testbench takes the post-reset contents from its own L2.

5 Results
=========

Each model as written gives no error. The figures from ``make model`` on
2 threads are listed in the following table.

=====  =========  ==========  =========  ==================================
Model  States     Rules       Check      Notes
=====  =========  ==========  =========  ==================================
link   2,115      5,214       < 1 s      liveness included
pipe   1,613,686  4,437,556   32 s       compile of the verifier about 50 s
=====  =========  ==========  =========  ==================================

``make model`` takes about 2 minutes in all. A probe run on the pipe model reached
forwarding at each distance from 1 to 5, a flush between the halves of a tile
and a tile held across a flush.

6 Faults found
==============

Each fault below was found by a model and fixed by the rule in its row, which
is a constant of the model set to true. Turning it off reproduces the
counterexample, and each counterexample is a directed case in ``tests/cases``.

====  =====  ==========================================  ======================================
ID    Model  Counterexample                              Rule
====  =====  ==========================================  ======================================
M-1   link   A fill request is answered and its credit   ``l2_req_credit`` and ``l2_fill_valid``
             is on the link when a core reset restores   are ignored from a core reset until
             2 credits. The pulse arrives and the count  the tag invalidation ends.
             reaches 3.                                  (``IGNORE_IN_SWEEP``)
M-2   link   A fill for C sent before a core reset       The L2 answers every request, with its
             arrives after the invalidation, matches a   credit and any fill, within the
             new fill request for C and is installed.    256-cycle tag invalidation that
             The new fill then has no request. A late    follows a core reset.
             credit also raises the count to 3.          (``DRAIN_IN_SWEEP``)
M-3   link   A flush evicts C, C misses again, and the   The L2 serves requests in the order
             L2 serves the fill request ahead of the     in which they were sent.
             evict, so the fill is stale.                (``L2_IN_ORDER``)
M-4   pipe   C enters IN at X and A's tag is read at X,  The tag rewrite at +1 writes only the
             before C's rewrite. A's whole-word rewrite  hit way's dirty bit and the LRU bit.
             clears C's dirty bit, and a miss to B       (``MASKED_TAG_WRITE``)
             drops C without an evict.
M-5   pipe   T1 misses and T2 is held behind it. After   ``in_ready`` is high at an H0 edge only
             the fill, ``in_ready`` rises as T1 enters   if no tile other than the one entering
             and a third H0 overflows the skid buffer.   the pipe at that edge is held.
             With room for three tiles, the third tile   (``READY_ONE_HELD``)
             either takes the tag port from T2's replay
             or enters 4 edges after its H0. This
             needs M-6 off as well, since M-6 alone
             keeps a second tile out.
M-6   pipe   A misses and C is held behind it. After A   ``in_ready`` is low at an H0 edge
             enters, ``in_ready`` rises while C's        while the one held tile waits for a
             replayed lookup is compared, and C misses.  replayed lookup, and rises only once
             Its stall starts more than 4 edges after    that lookup has hit. A new tile then
             its H1, so the latency formula charges C    loses one slot after each miss.
             with the whole miss.                        (``READY_NO_REPLAY_GUESS``)
====  =====  ==========================================  ======================================

The interface specification gives M-1 (section 8.1), M-3 (section 2.4) and
M-5 (section 6.2). M-2 extends the integration rule on the L2 end in
section 2.4. M-6 follows from the latency formula of section 6.3 and is a
rule on the block alone.
Before the port priority of section 4 was chosen, the first run of the pipe
model also found a flush sweep read in the read slot of a newly captured H0
(``tests/cases/model_pipe_flush_with_lookup.txt``).
