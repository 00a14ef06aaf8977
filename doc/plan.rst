==============
LMF slice plan
==============

The long-range match finder (LMF) is one of four identical slices of the
archive compressor card. It takes the input stream at 8 bytes a cycle and
marks anchor positions with a windowed CRC-32C fingerprint. Every anchor is
recorded in a bucket table in card DRAM through a 1,024-bucket write-back
cache. For each earlier position in the anchor's bucket whose checksum tag
matches, the slice fetches 64 bytes of history, compares them with the
current input and sends the longest match of the anchor to the LZ encoder as
a 128-bit record.

The slice is one flat level, ``lmf``, on ASAP7 at 800 MHz. What it does at
its ports, including the exact fingerprint, bucket, candidate and record
rules, is specified in the LMF slice interface. This plan describes the
structure that carries those rules out, with its sizes, margins, floorplan
and clocking.

Units
=====

Every unit is one module in its own file and runs on ``clk``, except the
register-port half of ``lmf_regs``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``lmf_input``
     - Input register, beat numbering from the last enable
   * - ``lmf_fingerprint``
     - CRC-32C of the eight windows that end in the beat
   * - ``lmf_anchor``
     - Anchor select, set index and tag, CRC-24 checksum
   * - ``lmf_bucket_cache``
     - Pipeline control, tag macro, miss table, write buffer, write-back
       buffer, flush and initialization
   * - ``lmf_cache_slot`` (four)
     - The four way macros of one entry slot, their read registers, way
       select, forwarding and checksum compare
   * - ``lmf_fetch_table``
     - Ring of fetch entries, edge-8 deadline, address and burst split
   * - ``lmf_axi``
     - Every ``axi_*`` port, AR arbitration, R routing by ID, write-backs
   * - ``lmf_return_buffer``
     - History return macro, realignment to the window start
   * - ``lmf_lookahead``
     - Last 4 KB of input in four two-port macros
   * - ``lmf_scorer``
     - Overrun test, compare, best candidate, record queue
   * - ``lmf_regs``
     - Register port, crossing, configuration and counters
   * - ``lmf_sync``, ``lmf_reset_sync``, ``lmf_clock_gate``
     - Synchronizers and the clock gate cell
   * - ``lmf_sram_256x64``, ``lmf_sram_64x256``, ``lmf_sram_2p_128x64``
     - Wrappers of the three macro types

Pipeline
========

Edge 0 is the clock edge at which a beat is taken into the input register.
A cache-hit candidate must be in the AR output register (``axi_arvalid``
high with it) at an edge no later than edge 8 of its beat.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Work registered at the edge
     - Unit
   * - 0
     - Beat taken into the input register
     - ``lmf_input``
   * - 1
     - Fingerprints of the beat's eight positions. The share of the three
       older beats is computed in the cycle before.
     - ``lmf_fingerprint``
   * - 2
     - Anchor selected and registered. Its set index is captured by all 17
       cache macros, and it takes a write-buffer credit.
     - ``lmf_anchor``, ``lmf_bucket_cache``
   * - 3
     - 1,024 data bits and 64 tag bits in the read registers, CRC-24 checksum
     - ``lmf_cache_slot``, ``lmf_anchor``
   * - 4
     - Tag compare, way select, forwarding, checksum compare, distance test
       and oldest entry. Candidates are registered newest first and the
       update is posted.
     - ``lmf_cache_slot``, ``lmf_bucket_cache``
   * - 5 to 8
     - One candidate a cycle into the AR output register
     - ``lmf_fetch_table``, ``lmf_axi``

Edges 0 to 4 cannot be shortened. The macro read data must be registered
before the tag compare and way select, the macros need a registered address,
and the address needs the registered fingerprint. That leaves four edges for
the four candidates that one anchor can have, at one AR request a cycle. For
this reason history requests go ahead of fills. They leave in strict
fetch-table order, because history shares one AXI ID and must return in
order. A candidate that is not in the AR register by edge 8 is dropped and
counted as DROP_LATE, so the bound holds for every candidate sent.

The bound costs candidates in three cases, all counted as DROP_LATE:

* Of two consecutive anchors with four candidates each, the later one sends
  one candidate at its edge 8 and loses the other three.
* A window split at a 4 KB boundary takes two AR cycles, so in a group of
  four with a split window the last candidate can be late.
* Entries of a replayed anchor that lie ahead in the fetch table delay the
  candidates of a hit behind them.

The anchor one beat behind an update of the same bucket reads the macros
before the update is written. It takes the update from the update register
at edge 4. This one-cycle forwarding loop, together with slot 0's wiring
around the keep-out, is the path to watch for timing.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 28 20 8 27

   * - Use
     - Wrapper instance
     - Macro
     - Count
     - Organization
   * - Bucket data
     - ``u_cache/u_slot<e>/u_way<w>``
     - ``fakeram_256x64``
     - 16
     - Slot e, way w, row = set, one 64-bit entry per row
   * - Tags
     - ``u_cache/u_tag_ram``
     - ``fakeram_256x64``
     - 1
     - One row per set (layout below)
   * - History return
     - ``u_return/u_ram``
     - ``fakeram7_64x256``
     - 1
     - Rows 2i and 2i+1 for fetch entry i
   * - Lookahead
     - ``u_lookahead/u_bank<k>``
     - ``fakeregfile_128x64``
     - 4
     - Beat b in bank b mod 4, row (b / 4) mod 128

That is 22 instances. Every wrapper names its macro instance ``u_macro``.
A tag row holds, for way w, bits [14w+13:14w] = {dirty, valid, tag[11:0]}
and the set's round-robin victim pointer in bits [57:56]. Bits [63:58] are
unused.

Former way banks
----------------

The bucket data was planned as four banks of the withdrawn 256-word by
256-bit macro, one bank per way with a whole bucket in each row. Each former
bank is now the four slot macros of its way, so a bucket is spread across
the four slots with one entry in each.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Former bank
     - New wrapper instances (macro ``u_macro`` inside each)
   * - Way 0
     - ``u_cache/u_slot0/u_way0``, ``u_cache/u_slot1/u_way0``,
       ``u_cache/u_slot2/u_way0``, ``u_cache/u_slot3/u_way0``
   * - Way 1
     - ``u_cache/u_slot0/u_way1``, ``u_cache/u_slot1/u_way1``,
       ``u_cache/u_slot2/u_way1``, ``u_cache/u_slot3/u_way1``
   * - Way 2
     - ``u_cache/u_slot0/u_way2``, ``u_cache/u_slot1/u_way2``,
       ``u_cache/u_slot2/u_way2``, ``u_cache/u_slot3/u_way2``
   * - Way 3
     - ``u_cache/u_slot0/u_way3``, ``u_cache/u_slot1/u_way3``,
       ``u_cache/u_slot2/u_way3``, ``u_cache/u_slot3/u_way3``

The read latency of every path is unchanged from the former banks. A macro
captures its address at one edge and its data is in the read registers at
the next.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Memories read
     - Read latency
   * - Anchor lookup
     - All 16 data macros and the tag macro, one row each
     - Address at edge 2, data registered at edge 3
   * - Victim read for a fill or flush
     - The four slot macros of the victim way and the tag macro
     - One cycle
   * - Same bucket one beat later
     - None, taken from the update register
     - Forwarded at edge 4
   * - Bucket wholly in the forwarding set
     - None, the read is skipped
     - Forwarded at edge 4
   * - History to the scorer
     - ``u_return/u_ram``, one row
     - One cycle
   * - Current input to the scorer
     - ``u_lookahead/u_bank0`` to ``u_bank3``, four consecutive beats
     - One cycle

The 1,024-bit read no longer converges on one way mux. Each slot selects
its 64-bit entry from its own four macros in the channel between them, and
only positions and match flags leave the slot.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Structure
     - Size and reason
   * - Cache
     - 256 sets of 4 ways, 1,024 buckets of 32 bytes (32 KB)
   * - DRAM bucket table
     - 2^TABLE_SIZE buckets with TABLE_SIZE from 10 to 20, so 32 KB to
       32 MB. The set takes 8 bucket bits and the tag the other 2 to 12,
       which is why the tag field is 12 bits.
   * - Lookahead
     - 4 x 128 rows of 8 bytes, 4 KB or 512 beats
   * - Return buffer
     - 64 rows of 32 bytes, two rows for each fetch entry, which caps
       FETCH_ENTRIES at 32
   * - Fetch table
     - FETCH_ENTRIES, a multiple of 4 from 16 to 32
   * - Miss table
     - MISS_ENTRIES = 32, with a fill-order queue of 32
   * - Write buffer
     - 8 whole-bucket entries besides the update register
   * - Fill slots
     - 2 filled buckets waiting for their install
   * - Write-back buffer
     - 2 buckets of data, then 16 writes awaiting their B response
   * - Record queue
     - 4 records

FETCH_ENTRIES must be a multiple of 4 (16, 20, 24, 28 or 32). The plan
proposed 24, and the value is set at the first synthesis of the full RTL to
the one whose cell count comes nearest 50,000 cells. That synthesis set it
to 16.

Cell count
----------

The first synthesis of the full RTL gave 58,384, 60,603 and 62,939 cells at
16, 24 and 32 fetch entries, so FETCH_ENTRIES is 16 and the planned size is
about 64,000 cells, not 50,000. At RTL freeze, with the eight-entry write
buffer, the slice synthesizes to 64,175 cells and 22 macros. Nothing is
padded and no function is cut to come nearer either figure. The table gives
the cells of each unit from ``units.txt`` of that synthesis (``make
synth``), with its flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flip-flops
     - Macros
   * - ``u_cache`` (``lmf_bucket_cache`` and its four slots)
     - 34,089
     - 9,949
     - 17
   * - ``u_scorer``
     - 7,472
     - 2,046
     -
   * - ``u_fingerprint``
     - 6,413
     - 870
     -
   * - ``u_fetch``
     - 4,112
     - 2,204
     -
   * - ``u_anchor``
     - 2,951
     - 282
     -
   * - ``u_return``
     - 2,456
     - 581
     - 1
   * - ``u_regs``
     - 2,347
     - 646
     -
   * - Top level (inverters and glue that synthesis keeps at the top)
     - 2,320
     - 0
     -
   * - ``u_axi``
     - 1,641
     - 915
     -
   * - ``u_input``
     - 304
     - 142
     -
   * - ``u_lookahead``
     - 62
     - 2
     - 4
   * - ``u_core_reset``, ``u_reg_reset``
     - 8
     - 4
     -
   * - Slice
     - 64,175
     - 17,641
     - 22

The sizing parameter moves the count little because one fetch entry costs
about 280 cells (2,219 cells from 16 to 24 entries and 2,336 from 24 to
32), so the whole accepted range spans 4,555 cells, 7% of the slice. Most of
the distance to 50,000 lies elsewhere:

* Flip-flops. The slice has 17,641 of them, 27% of its cells. Every one
  becomes an SDFH scan flop, which has only a QN output, so synthesis maps
  it to DFFHQN and stores the RTL value, never its complement. Where the
  next gate can't take the inversion, an inverter follows: 5,663 of the
  8,430 inverters of the netlist sit right behind a flop's QN.
* Unmerged registers. Synthesis keeps every register of the RTL under its
  name and merges none with an equal or constant one, so that the sign-off
  register comparison and the equivalence check can pair them. This costs
  about 5% of the cells.
* The cache's queues and forwarding. The miss table (32 entries, 2,912
  flops), the write buffer (eight whole buckets, 2,560), the fill slots
  (562) and the write-back buffer (552) hold 6,586 flops. Every lookup
  compares its set with each write-buffer entry and merges the forwarded
  rows by set, way and slot, and every one of those registers loads through
  its own hold multiplexer (4,583 AO32 cells in the cache control alone).
  The cache control is 31,688 cells, half of the slice.

The counts of flops, inverters and multiplexers come from the synthesized
netlist (``build/synth/lmf.v``) of the same run.

Workload
--------

The sizing below uses the workload of the testbench (MASK with 6 bits set,
input always valid, data whose fingerprints are random). A position is
eligible with probability
1/64, so a beat of eight positions has an anchor with probability
1 - (63/64)^8 = 0.118, about one anchor every 8.4 beats.

Fetch entries
-------------

A fetch entry is held from allocation until the scorer takes it, about 190
cycles with a DRAM round trip of about 180 cycles. The sustained candidate
rate is therefore the entry count over 190 cycles. The scorer takes one
entry in four cycles, because it reads the entry's two history rows while
it reads the first two of its three lookahead groups, and loads the next
entry while it reads the third. The table, not the scorer, therefore sets
the rate at every size.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - FETCH_ENTRIES
     - Sustained rate
   * - 16
     - One candidate every 11.9 cycles
   * - 24
     - One candidate every 7.9 cycles
   * - 32
     - One candidate every 5.9 cycles

At 24 entries the slice would sustain about one candidate for every anchor
of the workload. At 16 it sustains about 0.7 candidates per anchor (8.4
cycles over 11.9). Candidates above that rate are dropped (DROP_FETCH_FULL),
and the input is never stalled.

Miss entries
------------

With a large table nearly every anchor of the workload misses. A miss entry
is held about 195 cycles, from the anchor to the point where its install is
visible to forwarding, so the offered load is about 195 / 8.4 = 23 entries.
The Erlang B formula gives the share of anchors that find the table full.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - MISS_ENTRIES
     - Anchors dropped at a 100% miss rate (estimate)
   * - 16
     - 37%
   * - 24
     - 13%
   * - 32
     - 1.6%

The arrivals are close to a Bernoulli process per beat, so the formula is a
fair estimate. The workload run prints the drop counters beside its
throughput figure.

Lookahead and extension
-----------------------

An anchor in beat b has its window start at most four beats earlier, and the
row of beat b - 4 is overwritten when beat b + 508 is written. At one beat a
cycle the scorer therefore has about 508 cycles from edge 0 to reach the
candidate, of which the fetch takes about 190. The scorer drops a window at
its first lookahead read when beat a/8 + 512 has been written, or is written
in the cycle of that read. Its second read can wait for the history port,
so it is tested again there against beat a/8 + 516. The remaining 300 cycles or
so cover stalls of the match stream and held-back R data. Past that margin
the candidate is dropped (DROP_OVERRUN) rather than compared with newer
bytes.

The last byte that a candidate compares is at most in beat b + 4, so at the
full input rate the scorer never waits for extension bytes.

Memory and AXI load
-------------------

Each anchor reads the cache macros once and writes one entry and its tag row
once, so the macros are busy in under half the cycles of the workload. With
an anchor on every beat, an anchor whose bucket is wholly in the forwarding
set skips its read and updates of one row coalesce, so a run of anchors on
one bucket costs one write a cycle.

On R, fills take one beat per miss and history takes two or three beats per
candidate. At the workload with every anchor missing and 24 fetch entries,
that is about 1/8.4 + 3/7.9, or half of the R cycles. Write-backs take at
most one W beat per anchor.

Cache rules
===========

These rules keep every anchor's insert in order while reads, writes and
fills overlap. The outcomes seen at the ports are listed in the LMF slice
interface, section Colliding requests.

* Every write (an update, an install or a flush invalidation) goes through
  the update register and the write buffer. Forwarding takes the newest copy
  from the update register, then the write buffer, then the macros, by whole
  bucket (set and way) and by tag row (set).
* A write buffer entry leaves the forwarding set only when it has been
  written to the macros and no operation of its set is entering the pipeline
  or between edges 2 and 3. Writes drain in cycles without a read, one entry
  a cycle.
* An anchor skips its macro read when its tag hits in the newest forwarded
  tag row of its set and that way's bucket is in the update register or the
  write buffer. Replays and installs always read. Updates of one set and way
  coalesce.
* An anchor that needs the compare stage takes a write-buffer credit at
  edge 2 and is dropped without one (DROP_CREDIT). The write buffer has
  eight entries besides the update register, and so eight credits. An update
  that will merge into an existing entry returns its credit at edge 4, an
  entry is freed at the edge that drains it, and installs, replays and flush
  operations never take the last credit, because they can wait and an anchor
  cannot. An anchor that queues behind a live miss entry takes no credit.
  With four entries, credits ran out at one anchor in eight beats, six
  entries still dropped an anchor in the bench's history run, and seven
  dropped one there from some random starts.
* The first miss on a bucket takes a miss entry and sends its fill once any
  write-back of that bucket has had its B response. Every later anchor on a
  bucket that still has a live miss entry (fill outstanding or replays
  pending) queues behind it in order and counts as a miss, even after the
  install.
* Fills of several buckets of one set may be outstanding together. When the
  fill data is in hand, one install operation reads the victim, passes a
  dirty victim to the write-back buffer and writes the new bucket. Two fill
  slots hold returned buckets, so installs follow each other without a gap.
  An install waits while its victim way has replays pending, counting an
  anchor that is joining that way's queue at the same edge, so a bucket is
  never evicted with anchors still to replay.
* The victim is the way given by the set's round-robin pointer in the tag
  row, with no preference for invalid ways. The install writes the tag as
  valid and clean and advances the pointer.
* After the install the waiting anchors are replayed in arrival order. Each
  one's candidates are computed against the bucket as it then stands and
  carry no edge-8 deadline, and its entry is inserted as for a hit. A miss
  entry retires at its replay's edge 4.
* Installs, replays and flush operations enter at edge 2 in any cycle whose
  new anchor does not need the compare stage (no anchor, an anchor that is
  dropped, or one that queues behind a live miss entry). An operation that
  has waited 8 cycles takes the slot from an anchor that needs it, and that
  anchor is dropped and counted in DROP_CREDIT. Installs go first, then the
  ready replay of the lowest miss entry, then the flush.
* Write-backs pass a data buffer of two entries and then a list of 16 that
  await their B response.
* A flush sends one operation per set and way, 1,024 in all, each writing
  back a dirty way and invalidating a valid one. It ends when all have been
  sent, the pipeline and write buffer are empty and every B response has
  returned.

With these rules, anchors on every beat of one warm bucket drop nothing. On
a cold bucket the fill is out for about 180 cycles while up to one anchor a
beat joins its queue, so the 32 miss entries fill and the excess is dropped
(DROP_MISS_FULL) until the replays drain.

Protocol models
---------------

Two Murphi models check these rules. ``make model`` builds and runs both
outside CI, and fails when a model finds an error, gives no verdict or runs
past five minutes.

The message model covers the fill and write-back messages between the cache
and DRAM over the independent AR and R, and AW, W and B channels. It has one
set of two ways and three buckets, the smallest size at which a fill needs a
victim while two other buckets are live, with channel queues two deep and
one write-back buffer entry. A bucket's data is a version counter. DRAM
serves reads and writes in any interleaving, and a flush is modelled as the
eviction of any line at any time. A message that a state does not expect
(an R beat with no fill outstanding or for a bucket not being filled, a B
response with no write outstanding) is an error. The model checks one line
per bucket, no line while its fill is outstanding, no fill while a
write-back of the bucket is pending, the newest data in cache, write-back
buffer and DRAM, and that every fill and write-back can complete.

The pipeline model steps the cache one clock edge at a time, with the
edge's inputs (an anchor and its bucket, a waiting operation taking the
anchor's slot, fill data, a B response) as free choices. It contains the
stages at edges 2 to 4, the update register, the write buffer with per-slot
masks and credits, the miss table with replay, the install with its
round-robin victim, the write-back buffer, the rule of no fill before the B
response, and the flush. It has one set of two ways, three buckets, two
entries per bucket, two miss entries, three write-buffer entries (two cannot
reach an anchor queued behind an entry that is already replaying), one
write-back entry and one pending B response. A run is bounded to seven
anchors, because with no bound the model did not finish within ten minutes.
At every edge it checks that cache, write-back buffer, DRAM writes in flight
and DRAM together equal a reference table updated in anchor order, and that
every lookup sees the reference bucket. It also checks one line per bucket,
one fill per bucket and none for a cached bucket, that hits never overtake a
waiting anchor and replays retire in arrival order, and that the miss table
can always empty.

The models leave out:

* more than one set (set compares, address selection, forwarding of tag rows
  by set)
* four ways and four entry slots
* the candidate computation and its order (the data check covers the bucket
  that each lookup sees)
* initialization, address arithmetic, counters, back-pressure on the fill
  request, AXI IDs, history reads and error responses
* anchors after the seventh of a run

The pipeline model also lets a replay skip its read, which the RTL never
does, so the RTL is a subset of what it checks. It leaves the waiting time of
an operation free, where the RTL bounds it at 8 cycles.

Each failing case found by the models, or by simulation of the cache RTL on
its own, became a rule and has a bench run with that kind of input.

.. list-table::
   :header-rows: 1
   :widths: 12 38 32 18

   * - Found by
     - Failing case
     - Rule
     - Covered by
   * - Message model
     - A B response came in the cycle after the write-back was handed over,
       before it was recorded as outstanding.
     - The write is recorded as awaiting B at the hand-off edge.
     - ``+test=misses``
   * - Message model
     - Fill, insert, flush of the dirty line, then a second fill of the
       bucket served before the write, which returned stale data.
     - No fill while a write-back of the bucket has no B response.
     - ``+test=misses``
   * - Pipeline model
     - A lookup one cycle behind an update of its bucket saw stale data.
     - The anchor one cycle behind takes the update register.
     - ``+test=latency``
   * - Pipeline model
     - Two anchors on a cold bucket one beat apart sent two fills.
     - The entry added at edge 4 is counted in the next anchor's miss-table
       search.
     - ``+test=misses``
   * - Pipeline model
     - A replay found its bucket evicted by another install of its set.
     - An install waits for the pending replays of its set.
     - ``+test=misses``
   * - Pipeline model
     - A lookup had neither a read nor a forwarded row.
     - Entries of the set of an entering or following operation stay in the
       forwarding set.
     - ``+test=dense``
   * - Pipeline model
     - An anchor queued behind an entry that retired at the same edge.
     - The miss-table search excludes the entry that a replay retires at
       that edge.
     - ``+test=misses``
   * - Pipeline model
     - An entry retired with a follower still linked, and the follower never
       replayed.
     - A follower is added unlinked when the entry ahead has already been
       replayed.
     - ``+test=misses``, ``+test=dense``
   * - Cache RTL
     - The write buffer filled with entries held for an operation that could
       not enter for lack of a credit, and nothing moved.
     - Entries are held only for operations that actually enter.
     - ``+test=misses``
   * - Cache RTL
     - A drain was written to the anchor's set when the anchor skipped its
       read.
     - The macro address follows the read decision.
     - ``+test=tables``

Clocking and reset
==================

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Period
     - Pin
     - Logic
   * - ``clk``
     - 1.25 ns
     - South edge
     - Everything except the register-port half of ``lmf_regs``
   * - ``clk_reg``
     - 10 ns
     - North edge
     - Register-port half of ``lmf_regs``

``clk`` is the 1:4 DFI clock of the card's DDR5-6400 controllers, so the
AXI port is synchronous to it. ``clk_reg`` is asynchronous to ``clk``. In
mode ``func`` both clocks run as above with ``scan_en`` low. In mode
``shift`` ``scan_en`` is high and both clocks run at 10 ns.

The ``clk`` tree is built from the south pin. The macro clock pins hang on
the register tree and are balanced against their read registers. ``clk_reg``
has a small tree in the north-west corner. Port registers must be clocked
within 62.5 ps (5% of the period) of the mean arrival at SS, because the
port budgets count from that mean. A clock ECO on the routed database
strengthens any tree buffer with a slow edge ahead of a port register
that is more than 45 ps late, and then repairs hold. Wide registers that load
conditionally (miss entries, write buffer, write-back buffer, fetch entries,
record queue and register staging) are clocked through ``lmf_clock_gate``,
whose test enable is ``scan_en``.

Each reset pin passes a two-flop synchronizer (``lmf_reset_sync``) in its
own domain, and every other flip-flop uses the synchronized reset as a
synchronous reset. No flip-flop has an asynchronous reset, so scan needs no
reset bypass. The only crossings are the register request and acknowledge
levels, each through ``lmf_sync``, with the address, write data, read data
and error held in registers of the sending side while the level is up.

Every flip-flop becomes a scan flip-flop (SDFH, whose QN output inverts along
the chain). The chains are first stitched by placement, so that placement
sees their wires, and are ordered again once the clock tree is built: each
chain takes the flip-flops of one clock leaf after another, in the tree's
own order, so that neighbours in a chain share a leaf or a nearby branch.
Two flip-flops on one leaf need no hold cell, because SDFHx1 at FF gives 37
to 47 ps from clock to QN against an SI hold of 4 to 11 ps. The chains are
described in the LMF slice integration, section Scan.

Floorplan
=========

Outline
-------

The outline is a 1.6:1 rectangle whose area gives 52% utilization of cells,
taps and macros over the core. The macro areas come from the LEF sizes. The
cell area below is the plan's estimate and is replaced by the figure of the
first synthesis, after which the outline is frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Size (um)
     - Area (um2)
   * - 17 x ``fakeram_256x64``
     - 16.72 x 42.0
     - 11,938
   * - 1 x ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
   * - 4 x ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1,124
   * - Macros
     -
     - 14,618
   * - Cells and taps (estimate)
     -
     - 9,000
   * - Total
     -
     - 23,618
   * - Core at 52%
     - 269.6 x 168.5
     - 45,420

The keep-out and the monitor corridor (below) lie inside the core and take
about 2% of it, so the utilization of the placeable area is about 53%.

RTL freeze
----------

The RTL was frozen at commit b55bab6, whose synthesis gives 62,898 cells
of 10,446 um2 with FETCH_ENTRIES = 16. With the 14,618 um2 of macros and
about 224 um2 of taps, 52% utilization gives the outline below, which
``flow/outline.mk`` now holds. Later RTL changes need a reason from a
report, a review or a failing test. One has been made since: the write
buffer went from seven entries to eight (commit 8f0c52c), because the
gate-level history run from a random start dropped an anchor for lack of a
credit. The slice then synthesizes to 64,175 cells, and the outline stays
as frozen.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um2)
   * - Die
     - 284.688 x 177.930
     - 50,655
   * - Core (2.16 um margin)
     - 280.368 x 173.610
     - 48,675

Keep-out and corridor
---------------------

The 24 x 24 um keep-out is centred one third of the die's width from its
west edge and at mid-height, at x = 94.896 um and y = 88.965 um in the
frozen die. It holds the card's process and thermal monitor, which the card
places at exactly that centre, so the keep-out's edges are not snapped to
the site or row grid. It contains no cells and no slice wiring on M1 to M7,
and the abstract shows it as a hole.

A corridor 4 um wide runs from the keep-out's west side to the west edge.
It is reserved for the card's monitor wires on M4, which gives about 83
tracks at the 48 nm pitch against the 16 wires that the monitor needs. The
corridor contains no rows and no cells, because rows there could reach the
grid only through M4. No slice shape on M2, M4 or M6 and no V3 or V4 cut
lies in it, the grid's M6 strap included. Slice wires cross it on M1, M3,
M5 and M7 only, so every coupling between a slice wire and a monitor wire is
a crossing, and no slice wire runs beside a monitor wire. The abstract
leaves the corridor open on M4 and obstructed on every other layer. The
rows north of the corridor are placed like the rest of the core.

The corridor runs along the keep-out's south edge rather than at mid-height
(y = 76.965 to 80.965 um in the frozen outline, where the keep-out spans
76.965 to 100.965 um). Slot 0 west of the keep-out is two macros deep, so its
lower row reaches down to about 83 um, and a corridor centred at mid-height
(82 to 86 um) would cut it. Along the south edge the corridor clears slot 0
by about 7 um. The ``in_*`` pins are placed on the west edge below the
corridor.

Edges and layers
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - South
     - ``axi_*`` (670 pins), ``clk``, ``rst_n``
   * - West
     - ``in_valid``, ``in_ready``, ``in_data``
   * - East
     - ``match_valid``, ``match_ready``, ``match_data``
   * - North
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``scan_en``, ``scan_in``,
       ``scan_out``

Signals use M1 to M7. M8 and M9 carry power only, and the supply pins are
the M9 straps.

Monitor supply
--------------

The monitor in the keep-out takes its supply from the slice's M8 mesh, not
through the corridor. Two VDD straps (y = 85.16 and 95.96 um) and two VSS
straps (y = 79.76 and 90.56 um) of M8, each 1.6 um wide, cross the whole
keep-out, and the M9 straps above them are joined to them by V8 arrays
inside the keep-out (six on VDD and four on VSS). The abstract gives the
parts of those straps that lie inside the keep-out as VDD and VSS pins on
M8, so that the card can drop V7 vias onto them from its own M7 in the
hole. The monitor may draw up to 5 mA from each rail. The worst landing
point lies halfway between two V8 arrays of a strap, 5.4 um from the
nearer one, and the path from there to the M9 strap is 1.17 Ohm (M8 at
0.338 Ohm a square from the kit's extraction rules over 5.4 um of 1.6 um
width, plus a V8 array of 196 cuts at 6.3 Ohm each). At 5 mA that adds
5.9 mV, which with the slice's worst drop of signoff-04 (10.6 mV on VSS)
gives 16.4 mV, 2.6% of the SS supply and within 90% of the limit. Sign-off's
own M8 resistance (0.401 Ohm a square) gives 6.9 mV and 17.5 mV (2.8%). That
sum is pessimistic, because the slice's worst drop lies about 170 um from
the keep-out, and at 900 MHz it would reach 18.8 of 18.9 mV. From release
1.2 on, the slice's part is the drop measured at the keep-out's M8 straps
in sign-off's IR analysis instead (section Release 1.2: 900 MHz grade). The floorplan check holds the layout to at least one strap of
each rail across the keep-out with a V8 via inside it.

Macro placement
---------------

The 17 cache macros form a band along the north edge, two macros deep
(84 um, half the core height). Over the keep-out's column the band is one
macro deep, and the tag macro sits there. With the band two deep it would
reach 12 um into the keep-out, and with one macro it leaves about 30 um
between the keep-out and the tag macro for the wiring from slot 0.

Each slot's four way macros form a 2 x 2 cluster, mirrored so that their
pins (all on the left edge of a ``fakeram`` macro, on M4) face one vertical
channel that opens south. The slot's read registers, way select, forwarding
and checksum compare are placed in that channel. Slot 0 is west of the
keep-out and slots 1 to 3 are east of it. The return buffer and the
lookahead sit at the east end beside the scorer, between the AXI R pins and
the match pins. The AXI interface registers line the south edge.

::

   north: reg_*, clk_reg, rst_reg_n, scan_*
   +------------------------------------------------------------+
   | [slot 0]      [tag]  [slot 1] [slot 2] [slot 3]  lookahead |
   |               +----+                                       |
   |               | KO |  cache control, miss table    return  |
   |===============+----+  write-back buffer           scorer   | match
   | input                 fetch table                          |
   | fingerprint, anchor   AXI interface registers              |
   +------------------------------------------------------------+
   south: axi_*, clk, rst_n           (KO keep-out, === corridor)

Port budgets
============

The budgets are the input and output delays outside the slice, counted from
the mean clock arrival at the port registers. Every input goes straight into
a flip-flop and every output comes from one, so the part left inside is a
wire and one register.

.. list-table::
   :header-rows: 1
   :widths: 20 15 12 25 28

   * - Interface
     - Ports
     - Clock
     - Outside (input and output delay)
     - Left inside after 40 ps setup uncertainty
   * - AXI4 manager
     - ``axi_*``
     - ``clk``
     - 560 ps
     - 650 ps
   * - Input stream
     - ``in_*``
     - ``clk``
     - 500 ps
     - 710 ps
   * - Match stream
     - ``match_*``
     - ``clk``
     - 440 ps
     - 770 ps
   * - Register port
     - ``reg_*``
     - ``clk_reg``
     - 5 ns
     - 4.96 ns

The minimum input and output delay is 0, and hold is checked with 8 ps of
uncertainty at the fast corner. Scan ports are budgeted in mode ``shift``
only. The reset inputs are asynchronous and carry a maximum delay. The
constraints assume a drive-4 buffer of the ASAP7 library
(``BUFx4_ASAP7_75t_R``) at every input and a load of 10 fF at every output.

Power and IR drop
=================

The SRAM figures are those of the specification. The logic figure is the
plan's estimate until the power check gives the figure of the workload run
on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Source
     - Power (mW)
   * - 17 x ``fakeram_256x64`` at 3.0 mW
     - 51.0
   * - 1 x ``fakeram7_64x256`` at 3.5 mW
     - 3.5
   * - 4 x ``fakeregfile_128x64`` at 2.5 mW
     - 10.0
   * - Logic (estimate)
     - 80
   * - Total, rounded up
     - 150

At 0.63 V that is about 240 mA on each rail. The static drop limit is 3% of
the SS supply, 18.9 mV, judged at SS, so the grid from the M9 pins to the
farthest cell must stay under about 80 mOhm. The slice is one level and takes
the whole 3%. The drop of the card's grid above the slice's M9 pins is the
card's own budget.

The grid has M1 and M2 rails, M5 and M6 straps (M5 across every macro's M4
supply pins), sparse M7 straps, and an M8 and M9 mesh whose M9 straps are the
supply pins. Cells use RVT and LVT, and SLVT is held to at most 35% of
cells.

Release 1.1
===========

Release 1.1 keeps the function at the ports cycle by cycle, the outline,
pins, keep-out and its monitor supply, the SRAMs and their places, the
clocks, modes and limits of release 1.0. It takes back the cells, area and
power that the 1.0 layout spent without function. The 1.0 figures below
are those of run signoff-05, counted on its final layout by ``make
check-recovery``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item of 1.0
     - Cause
     - Change in 1.1
   * - 5,105 um2 of core without rows north of the corridor and west of
       the keep-out's east edge (10% of the core)
     - The corridor was blocked on M1 to M7, so that region reached the
       rest of the die only round the keep-out.
     - The corridor is blocked on M2, M4 and M6 alone (section Keep-out
       and corridor). It keeps no rows, nor the rows whose rail lies within
       0.1 um of it, because the router keeps its M4 pads 72 nm from the
       blockage. The rows north of it are placed again.
   * - 13,098 hold-repair cells (9,218 BUFx2 and 3,822 BUFx4, 1,066 um2),
       11,546 of them in front of a scan input
     - The chains were stitched by placement before the tree, so that
       neighbours sat on different leaves, and the stock don't-use pattern
       also barred the delay cells HB1xp67 to HB4xp67.
     - The chains are ordered again after the tree, leaf by leaf in the
       tree's order (section Clocks). Hold repair after the tree may take
       the delay cells, which pad up to 36 ps at FF against 15 ps of a
       BUFx2 for 1.4 times its area. Setup repair keeps them barred.
   * - 5,711 inverters directly behind a flip-flop output
     - Every scan flip-flop of the kit has only an inverted output.
     - Unchanged. Folding the inversion into the data logic closed neither
       the equivalence check nor sign-off's RTL comparison, and 3,976 of
       these registers are read in both polarities
       (``runs/polarity-01.rst``).

Targets
-------

The targets of the job are goals of the whole sign-off run where the
command measures the figure, and limits of ``make check-recovery`` where it
does not. Hold-repair cells are counted by instance name (``hold*``), the
inverters by the net between a flip-flop's QN and an inverter's input, and
the core without rows on a grid of sites, leaving out the SRAMs, the
keep-out and the corridor with their halos.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - 1.0
     - 1.1 at most
     - Derivation
   * - Hold-repair cells
     - 13,098
     - 2,500
     - Only chain links between leaves that split high in the tree need
       padding: a trial at global route left 2,206.
   * - Inverters directly behind a flip-flop output
     - 5,711
     - 1,500
     - The plan's figure for a fold into the data logic, which did not
       close (open in ``signoff/pending``)
   * - Placed standard cells
     - 88,277
     - 82,000
     - 88,277 less about 10,600 hold cells, plus about 1,740 end caps
       and taps of the restored rows, is about 79,400.
   * - Standard cell area
     - 13,726 um2
     - 13,250 um2
     - The hold cells' 1,066 um2 fall to about 150 um2, against about
       50 um2 of end caps and taps and the repair of the larger setup
       margin.
   * - Logic power, workload, SS (all but the SRAMs)
     - 8.73 mW
     - 8.1 mW
     - The plan's estimate of the removed cells' switching on flip-flop
       outputs, 0.8 to 1.0 mW
   * - Core without rows outside the corridor
     - 5,105 um2
     - 100 um2
     - Only rows cut short next to the keep-out's halo may stay.
   * - Setup WNS, func, SS
     - +84.2 ps
     - at least +84 ps
     - No margin is given away. Placement and tree repair aim 80 ps past
       the period instead of 60.
   * - Hold WNS at every corner
     - +8.2 ps (FF)
     - at least +8 ps
     - The flow's hold margin, as in 1.0

Results
-------

Run signoff-07 (commit ``ed07088``) met every target of the specification
and every 1.1 target but two. Hold-repair cells fell from 13,098 to 1,693,
placed cells from 88,277 to 76,601 and cell area from 13,726 to 12,824 um2.
The core without rows outside the corridor fell from 5,105 to 16.7 um2:
the row just above and the row just below the keep-out's halo, which the
keep-out script drops as in 1.0 because the grid can't reach their outer
rails. Setup at SS is +94.5 ps and hold at FF
+9.4 ps. Logic power is 8.38 mW against 8.1 mW: the hold cells that went
drew only 0.09 mW, because they sat on scan inputs, and the ECO's threshold
recovery gave 0.4 mW, while registers and clock tree draw 5.9 mW. 5,678
inverters stand behind flip-flop outputs against 1,500. Both are open in
``signoff/pending`` with their causes, so release 1.1 is not made.

Logic power
-----------

Logic power is all of the slice's power at SS on the workload but that of
the SRAMs. Sign-off's power check of signoff-07 read 8.38 mW, by group:

==========  =======  =====================================================
Group       Power    Drawn by
==========  =======  =====================================================
Clock tree  2.23 mW  1.92 mW in the free trunk, 0.31 mW behind clock gates
Registers   3.70 mW  2.56 mW in the 3,100 flops on the free clock
Logic       2.45 mW  1.55 mW of it switching
==========  =======  =====================================================

A flop whose clock pin runs every cycle draws about 780 nW as an RVT x1,
and one behind a mostly closed gate about 70 nW. The free trunk feeds those
3,100 flops and the 22 SRAMs, and the 111 clock gates already branch off it
at levels 2 to 7 of 9, so the registers on the free clock are the cause of
most of the clock and register power (``runs/power-01.rst``). Three
directions were tried in turn, each judged by sign-off's power and slack
checks after the ECO:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Direction
     - Change
     - Logic power
     - Setup at SS
   * - Clock tree (power-02)
     - Leaves aimed at a slower edge, port-register branches kept at the
       libraries' pace. The tree came out deeper, with 225 more buffers,
       and a port register 81 ps late, so nothing was kept.
     - 9.01 mW by the router before the ECO, against 8.92
     - n/a
   * - Registers (power-03)
     - Flops above x1 turned back to x1, both sides of a flop judged by
       the threshold recovery, flops first, margin 88 ps
     - 8.31 mW
     - +88.7 ps
   * - RTL (power-04)
     - 809 flops of banks that load under a condition behind 62 new clock
       gates, with the registers of power-03
     - 7.76 mW
     - +88.2 ps

The clock gates take 0.52 mW from the registers and 0.11 mW from the tree,
and the combinational cells give back 0.08 mW, because the recovery has
less slack to spend on them. The layout of power-04 has 2,291 flops on the
free clock, 130 LVT and 30 SLVT flops and 42 above x1, against 3,100, 326,
65 and 1,538 in signoff-07. The banks left on the free clock load under a
condition that is deep (a search over the miss entries, the fetch table's
issue multiplexer) or covers one or two bits.

The recorded whole run of release 1.1 (signoff-08), whose ECO also regroups
the scan enable pins of the clock gates, read 7.75 mW of logic power: 2.12
mW in the clock tree, 3.04 mW in the registers and 2.59 mW in the
combinational cells, with setup at SS +88.1 ps.

Release 1.2: 900 MHz grade
==========================

The card is also built with DDR5-7200 controllers, whose 1:4 DFI clock is
900 MHz. Release 1.2 adds a second speed grade of the slice for that card:
the same RTL, outline, pins, keep-out, corridor, SRAMs, modes and cycle
behaviour at every port, closed at a core period of 1,111 ps. The 800 MHz
grade stays as released in 1.1, and one repository builds both. You select
the grade with ``GRADE=800`` (the default) or ``GRADE=900`` on make's
command line. Each grade has its own sign-off configuration
(``signoff/lmf.toml``, ``signoff/lmf_900.toml``), design description
(``design.json``, ``design_900.json``) and build folder (``build``,
``build/grade900``), and the constraints take the period and the port
budgets from ``LMF_GRADE``, which make exports and each sign-off mode sets.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - 800 MHz
     - 900 MHz
     - Derivation
   * - ``clk`` period in ``func``
     - 1,250 ps
     - 1,111 ps
     - 1:4 DFI clock of the controllers
   * - Setup and hold uncertainty
     - 40 and 8 ps
     - 40 and 8 ps
     - The jitter and skew behind them don't shrink with the period.
   * - AXI4 budget, left inside
     - 560 ps, 650 ps
     - 498 ps, 573 ps
     - 44.8% of the period, rounded up, so the slice keeps the rounding
   * - Input stream budget, left inside
     - 500 ps, 710 ps
     - 445 ps, 626 ps
     - 40% of the period, rounded up
   * - Match stream budget, left inside
     - 440 ps, 770 ps
     - 392 ps, 679 ps
     - 35.2% of the period, rounded up
   * - Scan ports in ``func``
     - 500 ps
     - 445 ps
     - the input stream's share
   * - Register port, scan shift
     - 5 ns on ``clk_reg``, every clock at 10 ns
     - unchanged
     -
   * - ``clk_reg`` crossings and reset inputs
     - bounded to 1,250 ps
     - bounded to 1,111 ps
     - one core period, the bound's written reason being the same
   * - Port-register skew (sign-off)
     - 62.5 ps
     - 55.5 ps
     - 5% of the period, rounded down
   * - SRAM power for IR
     - the specification's figures
     - scaled by 900/800
     - the SRAMs' power follows their clock

The port budgets keep their share of the cycle, because the card's side of
each port is closed at 900 MHz too. The flow's own skew aims (35 ps at the
tree stage, 45 ps in the ECO) are below both grades' bounds.

Where the 139 ps come from
--------------------------

Release 1.1 closed at +88.1 ps at SS, and its power recovery turned every
cell with more than 88 ps of slack to a slower threshold or a smaller size,
so its slack histogram is piled up just above +88 ps. At 1,111 ps every
path loses the 139 ps of the shorter period. Timed under the 900 MHz
constraints, that layout failed 1,663 of 37,287 endpoints at SS, worst
-45.7 ps, and passed everything else (``runs/grade900-01.rst``). The misses
sit on the plan's known pressures: the hit path from the fingerprint into
the tag lookup and the credit count of the cache (1,302 failing endpoints
in ``u_cache``, 190 of them into the tag SRAM's address) and the entry
address of the fetch table (216). Cells are 95% of their delay and wires 5%,
so the floorplan was not a direction to take. The worst AXI port path
(``axi_bvalid``) kept +10.4 ps, and the crossing bounds of one core period
+23.4 ps.

Closure
-------

The plan gave three directions in order, the flow, the RTL and the
floorplan, each an attempt with its own record. The flow closed the grade
alone (``runs/grade900-02.rst``):

* Synthesis at 1,111 ps, and repair after the tree to 50 ps past the period.
* Power recovery in the ECO only down to the aim of +20 ps at SS plus the
  router-to-sign-off gap measured on the 900 MHz layout with sign-off's
  slack check. That gap was 1.1 ps after a recovery to 24 ps and 3.7 ps
  after one to 22 ps, so the margin is 24 ps.
* The head of a scan chain is a port register through its scan input. The
  tree builder delayed the tag read registers' branch by 148 ps to lend
  time to their SRAM paths, with the head of chain 5 on it, 64.7 ps late
  after the tree stage's repair. A head still later than the ECO's aim now
  changes places with the nearest flop of its chain near the mean. The
  800 MHz build has no such head and is unchanged.

No path was left that the flow could not close, so the RTL direction had
nothing to act on, and the floorplan direction was not indicated by the
read. The RTL of release 1.1 is unchanged.

What else moves
---------------

The DRAM round trip is fixed in time, about 237 ns: 190 cycles at 800 MHz
and about 214 at 900 MHz. A fetch entry is held for that long, so with the
16 entries of the fetch table (section Fetch entries) the sustained
candidate rate is the entry count over the round trip in cycles:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Grade
     - Round trip
     - Sustained rate
     - Per microsecond
   * - 800 MHz
     - 190 cycles
     - one candidate every 11.9 cycles
     - 67
   * - 900 MHz
     - 214 cycles
     - one candidate every 13.4 cycles
     - 67

The rate in time is the same, but the workload's anchors come about 12%
faster in time at 900 MHz, so the slice sustains about 0.63 candidates per
anchor against 0.7 (8.4 cycles over 13.4). Throughput does not depend on
it: a candidate that finds the table full is dropped and counted
(DROP_FETCH_FULL), and the input keeps running. The testbench's DRAM model
counts its delay in cycles, so its workload run at 1,111 ps stands for a
shorter round trip in time than the card's. ``FETCH_ENTRIES`` stays 16
(section Cell count).

The card's history writes keep a deadline in beats: every stream byte must
be readable in DRAM within 508 beats of entering the slice, 635 ns at
800 MHz and 564 ns at 900 MHz. The register port's request synchronizer
has one core period less the second stage's setup time to resolve, 1,208 ps
and 1,074 ps at SS (LMF slice integration, section Clocks and resets).

Power and IR drop at 900 MHz
----------------------------

Logic power rises with the clock: 7.75 mW at 800 MHz would be about
8.7 mW from frequency alone. The recorded run of the 900 MHz grade
(signoff-10) read 8.56 mW on the workload at SS (clock tree 2.37 mW,
registers 3.38 mW, combinational cells 2.82 mW), and 147.0 mW with the
SRAMs' scaled figures (138.5 mW). The grade has no power target.

Static IR drop is judged with the SRAM power scaled by 900/800. The slice's
worst drop rose from 10.6 mV to 11.9 mV (1.88%), as the plan estimated.
The monitor's supply figure is derived again from the drop at the
keep-out's M8 straps, measured as the worst drop across a V8 via inside the
keep-out in sign-off's IR analysis (``make keepout-drop``): 0.38 mV at
800 MHz and 0.42 mV at 900 MHz, both on VDD. With the monitor's own 6.9 mV
the monitor's pins see 7.3 mV (1.16%) in either grade, which leaves the
card 11.6 mV of the 3% there. Above the rest of the slice the card keeps
8.3 mV (1.32%) at 800 MHz and 7.0 mV (1.12%) at 900 MHz, so the slice's
worst point binds the card's grid, not the monitor (LMF slice integration,
section Monitor supply).

Figures reached
---------------

The recorded runs of the ECO configurations on the 1.4 layouts, from one
clean clone, gave the figures below (``runs/signoff-32.rst``,
``runs/signoff-33.rst``). They met every limit and every goal of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 800 MHz (signoff-32)
     - 900 MHz (signoff-33)
   * - Cells added, removed, moved
     - 124, 4, 0
     - 126, 4, 0
   * - Nets rerouted
     - 226
     - 272
   * - Setup, func, SS / TT / FF
     - +90.2 / +265.5 / +359.7 ps
     - +25.5 / +196.9 / +287.6 ps
   * - Hold, SS / TT / FF
     - +38.4 / +23.5 / +10.4 ps
     - +29.9 / +21.8 / +11.9 ps
   * - Port skew at SS (bound)
     - 34.0 ps (62.5 ps)
     - 38.9 ps (55.5 ps)
   * - Clock slew at TT
     - 39.8 ps
     - 48.8 ps
   * - Logic power, workload, SS
     - 7.72 mW (7.70 released)
     - 8.62 mW (8.60 released)
   * - SLVT share, placed cells
     - 2.6%, 75,458
     - 3.8%, 76,674

The setup repair closes in its first round at both grades; a second round
is taken back for too little gain.
