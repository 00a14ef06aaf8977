===================
LMF slice interface
===================

The slice takes a byte stream on its input port and sends match records on
its match port. It reads and writes card DRAM through an AXI4 manager port,
and software configures it through a register port on its own clock. This
document gives everything that can be seen at those ports, so that you can
check the slice from them alone.

Every output comes from a flip-flop, and there is no combinational path from
an input to an output.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register-port clock
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate. Must be 0 in
       functional operation.
   * - ``scan_in``
     - in
     - 17
     -
     - Chain inputs. Chains 0 to 15 are on ``clk``, chain 16 on ``clk_reg``.
   * - ``scan_out``
     - out
     - 17
     -
     - Chain outputs. They are 0 in the RTL and connected when the chains
       are stitched in the layout.
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Input beat accepted
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - Eight stream bytes. ``in_data[7:0]`` is the earliest.
   * - ``match_valid``
     - out
     - 1
     - ``clk``
     - Record valid
   * - ``match_ready``
     - in
     - 1
     - ``clk``
     - Record accepted
   * - ``match_data``
     - out
     - 128
     - ``clk``
     - Match record (section Records)
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Request level of the four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``clk_reg``
     - Register word index
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - ``clk_reg``
     - Error flag, valid while ``reg_ack`` is high
   * - ``axi_arid``
     - out
     - 1
     - ``clk``
     - 0 for a bucket fill, 1 for a history fetch
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - Read address
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - Beats minus one
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - Always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - Always 1 (INCR)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - ``clk``
     - Read address handshake
   * - ``axi_rid``
     - in
     - 1
     - ``clk``
     - Read data ID
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - Read data
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - ``clk``
     - Read data handshake
   * - ``axi_awid``
     - out
     - 1
     - ``clk``
     - Always 0
   * - ``axi_awaddr``
     - out
     - 40
     - ``clk``
     - Write address
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - Always 0
   * - ``axi_awsize``
     - out
     - 3
     - ``clk``
     - Always 5
   * - ``axi_awburst``
     - out
     - 2
     - ``clk``
     - Always 1
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - ``clk``
     - Write address handshake
   * - ``axi_wdata``
     - out
     - 256
     - ``clk``
     - Write data
   * - ``axi_wstrb``
     - out
     - 32
     - ``clk``
     - Always all ones
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - Always 1
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - ``clk``
     - Write data handshake
   * - ``axi_bid``
     - in
     - 1
     - ``clk``
     - Write response ID
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - Write response
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - ``clk``
     - Write response handshake

Handshakes
==========

Streams
-------

A beat or record is transferred at a rising edge of ``clk`` at which valid
and ready are both high. ``in_ready`` is high whenever the core is out of
reset, initialized and enabled (CTRL.ENABLE = 1), and low otherwise. The
slice never lowers it for any other reason, because the input is never made
to wait for the match stream, the memories or DRAM. Once ``match_valid`` is
high, it stays high with ``match_data`` unchanged until the record is taken.

Register port
-------------

The port is a four-phase request and acknowledge handshake on ``clk_reg``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and hold them until ``reg_ack`` rises.
2. The slice raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``, which
   stay valid while ``reg_ack`` is high. For a write, ``reg_rdata`` carries
   no value.
3. You drop ``reg_req``.
4. The slice drops ``reg_ack``. You may raise the next request only after
   that.

The inputs are registered on ``clk_reg`` and the request and acknowledge
each cross through two-flop synchronizers. ``reg_ack`` therefore rises at
the earliest several ``clk_reg`` cycles after ``reg_req``, and you must not
count on a fixed number.

Stream function
===============

Positions
---------

Stream position p counts bytes from 0 at the last enable (CTRL.ENABLE
0 to 1). Beat b holds positions 8b to 8b + 7, with position 8b + j in
``in_data[8j+7:8j]``. Positions are 40 bits wide. The window start of
position p is a = p - 31.

Fingerprint and anchors
-----------------------

The fingerprint fp(p) and the checksum tag c(p) are computed over the 32
window bytes at positions a to p, in stream order. Both are defined for
p >= 31.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Value
     - Function
     - Parameters
   * - fp(p), 32 bits
     - CRC-32C
     - Polynomial 0x82F63B78 reflected, initial 0xFFFFFFFF, final XOR
       0xFFFFFFFF. The check value of "123456789" is 0xE3069283.
   * - c(p), 24 bits
     - CRC-24/OPENPGP
     - Polynomial 0x864CFB not reflected, initial 0xB704CE, no final XOR.
       The check value of "123456789" is 0x21CF02.

Position p is eligible when p >= 31 and (fp(p) AND MASK) = 0. The anchor
of a beat is its lowest eligible position, and a beat has at most one
anchor. No anchor is therefore taken before 32 bytes have arrived after an
enable.

Buckets
-------

The anchor's bucket index is fp[31:12] truncated to TABLE_SIZE bits. Its
set index is fp[19:12] and its tag is the rest of the bucket index, of
TABLE_SIZE - 8 bits. MASK covers only fp[11:0], so it never biases the set
index. The bucket is stored in DRAM at TABLE_BASE + 32 x bucket.

A bucket is 256 bits holding four entries. Entry e occupies bits
[64e+63:64e] and holds the window start in bits [39:0] and the checksum tag
in bits [63:40]. An all-zero entry is an empty one and needs no special
case. It is replaced first, and if the anchor's checksum tag is 0 it gives
a candidate at start 0, which the byte compare rejects or confirms like any
other.

Lookup and update
-----------------

Anchors are processed in beat order against their bucket as the cache holds
it, including the inserts of every earlier anchor.

* The candidates are the entries whose checksum tag equals c(p) and whose
  start is below a with a - start >= 4,096 (unsigned 40-bit arithmetic).
  They are ordered newest first, by higher start and then by lower entry
  index. An anchor has up to four.
* The entry with the lowest start (ties to the lowest entry index) is then
  replaced by {c(p), a}. The bucket is then dirty and is written back when
  it is evicted or flushed.

An anchor whose bucket is in the cache is a hit. Each of its candidates must
be presented on AR (``axi_arvalid`` high with it) at an edge no later than
edge 8 of its beat, where edge 0 is the edge at which the beat was taken.
A candidate that misses that edge is dropped and counted in DROP_LATE. The
late candidates of one anchor are dropped together, which takes one cycle in
which no history request goes to AR. A candidate dropped for range
(DROP_RANGE) takes such a cycle of its own. With ``axi_arready`` high, the
four candidates of one anchor are presented at edges 5, 6, 7 and 8.

An anchor whose bucket is not in the cache is a miss and waits for the fill
of its bucket. An anchor whose bucket still has a miss pending (its fill
outstanding or anchors still waiting) also waits behind it and counts as a
miss, even if the bucket has already been installed. After the install, the
waiting anchors on that bucket are processed in beat order as above, against
the filled bucket with the inserts of the earlier waiting anchors applied.
Their candidates have no edge-8 deadline, and the wait for a replay has no
bound. A ready install goes ahead of every replay, and replays go lowest miss
entry first, so a replay can wait for as long as installs and other replays
keep the compare slot busy. Its candidates can then be dropped in
DROP_OVERRUN.

History fetch
-------------

Each candidate takes a fetch-table entry and fetches the 64 history bytes
from HISTORY_BASE + start. The slice expects stream byte p at
HISTORY_BASE + p and never writes history itself. The candidates of one anchor are allocated
together in candidate order, once, in the cycle after the lookup registers
them (edge 4 for a hit). When the table has room for only some of them, the
first ones are taken and the rest are dropped at once and counted in
DROP_FETCH_FULL. A candidate never waits for an entry.

An entry is freed when the scorer takes it, and the scorer takes entries in
fetch-table order. The entry of a dropped candidate is therefore held until
every older entry has been taken, and only then gives room to new candidates
(DROP_FETCH_FULL).

* ``axi_araddr`` is the exact byte address, unaligned where the start is,
  as AXI4 INCR bursts allow. ARLEN counts 32-byte beats from the address
  rounded down to 32 bytes, and beat k returns the 32 bytes from that
  rounded address + 32k.
* The fetch is two beats (ARLEN 1) when the address is 32-byte aligned and
  three beats (ARLEN 2) otherwise.
* Where a 4 KB boundary falls inside the 64 bytes, the fetch is split into
  two bursts, the second starting at the boundary. The total beat count is
  unchanged, and no burst crosses 4 KB.
* A fetch whose last byte would pass address 2^40 - 1 is not sent, and the
  candidate is counted in DROP_RANGE.

Records
-------

The 64 history bytes are compared with the current input s[a] to s[a+63].
The match length L is the number of equal bytes before the first
difference, 0 to 64.

* While the slice is enabled, the compare waits for input bytes that have
  not arrived. After the slice is disabled, bytes that never arrived count
  as unequal.
* If any of the bytes s[a] to s[a+63] that have arrived has already left
  the 4 KB lookahead (512 beats), the candidate is dropped before the
  compare and counted in DROP_OVERRUN.
* The best candidate of an anchor is the one with the longest L, ties to
  the earlier one in candidate order. A record is sent when its L is at
  least MIN_LENGTH (32 in release 1.2, and at reset). A shorter one is
  neither sent nor counted in RECORDS.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``match_data``
     - Field
   * - [39:0]
     - Anchor window start a
   * - [79:40]
     - Source start (the start of the best candidate's entry)
   * - [86:80]
     - Match length L, MIN_LENGTH to 64
   * - [127:87]
     - 0

Records leave in the order in which the anchors' candidates entered the
fetch table. Anchors that hit come out in beat order. An anchor that missed
comes out after its fill, and so after records of later anchors that hit.

AXI usage
=========

.. list-table::
   :header-rows: 1
   :widths: 18 10 32 15 25

   * - Transfer
     - ID
     - Address
     - Length
     - Data
   * - Bucket fill
     - AR 0
     - TABLE_BASE + 32 x bucket
     - ARLEN 0
     - One R beat, the whole bucket
   * - History fetch
     - AR 1
     - HISTORY_BASE + start, split at 4 KB
     - ARLEN 1 or 2 (section History fetch)
     - 64 bytes from the address
   * - Write-back
     - AW 0
     - TABLE_BASE + 32 x bucket
     - AWLEN 0
     - One W beat, the whole bucket, all strobes, WLAST 1

* Every valid is held high with its payload unchanged until its ready is
  high.
* History fetches go ahead of fills. They go out in strict fetch-table
  order.
* History fetches share one ID and so return in order. Read data of IDs 0
  and 1 may interleave in any way.
* The order of the AW and W transfers of one write-back is free, as AXI
  allows. The slice sends at most one write-back every two cycles.
* ``axi_rready`` and ``axi_bready`` are low while the core is in reset or
  initializing. ``axi_rready`` may also be low at other times while the
  slice holds back fill data.
* Every R or B beat whose response is not OKAY is counted in AXI_ERRORS. The
  slice takes no other action on it.

Registers
=========

``reg_addr`` is a word index. Every register is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - CTRL
     - rw
     - 0
     - [0] ENABLE, [1] FLUSH (a write of 1 starts a flush, reads 0)
   * - 1
     - STATUS
     - ro
     -
     - [0] IDLE, [1] INITIALIZING, [2] FLUSHING, [3] FLUSHED
   * - 2
     - MASK
     - rw
     - 0
     - [11:0] mask on fp[11:0]
   * - 3
     - TABLE_BASE_LO
     - rw
     - 0
     - [31:5] table address bits 31:5
   * - 4
     - TABLE_BASE_HI
     - rw
     - 0
     - [7:0] table address bits 39:32
   * - 5
     - TABLE_SIZE
     - rw
     - 10
     - [4:0] log2 of the bucket count, 10 to 20
   * - 6
     - HISTORY_BASE_LO
     - rw
     - 0
     - [31:5] address bits 31:5 of stream position 0
   * - 7
     - HISTORY_BASE_HI
     - rw
     - 0
     - [7:0] address bits 39:32 of stream position 0
   * - 8
     - PARAMS
     - ro
     -
     - [5:0] FETCH_ENTRIES, [13:8] MISS_ENTRIES
   * - 9
     - MIN_LENGTH
     - rw
     - 32
     - [6:0] shortest L that makes a record, 32 to 64 (added by ECO 1)
   * - 16 to 27
     - Counters
     - ro
     - 0
     - Section Counters

Bits that are not listed read 0. On write they are ignored, except in
TABLE_SIZE and MIN_LENGTH, where the whole word is judged (section Access
errors).

Access errors
-------------

A refused access completes with ``reg_err`` = 1 and changes nothing.

* A read of an index that is not listed returns 0 with ``reg_err`` = 1. A
  write to it is refused.
* A write to a read-only register is refused.
* A write to TABLE_BASE_LO, TABLE_BASE_HI, TABLE_SIZE, HISTORY_BASE_LO,
  HISTORY_BASE_HI or MIN_LENGTH is refused unless ENABLE = 0, IDLE = 1 and
  FLUSHED = 1.
* A TABLE_SIZE value outside 10 to 20 is refused. The whole 32-bit word is
  judged, so 0x2C (bits [4:0] = 12) is refused too.
* A MIN_LENGTH value outside 32 to 64 is refused. The whole 32-bit word is
  judged, so 160 (bits [6:0] = 32) is refused too.

MIN_LENGTH
----------

MIN_LENGTH was added by ECO 1 in release 1.3. A core reset sets it to 32,
and a register-port reset alone keeps it. Because it can change only while
the slice is idle and flushed, every anchor of a stream is judged by one
value.

At its reset value a release 1.3 slice behaves as release 1.2 at every port,
cycle by cycle, except on accesses to index 9. On release 1.2, index 9 is not
listed: a read returns 0 with ``reg_err`` = 1 and a write is refused. A driver
tells the two releases apart by reading index 9, since PARAMS is the same.

40-bit values
-------------

A base is written low word first. The LO write goes to a staging register,
and reads of LO return the value in effect, not the staged one. The HI write
makes {HI, staged LO} take effect as a whole. A HI write with no LO write
since the last HI write uses the LO bits in effect.

CTRL
----

A CTRL write is judged by these rules, in this order.

1. FLUSH = 1 is refused when written together with ENABLE = 1, or while
   ENABLE = 1 or IDLE = 0.
2. FLUSH = 1 with ENABLE = 0 and IDLE = 1 starts a flush.
3. ENABLE from 0 to 1 is accepted only when IDLE = 1 and FLUSHING = 0, and
   refused otherwise.
4. ENABLE from 1 to 0 is always accepted. Writing ENABLE with its current
   value does nothing and gives ``reg_err`` = 0.

MASK may be written at any time. Every beat uses one MASK value, and a new
value takes effect at a beat boundary.

Counters
--------

The counters are 32 bits and wrap. Only a core reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Index
     - Name
     - Counts
   * - 16
     - ANCHORS
     - Anchors selected
   * - 17
     - HITS
     - Anchors whose bucket was in the cache (replays after a fill not
       counted)
   * - 18
     - MISSES
     - Anchors that took a miss entry, including those queued behind a
       pending miss of their bucket
   * - 19
     - FETCHES
     - History fetches whose first AR was presented
   * - 20
     - RECORDS
     - Match records sent
   * - 21
     - DROP_CREDIT
     - Anchors dropped without a write-buffer credit, or because a replay or
       install that had waited 8 cycles took their compare slot
   * - 22
     - DROP_MISS_FULL
     - Anchors dropped because the miss table was full
   * - 23
     - DROP_LATE
     - Hit candidates not on AR by edge 8
   * - 24
     - DROP_FETCH_FULL
     - Candidates dropped because the fetch table was full
   * - 25
     - DROP_RANGE
     - Candidates whose 64 bytes pass address 2^40 - 1
   * - 26
     - DROP_OVERRUN
     - Candidates whose current input had left the lookahead
   * - 27
     - AXI_ERRORS
     - R or B beats with a response other than OKAY

Every anchor is counted in exactly one of HITS, MISSES, DROP_CREDIT and
DROP_MISS_FULL. A dropped anchor inserts nothing. A dropped candidate gives
no record.

Enable, disable and flush
=========================

IDLE is 1 when no beat, anchor, miss, write-buffer entry, write-back,
fetch, record or AXI transaction is in flight and the record queue is
empty. Records wait for ``match_ready``, so a stalled match stream keeps
IDLE at 0.

Enabling restarts the stream at position 0. The next beat taken holds
positions 0 to 7, the lookahead counts as empty and FLUSHED is cleared. The
cache is left as it is.

Disabling lowers ``in_ready`` at once. Every beat already taken is processed
to the end, and from then on the compare counts input bytes that have not
arrived as unequal.

A flush writes back every dirty line and invalidates every line, and ends
when every B response has returned. FLUSHING is 1 meanwhile. At the end
FLUSHED = 1 and IDLE = 1. The initialization after a core reset also leaves
FLUSHED = 1.

Before each new stream, you must zero the bucket table in DRAM. Without a
flush, the new stream's anchors see the entries that the last stream left in
the cache, and the last stream's dirty lines are later written back over the
zeroed table. When a stream must start from an empty table, flush before you
zero it. Before changing TABLE_BASE, TABLE_SIZE or HISTORY_BASE, you must
disable the slice, wait for IDLE and flush. The slice refuses the change
otherwise.

Resets
======

Both reset pins are asynchronous and pass a two-flop synchronizer in their
own domain. A reset therefore acts, and ends, two cycles of its own clock
after the pin changes.

Core reset
----------

The core is in reset while ``rst_n`` is low and for two ``clk`` cycles
after it rises. The reset clears all core state, the configuration and the
counters. Dirty lines in the cache are lost, not written back. This does no
harm because the bucket table is zeroed before every new stream. After the
reset the core initializes the tag macro for 256 cycles with
INITIALIZING = 1, which leaves IDLE = 1 and FLUSHED = 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output or port
     - During core reset and initialization
   * - ``in_ready``
     - 0, and stays 0 afterwards until ENABLE is written to 1
   * - ``match_valid``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``
     - 0
   * - ``axi_rready``, ``axi_bready``
     - 0
   * - Register port
     - A request is not acknowledged and waits. It is carried out normally
       once the core is ready.

The card resets the slice's port on the DRAM interconnect with ``rst_n``,
so no AXI response is outstanding when the core leaves reset. Because a
request waits until initialization has ended, a read of STATUS never returns
INITIALIZING = 1.

Register-port reset
-------------------

While the register port is in reset, ``reg_ack`` is 0 and the handshake in
progress is abandoned. A write that had already been passed to the core may
or may not take effect. The core, its configuration and its traffic are not
affected. The first request after ``rst_reg_n`` rises is accepted normally.
It waits until the core has dropped its acknowledge of any abandoned
request.

No transfer in reset
--------------------

No port accepts a transfer while the logic behind it is in reset. The input
and AXI ports hold their ready outputs low and their valid outputs low
during a core reset. The register port gives no acknowledge during its own
reset. During a core reset a request waits, except one already passed to
the core, which completes with an error and changes nothing (section
Colliding requests).

Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Anchors on one bucket in consecutive beats, or two or three beats
       apart
     - The later anchor sees the earlier one's insert. Both are processed
       exactly as if they were taken one at a time in beat order.
   * - An anchor on a bucket whose fill is in flight, or whose waiting
       anchors have not all been processed
     - No second fill is sent. The anchor takes a miss entry, waits and
       is processed after the anchors ahead of it in beat order. It counts
       in MISSES.
   * - A miss on a bucket whose write-back has had no B response yet
     - The fill is sent only after that B response, so it returns the
       written-back bucket.
   * - An anchor on a bucket that an install is evicting
     - The anchor sees the set as the install leaves it, so it misses. If
       the evicted bucket was dirty, the new fill is sent only after its
       write-back has had its B response. No insert is lost.
   * - Two fills to one set
     - Both fills may be outstanding together. Their installs are
       serialized, and each takes the way that the set's round-robin
       pointer gives, so they replace different ways. When both fills
       have returned, which one installs first is free. A bucket with
       anchors still waiting is never evicted.
   * - A fill and a history fetch ready in the same cycle
     - The history fetch goes first.
   * - Fill data and history data on R
     - Either order and any interleaving is accepted.
   * - A MASK write during traffic
     - The new value takes effect at a beat boundary. Which beat first uses
       it is free.
   * - A base or TABLE_SIZE write during traffic
     - Refused with ``reg_err`` = 1.
   * - ENABLE written to 0 during traffic
     - Accepted. ``in_ready`` falls and the beats already taken are
       finished.
   * - A flush requested during traffic or while enabled
     - Refused with ``reg_err`` = 1.
   * - ENABLE written to 1 during a flush
     - Refused with ``reg_err`` = 1.
   * - A counter or STATUS read during traffic
     - The value of one cycle during the core's access. Whether events in
       flight at that moment are counted is free.
   * - A core reset during a register handshake whose request has already
       passed to the core
     - The register side completes it with ``reg_ack`` = 1,
       ``reg_err`` = 1 and ``reg_rdata`` = 0, and holds ``reg_ack`` until
       ``reg_req`` falls. After
       reset and initialization the core takes a new request only once it
       has seen the request level low, so no request is carried out twice.
   * - A register request that arrives during a core reset or
       initialization
     - It waits and is carried out normally once the core is ready.
   * - A register-port reset during a write
     - The write may or may not take effect. The order is free.
   * - A match stream stalled for long
     - The record queue fills, then the fetch table. New candidates are
       dropped (DROP_FETCH_FULL) and the input keeps running.
