Tinkerbird-KVC specification
============================

Tinkerbird-KVC is the key-value cache engine of the cache-server offload chip.
The chip carries two engines, one for each 400 GbE port. An engine takes GET and
SET requests from the protocol engine, finds each key in one of four shard
partitions, keeps the records in a log-structured value store at the top and
returns one response per request. It is built on ASAP7 with a core clock of
1.06 GHz and holds 24 SRAMs. Synthesis gives 173,102 cells (four shards of
20,811 and 89,858 in the top, runs route-shard-2 and route-engine-7), and the
level check counted 210,142 placed cells (route-engine-6 with route-shard-2).
The requirements estimated about 98,000 cells, of which 18,000 in the top's own
logic.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Level
     - Module
     - Copies
     - Contains
   * - partition
     - ``kvc_shard``
     - 4 (``u_shard0`` to ``u_shard3``)
     - request queue, bucket pipeline with write buffer, fix-up port, result
       channel, two bucket macros
   * - top
     - ``kvc_engine``
     - 1
     - ingress, hash, dispatch, value log (``kvc_log``), value store and ECC,
       responses, register ring (``kvc_ring``)

We plan 20,000 cells per shard and 88,000 in the top's own logic. The first
estimate of 18,000 for the top left out the four result channels' buffers (six
entries of 523 bits each), the read path and the response stage, and the trial
synthesis gave 82,917 to 87,615 cells there, with no function added or removed.
The trial synthesis gives 20,811 cells a shard. The ports and registers, with every field
and the outcome wherever requests meet, are given in the Tinkerbird-KVC
interface description.

Function
--------

Hash
~~~~

The top hashes the 16 key bytes with CRC-32C (Castagnoli polynomial 0x1EDC6F41,
reflected, initial value and final XOR 0xFFFFFFFF), byte 0 (key bits 7:0)
first. Hash bits 1:0 select the shard, bits 9:2 the bucket and bits 21:10 the
12-bit tag. The CRC-32C of ASCII "123456789" is 0xE3069283.

.. list-table:: Hash check values (key field as a 128-bit hex number)
   :header-rows: 1
   :widths: 40 14 10 10 10

   * - Key
     - CRC-32C
     - Shard
     - Bucket
     - Tag
   * - 0
     - 0x42709AEA
     - 2
     - 186
     - 0xC26
   * - 0x0F0E0D0C0B0A09080706050403020100
     - 0xD9C908EB
     - 3
     - 58
     - 0x242
   * - all ones
     - 0xEF2F4C10
     - 0
     - 4
     - 0xBD3
   * - 0x19FBD7
     - 0x4F616840
     - 0
     - 16
     - 0x85A
   * - 0x200000
     - 0xE6216840
     - 0
     - 16
     - 0x85A

The last two keys have equal hash bits 21:0, so they share one slot.

Buckets and slots
~~~~~~~~~~~~~~~~~

A shard holds 256 buckets of eight 32-bit slots in two ``fakeram_256x128``
macros. Slots 0 to 3 are in the low macro and slots 4 to 7 in the high one,
slot 0 in bits 31:0, and both macros are read at the bucket's address.

.. list-table:: Slot (``slot_t``)
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``tag``
     - 11:0
     - Hash bits 21:10
   * - ``pointer``
     - 23:12
     - First store word of the record
   * - ``length``
     - 29:24
     - Record length, 16 + value bytes (16 to 56), 0 for an empty slot
   * - ``clock``
     - 31:30
     - Clock count, 0 to 3

A cleared row is therefore an empty bucket. A bucket holds at most one slot per
tag, and slots are searched from slot 0 upwards.

- A GET whose tag matches returns the slot's pointer and length and sets its
  clock count to 3. This holds also when the top then answers a miss or an
  error, because the slot is written before the store is read.
- A SET whose tag matches replaces that slot (new pointer and length, clock 1)
  and frees the old record, whatever its key.
- Otherwise a SET takes the first empty slot with clock 1.
- In a full bucket a SET evicts the first slot with the lowest clock count,
  decrements every other slot's count (saturating at 0), writes the new slot in
  the victim's place with clock 1 and frees the victim.

A record of at most 12 value bytes (record length at most 28) is a one-word
record. One of 13 to 40 value bytes is a two-word record.

Value store
~~~~~~~~~~~

The value store is sixteen ``fakeram7_2048x39`` macros in two banks of eight.
A bank row holds eight 39-bit lanes (32 data bits and 7 check bits), so a row
carries 256 data bits, which we call a store word. Lane *i* of a store word is
macro *i* of its bank. The 12-bit pointer addresses 4,096 store words.

.. list-table:: Pointer
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 0
     - Bank
   * - 11:1
     - Row within the bank
   * - 11:7
     - Segment (128 store words, 4 KB of data, 32 segments)

A two-word record at pointer *p* uses *p* and *p* + 1, which lie in different
banks, so both words are read or written in one cycle.

.. list-table:: Store word
   :header-rows: 1
   :widths: 12 44 44

   * - Lane
     - First word of a record
     - Second word of a two-word record
   * - 0
     - Record header
     - Continuation header
   * - 1 to 4
     - Key bytes 0 to 15
     - Value bytes 12 to 27
   * - 5 to 7
     - Value bytes 0 to 11
     - Value bytes 28 to 39

Bytes fill the lanes in order, lowest byte in bits 7:0 (lane 1 bits 7:0 hold
key byte 0, lane 5 bits 7:0 value byte 0, lane 1 of the second word value byte
12). Value bytes beyond the record's length are stored as zero.

Each lane is a Hsiao (39,32) SEC-DED word with its check bits in 38:32. A single
bit error in a lane is corrected and a double error is detected as
uncorrectable.

Every store word identifies itself in lane 0. The header takes the tagged word
of "Architecture of the AI Workstation PSI" (Yamamoto and Ehara, ICOT, 1986),
section 4, item 1 (word format): an 8-bit tag, of which 2 bits are reserved for
the garbage collector and 6 give the data type. In PSI the tag stands ahead of
32 data bits. Here it takes the top byte of a 32-bit lane and leaves 24 bits of
data.

.. list-table:: Header (``header_t``)
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``shard``
     - 1:0
     - Hash bits 1:0
   * - ``bucket``
     - 9:2
     - Hash bits 9:2
   * - ``tag``
     - 21:10
     - Hash bits 21:10
   * - ``zero``
     - 23:22
     - 0
   * - ``kind``
     - 29:24
     - One-word record = 1, two-word record = 2, continuation = 3, pad = 4
   * - ``moves``
     - 31:30
     - Times the compactor has moved the record, saturating at 3

A SET writes its header with ``moves`` 0. A continuation header repeats its
record header with kind 3. A pad header has kind 4 and every other bit 0.

GET and SET
~~~~~~~~~~~

A GET whose tag matches in its shard comes back with the slot's pointer and
length. The top reads one store word, or two for a record length above 28, and
corrects each lane. The GET hits only if lane 0 is a one-word or two-word record
header with the request's hash bits 21:0 and the key lanes equal the request's
key. An uncorrectable lane in any word read turns the answer into an error.

A SET gets the pointer of its new record from the allocator at dispatch. The
shard updates the bucket and returns the freed record, if any. The top writes the
record to the store when the result comes back (at channel receive) and then
answers. A later GET of the same shard reads the store after that write. A GET
that finds the record which the SET just ahead of it in its channel is writing
takes the written word instead of reading the macros.

Value log
~~~~~~~~~

The allocator appends at one head for SETs and for compactor copies, at
consecutive word addresses. After reset all 32 segments are free and no head is
open. The first allocation opens segment 0, and every later head is the
lowest-numbered segment that was free in the cycle before the open. A two-word
record never crosses a segment end. If a two-word record finds only the last
word of the head left, a pad header is written there and the next segment
opened.

The allocator places at most one SET and one copy a cycle, the SET first, and
dispatch sends at most one SET a cycle. A copy therefore never takes a SET's
place in a cycle. The copy takes the words right behind the SET's record, in
the same segment. This also holds when the SET opens a new head, so the copy
then lands at offset 1 or 2 of that segment. A copy that does not fit behind the
SET in the head waits for the next cycle. In a cycle in which no SET is placed,
the copy is placed alone and may open a new head itself, the reserve included.

A segment is in one of five states:

- Free.
- Open, when it is the head.
- Closed, when every word is allocated but SET records or its pad header are
  still to be written.
- Full, when those writes are done. Copy words placed in the segment are not
  waited for (section Copy writes).
- Cleaning, while the compactor empties it.

The allocator follows at most three segments that are open or closed. It sees
store writes through registers, so a closed segment stops being followed in the
fourth cycle after the store write of its last SET record, or in the second
cycle after the write of its pad header, whichever is later. A cleaned segment
is free from the cycle after its live count is cleared, which we call its
release.

One free segment is held in reserve. A new head can open only when:

- fewer than three segments are followed,
- no head opened in the cycle before,
- for a record that leaves a pad, no earlier pad header still waits for its
  bank,
- for a SET, at least two segments are free,
- for a copy placed alone, at least one segment is free and no segment was
  released in the cycle before.

The last rule exists because the lowest free segment is found from the free
segments of the cycle before. A SET opens with at least two free, so one of
those was already free then. A release ends a cleaning, so no copy asks in the
cycle after it, and the rule only keeps the allocator safe on its own. A copy behind a SET goes into the head or into the
segment that the SET opened, so only a copy placed alone can open the reserve.
Cleanings can therefore always finish whatever the thresholds hold.

Live bytes count 32 for each allocated word of a record, in 13 bits per segment.
They go up at allocation and down when a record is freed, always on the segment
of the freed pointer. Pad words are not live bytes. A count that would go below
0 stops at 0, which can happen only after a record with an unreadable header and
key was left in a cleaned segment.

Decision state
~~~~~~~~~~~~~~

Every rule of section Value log, and the drop test of section Compactor, reads
the free count, the followed count and the pad state as they are at the start of
the cycle in which the record is placed or dropped. That is after every open,
release and placement of the cycle before, and with a closed segment followed
for as long as section Value log states. A SET that opens a head and a copy
that takes the drop test in the same cycle therefore both see the free count
from before that open.

Dispatch sees the SET's room as two flops, one for each record size, worked out
a cycle ahead. They take the head, the free count and the followed count as they
will be at the start of the next cycle, so they count that cycle's placements
(the copy's included), a release and a segment that becomes full, and they give
the same answer as the rules above. The one exception is the pad state, which
the flops take from the cycle in which they are worked out. A two-word SET that
must open a head with a pad can therefore wait one cycle beyond the write of an
earlier pad header.

Copy order and wait
~~~~~~~~~~~~~~~~~~~

The compactor keeps the live records of each shard in a FIFO, in the order of
their CHECK_LIVE results. It takes them one at a time into a waiting register
and from there into the current record, choosing among the shards in turn,
starting after the shard last taken. Only the current record asks the allocator
and takes the drop test, in every cycle until it is placed or dropped. The
record behind it asks at the earliest in the cycle after the current record's
last word has been read from the victim (a dropped record reads its header
once). At most one record is therefore placed or dropped a cycle. Each shard
holds at most 8 CHECKs and live records, so at most 33 records can be ahead of a
live record, the waiting and current ones included.

The current record waits for its place only at a segment end or while no head
can open for it:

- A copy of *c* words is pushed out in a cycle when a SET placed in the head in
  that cycle leaves it fewer than *c* words. The head then keeps at most
  *c* - 1 words.
- A one-word copy then finds the head full. In the next cycle in which it can be
  placed it either goes behind a SET that opens a new head or opens one itself.
- A two-word copy can find one word left, which a one-word SET takes in the next
  cycle. After that it is placed as above.

A copy is therefore pushed out in at most *c* cycles. Every other cycle in which
it asks and is not placed is one in which no SET is placed and no head can open
for it. A record with *k* records ahead of it asks once each of them has been
placed or dropped and read, so it is pushed out in at most 2(*k* + 1) of the
cycles in which the current record asks, or *k* + 1 when all these records are
one-word records. Below the effective drop mark a record is not placed at all
(section Compactor).

Copy writes
~~~~~~~~~~~

Placing a copy only reserves its words. The compactor then reads the record from
the victim and writes it at its new place. Copy reads, copy writes and the MOVE
or DROP of each record all follow the order of placement. The copy buffer holds
two words, and the next record is placed only after the last word of the current
one has been read, so at most four placed copy words (three records) are
unwritten at any time. These records no longer count in their shard's 8. A
record's MOVE is sent after its last word is written, and a DROP after its header
is read. The last word of a record is not written while the MOVE or DROP of the
record before it still waits for a fix-up credit.

The log has one read and one write on the banks in each cycle. The compactor
issues at most one read, and the log at most one write, a pad header before the
copy word at the head of the copy buffer. Each goes to a bank that requests leave
idle in that cycle, so with both banks idle a read and a write go together. When
the read and the write want the same idle bank, the one that lost their last such
meeting goes first. Counted over the cycles in which requests leave its bank
idle and no pad header waits, a copy word at the head of the copy buffer is
therefore written in the first or second such cycle, and one cycle later for
each pad header that takes a turn from a read in between.

No placement waits for a copy write, so the two cannot hold each other up:

- A closed segment becomes full when its SET records and pad header are written,
  whether or not copies placed in it have been written. Those writes go ahead of
  every copy write on their banks and do not wait for a copy to be placed.
- A cleaning ends only when all its copies are written and their MOVEs or DROPs
  sent, and the next victim is chosen only after that. No victim therefore holds
  an unwritten copy, and a GET reaches a copy only through its MOVE.
- A copy write waits only for idle cycles on its bank, its own read from the
  victim and the fix-up credit of the record before it. The shards give fix-ups
  at least one slot in four, so those credits come back as long as results can
  leave the shards.

Requests can keep one bank busy for as long as they keep arriving (one hot key
read every cycle does), so the store write has no bound in plain cycles. It
cannot stop a cleaning, though. If SETs run out of space they stall at dispatch
and hold every request behind them, and the banks fall idle once the requests
already dispatched have been served.

A copy that needs the reserve is placed in the first cycle in which no SET is
placed and a head can open. Such a cycle always comes, because SETs stall once
they need a head while only the reserve is free. Once the reserve is open no
segment is free, which is below the effective drop mark (at least 1), and every
later record of the cleaning is dropped with no allocation.

Compactor
~~~~~~~~~

The compactor cleans one segment at a time. A cleaning starts when free segments
are at or below the low-water mark, a full segment exists, and one of these
holds:

- The chosen victim has at most 126 live words.
- Free segments are below the effective drop mark (the lower of the drop mark
  and the low-water mark, neither of which can be 0 after the ring's clamp).
- A SET is stalled at dispatch waiting for a segment.

A victim with more than 126 live words can free nothing, because its copies and
a pad can fill as much of the head as the cleaning frees. Without the first
condition a store full of live records would be cleaned over and over.

The victim is the full segment with the fewest live bytes. The allocator
compares one segment a cycle, from segment 0 up, and keeps the lowest number on
a tie. Each count is one cycle old when it is compared, and the first start
condition above uses the count that the pass found. A full segment's count can
only fall, so an old count can delay a cleaning but never start one that the
current count would refuse.

The compactor reads the victim as two streams, even words from bank 0 and odd
words from bank 1, each taking its bank in cycles that requests leave idle. A
reorder buffer puts the headers back in order. The word after a readable
two-word header is taken as its continuation and is not read. Continuation and
pad words need no fix-up. For each one-word or two-word record header the
compactor sends a CHECK fix-up to the record's shard. At most 8 CHECKs or live
records that wait for their copy are in flight for each shard.

- After CHECK_DEAD the record is no longer held by a slot, and nothing more is
  done.
- After CHECK_LIVE the record joins its shard's FIFO of live records and, once
  it is the current record, asks the allocator for space (section Copy order
  and wait). If free segments at the start of a cycle in which it asks are
  below the effective drop mark, the record is dropped in that cycle, without a
  place. The compactor sends DROP, and DROP_DONE frees the old record.
- Otherwise the allocator gives the record space at the head, the compactor
  copies it and sends MOVE with the record's size (``two_word``). MOVE_DONE
  frees the old record. MOVE_FAIL means that the slot changed in between, and
  the copy at the new pointer is freed with the size that the result carries.

A copy re-encodes the first word's header with ``moves`` increased by one
(saturating at 3). Every other lane of the first word, and all 8 lanes of a
second word, are copied as their 39 stored bits, so a lane with an uncorrectable
error stays uncorrectable after the move. After the last record the compactor
sends BARRIER to all four shards. When all four BARRIER results are back, every
GET that read a pointer into the segment has issued its store read. The victim's
live count is then cleared through the same pipeline as the frees, behind every
free that came back ahead of the BARRIERs, and the segment becomes free.

An uncorrectable header is recovered from the next word's lane 0. A continuation
header there means a two-word record, anything else a one-word record. A header
in the last word of a segment is always a one-word record. The compactor hashes
the corrected key lanes and sends a DROP to the slot that they name, so no stale
slot is left. If a key lane is also uncorrectable, the record is left where it
is and the error is counted.

Order
~~~~~

Within one shard, results come back in the order in which requests and fix-ups
entered the bucket stage. The top passes the frees of SET results to the
allocator in channel order together with the fix-up results, so a segment is
never freed ahead of a free that belongs to it.

Register ring
-------------

The register ring is a daisy chain of node registers on ``clk_ring``, entered
and left on the north edge. All three nodes sit at the top, so the shards have
one clock. A frame moves one node register per ring cycle, and the addressed
node reads or writes and sets the ack bit. ``ring_in_ready`` is a registered
output, so a frame is never taken while the ring logic is in reset. Frames and
access rules are given in the interface description, section Register ring.

The thresholds live in the ring domain and are reset to their defaults by
``rst_ring_n``. A write is clamped to the register's range. They reach the core
through a two-flop synchronizer on every bit, and the core loads a new value
only when two successive samples agree. The core uses the lower of the drop
mark and the low-water mark.

The counters and the per-segment live bytes live in the core domain. A write of 1
to ``REG_SNAPSHOT`` starts a four-phase request and acknowledge handshake in
which the core copies all of them, in one cycle, into a hold register that stays
stable until the next request. The ring reads the hold register. The core side
of the handshake and the hold register are reset by ``rst_ring_n`` synchronized
into ``clk``, not by ``rst_n``. A core reset therefore clears the counters but
cannot disturb a snapshot in progress. The core side of the injection handshake
and the core's copies of the thresholds, which reset to the defaults, are reset
in the same way.

Accesses that need the core (a snapshot write, an arming write) get no ack while
the core is in reset or clearing its buckets. Error injection flips chosen data
or check bits of one lane of the first word of the next SET record written to the
store. Copies and pad headers are never affected.

.. list-table:: Register map
   :header-rows: 1
   :widths: 7 10 24 10 27 22

   * - Node
     - Address
     - Register
     - Access
     - Range
     - Reset value
   * - 0
     - 0x000
     - ``REG_LOW_WATER``
     - RW
     - 2 to 16
     - 4
   * - 0
     - 0x001
     - ``REG_DROP_MARK``
     - RW
     - 1 to 16
     - 2
   * - 0
     - 0x002
     - ``REG_SNAPSHOT``
     - RW
     - write 1 to start, reads busy
     - 0
   * - 0
     - 0x003
     - ``REG_STATUS``
     - R
     - core ready in bit 0, snapshot busy in bit 1
     - follows the core
   * - 0
     - 0x004
     - ``REG_INJECT_DATA``
     - RW
     - 32 data bits
     - 0
   * - 0
     - 0x005
     - ``REG_INJECT_CTRL``
     - RW
     - check bits 6:0, lane 10:8, arm 16
     - 0
   * - 1
     - 0 to 12
     - counters
     - R
     - 32 bits each
     - 0 (hold register)
   * - 2
     - 0 to 31
     - live bytes of each segment
     - R
     - 0 to 4,096
     - 0 (hold register)

Reset values are those after ``rst_ring_n``. The counters themselves are cleared
by ``rst_n``.

Pipelines
---------

Request path
~~~~~~~~~~~~

The ingress register takes a request at the handshake. The hash and the check of
opcode and length are computed from it, and a request that fails the check goes
straight to the response stage as an ERROR. A checked request waits until its
shard has a dispatch credit and, for a SET, until the allocator has given it a
pointer. A request waiting there holds the ones behind it, and ``req_ready``
falls. Requests leave through the dispatch register in request order, at most
one a cycle.

In the shard, every request and fix-up enters through a port register. One that
finds its queue empty issues from that register and drives the bucket address to
both macros in the same cycle. The bucket stage compares the eight tags, picks
the hit or the victim and forms the write-back. A result register and the
channel register follow, and the channel register drives ``chan_data``.

At the top, each channel receive buffer registers the flags of its head entry.
It passes fix-up results and the frees of SET results to the allocator in the
cycle after their pop, in channel order. The bank scheduler makes two grants a
cycle from the head flags, in channel order for each shard:

- A read grant, for a GET result or an ERROR of the request check.
- A SET grant.

The granted entries are read in the next cycle. Each channel presents only the
entry that it popped in the previous cycle, and the scheduler selects one of the
four by its registered grant. The popped slot cannot be refilled before then,
because ``chan_credit`` leaves the top in the cycle after the pop and the shard
registers it before it sends again.

A GET granted in cycle *n* takes its banks in cycle *n* + 1. A SET granted in
cycle *n* collects its record and hashes its key in cycle *n* + 1 and takes its
banks for the write in cycle *n* + 2, together with a GET granted in cycle
*n* + 1. Such a GET is therefore not granted on a bank that the SET will write.
The GET right behind that SET in its channel reads the same record, so it is
granted anyway and takes the written word instead of reading the macros. The
value log gets every bank that neither the SET write nor the GET granted in the
previous cycle uses, for one compactor read and one pad or copy write a cycle
(section Copy writes). With both banks idle, both can go in one cycle. The busy
banks come from registers, so these grants settle early in the cycle.

The response queue has 8 entries and is followed by a skid register and the
response register, 10 places in all. Each grant holds a place until its response
is taken, and the room for the next cycle's grants is registered. When there is
room for one response only, read and SET grants take turns, and a turn with
nothing of its kind waiting passes to the other kind. ``resp_ready`` reaches
only the load of the response register, the skid flag and a final select of the
room count.

The value macros are driven from an access register, which is loaded at the end
of the bank decision cycle. The decision, the ECC encoding of SET records and
pad headers, and the error injection happen ahead of that register. A compactor
copy needs no encoding there, because its new header and check bits are computed
as the word enters the copy buffer. Read data is captured in the macro pin
channels in the cycle after the read, because the macro output is defined only
then. ECC correction takes the next cycle. The header and key compare and the
response format follow and feed the response queue and the output stage
directly. The SET response pipeline has 4 stages, as many as the read, so the
responses of one shard stay in request order.

GET latency
~~~~~~~~~~~

GET latency is counted in ``clk`` cycles from the edge at which the request is
taken to the first edge at which ``resp_valid`` is seen high. It must be at most
14 for a GET hit with no other request in flight and no cleaning running.
Cycle *n* below follows the
(*n* - 1)-th edge after the one at which the request is taken, so the ingress
buffer, loaded at the handshake, holds the request in cycle 1. Each row gives
the register that holds the request in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Register and logic
     - Place
   * - 1
     - Ingress buffer, CRC-32C, shard select, request check
     - corridor
   * - 2
     - Checked register, dispatch credit, SET allocation
     - corridor
   * - 3
     - Dispatch register
     - band
   * - 4
     - Queue port register, queue bypass, bucket address to the macros
     - shard
   * - 5
     - Stage 5, tag compare, hit and victim select, forwarding
     - shard
   * - 6
     - Result register, request fields from the queue entry
     - shard
   * - 7
     - Channel register (``chan_data``)
     - shard south edge
   * - 8
     - Channel receive buffer and head flags, grants
     - band
   * - 9
     - Grant registers, granted entry from its channel slot, bank decision
     - band
   * - 10
     - Access register, store read (macro)
     - value store
   * - 11
     - Read capture
     - macro pin channels
   * - 12
     - Captured word, ECC correction
     - band
   * - 13
     - Corrected word, header and key compare, response format, response queue
       bypass
     - corridor
   * - 14
     - Response register (``resp_valid``)
     - south edge

The hit latency equals the limit. No cycle is left for a wire stage, so long
wires must be met within the stages above.

Bucket stage
~~~~~~~~~~~~

The bucket stage (stage 5) is fixed at one cycle, forwarding included, so that a
request to the same bucket can issue in the next cycle. The bucket macros are
single-port. A write-back (a SET, a DROP_DONE, a MOVE_DONE, or a GET whose clock
bits change) goes to a two-entry write buffer, which drains to the macros oldest
first. A write-back for a bucket that the buffer already holds is merged into
that entry, so the buffer never holds two versions of a bucket.

The rules at issue are:

- The issuing bucket is compared with stage 5 and with both buffer entries. On a
  match the macro read is skipped, and the row is copied into a forward register
  from one source, stage 5 before the buffer because it is newer. The copy is
  taken at issue because the entry may drain and be reused in the same cycle.
- A cycle without a read drains the oldest entry, except when stage 5 may write
  that same bucket, since its write-back will merge into the entry.
- A read is held only while both entries are taken and stage 5 may need a new
  one. Every GET counts as a possible write here, whether or not its clock bits
  change.
- Requests go before fix-ups. After three requests have issued past a waiting
  fix-up, requests are held until it issues.
- A BARRIER issues without a lookup and passes to the result register beside
  stage 5.

A shard therefore sustains one request a cycle to a hot bucket, one lookup a
cycle to different buckets, and one read-modify-write every two cycles to
different buckets. CHECKs are lookups with no write-back. At the engine one
hot key runs at one request a cycle. Several keys of one bucket run below that,
since a GET is not granted on the bank that the SET before it writes (section
Request path).

Throughput
----------

With the compactor running, the engine must sustain one request a cycle with
one-word records and one every two cycles with two-word records. The workload
is 3 GETs to 1 SET over uniformly hashed keys, with a working set of half the
store's words and overwrites that keep the compactor moving records. The
testbench measures the rates over 8,192 cycles of steady state, offering
requests at the target rate (a new request every cycle, or every second cycle
for two-word records, each held until it is taken), and fails if no record was moved in that window or
any DROP was sent.

Store bandwidth
~~~~~~~~~~~~~~~

- A one-word request takes one bank for one cycle and a two-word request takes
  both. At the target rates the requests leave one bank access a cycle idle,
  and we reckon the compactor gets about 0.9 of it after bank conflicts.
- Cleaning a segment with *L* live one-word records costs 128 header reads and
  2\ *L* accesses to copy, and frees 128 - *L* words.
- SETs use 0.25 words a cycle at both rates. The compactor keeps up while
  0.9 (128 - *L*) ≥ 0.25 (128 + 2\ *L*), which gives *L* ≤ 59, or 46% of the
  segment live.
- At half occupancy the emptiest full segment stays well below this. Two-word
  records give the same bound counted in live words, because the continuation
  word of a readable two-word header is not read.

Allocation
~~~~~~~~~~

Dispatch passes at most one request a cycle, and the allocator places a SET in
every cycle in which the head has room for it or a head can open for it
(section Value log). Copies are placed beside SETs and never take a SET's
place. They do fill the head, so they can bring the next open forward, but an
open costs a SET nothing while it can happen. In the workload the limits on
opens do not arise:

- One-word records leave no pad header.
- A closed segment is followed only until its last SET records reach the store,
  typically a few tens of cycles. Copies placed in it are not waited for
  (section Copy writes). A cleaning that frees 128 - *L* words copies
  *L*, so copies add 0.25 *L* / (128 - *L*) words a cycle to the SETs' 0.25,
  about 0.33 in all at *L* = 32. A head then takes several hundred cycles to
  fill, and at most the head and one closed segment are followed.
- SETs wait for the reserve only when one segment is free, which is below the
  default drop mark of 2. The compactor would then already be behind, and any
  copy asked for would be a DROP, which fails the run.

A one-word SET therefore never waits at dispatch for its place in the workload,
and the workload run fails if ``COUNT_STALL_CYCLES`` changes across the
measurement window.

Fix-up round trip
~~~~~~~~~~~~~~~~~

The compactor is also bound by the round trip of its fix-ups through the shards.
A record is copied only after its CHECK_LIVE is back, and a shard holds at most 8
fix-ups. At one request a cycle a cleaning in the workload takes about 384
cycles on average and 503 at worst (bench run workload, measured before the
result path was restructured for timing and not measured since).

SETs use a quarter of a store word a cycle, so the 128 - *L* words that a
cleaning frees last 4 (128 - *L*) cycles. The average cleaning keeps up only
with victims of at most 32 live words, and the worst one only with a victim of
at most 2. The workload therefore passes on the free-segment reserve, which
absorbs the longer cleanings, and not on every cleaning keeping up.

Bucket port load
~~~~~~~~~~~~~~~~

At one request a cycle each shard sees 0.25 requests a cycle on average. With
the write-backs, CHECKs and MOVEs of the 3 to 1 mix its macro port is about 60%
busy. A burst to one shard (15 to 20 of 32 consecutive requests) can still
take all 8 of its dispatch credits while its 6 result credits are on their way
round their 6-cycle loop, and ``req_ready`` then falls for one to three cycles. In
sustained traffic this happens in about one window of 8,192 cycles in a
hundred (section Measured rates). A hot key costs no extra port cycles,
because of the forwarding rule above.

SET-only streams
~~~~~~~~~~~~~~~~

SETs alone at one word a cycle take a bank every cycle and leave the compactor
at most one access a cycle, and it must read every header of a victim to find
its records. With *L* live one-word records in the victim, cleaning sustains at
most (128 - *L*) / (128 + 2\ *L*) SET words a cycle, which is below 1 as soon as a
victim holds any live record (0.5 at *L* = 32). Below the effective drop mark the
compactor drops live records instead of copying them and frees space faster.
No change within the memory organisation removes this limit. The SET-only rate
is therefore a characteristic, not a target. The set_only run measures it at the
default thresholds.

Hot keys
~~~~~~~~

The target assumes uniformly hashed keys. GETs of one hot record all read the
same bank, and the compactor, which needs both banks, then gets fewer accesses
on it. Keep the workload's 3 GETs to 1 SET, and let a fraction *g* of all
requests (at most 0.75) be GETs of one hot one-word record.

- The hot bank is busy (1 + *g*) / 2 of the cycles. With the compactor using
  0.9 of the rest, it gets 0.45 (1 - *g*) accesses a cycle there.
- A cleaning needs 64 header reads on each bank, and its copies read and write
  about *L* words on the hot bank. It takes (64 + *L*) / (0.45 (1 - *g*))
  cycles.
- SETs use 0.25 words a cycle, so the compactor keeps up while
  64 + *L* ≤ 1.8 (1 - *g*)(128 - *L*). With *g* = 0 this is the bound *L* ≤ 59
  of section Store bandwidth. At *L* = 32 it holds for *g* up to 0.44, that is
  while at most 59% of the GETs go to the hot record.

Beyond that, free segments fall to the drop mark and the compactor drops live
records. A dropped record still costs a header read, so a cleaning then needs
64 + *L* / 2 accesses on the hot bank and frees all 128 words. This keeps up
only while 64 + *L* / 2 ≤ 230 (1 - *g*). With every GET on the hot record
(*g* = 0.75) it fails for any *L*, SETs stall at dispatch, and the request rate
falls below one a cycle. We state this as a characteristic, like the SET-only
rate. Lifting it would need repeated GETs of one store word served without a
bank access, which the design does not have. No bench run measures it.

Measured rates
~~~~~~~~~~~~~~

The first build placed one record a cycle and gave the allocator to a copy that
had waited one cycle, so two SETs that met a waiting copy lost a cycle at
dispatch. Its workload run read 0.9923, with 99 stall cycles over the whole run,
and a trace of the measured window put all 63 lost cycles on that rule. With
the paired allocation of section Value log the workload run read 0.9993 and
``COUNT_STALL_CYCLES`` reads 0 over the whole run, so no SET waited for its
place. The run now reads the stall counter over the ring before the window
opens, which moves the window, and reads 0.9999. The set_only rate moved from
0.6471 to 0.6406 with the same change. We have not traced that difference.

The requests still lost come in bursts, and a trace of the window puts each of
them on one chain. The response port serves one response a cycle and had 3
idle cycles in the window, because the bank scheduler's one read pick found
only GETs barred from the bank that the SET granted in the cycle before writes.
Each idle cycle leaves one more request in flight, until one shard's 6-entry
channel buffer and queue are full, its dispatch credits reach 0 and
``req_ready`` falls. A SET allowed to take the read turn when the GETs are
barred read 0.9998. With 10 response places (8 queue entries) in place of 8,
the idle cycles no longer reach the shard's credits, and the workload run reads
1.0000 in both window placements. The two entries add 320 value bits each, with
their summaries, to the response stage.

The workload run measures one window. Over 16 consecutive windows after the
same warm-up, for seeds 1 to 64 (rate-probe-2), 10 of the 1,024 windows took
8,190 or 8,191 requests, so 15 cycles were lost in 8.4 million (0.99999 a
cycle). Each loss follows a burst to one shard that held all of its dispatch
credits, so the engine sustains one request a cycle, and a single window can
read 0.9998. With one window a run, 1 of 2,048 seeds lost a cycle
(rate-probe-1).

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Figure
     - Bar
     - Measured
     - Bench run
   * - ``one_word_rate``
     - at least 1.0 per cycle
     - 1.0
     - workload
   * - ``two_word_rate``
     - at least 0.5 per cycle
     - 0.5
     - two_word
   * - ``get_hit_latency``
     - at most 14 cycles
     - 14
     - workload
   * - ``set_only_rate``
     - none, recorded
     - 0.6406
     - set_only

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Notes
   * - core
     - ``clk``
     - 0.943 ns
     - 10 ns
     - both levels, pin in the south corridor
   * - ring
     - ``clk_ring``
     - 10 ns
     - 10 ns
     - top only, north edge, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Uncertainty is 30 ps for setup and 8 ps for hold in every
mode. Derates are 5% on cells and nets and 10% on the SRAMs, which have a typical
view only, so SRAM timing figures are estimates. Setup is checked at SS, 0.63 V,
100 C, and hold also at FF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - Budget
     - Mode and clock
   * - ``req_valid``, ``req_data``, ``resp_ready``
     - 400 ps input delay
     - ``func``, ``clk``
   * - ``req_ready``, ``resp_valid``, ``resp_data``
     - 450 ps output delay
     - ``func``, ``clk``
   * - ``ring_*``
     - 4.0 ns each way
     - ``func``, ``clk_ring``
   * - ``scan_*``
     - 4.0 ns each way
     - ``shift``

The response budget is larger because its consumer sits across the chip. Each
port is driven by ``BUFx4_ASAP7_75t_R`` and loads 10 fF. Clock and reset pins
are not under these budgets.

Every wide register group (queue entries and pipeline data registers of 64 bits
or more) has its own ``kvc_clock_gate``, which takes ``scan_en`` as test enable.

The engine's registers hang on one tree from ``clk``. It is balanced group by
group, a group being the flops below one clock gate or below the highest
ungated net that drives flops only, with delay buffers at each group's root.
The sixteen store macros hang on trunk nets of that tree, each through a buffer
at its pin, and are clocked 50 ps ahead of the registers' mean arrival for
their hold. Each shard's clock pin has a chain of its own from the port, with a
repeater about every 80 um, and must be clocked the shard's own insertion delay
(298 ps at SS) ahead of the registers' mean. The chain to the farthest shard
arrives at about 300 ps at SS, so the registers' tree is delayed at its root
until that shard meets its target, and the nearer shards take delay buffers at
their pins. The registers' insertion delay is then about 630 ps at SS. The
root delay is common to every pair of registers, so the derates on it cancel
between them, but on the unshared part of the tree they still cost the worst
path of grt-engine-10c 64.5 ps of setup.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Method
   * - ``rst_n``
     - pin to ``clk``
     - ``kvc_reset_sync``
   * - ``rst_ring_n``
     - pin to ``clk_ring`` and to ``clk``
     - one ``kvc_reset_sync`` in each domain
   * - Thresholds (two 5-bit values)
     - ring to core
     - ``kvc_sync2`` on every bit, loaded when two successive samples agree
   * - Snapshot request and acknowledge
     - both ways
     - ``kvc_sync2`` each, four-phase handshake
   * - Hold register (counters and live bytes)
     - core to ring
     - no synchronizer, stable while the ring may read it
   * - Core ready
     - core to ring
     - ``kvc_sync2``
   * - Injection arm and taken
     - both ways
     - ``kvc_sync2`` each, four-phase handshake, data and control fields
       stable while armed

Every crossing and asynchronous input is bounded by ``set_max_delay`` of one
core period, so that a synchronizer sees a settled value within a cycle.

Reset
-----

``rst_n`` (core) and ``rst_ring_n`` (ring) are active low and asynchronous at
the pins. Each passes a two-flop synchronizer in its domain and is then used as
a synchronous reset, so every flop can be a scan flop (ASAP7 has no scan flop
with an asynchronous clear). The synchronizer flops have no asynchronous clear
either, so assertion and release both take two edges. ``rst_ring_n`` also has a
synchronizer on ``clk``, whose output resets the core side of the snapshot and
injection handshakes, the hold register and the core's copies of the
thresholds.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the cache. It clears the queues, pipelines, allocator,
compactor, counters and live bytes, and every segment becomes free. After
release each shard clears its 256 buckets, one row a cycle, and raises
``init_done``. ``req_ready`` stays low until all shards are done and the
allocator is ready. The ring keeps running, and its registers, the hold register
and any snapshot in progress are untouched, and so are the core's copies of the
thresholds.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset stops the ring, loses the frames in it and returns every ring
register to its reset value. It ends a snapshot in progress and clears the hold
register, and it disarms error injection. The core keeps serving requests, and
its copies of the thresholds return to the defaults.

Both resets
~~~~~~~~~~~

The two resets may be asserted and released in any order and overlap in any
way. Each domain leaves reset on its own release, and an access that needs the
core is acknowledged only once the ring sees the core ready.

Minimum lengths
~~~~~~~~~~~~~~~

A pin pulse of *D* cycles reaches the synchronizer output as a pulse of at least
*D* - 1 cycles, because the first sample can be lost to metastability. The
synchronizer only delays it. The first clearing edge comes at most 4 cycles
after the pin falls (one uncertain sample, two synchronizer flops, and the edge
that acts on the synchronized reset).

For ``rst_n`` the items that need the reset held are:

- Valid flags, credit counters and state registers have a synchronous reset
  and are cleared by one edge. Wide data registers and macro outputs have no
  reset and are ignored until a valid flag marks them again.
- The shard registers its ``rst_n`` port, so it enters and leaves reset one
  cycle after the top. The counters and the live-byte counts take the reset
  through one more register in the same way.
- The pipeline ahead of the live-byte counts has no reset. It is flushed by its
  sources, which the first clearing edge clears, and it is empty after 3
  clearing edges. Its release flag reaches the allocator, so the allocator must
  still hold reset during those edges.
- Credit pulses and results already on their way between the levels pass the
  shard's output register and the top's input register. They must land while
  the top still holds reset, which takes 1 + 2 = 3 clearing edges at the top.
- The ring must see the core leave the ready state. ``core_ready`` stays low
  through the bucket clear (256 cycles, about 24 ring cycles), so this needs no
  length.

The live bytes need no more edges than the credits, so this still gives
*D* - 1 ≥ 3, or 4 cycles. We specify 16 ``clk`` cycles. The margin of 12 allows
register stages to be added on the reset path to the shards during timing
closure, each of which adds one cycle of lag between the levels.

For ``rst_ring_n`` the ring's own flops need one clearing edge, so *D* = 2
would do inside the ring domain. The crossing into ``clk`` sets the length. The
core side of the snapshot handshake leaves reset 2 to 3 core cycles after the
pin rises, long before the ring side. The ring side's request must be cleared
by then, or the core would see a stale request and start a snapshot on its own.
The ring's first clearing edge comes at most 4 ring cycles after the pin falls,
so the pin must stay low for 4 ring cycles. The same holds for the injection
handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum
     - Set by
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 4 for the credits in flight between the levels and the live-byte
       pipeline, 12 for reset stages added in timing closure
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - the ring's request cleared before the core side of the snapshot
       handshake leaves reset

Floorplan
---------

The engine is a rectangle of 440.208 x 380.16 um (aspect 1.16), and the
shard one of 100.224 x 112.59 um. Both outlines are fixed at RTL freeze (see
RTL freeze below).

- The four shards stand in one row along the north edge, S0 to S3 from west to
  east, with plain 10 um channels between them.
- A band of top logic about 40 um tall runs under the shard row. It holds
  dispatch, channel receive, the bank scheduler, the value log and ECC, with each
  shard's ports directly above its part of the band.
- The value store fills the south part, bank 0 west and bank 1 east. Each bank
  is four facing pairs of macros (R0 and MY) with pin channels between them, and
  the read capture flops are placed in those channels.
- A corridor about 40 um wide between the banks holds ingress, hash and the
  response stage, above the request and response pins in the middle of the
  south edge. The ``clk`` pin is there too.
- The ring pins sit in the middle of the north edge and reach the band through
  the channel between S1 and S2.

The value store's read path thus never crosses a shard. Top-level nets may cross
a shard only on M7.

Shard
~~~~~

Each shard is about 100 um wide and 120 um tall. Its two bucket macros sit
against its north edge with their pins facing each other, the queue fills the
south part, and every port is on the south edge on M5 and M3. Utilization is cell
area over core area less macros and halos, and must be 52%.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area (um\ :sup:`2`)
   * - Outline, 100 x 120 um
     - 12,000
   * - Two ``fakeram_256x128`` macros, 16.72 x 84.0 um each
     - 2,809
   * - Halo of 2 um on the three sides away from the edge, 20.72 x 86.0 um less
       the macro, twice
     - 755
   * - Core area less macros and halos
     - 8,436
   * - Cell area at 52%
     - 4,387
   * - Queue of 8 entries of 504 bits, 4,032 scan flops (``SDFHx1``, 0.3645
       um\ :sup:`2`)
     - 1,470
   * - Left for the other 16,000 planned cells
     - 2,917

The queue depth was chosen from 8 to 24 by trial synthesis, as the depth nearest
to 20,000 cells. At depth 8 the trial synthesis gives 20,811 cells and 6,598
flops a shard, with 8 fix-up entries. The outline is set from that result, not
from this estimate. Peak throughput does not depend on the depth.

Engine
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Size (um)
   * - Shard row, 4 x 100.224 + 3 channels x 10
     - 430.9 wide
   * - Outline width, 8,152 sites of 0.054 um
     - 440.208
   * - One bank, 8 ``fakeram7_2048x39`` macros x 20.33, 4 pin channels x 6.71
       and 3 gaps x 2.16
     - 195.9 wide
   * - Two banks, the 44 um corridor and 2.16 um core margins
     - 440.2 wide
   * - Value store 166.6 from the core margin, band 96.7, shard row 112.59
     - 378.0 tall
   * - Outline height, 1,408 rows of 0.27 um
     - 380.16

The outline is 440.208 x 380.16 um (167,350 um\ :sup:`2`, aspect 1.16), of
which the shards take 44,163 um\ :sup:`2` and the value macros 54,192. The
plan's 340 um height left a band of 58 um under the shards, sized for 18,000
cells of top logic. The top's own logic synthesizes to 81,656 cells (about
19,000 um\ :sup:`2` after the clock tree), and four result channels of 523 bits,
the store's read data and the dispatch buses all cross that band east to west.
At 340.2 um the global route of the clock-tree database was still rerouting
overflow after 77 minutes. At 380.16 um the band was 99 um, the top's placed
cells fill 31.7% of the area that macros, halos and channels leave (floorplan
check of run place-engine-9), and the global route ends without overflow (run
route-engine-3). The width stays set by the shard row and the store. The
shard's outline then grew to 112.59 um for its utilization (RTL freeze below),
and the band gave up the 2.43 um.

Routing and power
~~~~~~~~~~~~~~~~~

Shards route M1 to M6 with their supply pins on M6. The top routes M1 to M7 with
straps on M8 and M9. The chip reserves every third M7 track over the engine
(track index 0 mod 3 from the die origin) for a packet-buffer bus. The top
blocks those tracks for signal and supply shapes alike, and every M6 to M8 via
stack lands on a free M7 track.

The mesh on M8 and M9 is fed at the chip's bumps, one for each rail every 50 um
and staggered, each a 16 um pad. The static IR-drop limit of 3% per rail is
shared as 1% in the shard and 2% at the top, counting 3 mW for each bucket macro
and 4 mW for each value macro.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The last change that
the first full pass called for took ``resp_ready`` out of the response stage's
clock gate enables (run cts-engine-7 read -81.0 ps there at SS, and the change
passes the bench and the mutant check). Later RTL changes need a reason from a
report, a review or a failing test. The outlines are fixed with it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Width (um)
     - Height (um)
     - die_area_um2
   * - ``kvc_shard``
     - 100.224 (1,856 sites)
     - 112.59 (417 rows)
     - 11,284.2
   * - ``kvc_engine``
     - 440.208 (8,152 sites)
     - 380.16 (1,408 rows)
     - 167,349.5

The shard's width is set by the shard row, four shards and three channels of
10 um across the engine. Its height comes from 52% utilization. The scan
netlist's cell area is 3,582 um\ :sup:`2` (3,101 synthesized, plus 0.0729
um\ :sup:`2` for each of the 6,598 flops made scan flops), which at 52% needs
6,888 um\ :sup:`2` of free core. The two bucket macros with their halos take
3,626 um\ :sup:`2` of the 98.064 um wide core, so the core is 107.2 um tall and
the outline at least 109.4 um (406 rows), and 408 rows were taken at first.
Placement adds port and repair buffers. The placed shard of run route-shard-1
held 3,741.5 um\ :sup:`2` of cells, 53.7% by this count at 408 rows, and 417
rows (112.59 um) give 52.0% on that area, so the outline was raised to 417 rows
after route-shard-1. The floorplan check holds the placed shard to 52% within
the step of one row pair, about 0.4 points. The engine's height is derived in
Floorplan above.

Scan
----

Scan is full scan with chains of at most 2,500 flops that never mix the two
clocks. The RTL declares the scan ports and the flow substitutes scan flops and
stitches the chains by location. Shard *s* uses top chains 6\ *s* to 6\ *s* + 5,
the top's own ``clk`` chains are 24 to 35 and the ``clk_ring`` chain is 36. In
the RTL the top passes each shard's chain ports straight to its own ports, and
its own scan outputs are driven 0. The SRAM wrappers force the macro enable off
while ``scan_en`` is 1.

Protocol models
---------------

Two Murphi models check the protocols that the compactor and the bucket stage
share, for data, ownership, order and deadlock. ``make model`` runs them with
Rumur outside CI, on two threads with a limit of 5 minutes each. Every
counterexample that they gave became a case of the bench, in run buckets,
eviction, full_store or ring.

Relocation model
~~~~~~~~~~~~~~~~

The relocation model covers CHECK, the copy, MOVE, DROP, BARRIER and the reuse
of a freed segment, against GETs and SETs in flight to the same slots. A message
that a state does not expect is an error. It has 1 shard, 2 keys, 2 ways and 3
segments of 2 words, with queue, fix-up and channel depths of 2, and the
thresholds can be rewritten at any time. It explores 3,522,636 states with no
error and proves liveness, in about 93 s on two threads and 159 s on one. It
leaves out:

- A fourth segment, with which the run did not finish in 5 minutes.
- Exact eviction. A SET with no slot of its own may evict any key, even with a
  way free.
- The split of copy and MOVE, which are one step.
- The timing of the GET's store read, which happens at channel receive.
- The allocator's cycle rules. SETs and copies take space in any order, which
  includes a copy placed right behind a SET in the same cycle, and a copy may
  open a head whenever one segment is free. There is no limit of three followed
  segments, so no open ever waits for a closed segment to become full.
- The compactor's copy order. Records are copied in any order, and a copy is
  written in the step that places it. That a closed segment does not wait for
  its copy words, and that copy writes follow placement order, is argued in
  section Copy writes and not checked by the model.
- More than one shard.

We took these from it:

- The reserve segment alone does not prevent deadlock. Once a copy has opened
  the reserve, SETs can fill that head, and the compactor must then drop while
  no segment is free. This is why the effective drop mark is at least 1.
- In the model the BARRIER adds nothing to waiting for each record's own result.
  We keep it as the simple signal that everything of a cleaning is back.
- Each of these broken variants gave a counterexample: freeing the victim when
  BARRIER is sent, a MOVE_FAIL that frees the old pointer, an unconditional
  MOVE, a MOVE sent before the copy is written, a SET's free counted at the
  bucket lookup, and a compactor that never drops.

Bucket-stage model
~~~~~~~~~~~~~~~~~~

The bucket-stage model follows stage 5 cycle by cycle, with the two-entry write
buffer, merging and forwarding, the result credit stall and the rule that holds
requests after three have passed a waiting fix-up. It has only the stalls and
bypasses of section Bucket stage. It has 4 buckets of 2 slots, 2 tags in bucket
0 and pointers as a set of 2 values. It explores 5,847,548 states with no error,
and reaches all 8 covers, in under 3 minutes on two threads and 267 s on one.
The covers include both forms of case R3 and both hot-row forms of case R9 of
the design review. It leaves out:

- Bucket eviction. With 3 tags the run did not finish in 10 minutes.
- CHECK and DROP fix-ups. They are behind a constant, and passed once with it
  set (15,696,256 states in 6 min 48 s).
- The bucket clear after reset, the queue internals and the result format.

The model showed that a first rule for a full buffer never let the second entry
fill, and the read hold rule of section Bucket stage replaced it. Seeded faults
each gave a counterexample:

- With no read hold, SET A, SET X and SET Y, then a GET to a fourth bucket,
  overflow the buffer.
- With no merge, SET X, SET Y and SET Y leave two entries for Y.
- With forwarding priority reversed, GET Z (a miss), SET A and GET A, with a
  MOVE waiting, read a stale row.
