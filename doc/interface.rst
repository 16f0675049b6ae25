Weever-L1D interface
====================

Weever-L1D is the L1 data cache controller of one core. It holds 32 KB in 128-byte
lines, takes one 32-byte load or store a cycle from the core's load-store unit, keeps
transaction state for the core's completion unit, and talks to its slice of the
inclusive L2 over a snoop channel and three credit-based channels. This document gives
what is seen at the ports. The block's structure is in the Weever-L1D specification.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. Edge k is the rising edge
numbered k, and cycle k lies between edge k and edge k+1. Every input goes straight to
the D pin of a flop and every output comes straight from the Q pin of one, so an output
"in cycle k" was loaded at edge k and is sampled by the receiver at edge k+1.

A transfer on a valid/ready port happens at an edge at which valid and ready were both
high in the cycle before it. The sender holds valid and every field stable until the
transfer. Ready comes from a flop and does not depend on valid in the same cycle.

A pulse input or output (credits) counts once for every cycle in which it is high.

The line address is ``addr[51:7]``. A line holds 16 words of 64 bits (word number
``addr[6:3]``) and moves in 4 beats of 32 bytes (beat number ``addr[6:5]``). Bit w of
every 16-bit word mask stands for word w of the line.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - parameter
     - values
     - effect
   * - ``WAYS``
     - 8 (default), 4
     - Associativity at the same 32 KB. 8 ways have 32 sets, set ``addr[11:7]`` and
       tag ``addr[51:12]``. 4 ways have 64 sets, set ``addr[12:7]`` and tag
       ``addr[51:13]``.
   * - ``SCAN_CHAINS``
     - N = 66
     - Number of scan chains, the width of ``scan_in`` and ``scan_out``. Set from the
       flop count at RTL freeze (16,859 / 256, rounded up).

``SET_BITS`` is log2(256/WAYS), so 5 or 6, and ``WAY_BITS`` is log2(WAYS), so 3 or 2.

Ports
-----

Budgets are the external input or output delay allowed in func mode, counted from the
mean clock arrival at the block's registers. The L2 budgets are 430 ps in revision A and
520 ps in revision B.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 47 24

   * - name
     - dir
     - width
     - meaning
     - timing
   * - ``clk``
     - in
     - 1
     - Core clock (1.05 GHz, func mode) or scan shift clock (100 MHz, shift mode).
     - 380 ps insertion in the block
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, sampled at every edge.
     - 380 ps
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, and test enable of every clock gate. Held low in func mode.
     - shift mode budget
   * - ``scan_in``
     - in
     - N
     - Scan chain inputs.
     - shift mode budget
   * - ``scan_out``
     - out
     - N
     - Scan chain outputs. Tied low in the RTL, driven by the chains after insertion.
     - shift mode budget

Load-store unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 47 24

   * - name
     - dir
     - width
     - meaning
     - timing
   * - ``lsu_req_valid``
     - in
     - 1
     - A request is offered.
     - 380 ps
   * - ``lsu_req_ready``
     - out
     - 1
     - The block takes a request at the next edge if valid is high.
     - from a flop, 380 ps
   * - ``lsu_req_store``
     - in
     - 1
     - 1 store, 0 load.
     - with valid
   * - ``lsu_req_tx``
     - in
     - 1
     - Transactional access.
     - with valid
   * - ``lsu_req_addr``
     - in
     - 52
     - Physical byte address.
     - with valid
   * - ``lsu_req_be``
     - in
     - 32
     - Store byte enables. Bit i enables byte i of the 32-byte block
       ``{addr[51:5], 5'd0}``, carried in ``wdata[8i+7:8i]``. Ignored for loads.
     - with valid
   * - ``lsu_req_wdata``
     - in
     - 256
     - Store data in memory position within the 32-byte block.
     - with valid
   * - ``lsu_req_tag``
     - in
     - 8
     - Request tag, returned with the response and not otherwise used.
     - with valid
   * - ``lsu_rsp_valid``
     - out
     - 1
     - One response for every accepted request, loads and stores alike. There is no
       ready, the core takes every response.
     - 380 ps
   * - ``lsu_rsp_tag``
     - out
     - 8
     - Tag of the request answered.
     - with valid
   * - ``lsu_rsp_rdata``
     - out
     - 256
     - Load data: the 32-byte block ``{addr[51:5], 5'd0}`` rotated right by
       ``addr[4:0]`` bytes, so the addressed byte is in ``rdata[7:0]``. Zero for
       stores and for loads answered TX_ABORTED.
     - with valid
   * - ``lsu_rsp_status``
     - out
     - 2
     - Status, see Encodings.
     - with valid

Completion unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 47 24

   * - name
     - dir
     - width
     - meaning
     - timing
   * - ``cmt_req_valid``
     - in
     - 1
     - A transaction command is offered.
     - 380 ps
   * - ``cmt_req_ready``
     - out
     - 1
     - The block takes a command at the next edge if valid is high.
     - from a flop, 380 ps
   * - ``cmt_req_op``
     - in
     - 2
     - BEGIN, COMMIT, ABORT or ACK.
     - with valid
   * - ``cmt_rsp_valid``
     - out
     - 1
     - An answer or an abort notice. No ready.
     - 380 ps
   * - ``cmt_rsp_kind``
     - out
     - 1
     - ANSWER (one for each command) or NOTICE (abort notice, tied to no command).
     - with valid
   * - ``cmt_rsp_reason``
     - out
     - 8
     - NOTICE: the abort code. ANSWER: 0 when the command was carried out, or the
       pending abort code when the command was ignored in the ABORTED state.
     - with valid
   * - ``cmt_rsp_addr``
     - out
     - 52
     - NOTICE: the conflict address (see Abort codes). ANSWER: 0.
     - with valid

L2 slice
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 9 45 24

   * - name
     - dir
     - width
     - meaning
     - timing
   * - ``l2_req_valid``
     - in
     - 1
     - A snoop or a configuration packet is offered.
     - 430 ps
   * - ``l2_req_ready``
     - out
     - 1
     - The block takes a packet at the next edge if valid is high.
     - from a flop, 430 ps
   * - ``l2_req_type``
     - in
     - 2
     - READ, WRITE, EVICT or CONFIG.
     - with valid
   * - ``l2_req_set``
     - in
     - SET_BITS
     - Snooped set.
     - with valid
   * - ``l2_req_way``
     - in
     - WAY_BITS
     - Snooped way.
     - with valid
   * - ``l2_req_mask``
     - in
     - 16
     - Words the other core accesses. Ignored for EVICT, which counts as all 16.
     - with valid
   * - ``l2_req_payload``
     - in
     - 32
     - CONFIG only: register in ``[31:24]``, value in ``[15:0]``.
     - with valid
   * - ``l2_rsp_valid``
     - out
     - 1
     - One answer for each accepted packet, CONFIG included, in cycle k+2 for a
       packet accepted at edge k.
     - 430 ps
   * - ``l2_rsp_result``
     - out
     - 1
     - ACCEPT or REJECT.
     - with valid
   * - ``l2_rsp_tracked``
     - out
     - 1
     - The line is tracked by the open transaction after this snoop.
     - with valid
   * - ``l2_rsp_data``
     - out
     - 1
     - Modified data of the line follows on ``l2_co``.
     - with valid
   * - ``l2_miss_valid``
     - out
     - 1
     - A miss request. Each cycle high is one request and uses one miss credit.
     - 430 ps
   * - ``l2_miss_addr``
     - out
     - 45
     - Line address.
     - with valid
   * - ``l2_miss_way``
     - out
     - WAY_BITS
     - Way that the line will be filled into, chosen when the miss entry was
       allocated.
     - with valid
   * - ``l2_miss_type``
     - out
     - 2
     - READ, OWN or REGAIN.
     - with valid
   * - ``l2_miss_id``
     - out
     - 4
     - Miss entry, named again by the fill beats.
     - with valid
   * - ``l2_miss_mask``
     - out
     - 16
     - Words accessed. READ and OWN: the words of the request that allocated the
       entry, and for a load or a store to a written line that lost ownership every
       written word of the line as well. REGAIN: every written word of the line.
     - with valid
   * - ``l2_miss_credit``
     - in
     - 1
     - Pulse, one more miss credit.
     - 430 ps
   * - ``l2_reset_active``
     - out
     - 1
     - The block is in reset.
     - from a flop, 430 ps
   * - ``l2_fill_valid``
     - in
     - 1
     - One fill beat. Uses one fill credit.
     - 430 ps
   * - ``l2_fill_id``
     - in
     - 4
     - Miss entry.
     - with valid
   * - ``l2_fill_beat``
     - in
     - 2
     - Beat number.
     - with valid
   * - ``l2_fill_data``
     - in
     - 256
     - Bytes 32b to 32b+31 of the line for beat b, byte i in ``data[8i+7:8i]``.
     - with valid
   * - ``l2_fill_state``
     - in
     - 2
     - Granted state, the same on all 4 beats of an entry.
     - with valid
   * - ``l2_fill_credit``
     - out
     - 1
     - Pulse, one more fill credit for the L2.
     - 430 ps
   * - ``l2_co_valid``
     - out
     - 1
     - One castout beat. Uses one castout credit.
     - 430 ps
   * - ``l2_co_beat``
     - out
     - 2
     - Beat number.
     - with valid
   * - ``l2_co_data``
     - out
     - 256
     - Line data, placed as on ``l2_fill_data``.
     - with valid
   * - ``l2_co_addr``
     - out
     - 45
     - Line address.
     - with valid
   * - ``l2_co_kind``
     - out
     - 2
     - CASTOUT, SNOOP_DATA, CLEAN or ONCE_WRITEBACK.
     - with valid
   * - ``l2_co_credit``
     - in
     - 1
     - Pulse, one more castout credit.
     - 430 ps

Encodings
---------

.. list-table:: Load-store response status (``lsu_rsp_status``)
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - OK
     - The request was carried out.
   * - 1
     - TX_ABORTED
     - A transactional request that was dropped because its transaction aborted. It
       changed nothing and a load returns zero.
   * - 2, 3
     - none
     - Never sent.

.. list-table:: Transaction commands (``cmt_req_op``) and response kinds (``cmt_rsp_kind``)
   :header-rows: 1
   :widths: 20 10 20 50

   * - field
     - code
     - name
     - meaning
   * - ``cmt_req_op``
     - 0
     - BEGIN
     - Begin a transaction or a nested level.
   * - ``cmt_req_op``
     - 1
     - COMMIT
     - End a nested level, or commit the outermost one.
   * - ``cmt_req_op``
     - 2
     - ABORT
     - The core aborts the transaction.
   * - ``cmt_req_op``
     - 3
     - ACK
     - The core has received an abort notice.
   * - ``cmt_rsp_kind``
     - 0
     - ANSWER
     - Answer to one command, in command order.
   * - ``cmt_rsp_kind``
     - 1
     - NOTICE
     - Abort notice started by the block.

.. list-table:: L2 request types (``l2_req_type``) and answers (``l2_rsp_result``)
   :header-rows: 1
   :widths: 20 10 20 50

   * - field
     - code
     - name
     - meaning
   * - ``l2_req_type``
     - 0
     - READ
     - Another core reads the masked words. The line is downgraded.
   * - ``l2_req_type``
     - 1
     - WRITE
     - Another core writes the masked words. The line is invalidated.
   * - ``l2_req_type``
     - 2
     - EVICT
     - The L2 evicts the line. Invalidates, all 16 words.
   * - ``l2_req_type``
     - 3
     - CONFIG
     - Configuration packet.
   * - ``l2_rsp_result``
     - 0
     - ACCEPT
     - The snoop was served.
   * - ``l2_rsp_result``
     - 1
     - REJECT
     - The snoop conflicts with the open transaction, or meets a line that a commit holds
       (see Commit), and changed nothing. The L2
       retries it later.

.. list-table:: Miss types (``l2_miss_type``), fill states (``l2_fill_state``) and castout kinds (``l2_co_kind``)
   :header-rows: 1
   :widths: 20 10 20 50

   * - field
     - code
     - name
     - meaning
   * - ``l2_miss_type``
     - 0
     - READ
     - A load missed.
   * - ``l2_miss_type``
     - 1
     - OWN
     - A store missed, or hit a line in S (a written line that lost ownership
       included), or a load met a written line that lost ownership. Needs E.
   * - ``l2_miss_type``
     - 2
     - REGAIN
     - At commit, regain ownership of a written line that lost it. Sent only by the
       commit.
   * - ``l2_miss_type``
     - 3
     - none
     - Never sent.
   * - ``l2_fill_state``
     - 0
     - S
     - Shared.
   * - ``l2_fill_state``
     - 1
     - E
     - Exclusive.
   * - ``l2_fill_state``
     - 2
     - ONCE
     - Granted for the accesses waiting on the entry only (see ONCE grants).
   * - ``l2_fill_state``
     - 3
     - none
     - Reserved, never sent by the L2.
   * - ``l2_co_kind``
     - 0
     - CASTOUT
     - A victim in M leaves the block.
   * - ``l2_co_kind``
     - 1
     - SNOOP_DATA
     - Data of a snoop answered with ``l2_rsp_data`` = 1.
   * - ``l2_co_kind``
     - 2
     - CLEAN
     - Committed data of an M line before its first transactional store. The line
       stays and becomes E.
   * - ``l2_co_kind``
     - 3
     - ONCE_WRITEBACK
     - A line granted ONCE that a plain store wrote, or a line that a commit regained
       under a ONCE grant, after the commit. The line leaves the block.

Abort codes
~~~~~~~~~~~

The codes follow the slide "Transaction Aborts" of "Transactional Memory Architecture
and Implementation for IBM System z" (MICRO 2012).

.. list-table::
   :header-rows: 1
   :widths: 8 20 42 30

   * - code
     - name
     - cause
     - ``cmt_rsp_addr``
   * - 7
     - fetch overflow
     - A load misses and every way of its set is tracked.
     - ``{addr[51:7], 7'd0}`` of the request
   * - 8
     - store overflow
     - A store misses and every way of its set is tracked, or the commit's REGAIN finds
       no free miss entry while the commit holds one (see Commit).
     - ``{addr[51:7], 7'd0}`` of the request, or ``{line, 7'd0}`` of the line to regain
   * - 9
     - fetch conflict
     - A READ or WRITE snoop at the reject limit met only the read set.
     - ``{tag, set, 7'd0}`` of the snooped line
   * - 10
     - store conflict
     - A READ or WRITE snoop at the reject limit met the write set, or a plain store
       met a line with ``tx_write``.
     - ``{tag, set, 7'd0}`` of the snooped line, or ``{addr[51:7], 7'd0}`` of the store
   * - 13
     - nesting depth exceeded
     - BEGIN at depth 16.
     - 0
   * - 14
     - cache fetch-related
     - Tag parity error on a tracked line, met by a load.
     - ``{addr[51:7], 7'd0}`` of the request
   * - 15
     - cache store-related
     - Tag parity error on a tracked line, met by a store.
     - ``{addr[51:7], 7'd0}`` of the request
   * - 16
     - cache other
     - An EVICT snoop at the reject limit met a tracked line.
     - ``{tag, set, 7'd0}`` of the snooped line

Configuration registers
-----------------------

A CONFIG packet on ``l2_req`` writes ``payload[15:0]`` into the register named by
``payload[31:24]``. It is answered like a snoop, in cycle k+2 for a packet accepted at
edge k, with ACCEPT, tracked 0 and data 0. Packets to other register numbers are
answered the same way and change nothing. A register takes effect for every snoop
accepted after the packet.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - register
     - name
     - bits
     - reset
     - function
   * - 0
     - reject limit
     - ``[7:0]``
     - 4
     - Conflicting snoops rejected by one transaction before it aborts. Bits
       ``[15:8]`` are ignored.
   * - 1
     - modes
     - ``[0]``
     - 0
     - Bit 0 set: every tag write stores inverted parity, so that the next lookup of
       that line finds a parity error. Other bits are ignored.

Handshakes and credits
----------------------

``lsu_req``, ``cmt_req`` and ``l2_req`` are valid/ready ports into the block.
``lsu_req_ready`` is low in reset, while the hold entry of the two-entry skid buffer is
full, and while fewer than 6 of the 16 replay queue slots are free. A request moves into
the hold entry when S1 cannot take it, which happens in a stolen array cycle and when a
store finds the store buffer full. Under a stream of one request a cycle, each stolen
cycle keeps ``lsu_req_ready`` low for two cycles while the hold entry drains, and so
costs two lookup slots.

``cmt_req_ready`` and ``l2_req_ready`` are low in reset, and otherwise high only while
the unit can take two more transfers, because the ready flop cannot see the valid of the
current cycle. The command queue holds 4 commands, so ``cmt_req_ready`` is low while 3
or more are queued or being captured. ``l2_req_ready`` is low while 3 or more snoop-data
jobs may be outstanding, counting the queued jobs and the snoops in flight, and while a
mask query or a ONCE check waits for a free mask read cycle. Under a stream of commands
or snoops both can therefore be low every few cycles. ``lsu_rsp``, ``cmt_rsp`` and
``l2_rsp`` have no ready.

The block sends misses, fill credits and castout beats on credit-based channels and
does not wait on a ready from the L2.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - channel
     - credit
     - rule
   * - ``l2_miss``
     - ``l2_miss_credit``
     - The block sends a miss request only while it holds a miss credit, and uses one
       credit for each request. The L2 pulses ``l2_miss_credit`` only while
       ``l2_reset_active`` is low.
   * - ``l2_fill``
     - ``l2_fill_credit``
     - The block has a fill buffer of 4 beats. After ``l2_reset_active`` falls it sends
       4 credit pulses, one a cycle, and then one pulse each time a beat leaves the
       buffer. The L2 sends a beat only while it holds a fill credit.
   * - ``l2_co``
     - ``l2_co_credit``
     - The block sends a castout beat only while it holds a castout credit, and uses one
       credit for each beat. The L2 pulses ``l2_co_credit`` only while
       ``l2_reset_active`` is low.

All credit counts are zero after reset on both sides. The block counts miss credits and
castout credits in 5 bits, so the L2 must not have more than 31 unused credits of
either kind granted. The 4 initial fill credits are pulsed in the 4 cycles that follow
the first cycle with ``l2_reset_active`` low, one a cycle. A fill beat or a credit pulse
that the L2 drives in a cycle in which ``l2_reset_active`` is high is dropped, and so is
one transferred at an edge that samples ``rst_n`` low.

Fill beats of one entry come in the order 0, 1, 2, 3 with the same state, and beats of
different entries may interleave. Castout beats of one line leave in the order 0, 1, 2,
3 and are not interleaved with another line's beats.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - design
     - bound, asserted in every testbench run
   * - load hit accepted at edge k
     - ``lsu_rsp_valid`` in cycle k+3 (4 cycles)
     - cycle k+4 (5 cycles), one stolen array cycle included
   * - store hit accepted at edge k
     - ``lsu_rsp_valid`` in cycle k+3
     - none
   * - snoop or CONFIG accepted at edge k
     - ``l2_rsp_valid`` in cycle k+2 (3 cycles)
     - cycle k+3 (4 cycles)
   * - command accepted at edge c, none waiting before it, not an outermost COMMIT
     - ``cmt_rsp_valid`` in cycle c+3
     - cycle c+3
   * - outermost COMMIT accepted at edge c, no written line lost ownership
     - ANSWER in the later of cycle c+7 and the sixth cycle after the S3 cycle of the
       last earlier transactional store, plus up to two cycles for each ONCE check that
       is injected or decides at the clear (see Commit)
     - the same

The load bound holds for every load that hits, plain or transactional, also when it is
in S3 in the decision cycle of a snoop or a ONCE check to its line (see Snoop and access
on one set). The commit with lost lines, and the ONCE writeback, are bounded under
Commit and under ONCE grants.

The block sustains one request a cycle for loads and for full-word stores (every byte of
each 64-bit word enabled, or none) that hit and need no transfer to the L2. A store
with a partly enabled word costs one extra cycle for its read-merge-write. The stolen
array cycles are fill beat writes, tag reads (for CASTOUT and SNOOP_DATA jobs and for
the tracker), line reads of castout jobs, forced store-buffer writes and the replays of
waiting requests. A cycle is stolen only while the hold entry of the skid buffer is
empty. The request that a stolen cycle displaces moves into the hold entry, and a
request waits in the input register only behind a full hold entry, so a cycle is stolen
only while no waiting request has met a stolen cycle already. An accepted request
therefore meets at most one stolen cycle before S1. Under a full request stream each
stolen cycle costs two lookup slots (see Handshakes and credits).
CASTOUT and SNOOP_DATA jobs take 5 array cycles (one tag read and 4 line reads), CLEAN
and ONCE_WRITEBACK jobs take 4 (their address is the miss entry's), and a fill takes 4.

Loads and stores
----------------

A load hits in S, E or M, unless the line is a written line that has lost ownership. A
store hits in E or M, and E becomes M without a message. A store to a line in S is an
OWN miss into the line's own way, which refetches the line.

A store is answered with OK when it passes S3, even though its array write may come
later from the store buffer. Loads take bytes from the store buffer, so a store is
visible to every later load from the cycle it is answered.

A request that misses, or that meets a line with a busy miss entry or with requests
already waiting, goes to the replay queue (16 requests). When the entry's fill is
installed, every request waiting for the line is released and replayed through the pipe
in acceptance order. A request whose first pass through S3 comes after the install
waits until the entry is free, which for an S or E grant is two cycles after the
install (for ONCE see ONCE grants). A load miss is answered when its replay hits the
installed line, not from a fill beat. A replayed request that misses again allocates a
new entry. A request is answered only when it passes S3 without going to the replay
queue.

A request released by a fill is served from it only if the grant covers the request's
words, so that the L2 has snooped the other L1s with every word that the access could
conflict on. The grants cover words as follows:

* E covers every word, because the L2 grants E only while no other L1 tracks the line
  (L2 obligation 3).
* S covers every word of a load. A load can conflict only with words that another L1's
  transaction has written, and such an L1 answers the snoop for this miss with tracked
  1, so the L2 grants ONCE instead. A store to a line in S sends its own OWN.
* ONCE covers the words in the entry's ``l2_miss_mask``, for a store only if the miss
  was OWN or REGAIN, because the snoops for a READ do not look for readers.

A released request with a word outside its grant is not served from the fill. It waits
until the entry is free, after the ONCE check and any writeback, and is then replayed
like a new request. It misses or upgrades with its own words, or, if it is a load, hits
a line that the check kept in S, provided the transaction has not written that line; a
load of a kept line with ``tx_write`` misses and regains it, as any load of a written
line that has lost ownership does. The requests of its line that come after it wait as
well.

A miss takes the lowest free entry of 16 and a way in its S3 cycle. If the line's tag is
still held in an invalid way of the set (a tracked line that a snoop invalidated, for
example), that way is reused, so that a tag does not sit in two ways of a set and
tracking stays with its line. Otherwise the victim is chosen by tree pseudo-LRU over the
ways that are not tracked, have no busy entry, and are not held for the requests that a
fill of the set has released (until they have passed S3). Invalid ways are not
preferred. The tree's bits alone pick among the allowed ways, so a valid line can be
replaced while another way of the set is invalid. Each node bit names the half of its
ways that is replaced next (1 the upper half), the bits are 0 after reset, a hit or an
install points every node on its way's path away from that way, and where the named half
holds no allowed way the search takes the other half. The installed way becomes the most
recently used.

The line in the victim way is given up at the allocation edge, and ``l2_miss_way`` names
that way. A victim in M is cast out (kind CASTOUT, 4 beats). A miss request is held
while a castout, snoop-data or ONCE writeback job of its set has not sent its last beat
and while a CLEAN of its set is under way, and the miss requests of one set leave in
allocation order, REGAIN included, so that the miss that gave up a line reaches the L2
before a later miss that fetches that line into another way. Miss requests of different
sets may leave in any order. The 4 fill beats are written in stolen array cycles, the
last one installs the tag and state, and then the waiting requests are replayed. An
install does not change the line's flags.

A load or a transactional store to a written line that has lost ownership (``tx_write`` set, state S)
is sent as OWN. Only the written words of such a line are current, because another core
may have written the others since the line lost ownership, so a load misses whichever
words it reads. The block first reads the line's write bits from the mask macro.
``l2_miss_mask`` then holds the request's words and every written word, the fill leaves
the written words in place, and the line is installed as M, as for a REGAIN. The
request is then replayed and hits. The written words must be in the mask because another
L1 may have read them from its own copy after the line lost ownership, and the commit
sends no REGAIN for a line that is owned again. A plain store to such a line aborts the transaction instead (see Plain
stores to written lines).

A miss whose set has every way tracked while a transaction is active aborts the
transaction (code 7 for a load, 8 for a store). A miss that finds no victim for another
reason waits, and is looked up again after a fill, a free entry, the end of a hold, a
commit or a rollback.

Every request's outcome is as if all requests took effect one at a time in acceptance
order. Requests to one line complete in acceptance order. Requests to different lines
may complete out of order, and the core matches responses by tag.

Transactions
------------

Nesting is flattened to a depth of 16, as on the slide "Transactions in System z" of
"Transactional Memory Architecture and Implementation for IBM System z" (MICRO 2012).
The block keeps a depth, a reject count, the line flags ``tx_read`` and ``tx_write`` and
a word mask for every line, 16 read bits and 16 write bits.

Commands are carried out one at a time in acceptance order, and each ANSWER leaves
before the next command starts. A NOTICE leaves before any answer to a later command. A
transactional request that passes S3 while no transaction is open (depth 0) and the
block is not ABORTED is executed as a plain request, unless it met the ABORTED state in
an earlier pass through S3. It sets no tracking, and a store to an M line needs no
clean. COMMIT and ABORT with no transaction open, and ACK outside the ABORTED state, are
answered 0 in cycle c+3 (c the accepting edge, no command waiting) and change nothing.
In particular such an ABORT has no rollback cycle.

.. list-table:: Commands
   :header-rows: 1
   :widths: 22 48 30

   * - command and state
     - effect
     - answer
   * - BEGIN, depth 0
     - Depth 1. A transaction starts with reject count 0 and no tracked line.
     - ANSWER 0
   * - BEGIN, depth 1 to 15
     - Depth + 1.
     - ANSWER 0
   * - BEGIN, depth 16
     - Aborts with code 13.
     - NOTICE 13 only, no ANSWER
   * - COMMIT, depth above 1
     - Depth - 1.
     - ANSWER 0 without waiting
   * - COMMIT, depth 1
     - Commits (see Commit).
     - ANSWER 0 when done
   * - COMMIT, depth 0
     - None.
     - ANSWER 0
   * - ABORT, depth 1 to 16
     - Rolls back. Depth 0, no ABORTED state.
     - ANSWER 0
   * - ABORT, depth 0
     - None, no rollback.
     - ANSWER 0
   * - ACK, not ABORTED
     - None.
     - ANSWER 0
   * - BEGIN, COMMIT or ABORT, ABORTED
     - None.
     - ANSWER with the abort code
   * - ACK, ABORTED
     - Leaves the ABORTED state. Depth stays 0.
     - ANSWER 0

Tracking
~~~~~~~~

A transactional load sets the read bits of the 4 words of its beat (words
``4*addr[6:5]`` to ``4*addr[6:5]+3``). A transactional store sets the write bits of the
words in which any byte is enabled, and no read bits. A line is tracked while
``tx_read`` or ``tx_write`` is set, and its mask bits count only then. The first tracked
read of a line replaces its whole read field, and the first tracked write its whole
write field, so that bits left from an earlier transaction do not count.
Non-transactional requests set no tracking.

Snoops
~~~~~~

A snoop conflicts with the open transaction as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - type
     - conflicts when
     - abort code at the limit
   * - READ
     - ``mask & write_set`` is not 0
     - 10
   * - WRITE
     - ``mask & (read_set | write_set)`` is not 0
     - 10 if it met the write set, else 9
   * - EVICT
     - the line is tracked
     - 16

A conflicting snoop is rejected, with tracked 1, while the reject count is below the
limit (register 0), and the count goes up by one. A conflicting snoop that finds the
count at or above the limit aborts the transaction and is answered ACCEPT, tracked 0,
as served on the rolled-back state: a line with ``tx_write`` goes to I without data, and
any other line follows the plain MESI rows below. With limit 0 the first conflict
aborts. The count is 8 bits, saturates, and is held at 0 while no transaction is active.
A reject changes nothing else. While no transaction is active no snoop conflicts.

A snoop that does not conflict is served, and the line's tracking survives it, except on
a written line that a commit holds (see Commit).

.. list-table:: Served snoops
   :header-rows: 1
   :widths: 20 16 44 20

   * - line
     - type
     - new state
     - ``l2_rsp_data``
   * - ``tx_write`` set
     - READ
     - S, tracking and written words kept
     - 0
   * - ``tx_write`` set
     - WRITE
     - S with lost ownership, tracking and written words kept
     - 0
   * - M, no ``tx_write``
     - READ
     - S
     - 1
   * - M, no ``tx_write``
     - WRITE, EVICT
     - I
     - 1
   * - E
     - READ
     - S
     - 0
   * - E or S
     - WRITE, EVICT
     - I
     - 0
   * - I
     - any
     - I
     - 0

A tracked line that a WRITE invalidates keeps its tracking in its invalid way, and
later snoops to that set and way are checked against it, also while the way fetches the
line again (see Snoop and fill to the same way). ``l2_rsp_tracked`` is 1 when
the line is tracked after the snoop. The data of a snoop answered with data 1 leaves
on ``l2_co`` as kind SNOOP_DATA, in the order of the answers and not before the answer's
cycle, unless a CASTOUT, CLEAN or ONCE_WRITEBACK of the line is pending or under way and
carries the data (see Snoop and castout).

Commit
~~~~~~

The outermost COMMIT is answered when three things are done, in this order:

1. Every transactional store accepted before the COMMIT has passed S3.
2. The written lines are secured in ascending line address, those still owned included.
   In each round the tracker finds the lowest written line that has lost ownership,
   secures every owned written line below it, and regains it by a REGAIN miss. REGAIN
   misses are therefore sent one at a time in ascending line address. A REGAIN's mask
   is the line's write set, and its fill is merged around the written words. While the
   OWN of a load or a store to a lost written line is outstanding, which it is until its
   fill is installed, no REGAIN is sent, and a round in which such an OWN was outstanding
   sends none. The tracker waits until that fill is installed and then starts the round
   again, because the line may be owned by then. When no written line is lost, all
   written lines are secured at once.
3. In one cycle every ``tx_read`` and ``tx_write`` flag clears and the depth becomes 0.
   The ANSWER follows.

While a commit is securing, a snoop to a secured written line that does not conflict is
rejected, with tracked 1, without counting. The same holds for every owned written line
while a round's two scans run, from its scan for lost lines until its securing scan has
decided every owned written line. The scans end before the round's REGAIN asks for a miss
entry, and before the cycle in which all lines are secured at once.
A line taken between the two scans would be lost but missed by the round, and the commit
would regain it after lines above it that are already secured, out of ascending order
(F-13). The scans wait only for the block's own tag reads, one stolen array cycle each
(see Latency and throughput), so such a reject ends without help from the L2 or another
L1. While a REGAIN waits for a miss entry or for its fill, and while the tracker waits for
the OWN of a load or a store, a snoop that does not conflict is served on owned lines that
are not secured, as under Snoops. Lines secured before such a wait stay secured, since
each lies below the round's lowest lost line. The line of a REGAIN counts as secured from
the edge of its last fill beat, so that a snoop accepted between that beat and the
install, which is decided against the granted line (see Snoop and fill to the same
way), cannot take the line again. A snoop served before that beat can leave the line
to be installed in S, and the next round then regains it again. Conflicting snoops count
as usual, and an abort at the limit ends the commit (see Abort and transactional requests in flight). The
transactional mark of the transaction's entries in the store buffer clears with the
flags, so that their array writes are committed. A REGAIN granted ONCE, and an owned
written line whose ONCE check decides while the commit is securing, keep their line and
their miss entry until the commit has completed and then write it back (see ONCE grants).
The line of an OWN granted ONCE is such an owned line from its install, so the commit
secures it and does not wait for its entry.
A REGAIN needs a free miss entry. When it finds none while one of the entries is so held,
the transaction aborts with code 8 on the line to regain (F-14, F-15), because the held
entry is freed only by the commit's end, and the others may wait for lines that another
committing L1 holds secured until it regains a line that this commit has secured.

Without a lost line the commit reads no tag, and the ANSWER comes in the later of cycle
c+7 and the sixth cycle after the S3 cycle of the last earlier transactional store
(see Latency and throughput). A ONCE check (see ONCE grants) that starts or decides in
the cycle in which the flags would clear holds the clear while the check is injected
and while it decides, up to two cycles for each such check. With k lost lines and w
owned written lines the commit takes k rounds. Each round reads the tag of every lost
line left and of every owned written line not yet secured, one stolen array cycle each,
then sends one REGAIN and waits for its install. That is at most k(k+1)/2 + k x w tag reads in all. The remaining
time is the L2's answer to the k REGAIN misses, which are sent one after the other, so
the commit has no bound of its own beyond the L2's miss latency. A line that is lost
again during the commit adds a round.

Rollback and the ABORTED state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rollback invalidates every line with ``tx_write`` in one cycle, drops the buffered
transactional stores, clears every flag and sets the depth to 0. Because the committed
data of every such line is in the L2 (see Clean before the first transactional store),
nothing has to be restored.

An ABORT from the core rolls back and is answered with ANSWER 0. An abort that the block
starts (codes 7, 8, 9, 10, 13, 14, 15, 16) rolls back, sends one NOTICE with the code
and the conflict address, and enters the ABORTED state, which only ACK ends. In the
ABORTED state transactional loads are answered TX_ABORTED with zero data and set no
flags, and transactional stores are answered TX_ABORTED and change nothing. A
transactional request that meets the ABORTED state in S3 while an older request of its
line waits is answered TX_ABORTED in its line's order, also after the ACK.
Non-transactional requests are served normally. When a request caused the abort (codes
7, 8, 14 and 15, and 10 for a plain store), it is answered TX_ABORTED if it is
transactional, and otherwise replayed and served on the rolled-back state.

The rollback takes effect at the edge that ends the rollback cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - abort
     - rollback cycle
     - ABORTED state from
   * - ABORT accepted at edge c, no command waiting
     - c+2
     - none
   * - ABORT that waited behind other commands
     - the cycle before its ANSWER
     - none
   * - BEGIN at depth 16 accepted at edge c, no command waiting
     - c+2
     - edge c+2
   * - snoop conflict at the limit, snoop accepted at edge s
     - s+2
     - edge s+2
   * - overflow, parity or a plain store to a written line, found by a request in S3
       in cycle t
     - t+2
     - edge t+2

A miss that keeps written words (a REGAIN, or the OWN of a load or a store to a written
line that lost ownership) and is outstanding at the rollback is cancelled. If it was not
yet sent it is dropped. If it was sent, the L2 still sends its 4 beats, which the block
drops (returning their fill credits), and the line is not installed. A plain load or
store that waited on such an OWN is replayed and misses. A plain load that meets a
written line that lost ownership in the rollback cycle sends READ with its own words,
because the line is invalid after the rollback.

The NOTICE of a snoop conflict waits for a tag read, which rebuilds the conflict
address, so it has no fixed delay. Other NOTICEs are on ``cmt_rsp`` in the cycle after
the rollback cycle.

Plain stores to written lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rollback invalidates a line with ``tx_write`` whole, so a plain store must not write
such a line while the transaction can still abort. A plain (non-transactional) store
that finds its line with ``tx_write`` in S3, while a transaction is active, aborts the
transaction with code 10 and the store's line address, as a block abort (NOTICE, then
the ABORTED state until ACK). The store does not write. It is replayed, finds the line
invalid after the rollback, sends OWN with its own words, and is answered OK when its
replay writes the refetched line. Its response therefore follows the NOTICE, and every
committed store survives the abort. This holds for an owned written line (E or M) and
for a written line that has lost ownership (S), which the store does not regain. A plain
store during an outermost COMMIT that meets a written line ends the commit the same
way, and the COMMIT is answered with code 10 after the NOTICE.

A plain store to a line that the transaction has only read (``tx_read`` without
``tx_write``) is served normally, because a rollback leaves such a line valid. A plain
store that meets its line in the rollback cycle of another abort does not write either.
It is replayed on the rolled-back line without a second NOTICE, and the same holds while
an abort found in S3 waits for its rollback. A store that meets the line in the cycle in
which the commit decides to clear the flags is replayed without an abort, because the
commit is taken first, and writes the line after it. In the cycle in which the flags
clear the store writes the line normally. Store buffer entries are not merged, and each
keeps its own transactional mark, so a plain store never shares an entry with a
transactional one.

A plain store in S3 in the decision cycle of a snoop to its set and way is cancelled and
replayed as usual, and meets the written line again after the snoop. When a snoop to
another line aborts the transaction at the limit close to the store's S3 cycle, the
block still sends one NOTICE. The store's abort counts from the cycle after its S3
cycle, the snoop's from its decision cycle, and the earlier one is taken, the snoop's
when both fall in one cycle. The store is served after the rollback in either case. The
same holds for a transactional request that finds an overflow or a parity error in S3,
which is answered TX_ABORTED either way. Beside a core ABORT the request's abort counts
from the cycle after its S3 cycle and the ABORT from its rollback cycle, and the earlier
one is taken, the ABORT when both fall in one cycle. The request is answered TX_ABORTED
either way.

Tag parity
~~~~~~~~~~

Every tag read checks the 5 even-parity bits, one for each tag byte. A lookup checks
the valid ways of its set, whichever line it looks for. If one of the ways with a parity
error is tracked while a transaction is open, the transaction aborts with code 14 (load)
or 15 (store) and the request's line address. Otherwise every valid way with a parity
error is invalidated and the request is replayed, so it misses unless another way holds
its line. If an invalidated line was M, its data is lost, because its address cannot be
trusted. Invalid ways that keep tracking are not checked.

Clean before the first transactional store
------------------------------------------

A transactional store that finds its line in M without ``tx_write`` does not write. The
line is read out and sent as kind CLEAN (4 beats, 4 castout credits), the store waits in
the replay queue, and the line becomes E when the last CLEAN beat has left the block.
The store is then replayed, writes the line, and makes it M with ``tx_write``. The L2
therefore holds the committed data of every line with transactional writes.

.. list-table:: Cost of a clean
   :header-rows: 1
   :widths: 50 50

   * - item
     - cost
   * - array cycles stolen from the pipe
     - 5 (4 line reads and the replay of the store), plus one forced write for each
       buffered store to the line. A clean reads no tag, since its address is the miss
       entry's.
   * - ``l2_co`` beats and castout credits
     - 4
   * - lookup slots lost under a stream of one request a cycle, with no buffered store
       to the line
     - at most 10, two for each stolen cycle, and two more for each request of the
       line that arrives while the store waits
   * - store latency, acceptance to response, with 4 castout credits held and no
       other transfer pending
     - at most 24 cycles

The testbench's clean run checks the last two rows.

ONCE grants
-----------

A fill granted ONCE is installed as E, or as M when it keeps written words. Every request
that waited for the line is released and replayed against it, and is served from the fill
only if the grant covers its words (see Loads and stores). A request whose first pass
through S3 comes after the install waits until the entry is free, which is after the
check below and any writeback. A released request that the grant covers but that needs a clean of the line, or an
OWN miss because a snoop has made the line S, keeps its release, and the check waits
until it has passed S3. The fill of that miss releases the request again, and the check
of the miss's entry waits for it as well, so the request writes the line of the later
grant and is answered after that fill. This holds only while no other request of the
line has to wait again. A request of the line that is replayed and waits once more (for
the entry of that clean, for example) withdraws the releases of every request of the
line, and the check can then come first. So a transactional store that waited alone
behind a plain store to the line cleans the line, writes it, and leaves it tracked. With a
second request of the line behind it, the check can come first and drop the line, and the
store then misses and fetches the line again. A request that finds no free miss entry for
the clean or the miss withdraws the releases of its line in the same way, so that the
entries whose checks wait for it can be freed.

When every released request has passed S3, the block checks the line in a decision
cycle of the snoop checker, like a snoop, and that cycle cancels accesses as a snoop's
does. A line granted ONCE never stays in E or M after the check, so that another core
that tracks the line is snooped before this core writes it again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line at the check
     - outcome
   * - ``tx_write`` set
     - Kept in S with its tracking, as a written line that lost ownership. No data
       leaves. A later load or store sends OWN, and the commit regains the line. While
       the commit is securing, a line in E or M is left as it is instead (see below).
   * - M without ``tx_write`` (written by a plain store)
     - Dropped (state I) and written back as ONCE_WRITEBACK. A ``tx_read`` flag stays
       with the invalid way. While a clean of the line is pending or under way, the line
       is left as it is instead, so that the CLEAN alone carries the data, and the check
       is made again once the last CLEAN beat has left.
   * - ``tx_read`` set, E or S
     - Kept in S with its tracking.
   * - any other
     - Dropped (state I) without a message.

A transactional load in S3 in the check's decision cycle counts as tracking the line. The
ONCE_WRITEBACK (4 beats, no tag read) leaves from the same miss entry, which stays busy
until the last beat has left. A snoop to the line between the drop and that beat is
answered with data 1, and the writeback carries the data.

A REGAIN of the commit that is granted ONCE is installed as M and kept, secured, until
the commit has completed or the transaction has aborted. Its check comes after that.
After a commit the line is M and no longer tracked, so it is written back and dropped.
After an abort it has been invalidated and is dropped. The miss entry stays busy until
then, so the core's requests to the line wait.

The same holds for a line with ``tx_write`` in E or M whose check decides while the
commit is securing, from the tracker's first scan for lost lines to the clear: the check
changes nothing, and the line is checked again after the commit or the abort. Kept in S,
the line could be found lost only after the commit had secured lines above it, and its
REGAIN would then break the ascending order. The line stays exposed to snoops as any
owned line that the commit has not yet secured, and if one takes it, the commit regains
it in order while the entry waits. A lost written line that the OWN of a load or a store
fetches with a ONCE grant is installed as M and is kept the same way when its check
decides while the commit is securing. Its OWN is no longer outstanding from the install
(see Commit), so the commit secures the line while the entry waits for the clear.

The check waits for the snoops, mask queries and earlier ONCE checks that use the mask
read cycle, and the writeback waits for earlier castout jobs and for castout credits.
With none of these, no other request and 4 castout credits held, the last ONCE_WRITEBACK
beat is on ``l2_co`` at most 13 cycles after the response to the last released request.
A line kept through a commit is checked only after the clear or the rollback.

Meeting cases
-------------

This section gives the outcome, or says that the order is free, wherever two requests
meet on one address or resource. In every case the ports show the requests as if they
had taken effect one at a time, in the order given here.

Loads and stores to the same bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load returns the bytes of every store accepted before it and none of any store
accepted after it, whether the store is in the store buffer, in the replay queue, or
written. Two stores to one byte leave the later one's data. A transactional load reads
the transaction's own stores. After a rollback, loads return the committed data, which a
line with ``tx_write`` refetches from the L2.

A non-transactional store to a line with ``tx_write`` aborts the transaction and writes
the line after the rollback (see Plain stores to written lines), so it is never lost.

Requests to a line with a miss outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request to a line with a busy entry, or with requests waiting for it, waits in the
replay queue and is replayed in acceptance order after the fill is installed, so a
request does not take data from a fill beat that passed before it arrived. A request
that reaches S3 after the install waits until the entry is free. A store replayed onto
a line filled in S sends an OWN miss. A request that joins an entry adds no words to
its miss request, and a request whose words the grant does not cover waits until the
entry is free and then sends its own (see Loads and stores). Requests to other lines,
including hits in the same set, are not held back.

Snoop and access on one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snoop accepted at edge s reads the mask in cycle s and decides in cycle s+1. Its state
change takes effect at edge s+2. An access accepted at edge a is in S1 in cycle a, S2
in cycle a+1 and S3 in cycle a+2, and its state and flag changes take effect at edge
a+3. Stolen cycles and waiting requests can delay an access, so the rule is set by the
access's S3 cycle:

* An access whose S3 cycle is before the snoop's decision cycle takes effect first. The
  snoop sees its flag changes in the flops and its mask writes through a bypass.
* A load that hits in S3 in the snoop's decision cycle completes in that cycle and
  takes effect first. It returns the data from before the snoop's change, and the
  words of a transactional load count in the snoop's compare and in
  ``l2_rsp_tracked`` as if its read bits were already set. A transactional load in S3
  that hit the snooped way in S2 but is replayed from S3 for another reason (an older
  waiting request of its line, for example) may count as well.
* A store in S3 in the decision cycle that hits the snooped way is cancelled, goes to
  the replay queue and is re-executed after the snoop's change. The words of a
  transactional store count in the snoop's compare and in ``l2_rsp_tracked`` as if it
  had written first, so a snoop that it makes conflict is rejected (or aborts the
  transaction at the limit), and the replayed store then writes the unchanged line. An
  access that misses or found a tag parity error is cancelled for a snoop to any way of
  the set, because a miss or a parity drop could change any way of the set. An access
  that hits another way of the set is not affected. Rejected snoops cancel too, and so
  does the block's ONCE check, which decides like a snoop. CONFIG packets and the mask
  queries of miss entries cancel nothing.
* An access whose S3 cycle is after the decision cycle takes effect after the snoop. It
  decides its hit, upgrade and clean in S3 from the live state and flags, so a load to a
  line the snoop invalidated misses and a store to a line it downgraded sends OWN.

With no stall, offset d = a - s gives the following.

.. list-table::
   :header-rows: 1
   :widths: 8 24 20 48

   * - d
     - access at the snoop's decision cycle
     - order
     - example: WRITE snoop whose mask meets word 0, line in E
   * - -3
     - answered, S3 two cycles before
     - access, snoop
     - A store to word 0 has made the line M. The snoop takes it to I with data 1.
   * - -2
     - in S4, S3 one cycle before (the mask read cycle)
     - access, snoop
     - As for -3. A transactional load of word 0 has set a read bit, so the snoop
       conflicts and is rejected (or aborts at the limit).
   * - -1
     - in S3
     - load, snoop; snoop, store
     - A load hits and is answered in 4 cycles. After a plain load the snoop takes the
       line to I with data 0. A transactional load of word 0 makes the snoop conflict,
       as for -2. A store is cancelled and replayed. After a plain store the snoop takes
       the line to I with data 0 and the store misses (OWN). A transactional store to
       word 0 makes the snoop conflict, and its replay writes the line. An access to
       another way of the set in S3 is not cancelled.
   * - 0
     - in S2
     - snoop, access
     - The access reaches S3 after the change and misses.
   * - +1
     - in S1
     - snoop, access
     - As for 0.
   * - +2
     - offered, accepted at the decision edge
     - snoop, access
     - As for 0.
   * - +3
     - not yet offered
     - snoop, access
     - As for 0.

A snoop and a store never change one line at the same edge. A load in S3 in the
decision cycle changes only the line's read flag and the LRU bits at that edge, and the
snoop has counted it. Snoops take effect in acceptance order, at most one a cycle.

Snoop and fill to the same way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a miss is allocated, the line in its way is given up at once (state I, and a
castout job if it was M). The L2 transfers no snoop to that set and way after the edge
at which it samples the miss and before the edge that transfers the last fill beat, and
it sends the first fill beat only after it has sampled the answer to every earlier snoop
to that set and way. For a miss request in cycle m, sampled by the L2 at edge m+1:

* A snoop accepted at edge m+1 or earlier refers to the old line. If the line has been
  given up, it is answered ACCEPT with data 0, or with data 1 when the old line's
  castout has not yet sent its last beat (see Snoop and castout).
* A snoop accepted at the edge that transfers the last fill beat, or later, refers to
  the new line. Until the line is installed, such a snoop is decided against the
  granted line (S or E, or M for a line that keeps written words, with the way's
  flags). Its outcome becomes the state that the line is installed in, and the install
  waits until the snoop's decision cycle has passed. The requests released by the
  fill then meet the snoop as in Snoop and access on one set. A miss that a rollback
  has cancelled installs nothing, so such a snoop is decided against the way as the
  rollback left it.
* A fill beat is written into a way only after every castout job of that set and way
  has read the line, so the old line's data is not overwritten before it has been
  read out.

A miss that fetches the line that its way still tracks keeps the way's tracking. This is
the case for a tracked line that a WRITE invalidated and that the core accesses again,
for a tracked line in S that a store upgrades with OWN, and for a written line that lost
ownership and is fetched by the OWN of a load or a store or by the commit's REGAIN.
Every snoop to that set and way until the install is decided against the way's flags and
mask bits, as before the miss. It is rejected, aborts the transaction at the limit, or is
accepted with tracked 1, and it is never answered as for a line given up. The L2 may send
such snoops also after it has sampled the miss (L2 obligation 5). Such a snoop accepted at
edge m+2 or later and answered ACCEPT also sets the state that the line is installed in,
as one after the last fill beat does, because the beats sent before it may hold words
from before the other core's access. The line is installed in S after a READ, or after a
WRITE that leaves a line with ``tx_write`` in S (see Snoops). After any other WRITE or
EVICT it is installed invalid, and the requests released by the fill miss and fetch it
again.

Snoop and castout
~~~~~~~~~~~~~~~~~

The castout buffer holds one line. A castout job (CASTOUT, CLEAN, SNOOP_DATA,
ONCE_WRITEBACK) starts only after the previous line's last beat has left. Snoop-data
jobs wait in a queue of 4 and start ahead of the jobs of miss entries. The jobs of miss
entries start in turn, each for the lowest-numbered waiting entry above the entry whose job
started last, wrapping round after entry 15. The first job after a reset starts for the
lowest-numbered waiting entry. Entries are numbered as ``l2_miss_id`` names them. Once an
entry's job waits, at most 15 jobs of other entries start before it, besides the
snoop-data jobs. A snoop to a set and way whose line has been
given up (a victim castout or ONCE writeback that has not sent its last beat) is
answered ACCEPT with data 1, and the castout or writeback carries the data under its own
kind. No SNOOP_DATA follows. Once the last beat has been sent, the snoop is answered
with data 0.

A line whose clean is pending or under way stays M until its last CLEAN beat has left.
A snoop in that time is served as for an M line with data 1, and the CLEAN carries the
data. No SNOOP_DATA follows. The line ends in the state the snoop gives it and does not
become E, and the waiting transactional store is then replayed against that state. A ONCE
check in that time changes nothing and is made again after the last CLEAN beat, so no
ONCE_WRITEBACK follows the CLEAN.

No ``l2_co`` beat leaves in the decision cycle of a snoop to the same set and way, so an
answer with data 1 reaches the L2 before the last beat of the castout that carries the
data. Earlier beats of that castout may have left before the answer.

A miss request waits for the castout jobs of its set (see Loads and stores), so a miss
does not overtake a castout of its line. The L2 must process a castout ahead of every
later miss or snoop for the same line.

Commit and stores in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transactional store accepted before the outermost COMMIT belongs to the transaction,
whether it is in the skid buffer, the pipe, the replay queue or the store buffer. The
COMMIT is not answered until it has passed S3. This holds also for a store of an earlier,
aborted transaction, which is answered TX_ABORTED in its line's order and can still wait
behind an older request of its line. A transactional request accepted at the
same edge as the outermost COMMIT counts as accepted before it, so the COMMIT waits for
such a store too. The COMMIT does not wait for transactional loads, and a load that
passes S3 after the flags have cleared runs as a plain load. A non-transactional store
waits for nothing at a commit, but one that meets a written line aborts the transaction
(see Plain stores to written lines). Every transactional store of the transaction must be
accepted no later than the edge of its outermost COMMIT. After that COMMIT the core sends
no store, transactional or not, and no other transactional request until the COMMIT's
answer, as a core does that sends its stores at retirement. The block does not check this
rule. A plain store that breaks it is carried out in acceptance order, and if it meets a
written line while the commit secures it ends the commit with code 10 as above. Whenever
the commit then ends in an abort, the store stands, and the transaction run again can
overwrite it or read its value against program order (F-9). A transactional store that
breaks the rule may join the transaction or run as a plain store, depending on when it
passes S3. Plain loads may follow the COMMIT at once. They can return the transaction's
written data, which the core must discard if the COMMIT is answered with an abort code,
and a plain load miss that finds every way of its set tracked aborts the commit with code
7 (F-16).

Abort and transactional requests in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transactional request that is in the skid buffer, in S1 to S3 or in the replay queue
during the rollback cycle, or that is accepted at the edge that ends it, is answered
TX_ABORTED (load data zero) and changes nothing. Every transactional entry of the store
buffer is dropped. A transactional request answered before or in the rollback cycle
keeps the status that S3 gave it, and a store answered OK then is rolled back with its
line. For an abort found by a request in S3, transactional requests
are answered TX_ABORTED from that S3 cycle on. A transactional request that finds such
an abort in S3 while the outermost commit has all written lines secured at once is not
answered there, because the commit may clear the flags in that cycle, and the abort is
then not taken. The request is replayed. It is answered TX_ABORTED if the abort was
taken, and served as a plain request if the commit came first. The core sees the rollback cycle only
through the table under Rollback and the ABORTED state, so a testbench that does not
model it must accept OK or TX_ABORTED for a transactional request accepted shortly
before an ABORT or a NOTICE, and find its effect rolled back in both cases.

A transactional request accepted after the rollback of a core ABORT is executed as a
plain request, because the depth is then 0. After a block abort it is answered
TX_ABORTED until ACK.

A COMMIT waiting for the outermost commit when the transaction aborts is answered after
the NOTICE with the abort code, and nothing is committed. A BEGIN or COMMIT that the
core sends before it has seen a NOTICE is answered with the abort code and has no
effect, so a nested BEGIN that crosses a NOTICE cannot restart the transaction. Only
ACK, sent after the NOTICE, ends the ABORTED state.

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

See Reset of the block alone. Requests and commands accepted before the reset get no
response, snoops accepted at the two edges before the reset get no answer, and castout
beats stop at the reset, possibly in the middle of a line.

Reset of the block alone
------------------------

The block can be reset while the core and the L2 keep running. ``rst_n`` is sampled at
every edge, and a low pulse of one cycle is a full reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - edge or cycle
     - what happens
   * - edge r, the first edge that samples ``rst_n`` low
     - ``lsu_req_ready``, ``cmt_req_ready`` and ``l2_req_ready`` fall, and
       ``l2_reset_active`` rises. No transfer is taken at this edge, although the
       readys were high in the cycle before it.
   * - cycle r
     - No response, answer, notice, snoop answer, miss request, castout beat or fill
       credit is on the ports. These valids and pulses are loaded with the raw
       ``rst_n``, so they are low from this cycle. A fill beat or credit pulse that the
       L2 drives from this cycle on, while ``l2_reset_active`` is high, is dropped.
   * - edge r+1
     - The control logic is reset. Every line becomes I, tracking, depth, reject count
       and the ABORTED state clear, all credit counters become 0, and the replay queue,
       miss entries, fill and castout buffers and store buffer empty. No valid, ready
       or credit output is high until the logic has left reset.
   * - edge h, the first edge that samples ``rst_n`` high
     - The logic is reset once more at this edge.
   * - edge h+1
     - The logic runs. The readys rise and ``l2_reset_active`` falls.
   * - cycles h+2 to h+5
     - The 4 fill credits are pulsed. A miss is sent only after the L2 has granted a
       miss credit.

Requests and commands accepted before the reset get no response. Dirty lines are lost,
and the L2's copies become the current data. The first request, accepted at edge h+2 at
the earliest, is served normally (a miss, since every line is I). Configuration
registers return to their reset values.

L2 obligations
--------------

The L2 slice must keep the following rules. The testbench's L2 model checks them.

1. Credits. It sends a fill beat only while it holds a fill credit. It pulses
   ``l2_miss_credit`` and ``l2_co_credit`` only while ``l2_reset_active`` is low, does
   not have more than 31 unused credits of either kind granted, and eventually returns every
   castout credit used.
2. Fills. It answers every miss with 4 beats, in the order 0 to 3, carrying the same
   granted state, also for a miss that the block has since cancelled by a rollback.
   READ is granted S, E or ONCE, and OWN and REGAIN are granted E or ONCE. State 3 is
   not sent.
3. ONCE. While another L1 last answered a snoop for the line with tracked 1, it grants
   this L1 ONCE and not E. The block keeps the line in E or M only for the waiting
   accesses, and then keeps it in S or drops it (see ONCE grants), so that the next
   write to it needs a miss and snoops with its own word mask. After a ONCE grant the L2
   counts this L1 as holding the line in S and as tracking it, until an answer from
   this L1 says otherwise. A ONCE_WRITEBACK ends the holding but not the tracking.
4. Tracked flag. It keeps sending this L1 the snoops for a line whose last answer had
   tracked 1, to the same set and way, until an answer has tracked 0 or this L1 sends a
   miss naming that set and way for another line.
5. Snoop and fill ordering, for each set and way. It sends the first fill beat only
   after it has sampled the answers of all earlier snoops to that set and way. It
   transfers no snoop to it after the edge at which it samples the miss request and
   before the edge that transfers the last fill beat, unless the miss fetches the line
   that it counts as tracked in that set and way. Snoops for such a line it keeps
   sending as rule 4 requires, and the block decides them against the tracking (see
   Snoop and fill to the same way), so that a refetch does not wait behind another
   core's request that needs the snoop. A snoop transferred at the edge of the last
   fill beat or later refers to the new line. Since an offered snoop cannot be
   withdrawn, the L2 offers a snoop only in a cycle in which ``l2_req_ready`` is high.
6. Castout ordering. It processes a castout ahead of every later miss or snoop for the
   same line. A snoop answered with data 1 gets its data either as SNOOP_DATA after the
   answer, or as the CASTOUT or ONCE_WRITEBACK of a line this L1 has given up, or as the
   CLEAN of a line being cleaned. The beats of such a castout may have started before
   the answer, and its last beat comes after it.
7. Word masks. Snoop masks are the words of the other core's access. For a miss or
   REGAIN of this L1 it snoops the other L1s with ``l2_miss_mask``.
8. REGAIN. It serves a REGAIN like OWN, with all 4 beats of the line. The block keeps
   its written words, as it does for an OWN whose mask holds written words.
9. Rejects. It retries a rejected snoop later. It may serve other requests in the
   meantime.
10. Reset. When it first samples ``l2_reset_active`` high it ignores everything else
    sampled at that edge, drops every line of this L1 and every outstanding miss,
    forgets every miss credit and castout credit it granted and every fill credit it
    held, discards a partly received castout, and counts every snoop still without an
    answer as ACCEPT, not tracked, without data. A snoop that it transferred at the
    edge before was not taken. It sends no snoop or fill while ``l2_reset_active`` is high, and
    grants miss and castout credits afresh after it falls.

Limitations
-----------

The following weaknesses are known and are not built around.

* A load miss is answered when its replay hits the installed line, after all 4 fill
  beats, and not from its own fill beat. A load that joins the entry after its beat has
  passed is served by the same replay.
* A transaction that makes a plain store to a line that it has written aborts with code
  10 each time (see Plain stores to written lines), so run again unchanged it never
  commits; the core must take its fallback path.
* Open findings of the Weever-L1D design review, found by reading after the fixes. A store
  that the core sends after an outermost COMMIT and before its answer breaks the rule of
  Commit and stores in flight, and the transaction run again after an abort can overwrite
  it (F-9). The OWN of a load of a lost written
  line names the load's words as words to be written, so the L2 aborts other L1s' read-only transactions on them (F-10).
  A fill beat write waits while a store of its set is in S1 to S3, and the pipe keeps
  taking requests meanwhile, so plain stores to a set offered at least every third cycle
  hold off every fill of that set, and the loads that wait for it, for as long as they
  come (F-11; a load miss waited 612 cycles under a 600-cycle stream). A core must not
  rely on a bound for a miss while it streams stores to the missing line's set.
