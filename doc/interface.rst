Tinkerbird-KVC interface
========================

The engine (``kvc_engine``) takes GET and SET requests on a 512-bit valid/ready
bus and returns one response per request on a 384-bit valid/ready bus. Both buses
are on ``clk`` and sit on the south edge. A 48-bit register ring on its own clock
(``clk_ring``) enters and leaves on the north edge. Every input is registered at
the boundary and every output comes from a register, so no path runs from an
input to an output within a cycle.

Field layouts follow the package ``kvc_pkg``. The behaviour behind the ports
(hash, slot rules, store and compactor) is given in the specification, section
Function, and the shard partition's own ports close this note.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``clk``
   * - ``rst_ring_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous at the pin
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The engine takes a request at this edge
   * - ``req_data``
     - in
     - 512
     - ``clk``
     - Request, see Requests
   * - ``resp_valid``
     - out
     - 1
     - ``clk``
     - A response is offered
   * - ``resp_ready``
     - in
     - 1
     - ``clk``
     - The consumer takes the response at this edge
   * - ``resp_data``
     - out
     - 384
     - ``clk``
     - Response, see Responses
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - A frame is offered
   * - ``ring_in_ready``
     - out
     - 1
     - ``clk_ring``
     - The ring takes a frame at this edge
   * - ``ring_in_data``
     - in
     - 48
     - ``clk_ring``
     - Frame in, see Register ring
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - A frame leaves the ring in this cycle
   * - ``ring_out_data``
     - out
     - 48
     - ``clk_ring``
     - Frame out
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 37
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 37
     -
     - Scan chain outputs

A transfer takes place at a clock edge at which both valid and ready are high.
``req_ready`` never depends on ``req_valid`` in the same cycle, and the engine
does not need ``req_valid`` to stay high until it is taken. Once ``resp_valid``
is high it stays high, with ``resp_data`` unchanged, until the response is
taken. ``resp_ready`` may be low for any time, and requests then back up to
``req_ready``. ``resp_data`` has no meaning while ``resp_valid`` is low.

Scan chains 0 to 23 belong to the shards (shard *s* has chains 6\ *s* to
6\ *s* + 5), chains 24 to 35 are the top's own chains on ``clk`` and chain 36
is on ``clk_ring``. In the RTL every chain output is 0, because chains are
stitched in the flow. The scan ports carry data only while ``scan_en`` is 1. In
functional mode the engine ignores ``scan_in`` and ``scan_out`` may toggle
freely, so the chip must not sample it, and the functional constraints time
neither.

Requests
--------

.. list-table:: ``req_data``
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``opcode``
     - 1:0
     - GET = 0, SET = 1, 2 and 3 reserved
   * - ``id``
     - 17:2
     - Request ID, echoed in the response. IDs need not be unique.
   * - ``length``
     - 23:18
     - Value bytes, 0 to 40
   * - ``key``
     - 151:24
     - Key byte *i* in bits 8\ *i* + 31 : 8\ *i* + 24 of ``req_data``
   * - ``value``
     - 471:152
     - Value byte *i* in bits 8\ *i* + 159 : 8\ *i* + 152 of ``req_data``
   * - ``reserved``
     - 511:472
     - Ignored

A request with opcode 2 or 3, or with a length above 40, is answered with
ERROR by the top without reaching a shard and changes no state. The length
check applies to GETs too. Otherwise a GET ignores its length and value fields.
A SET stores value bytes 0 to ``length`` - 1, and the bytes above them are
stored as zero.

Responses
---------

.. list-table:: ``resp_data``
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``id``
     - 15:0
     - ID of the request
   * - ``status``
     - 17:16
     - HIT = 0, MISS = 1, SET_DONE = 2, ERROR = 3
   * - ``length``
     - 23:18
     - Value bytes
   * - ``freed_length``
     - 29:24
     - Record length (16 + value bytes) of the record that a SET replaced or
       evicted, 0 if none
   * - ``corrected``
     - 30
     - A lane that the GET read was corrected
   * - ``uncorrectable``
     - 31
     - A lane that the GET read had an uncorrectable error
   * - ``value``
     - 351:32
     - Value byte *i* in bits 8\ *i* + 39 : 8\ *i* + 32 of ``resp_data``
   * - ``reserved``
     - 383:352
     - 0

``id`` is the request's in every case, and every field that the table below
does not set is 0. A GET reads one store word when the slot's record length is
at most 28 and two words otherwise. It is a hit when lane 0 of the first word is
a one-word or two-word record header with the request's shard, bucket and tag,
the stored key equals the request's key, and no lane read is uncorrectable.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 14 11 11

   * - Case
     - ``status``
     - ``length``
     - ``freed_length``
     - ``corrected``
     - ``value``
   * - GET, hit
     - HIT
     - slot length - 16
     - 0
     - as read
     - stored bytes, zero above ``length``
   * - GET, no slot with its tag
     - MISS
     - 0
     - 0
     - 0
     - 0
   * - GET, tag found, header or key differ
     - MISS
     - 0
     - 0
     - as read
     - 0
   * - GET, an uncorrectable lane in a word read
     - ERROR
     - 0
     - 0
     - as read
     - 0
   * - SET
     - SET_DONE
     - request's length
     - freed record, or 0
     - 0
     - 0
   * - Reserved opcode or length above 40
     - ERROR
     - 0
     - 0
     - 0
     - 0

``uncorrectable`` is 1 only in the ERROR of a GET. A GET that finds its tag sets
that slot's clock bits to 3 in every case of the table, including a miss or an
error after the store read.

Order and shared resources
--------------------------

A key always maps to one shard. Responses to requests that reach one shard
leave in request order, and the order of responses from different shards is
free. An ERROR for a reserved opcode or length may leave ahead of or behind any
other response. The table gives the outcome wherever requests, or a request and
the compactor, meet on one key, bucket, slot, segment or bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one key, back to back
     - Executed in request order as if the first had finished before the
       second arrived. The second SET of a key reports the first's record
       length as ``freed_length``.
   * - SET, then GET of the same key
     - The GET hits with the SET's value and length, even in the next cycle,
       unless the record was evicted or dropped in between. The record write
       reaches the store before the GET reads it.
   * - Back-to-back requests to one bucket, different tags
     - Executed in request order, each seeing the slot changes of the one
       before. Eviction follows the slot rules of the specification.
   * - Two keys in one bucket with the same tag (hash bits 21:0 equal)
     - They share one slot. A SET of either replaces the slot and reports the
       other's record as freed. A GET of the key whose record is not in the
       slot misses and sets the clock bits to 3. The specification, section
       Hash, gives a pair of such keys.
   * - GET against a MOVE of its record
     - The GET hits with the same value, whichever copy it reads. Only
       ``corrected`` can differ, because the moved header is re-encoded
       while the other lanes keep their stored bits.
   * - GET against a DROP of its slot
     - Order free. The GET hits with the stored value if it reaches the bucket
       first and misses otherwise.
   * - SET against a MOVE of the same slot
     - The SET's response, and every later GET, are the same as with no move.
       The dead copy is freed, so the sum of live bytes at quiescence is the
       same.
   * - SET against a DROP of the same slot
     - Order free. ``freed_length`` is the old record's length if the SET
       comes first and 0 if the DROP does. The slot that the SET takes may then
       differ, and with it a later victim.
   * - Two requests on one value store bank
     - Both are served, the bank scheduler taking one per cycle. A SET's
       record write and a later GET of the same shard keep request order. A
       GET of the record that the SET just ahead of it writes takes the
       written word. Other bank orders are free and change only timing.
   * - SET allocation against a compactor copy on one head segment
     - In one cycle the SET's record is placed first and the copy right behind
       it, so a copy never takes a SET's place. Which cycle a copy is placed
       in, and so which segment holds each record, is free. It never changes a
       response.
   * - Snapshot against counting
     - The hold register takes every counter and live-byte count from one
       core cycle. An event of that cycle is in this snapshot or the next. A
       copy taken while the core is in reset may mix cleared and uncleared
       counts.
   * - Error injection against a SET
     - Exactly one SET record write is altered. If no SET is in flight
       (accepted and not yet answered) when the arming frame enters
       ``ring_in``, it is the next SET accepted. With SETs in flight it is one
       of them or a later one.
   * - Threshold write against a cleaning
     - The core takes the new value within a few core cycles. Which decision
       of a running cleaning first sees it is free.

The testbench's reference model is exact while no DROP is sent, because moves
never change a response. When DROPs happen, it checks that every hit returns
the latest value written for its key.

Reset at the ports
------------------

Each pin reset passes a two-flop synchronizer in its domain and then acts as a
synchronous reset. The bounds below count edges of the domain's own clock after
the pin changes. Minimum lengths are in the specification, section Reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - ``rst_n`` asserted, and until the core is ready
     - ``rst_ring_n`` asserted
   * - ``req_ready``
     - Low by the fourth ``clk`` edge after the pin falls at the latest, until
       all shards have cleared their buckets. It rises at most 300 ``clk``
       cycles after the pin rises.
     - Not affected
   * - ``req_valid``
     - A request taken after the pin falls may be dropped with no response.
     - Not affected
   * - ``resp_valid``
     - Low by the fourth ``clk`` edge after the pin falls at the latest.
       Responses not yet taken are lost.
     - Not affected
   * - ``ring_in_ready``
     - Not affected
     - Low by the fourth ``clk_ring`` edge after the pin falls at the latest,
       and in every ring cycle in which the ring logic is in reset. It rises
       2 ring cycles after the synchronized ring reset releases, which is no
       later than the fifth edge after the pin rises.
   * - ``ring_out_valid``
     - Not affected, frames keep flowing
     - Low while the ring logic is in reset. Frames in the ring are lost.
   * - Ring ``ack``
     - Snapshot writes of 1 and arming writes get no ack and have no effect.
       Other accesses are acknowledged as usual.
     - No frame moves

What each reset clears inside the engine is given in the specification, section
Reset.

The core is ready from the cycle in which ``req_ready`` first rises. The ring
sees this through a synchronizer, so an access that needs the core gets no ack
if it enters ``ring_in`` more than 4 ring cycles after ``rst_n`` falls and
leaves ``ring_out`` before ``req_ready`` first rises after the reset. It is
acknowledged if it enters more than 4 ring cycles after ``req_ready`` rises. In
the two 4-cycle windows the ack is free. After a ring reset alone, the ring sees
the core ready from the first frame that it takes.

Register ring
-------------

.. list-table:: Frame (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``data``
     - 31:0
     - Write data, or read data on the way out
   * - ``address``
     - 41:32
     - Register within the node
   * - ``node``
     - 45:42
     - Control = 0, counters = 1, live bytes = 2
   * - ``ack``
     - 46
     - Set by the addressed node when it performs the access
   * - ``write``
     - 47
     - 1 for a write, 0 for a read

A frame enters at a ``clk_ring`` edge at which ``ring_in_valid`` and
``ring_in_ready`` are high, moves through one node register per ring cycle and
leaves with ``ring_out_valid`` high for one cycle. There is no ready on the
output. Frames leave in the order they entered, each 3 ring cycles after entry.
``ring_in_ready`` is low only during a ring reset.

The control node acts at the edge at which a frame enters, node 1 one ring cycle
later and node 2 two. ``ring_out_valid`` is high in the next cycle, so a
controller samples the frame at the third ``clk_ring`` edge after the one that
took it.

The addressed node performs the access and sets ``ack``. The ack bit of an
entering frame is ignored, so a frame leaves with ack 1 only if a node took the
access. A read replaces ``data`` with the register's value. A write passes
``data`` on as written, including a value that the register clamps. Every other
field passes unchanged. A frame for an unused node or address, and a write to a
read-only register, passes with no ack and changes nothing.

Register ranges and reset values are given in the register map of the
specification, section Register ring. Bits that the table below does not name
read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 10 20 10 52

   * - Node
     - Address
     - Register
     - Bits
     - Behaviour
   * - 0
     - 0x000
     - ``REG_LOW_WATER``
     - 4:0
     - A write clamps the whole 32-bit data value, read as unsigned, to 2 to
       16.
   * - 0
     - 0x001
     - ``REG_DROP_MARK``
     - 4:0
     - A write clamps the whole 32-bit data value, read as unsigned, to 1 to
       16. The core uses
       the lower of this and the low-water mark.
   * - 0
     - 0x002
     - ``REG_SNAPSHOT``
     - 0
     - Writing 1 starts a snapshot. It needs the core and gets no ack while a
       snapshot is running. Writing 0 is acknowledged and does nothing. Reads 1
       from the acknowledged write until the hold register is loaded and the
       handshake has returned to idle.
   * - 0
     - 0x003
     - ``REG_STATUS``
     - 1:0
     - Read only. Bit 0 is 1 while the ring sees the core ready, and bit 1
       reads as ``REG_SNAPSHOT``.
   * - 0
     - 0x004
     - ``REG_INJECT_DATA``
     - 31:0
     - Data bits to flip in the chosen lane.
   * - 0
     - 0x005
     - ``REG_INJECT_CTRL``
     - 6:0, 10:8, 16
     - Bits 6:0 are check bits to flip and bits 10:8 the lane. Writing 1 to
       bit 16 arms the injection and needs the core. A write with bit 16 at 0
       sets the fields only. Bit 16 reads 1 until the core has used the
       injection.
   * - 1
     - 0 to 12
     - counters
     - 31:0
     - Read only, from the hold register.
   * - 2
     - 0 to 31
     - live bytes
     - 12:0
     - Read only, from the hold register. Address = segment.

While ``REG_SNAPSHOT`` reads 1, every access to nodes 1 and 2 passes unchanged
with no ack. After a ring reset and before the first snapshot these nodes read 0.

An armed injection alters the first store word of the next SET record written to
the store. The lane named by ``REG_INJECT_CTRL[10:8]`` is stored with its 32
data bits XORed with ``REG_INJECT_DATA`` and its check bits 38:32 with
``REG_INJECT_CTRL[6:0]``, after encoding. Compactor copies and pad headers are
never altered. Lanes are numbered as in the store word format of the
specification. While bit 16 reads 1, writes to ``REG_INJECT_DATA`` and
``REG_INJECT_CTRL`` get no ack and change nothing. A core reset leaves an armed
injection armed, and it then alters the first SET record written after the core
is ready.

.. list-table:: Counters (node 1)
   :header-rows: 1
   :widths: 8 26 66

   * - Address
     - Counter
     - Counts
   * - 0
     - ``COUNT_REQUESTS``
     - Requests taken at the request port, errors included
   * - 1
     - ``COUNT_HITS``
     - HIT responses
   * - 2
     - ``COUNT_MISSES``
     - MISS responses
   * - 3
     - ``COUNT_SETS``
     - SET_DONE responses
   * - 4
     - ``COUNT_EVICTIONS``
     - SET results with the ``evicted`` bit (a tag match is not an eviction)
   * - 5
     - ``COUNT_CHECKS``
     - CHECK fix-ups sent
   * - 6
     - ``COUNT_MOVES``
     - MOVE fix-ups sent
   * - 7
     - ``COUNT_DROPS``
     - DROP fix-ups sent, those for an unreadable header included
   * - 8
     - ``COUNT_CORRECTED``
     - Store words read, by GETs or the compactor, with a corrected lane (a
       GET that takes the written word counts as a read)
   * - 9
     - ``COUNT_UNCORRECTABLE``
     - Store words read, by GETs or the compactor, with an uncorrectable lane
       (a GET that takes the written word counts as a read)
   * - 10
     - ``COUNT_SWAP_FAILURES``
     - MOVE_FAIL results
   * - 11
     - ``COUNT_STALL_CYCLES``
     - Core cycles in which a SET holding a dispatch credit waits at dispatch
       for its allocation, see below
   * - 12
     - ``COUNT_FREE_SEGMENTS``
     - Free segments (0 to 32) in the cycle of the snapshot

Counters are 32 bits, wrap at 2\ :sup:`32`, are cleared by ``rst_n`` and are
not cleared by a snapshot. Counts 8 and 9 include compactor reads, so they can be
predicted only while no cleaning runs. Counts 5 to 7 are taken when a fix-up is sent,
not when its result comes back.

A SET waits for its allocation only in cycles in which the head has no room for
it and no head can open for it. The counts are those at the start of the cycle
(specification, section Decision state). These are cycles in which

- fewer than two segments are free,
- the allocator follows three open or closed segments, or
- a two-word SET needs a pad header while an earlier pad header waits for its
  bank. Room is decided a cycle ahead, with the pad state of that earlier
  cycle, so this wait can last one cycle beyond that pad's write.

A compactor copy placed in the same cycle, or a release in the cycle before,
never makes a SET wait. Copies do fill the head, though, so they can bring the
next of these waits forward.

Live bytes of segment *s* count 32 for every word allocated in *s* to a record
that has not been freed. Pad words are not counted. At quiescence (no request
in flight, no cleaning running) the sum over all segments is 32 times the words
of the records that the slots hold, and every free segment reads 0. Until the
first cleaning after reset, allocation follows dispatch order, so each
segment's count can be predicted exactly.

Shard ports
-----------

The shard talks to the top through three credit channels. All its ports are
registered inside it.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer, registered once more in
       the shard
   * - ``init_done``
     - out
     - 1
     - High once the 256 buckets are cleared after reset, until the next reset
   * - ``disp_valid``
     - in
     - 1
     - A request enters the queue
   * - ``disp_data``
     - in
     - 504
     - Request, see Dispatch
   * - ``disp_credit``
     - out
     - 1
     - One pulse per freed queue entry
   * - ``fix_valid``
     - in
     - 1
     - A fix-up enters the fix-up queue
   * - ``fix_data``
     - in
     - 52
     - Fix-up, see Fix-ups
   * - ``fix_credit``
     - out
     - 1
     - One pulse per freed fix-up entry
   * - ``chan_valid``
     - out
     - 1
     - A result leaves for the top
   * - ``chan_data``
     - out
     - 523
     - Result, see Results
   * - ``chan_credit``
     - in
     - 1
     - One pulse per freed entry of the top's result buffer
   * - ``scan_en``
     - in
     - 1
     - Scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - Scan chains, outputs 0 in the RTL

A sender may send one entry per cycle while it holds a credit. After reset it
holds as many credits as the receiver has entries. These are 8 for dispatch
(``SHARD_QUEUE_DEPTH``), 8 for fix-ups (``FIX_QUEUE_DEPTH``) and 6 for results
(``CHAN_BUFFER_DEPTH``). Each valid costs one credit and each credit pulse
returns one. A result credit returns 6 cycles after the issue that used it, so 6
entries let a shard send one result a cycle. While ``rst_n`` is low, and until
``init_done`` rises, the shard sends no result and no credit, and the top sends
it nothing.

.. list-table:: Dispatch (``disp_data``)
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``tag``
     - 11:0
     - Hash bits 21:10
   * - ``bucket``
     - 19:12
     - Hash bits 9:2
   * - ``pointer``
     - 31:20
     - New record's pointer (SET), 0 for a GET
   * - ``value``
     - 351:32
     - Value bytes as in ``req_data``
   * - ``key``
     - 479:352
     - Key bytes as in ``req_data``
   * - ``length``
     - 485:480
     - Value bytes
   * - ``id``
     - 501:486
     - Request ID
   * - ``opcode``
     - 503:502
     - GET or SET

.. list-table:: Fix-ups (``fix_data``)
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``segment``
     - 4:0
     - Segment being cleaned
   * - ``two_word``
     - 5
     - The record is two words long
   * - ``new_pointer``
     - 17:6
     - Pointer of the copy (MOVE), otherwise 0
   * - ``old_pointer``
     - 29:18
     - Pointer of the record in the segment being cleaned
   * - ``tag``
     - 41:30
     - Record's tag
   * - ``bucket``
     - 49:42
     - Record's bucket
   * - ``kind``
     - 51:50
     - CHECK = 0, MOVE = 1, DROP = 2, BARRIER = 3

A fix-up finds the slot with its tag in its bucket. The slot matches when its
length is not 0 and its pointer equals ``old_pointer``. Fix-ups never change
clock bits. A BARRIER does not touch the buckets. Only ``kind`` and ``segment``
are used in a BARRIER.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Fix-up
     - Slot matches
     - Otherwise
   * - CHECK
     - CHECK_LIVE, no write
     - CHECK_DEAD
   * - MOVE
     - Pointer set to ``new_pointer``, MOVE_DONE
     - MOVE_FAIL
   * - DROP
     - Slot emptied (length 0), DROP_DONE
     - DROP_NONE
   * - BARRIER
     - BARRIER
     -

Requests and fix-ups share the bucket stage. Requests go first, and after three
requests have issued past a waiting fix-up, requests are held until it issues.
Results leave in the order in which requests and fix-ups entered the bucket
stage.

.. list-table:: Results (``chan_data``)
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Content
   * - ``value``
     - 319:0
     - SET's value
   * - ``key``
     - 447:320
     - Request's key
   * - ``evicted``
     - 448
     - The SET freed the victim of a full bucket, not the slot of its own tag
   * - ``freed_length``
     - 454:449
     - Record length of the record that this result frees, 0 if none
   * - ``freed_pointer``
     - 466:455
     - Pointer of that record
   * - ``segment``
     - 471:467
     - Fix-up's segment
   * - ``two_word``
     - 472
     - Fix-up's record size
   * - ``new_pointer``
     - 484:473
     - Fix-up's new pointer
   * - ``pointer``
     - 496:485
     - Slot's pointer for a GET, new record's pointer for a SET, old pointer
       for a fix-up
   * - ``length``
     - 502:497
     - Slot's record length for a GET and for a fix-up whose pointer matched,
       new record length (16 + value bytes) for a SET
   * - ``id``
     - 518:503
     - Request ID
   * - ``kind``
     - 522:519
     - Result kind, below

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 42

   * - Kind
     - Result
     - Cause
     - Fields used
   * - 0
     - ``RESULT_GET_FOUND``
     - GET, tag matched
     - ``id``, ``key``, ``pointer``, ``length``
   * - 1
     - ``RESULT_GET_NONE``
     - GET, no slot with the tag
     - ``id``, ``key``, with ``pointer`` and ``length`` 0
   * - 2
     - ``RESULT_SET_DONE``
     - SET
     - ``id``, ``key``, ``value``, ``pointer``, ``length``, ``freed_pointer``,
       ``freed_length``, ``evicted``
   * - 3, 4
     - ``RESULT_CHECK_LIVE``, ``RESULT_CHECK_DEAD``
     - CHECK
     - ``pointer``, ``length``, ``two_word``, ``segment``
   * - 5
     - ``RESULT_MOVE_DONE``
     - MOVE, pointer swapped
     - ``pointer``, ``new_pointer``, ``length``, ``two_word``, ``segment``,
       ``freed_pointer``, ``freed_length``
   * - 6
     - ``RESULT_MOVE_FAIL``
     - MOVE, slot changed
     - ``pointer``, ``new_pointer``, ``two_word``, ``segment``, with
       ``length`` and the freed fields 0
   * - 7
     - ``RESULT_DROP_DONE``
     - DROP, slot emptied
     - ``pointer``, ``length``, ``two_word``, ``segment``, ``freed_pointer``,
       ``freed_length``
   * - 8
     - ``RESULT_DROP_NONE``
     - DROP, slot changed
     - ``pointer``, ``two_word``, ``segment``, with ``length`` 0
   * - 9
     - ``RESULT_BARRIER``
     - BARRIER
     - ``segment``

A fix-up result carries the slot's record length when the slot's pointer still
matched and 0 otherwise. The freed fields of a MOVE_DONE or DROP_DONE describe
the slot's old record. Other fields that a kind does not use carry no meaning.

The top frees the record of a SET_DONE at ``freed_pointer`` with the size given
by ``freed_length`` (two words above 28), and the old record of a MOVE_DONE or
DROP_DONE at ``pointer``, sized by ``two_word``. A MOVE_FAIL carries no freed
record. The top frees the copy at its ``new_pointer``, sized by ``two_word``.
