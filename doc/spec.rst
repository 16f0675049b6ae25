Weever-L1D specification
========================

Weever-L1D is the L1 data cache controller of one core of a 64-core server processor.
It holds 32 KB in 256 lines of 128 bytes, 8 ways of 32 sets by default, and tracks the
transactional reads and writes of its core word by word. It is built as one flat block
in ASAP7 at 1.05 GHz (period 0.952 ns), with 41 SRAM macros and 58,667 standard cells
at first synthesis (the plan estimated about 72,000). The transaction semantics follow "Transactional
Memory Architecture and Implementation for IBM System z" (MICRO 2012), in particular the
slides "Transactions in System z" (strong isolation, flattened nesting to depth 16),
"Transaction Aborts" (reason codes) and "Transaction Cache Management" (read and dirty
marks on lines, rejecting a conflicting request a bounded number of times before
aborting).

What is seen at the ports, and every rule that verification checks there, is in the
Weever-L1D interface. This document describes how the block is built.

Function
--------

The block serves one 32-byte load or store a cycle from the load-store unit. It looks
up tags and data, selects the way, aligns bytes and merges partial words. Misses go to
the L2 slice over credit-based channels of 256 bits, 4 beats a line, with 16 miss
entries. The inclusive L2 snoops the block by set, way and a 16-bit word mask, and the
block compares the mask with the line's transactional read and write sets, so that
traffic to other words of a line passes. The transaction tracker takes BEGIN, COMMIT,
ABORT and ACK from the completion unit, sets and clears the tracking, rolls back on an
abort and returns the abort reason and the conflict address. Configuration packets on
the L2 request channel set the reject limit and the modes.

The parameter ``WAYS`` (8 or 4) sets the associativity at the same 32 KB and the same
macros. With 4 ways there are 64 sets, each way owns two data macros a bank and two tag
macros (set bit 5 picks one), and the tag shrinks to 39 bits. 4 ways do not make the block
smaller. Synthesized from the same RTL with the same flow, 8 ways gave 62,331 cells and 4
ways 64,171, because at 4 ways the way select gains a half select and its registers for
every way and bank. The default of 8 is kept, and 4 ways is not verified (see
Verification).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - top
     - ``weever_l1d``
     - Boundary registers of the load-store ports, reset control,
       ``l2_reset_active``, wiring of the units.
   * - lookup pipe
     - ``l1d_lookup_pipe``, ``l1d_skid_buffer``, ``l1d_replay_queue``,
       ``l1d_store_buffer``, ``l1d_store_merge``, ``l1d_load_align``
     - Skid buffer, S1 to S4, replay queue, store buffer, alignment, read-merge-write,
       the schedule of the data and tag array ports.
   * - tag array
     - ``l1d_tag_array``
     - 8 single-port 32x46 macros, one a way. 40-bit tag and 5 parity bits.
   * - data array
     - ``l1d_data_array``
     - 32 single-port 128x64 macros, 8 ways by 4 word banks, with the way select
       placed in the macro channels.
   * - state array
     - ``l1d_state_array``
     - MESI state, tree pseudo-LRU (7 bits a set), ``tx_read`` and ``tx_write``, all in
       flops. Victim choice.
   * - mask array
     - ``l1d_mask_array``
     - The two-port 128x64 macro with bit mask. The read port serves snoops and the
       write port the pipe.
   * - miss engine
     - ``l1d_miss_engine``, ``l1d_miss_entries``, ``l1d_fill_buffer``,
       ``l1d_castout_buffer``
     - 16 miss entries, miss requests, fill buffer and fill credits, castout jobs and
       castout credits, boundary registers of ``l2_miss``, ``l2_fill`` and ``l2_co``.
   * - snoop checker
     - ``l1d_snoop_checker``
     - Boundary registers of ``l2_req`` and ``l2_rsp``, mask read, word compare, reject
       counter, snoop state change, the ONCE check and the mask queries of the
       entries that keep written words.
   * - transaction tracker
     - ``l1d_tx_tracker``
     - Boundary registers of ``cmt_req`` and ``cmt_rsp``, command queue, depth, the
       ABORTED state, abort reason and conflict address, REGAIN and securing at commit.
   * - configuration
     - ``l1d_config``, inside the snoop checker
     - Reject limit and mode bits, written by CONFIG packets.

Each unit is one module or a few, one module a file. SRAMs are instantiated only inside
the wrappers ``l1d_sram_data``, ``l1d_sram_tag`` and ``l1d_sram_mask``, and clock gates
only inside ``l1d_clock_gate``, which ``l1d_gated_register`` uses for wide registers.
The shared codes are enumerations in the package ``l1d_pkg``.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S1
     - Input register behind a two-entry skid buffer, so that ``lsu_req_ready`` comes
       from a flop. Bank and hazard checks. Address, enable and write data of the tag
       and data macros.
   * - S2
     - Macros read. State flops of the set read. Tag compare, hit vector, way select in
       the channels, result registered.
   * - S3
     - Byte alignment, forwarding from the store buffer, read-merge-write. Hit, upgrade,
       clean, first tracked access, flag, LRU and mask updates decided from the live
       state and flag flops.
   * - S4
     - Output register driving ``lsu_rsp``.

Fill beat writes, the tag and line reads of castout jobs, forced store-buffer writes,
the tracker's tag reads and the replays of waiting requests take array cycles from the
pipe. A cycle is stolen only while the hold entry of the skid buffer is empty. The
request that it displaces moves into the hold entry, and ``lsu_req_ready``, which is
registered from the hold entry's next state, stays low until the entry has drained. A
request waits in the input register only behind a full hold entry, so an empty hold
entry means that no waiting request has met a stolen cycle, which is the rule that the
pipeline model requires. An accepted request therefore meets at most one stolen cycle
before S1, which keeps a load hit within its bound. Under a full request stream each
stolen cycle costs two lookup slots. ``lsu_req_ready`` is also low while fewer than 6
replay queue slots are free, so that every request already accepted finds a slot.

Stores read the data macros only when a 64-bit word is partly enabled, which costs one
more cycle. A store that hits is merged in S3 and waits in the store buffer, which
writes the array in a cycle in which S1 does not use the data macros. Up to three stores
can be between S1 and the buffer while loads fill every other slot, which sets a minimum
of 3 entries, and the buffer has 4. A written entry stays visible for forwarding one
cycle longer, for the load that read the array before the write. Writes are forced only
before a fill beat write or a castout read of a set and way with buffered stores, and
when a store at the head of the skid buffer finds the buffer full. A commit does not wait
for the store buffer, only for the transactional stores accepted before it to pass S3,
including those of an aborted transaction that still wait in their line's order.

A request that misses, or meets a line with a busy miss entry or waiting requests, is
kept whole in the replay queue (16 requests). The fill of the line releases every
waiting request of the line, and each stays counted for the entry until it has passed
S3. Each slot of the queue holds a mask of the busy entries whose fills released its
request, so a request that misses again and is released by a second fill of its line
counts for both entries. Meanwhile the filled way is left out of victim searches, so that a fill is used by
its requests before another miss of the set can evict it, and a set with more missing
lines than ways cannot livelock. Replays are chosen round robin over the slots, in
acceptance order for each line. Requests to other lines pass them. A request that
reaches the line after the install waits until the entry is free. Requests do not merge
into a miss entry, so a request does not wait for a fill beat that has already passed,
a load miss is answered by its replay after the install, and a request that waits on an
entry adds no words to its miss request. The load miss answered by its replay is listed
as a limitation in the Weever-L1D interface. A released request is served from the fill
only if its grant covers its words: E covers every word, S every word of a load, and
ONCE only the words in the miss mask, for a store only those of an OWN or REGAIN. Each
miss entry gives the pipe the words that it covers for a load and for a store, and S2
compares the request's words with them for every entry of its line. In S3 a request
that passed a filled entry that does not cover it waits until the entry is free and is
replayed then, which drops the releases of its line, so the ONCE check goes on.

The pipe allocates a miss entry from S3 (the lowest free id), with its way: a way that
still holds the line's tag while invalid, or else a pseudo-LRU victim among the ways
that are not tracked, not busy and not held for the requests released by a fill. The
victim is picked in S2 from the LRU bits and checked against the live flags in S3, and
if it was taken meanwhile the access is replayed. Invalid ways are not preferred. The
victim is set to I at the allocation edge, so the way sent in ``l2_miss_way`` is the one
chosen at allocation. The tracker allocates its REGAIN entries only in cycles in which
the pipe does not allocate. An access in S3 at the edge after such an allocation was
compared in S2 before the entry was taken, so S3 compares its line with the tracker's
register of the line to regain, which holds that address until the entry is done. The
access then waits for the REGAIN like any access to a busy line, and accesses to other
lines go on. An entry stays busy for two
cycles after its install, while the access that read the tags before the install is
still in S3, so that the line is not allocated into a second way.

CASTOUT and SNOOP_DATA jobs read the tag for ``l2_co_addr`` and then the 4 beats of the
line. CLEAN and ONCE_WRITEBACK jobs take the address from their miss entry and read only
the beats. The castout buffer holds one line and starts a job only after the previous
line's last beat has left, and snoop-data jobs wait in a queue of 4 ahead of the
entries' jobs. The entries' jobs start round robin from the entry above the one started
last, and that pointer is loaded only when an entry's job starts. A beat is not sent in
the mask read cycle or in the decision cycle of a snoop to the job's set and way. The
first compare is made against the snoop checker's capture registers, which keeps the
ONCE check's entry pick off the send path. A CLEAN entry is freed at the edge at which
its line becomes E, the edge after the last beat is loaded into ``l2_co``, so that no
miss takes the line as a dirty victim in the cycle between.
Fill beats are written in arrival order, and a beat waits while a castout job of its set
and way has not read its line. A miss request waits while a castout job of its set has
not sent its last beat, and an order matrix over the 16 entries sends the miss requests
of one set in allocation order. Without it, a victim given up by an older miss held
behind a castout could be fetched into another way by a newer miss that overtook it, and
the L2 would see the line in two ways.

An entry that keeps written words, a REGAIN of the commit or the OWN of a load or a store
to a written line that has lost ownership, first reads the line's write field from the
mask macro through the snoop checker. It sends the written words in ``l2_miss_mask``
(with the request's words for the OWN), leaves them out of its fill, and installs the
line as M. A load of such a line takes this miss because only its written words are
current, whichever words the load reads.
A snoop accepted after the edge at which the L2 sampled a miss refers to the line that
the entry fetches. The entry counts its first three cycles in FILL, so such a snoop is
known by a decision cycle in which the count is full. Once the last fill beat has arrived
the snoop is decided against the entry's granted state. Before that the L2 sends one only
to a way that refetches a line that it counts as tracked there, and the snoop is decided
against the way's flags with the line taken as S, or as I once an earlier such snoop has
dropped it. In both cases its outcome replaces the state that the entry will install,
because beats sent before the other core's access may hold its old words, and the state
flops are left alone. Before the last beat they hold I, or S for a line that keeps
written words, which the snoop would leave as it is. The install request is withheld in
that snoop's decision cycle. An entry that a rollback has cancelled installs nothing, so
a snoop to its way is decided against the way's state flops.

A ONCE entry stays busy after its fill until every request released by it has passed S3.
A released request that its grant covers and that needs a clean or an OWN miss on the way keeps its release, so
the check waits for it, as long as no other request of the line has to wait again. The
fill of that OWN releases the request again, and the new entry's check waits for it too,
so neither check decides before the request has written the line of the later grant.
Without a free entry for the clean or the miss the request waits for any release and
gives up the releases of its line, so that the entries held for it can check and be
freed. A
request of the line that is replayed from the queue and waits once more (for the entry
of that clean, for example) withdraws the releases of every request of the line, so the
check can come before the clean or the miss is done. The transactional store that waited
for the clean then misses and fetches the line again, which keeps the data correct at the
cost of a second miss. The check is one decision cycle of the snoop checker, and the line
never stays E or M. A line with ``tx_write`` goes to S and keeps its
tracking, like a written line that lost ownership, so the commit regains it. While the
commit is securing, from the tracker's first scan to the clear, an owned line with
``tx_write`` is left as it is instead, and its entry waits under the commit hold of a
REGAIN granted ONCE (below). Kept in S, such a line could land after the scan for lost
lines had passed it and before the securing scan reached it, and the commit would regain
it after lines above it. A line with only ``tx_read`` goes to S. A line that a plain
store made M is dropped and read out by the entry itself as ONCE_WRITEBACK, and the entry
is free after the last beat has left. While a clean of the line is pending or under way,
up to and including the clean-done cycle in which the line is still M
(``once_clean_pending`` in the decision cycle), the check leaves the line as it is,
writes no state and asks for no writeback, so that the CLEAN alone carries the data. A
snoop uses ``snoop_clean_pending``, which ends a cycle earlier, because a snoop in the
clean-done cycle comes after the last beat and needs its own SNOOP_DATA. The entry goes
back to wait, under its own flag, until ``clean_done_valid`` names its set and way, and
the line is then checked again, in E or as a snoop left it. A check in the clean-done
cycle sets no flag and is made again at once.
Any other line is dropped. A dropped line keeps its flags in the invalid way, so a
request of the line that misses while the entry is still busy waits until it is free and
then fetches the line into that way again. A REGAIN of the commit that is granted ONCE
installs M and is kept, secured, until the commit clears the flags or a rollback ends
the transaction, and is checked only then, which writes it back. Checked at once, it
would go to S, count as lost again and be regained without end while the other core
tracks the line.
The check judges the way's state flops, never the fill that the miss entries report for a
snoop. A fill pending on the way belongs to a later miss of a request that the entry
released, which gave the line up at its allocation (or kept it in S for its written
words), so the check finds the line as that allocation left it, changes nothing in the
way, and leaves the state to the miss's install.

The snoop checker and the pipe see each other's changes. A snoop's state change takes
effect at its decision edge. The snoop checker presents the set and way of every snoop
and ONCE check in its mask read cycle, and the pipe compares them with its S2 access and
registers the result for S3. In the decision cycle a store in S3 is cancelled and
replayed if it hits that way, and any access if it misses or found a tag parity error,
so that a snoop and a store never change one line at the same edge. A miss or a parity
drop may change any way of the set, so for those the whole set counts. An access that
hits another way of the set goes on. A load that hits the snooped way goes on as well
and is ordered before the snoop, so that a load hit keeps its bound at every offset. The
pipe hands the words of a transactional access in S3 on the snooped way to the snoop
checker (``snoop_access_valid``, ``snoop_access_store``, ``snoop_access_words``), which
counts them in the compare and the tracked flag: a load's as read bits, since it sets
its flag at the decision edge, and a store's as write bits, so that a snoop rejected for
the store still holds when the store is replayed and writes. The access's words and its
match with the snoop's set are registered in S2, and only the way compare is made in S3,
so the term joins the compare early. It also counts an access that hit in S2 and that S3
then replays for another reason, which can add a reject but never misses a tracked word.
Accesses in S1 and S2 decide in S3 from the live state, so a load to a line the snoop
invalidated misses and a store to a line it downgraded sends OWN. The MESI state, first
tracked access, flag and LRU updates are all decided in S3 from the live flops, so that
back-to-back accesses to one line never both count as first and a transactional store
that follows a plain store to an E line sees M and waits for the clean.

A plain store in S3 whose tag matches a way with ``tx_write``, valid or not, while a
transaction is active or in its rollback cycle, neither writes nor allocates. It raises
abort code 10 with its line address through the same registered path as an overflow or
parity abort, unless such an abort is already pending or the rollback is under way, and
goes back to the replay queue. After the rollback the line is invalid and the replayed
store misses and sends OWN. The term is an AND-OR of the registered tag match with the
live ``tx_write`` flops of the S3 set, ahead of the hit and miss decisions, and it adds
nothing to S2. In the cycle of ``commit_clear`` the transaction is no longer active, so
the store writes the line as the commit makes it permanent. One cycle earlier, when the
tracker finishes the commit, the raised abort arrives after the depth has gone to 0 and
is not taken. The pending-abort flag therefore marks transactional requests in S3 as
aborted only while ``tx_active`` is high, so that a transactional load after that commit
is not answered TX_ABORTED. For the same reason a transactional request that raises an
overflow or parity abort while the tracker's ``secure_all`` is set, the only cycles in
which the tracker can finish the commit, is not answered TX_ABORTED in S3. It goes back to the replay
queue and meets either the rolled-back state or the cleared flags when it is replayed.

An access sets ``tx_read`` and ``tx_write`` at the end of S3, and its mask write reaches
the mask macro's write port one cycle later. The snoop checker therefore bypasses the
mask writes presented in its mask read cycle and in its decision cycle, and sees the
flags of every access that passed S3 before its decision edge in the flops. The set and
way compares of both bypasses are made in the mask read cycle, against the pipe's
current and next mask write target, and registered, so that the decision cycle starts
from the match.

Snoops are captured at the first edge. In the next cycle the mask macro is read at the
snooped set and way. In the cycle after that the way's bits are selected, compared with
the snoop's mask, qualified by the line flags, the in-flight mask writes and the access
in S3, and the decision is registered into ``l2_rsp``. The read and compare stay in one
cycle (about 770 ps in the plan's estimate), so the mask macro is placed beside the
snoop logic. The ONCE checks and the mask queries of miss entries use the same read and
decision cycles, in slots in which no snoop arrives. ``l2_req_ready`` is lowered to make
room for them, and whenever the castout queue could not take the data of every snoop
that may still arrive.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - function
     - macro
     - count
     - row and word
   * - data
     - ``fakeram7_128x64``
     - 32
     - Macro (way, bank) with bank = ``addr[4:3]``. Row = ``{set[4:0], addr[6:5]}``.
       With 4 ways, ``set[5]`` picks one of the way's two macros in a bank.
   * - tag
     - ``fakeram_32x46``
     - 8
     - One macro a way (4 ways: two, ``set[5]`` picks), row = set. Bits ``[39:0]`` tag,
       bit 40+i even parity of tag byte i, bit 45 written 0.
   * - word mask
     - ``fakeregfile_128x64``
     - 1
     - Row = ``{set, way[2:1]}`` (4 ways: ``{set, way[1]}``). Bits ``[31:0]`` hold the
       even way of the pair and ``[63:32]`` the odd way. In each half, ``[15:0]`` are
       the read bits and ``[31:16]`` the write bits of words 0 to 15.

Every macro reads in one cycle and holds its read data until its next read. A read and
a write of the mask macro to one row in one cycle return the old contents.

Transaction tracking
--------------------

A line's word bits count only while its flag (``tx_read`` or ``tx_write``) is set. A
commit therefore clears the 512 flags in one cycle and leaves the mask macro stale. The
first tracked read of a line writes that way's whole read field through the bit mask,
and the first tracked write does the same for the write field, so stale bits do not
return. Later accesses only set bits.

Before the first transactional store to a line in M, the line is sent to the L2 as kind
CLEAN with its committed data and becomes E, and the store waits until the clean has
left the block. The L2 so holds the committed value of every line with transactional
writes, and an abort invalidates those lines in one cycle with nothing to restore.

A passing snoop takes no data from a line with ``tx_write``. The line keeps its
written words, stays S on a READ, and loses ownership on a WRITE. Every answer carries
the tracked flag, and the L2 keeps snooping a line last answered tracked. While another
L1 tracks a line, the L2 grants it ONCE, for the waiting accesses only. Once a written
line has lost ownership, another L1 can read its committed words from its own copy
without a snoop, so every miss that regains such a line carries all its written words
in ``l2_miss_mask``. This holds for the commit's REGAIN and for the OWN of a later
load or store to the line, after which the commit sees the line as owned.

At the outermost commit the tracker first waits until no transactional store has been
in flight for two cycles. It then works in rounds. Each round scans the written lines
that have lost ownership, reading each one's tag to rebuild its line address, and takes
the lowest. It then reads the tag of every owned written line not yet secured and
secures those below that address, sends a REGAIN for the lowest lost line, and secures
it when the fill is installed. While the OWN of a load or a store to a lost line is
outstanding, up to its install, the tracker sends no REGAIN. It waits for the install and
then starts the round again, since the line it chose may be owned by then, and it does
the same when such an OWN was outstanding at any time since the round began, because
the OWN may have ended while the round read its tags. A ONCE grant of such an OWN
counts as over at the install, although its entry stays busy under the commit hold
until the clear, so the tracker never waits for an entry that waits for the commit. With k lost lines
this takes k rounds, and each tag read is one stolen array cycle. When no written line is lost, every written line is secured
at once for one cycle, and if none was lost in that cycle the flags clear in the next
and the answer follows. That cycle is extended while a ONCE check is injected or decides,
because a check that keeps a written line in S lands after the tracker has looked for
lost lines, and the clear would then commit the line without a REGAIN. The extended
cycle sees the line as lost and starts another round. Since the fix of F-8 such a check
leaves an owned written line alone while the commit secures, so the extension no longer
meets that case. It is kept, and costs at most two cycles a check. Secured written lines reject non-conflicting snoops without
counting them, and so does every owned written line while a round's two scans run, because a line taken
between them would be missed by the round and regained after lines above it (F-13). The scans wait only for
the block's own tag reads, so these rejects end without help from outside. The line of a REGAIN counts as secured from its last fill beat,
because a snoop between that beat and the install is decided against the granted line.
A snoop served during the REGAIN's fetch before that beat can leave the line installed in
S, and the next round regains it again.
The ascending order keeps two commits that hold disjoint words of the same lines from
taking the lines from each other without end.

Abort codes 7 and 8 come from a victim search that finds every way tracked, 13 from a
BEGIN at depth 16, 14 and 15 from tag parity on a tracked line, and 9, 10 and 16 from a
snoop conflict at the reject limit. For a snoop conflict the conflict address is rebuilt
from the tag, so the tracker takes one tag-read slot from the pipe before it sends the
notice. The rollback pulse comes in the cycle after the abort is decided and takes
effect at the end of that cycle. It cancels every entry that keeps written words, and
the rest of such an entry's fill is dropped. The cancel holds in the rollback cycle
itself, so such an entry neither sends its miss nor takes a fill beat in that cycle. An
install beat that it took earlier is still written, without the tag and state, and its
write frees the entry. A load of a lost written line that allocates an entry in the
rollback cycle keeps no words and sends READ. After an abort that the block started, the
tracker holds the ABORTED state until the core sends ACK. The tracker takes commands
from a queue of four, one at a time, and a notice leaves before any later answer. The core sends no store
after an outermost COMMIT until its answer (F-9): a commit can still end in an abort, and an accepted store
cannot be withdrawn, so a store sent earlier could be overwritten by the transaction run again. The
rules, with the L2's obligations, are given in the Weever-L1D interface.

Clocks, resets and modes
------------------------

There is one clock port, ``clk``, and one synchronous active-low reset, ``rst_n``, from
the core's reset logic. The ASAP7 scan flops have no asynchronous reset, so every reset
is synchronous, and only control registers are reset. The top registers ``rst_n`` once
into the logic reset that every unit uses. Each ready flop is loaded with the raw
``rst_n`` and the logic reset and its own condition, so it falls at the first edge that
samples ``rst_n`` low, one edge ahead of the logic, and rises only once the logic has
left reset. ``l2_reset_active`` is the flop of either reset being low. It tells the L2
to stop snoops and fills and to drop this L1's lines. A transfer sampled at an edge with
``rst_n`` low is dropped at capture. The miss and castout credit counters are 5 bits
and restart at zero, and the fill credits are returned afresh after reset.

The functional clock and the 100 MHz scan shift clock both arrive on ``clk`` and do
not run together, so they are two modes of one constraint set, not two clocks behind a mux.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 48

   * - mode
     - constraints
     - period
     - case analysis
   * - func
     - ``constraints/func.sdc``
     - 0.952 ns
     - ``scan_en`` = 0
   * - shift
     - ``constraints/shift.sdc``
     - 10 ns
     - none. ``scan_en`` has an input delay, so that its tree and the change to capture
       are timed.

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Port delays count from the
mean clock arrival at the registers, because the neighbours' trees are balanced to the
same insertion. The core and completion ports have 380 ps, the L2 ports 430 ps
(revision B: 520 ps). Every port is registered at the boundary, which keeps these
budgets independent of the logic and lets revision B move the L2 pins without touching
logic. For the same reason the block only receives on valid/ready ports and sends on
credit-based ones. SLVT is allowed on at most 32% of cells. The base Vt is LVT, flops
included, and the clock buffers are SLVT (see Clock tree).

The critical path is in S2: tag macro read, compare, hit vector to the far channel,
AND-OR and the three-hop OR chain west. The plan estimates it at about 950 ps in LVT and
860 ps with SLVT on its roughly 2,300 cells, so it is the first path that placed timing
must watch.

Floorplan
---------

The core is a rectangle of width to height 1.6:1, sized at RTL freeze for 56% starting
utilization: its area was the macro area plus the cell area, divided by 0.56. Since the
freeze the outline is fixed (see RTL freeze), so revision A, revision B and the abstract
keep one outline, and the starting utilization is measured at each floorplan. The
floorplan check holds it within one point of 56% and reports it.

.. list-table:: Macro area (LEF sizes)
   :header-rows: 1
   :widths: 28 22 10 20 20

   * - macro
     - size (um)
     - count
     - each (um2)
     - total (um2)
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 32
     - 361.2
     - 11,556.9
   * - ``fakeram_32x46``
     - 6.08 x 11.20
     - 8
     - 68.1
     - 544.8
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1
     - 280.9
     - 280.9
   * - total
     -
     - 41
     -
     - 12,382.6

The first synthesis gave 58,667 cells (15,504 of them flops) with a cell area of 9,015
um2, about 0.15 um2 a cell. The plan had estimated 72,000 cells at 0.13 um2, or 9,360
um2. The synthesis report counts the macros at their Liberty areas (11,777 um2), but the
floorplan uses the LEF sizes above. The core area is then (12,383 + 9,015) / 0.56 =
38,210 um2, so the core is sqrt(1.6 x 38,210) = 247.3 um wide and 154.5 um high, placed
as 247.27 by 154.44 um on the site and row grid, inside a margin of 2.16 um. The macros
take 32% of it and the cells then use 35% of the rest. Scan flops and timing repair add
to the cell area, and the core is sized again from each synthesis.

The data macros form 4 bank rows (bank 0 to the south) of 4 way pairs. In a pair the
even way is mirrored (MY), so that both macros' pins, which are on the west edge of the
unmirrored macro, face a shared vertical channel of about 12 um, and pairs abut back to
back. The bank rows stand 0.096 um apart, two M4 pitches, because each macro's M4
obstruction covers its whole outline and shapes that wide need 0.072 um of spacing. The
array is 4 x (2 x 16.72 + 12) = 181.8 um wide and 4 x 21.6 + 3 x 0.096 = 86.7 um high. It is flush with the south core edge and leaves a channel of
about 10 um to the east core edge for revision B's pin routing and port buffers. The
band west of the array is then 247.3 - 10 - 181.8 = 55.5 um wide.

Each channel holds the 2:1 hit-gated AND-OR for its two ways in all four banks. The
result of each bank row runs west along the row as an OR chain on M6 over the macros, so
256 bits leave the array instead of 2,048. A bank row is 21.6 um high, which gives 337
M6 tracks at 64 nm, and a balanced OR tree would need about 320 of them over the
westmost pair, so the chain is kept. Write data (64 bits a row) runs east the same way.
Channel rows must get taps in every segment, because the stock tap placement skips
segments under 14 um.

The 8 tag macros stand in one column 6.08 um wide and 89.6 um high at the west side of
the array, pins facing west toward the compare logic, and the lookup pipe fills the
remaining 49 um between them and the west pins. The miss engine, castout buffer, L2
boundary registers and snoop checker fill the 68 um band north of the array, toward its
east end. The mask macro stands in the north-east corner with its pins facing west to
the snoop logic, near both the revision A north pins and the revision B east pins. The
state flops sit between the pipe and the north band. Soft blockages keep the placer out
of the mouths of the channels.

Groups of spare cells for metal-only fixes are placed among the cells of the transaction
tracker, the snoop checker, the miss engine and the lookup pipe, 15 groups a unit (see
Spare cells in the Weever-L1D integration notes).

Pins
~~~~

Pins are placed on M4 and M6 on the west and east edges and on M5 and M7 on the north
and south edges, at least four tracks apart (0.192 um on M4 and M5, 0.256 um on M6 and
M7).

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 16 14

   * - edge
     - ports
     - pins
     - slots
     - slots a pin
   * - west, 154.4 um
     - ``clk``, ``rst_n``, ``lsu_req``, ``lsu_rsp``, ``cmt_req``, ``cmt_rsp``
     - 687
     - 804 + 603 = 1,407
     - 2.05
   * - north, east 164.8 um
     - all ``l2_`` ports (revision A)
     - 710
     - 858 + 643 = 1,501
     - 2.11
   * - east, 154.4 um
     - all ``l2_`` ports (revision B)
     - 710
     - 1,407
     - 1.98
   * - south, 247.3 um
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 133 at N = 66
     - 1,287 + 965 = 2,252
     - 18

The west pins count 352 for ``lsu_req``, 267 for ``lsu_rsp``, 4 for ``cmt_req``, 62
for ``cmt_rsp`` and 2 for clock and reset. The north pins count 60 for ``l2_req``, 4
for ``l2_rsp``, 72 for ``l2_miss`` with its credit, 1 for ``l2_reset_active``, 266 for
``l2_fill`` with its credit and 307 for ``l2_co`` with its credit (4 ways: one fewer).
``clk`` is at the middle of the west edge. The north pins take the east two thirds of
the north edge. The plan counted about 690 L2 pins at 1,421 slots an edge. The miss mask
added 16 pins and the synthesized core is 1.6 um lower, so the east edge of revision B
has 1.98 slots a pin, slightly under two. Global-route overflow along that edge is the
figure to watch.

Clock tree
----------

One tree from ``clk`` reaches the flops, the clock gates and the clock pin of every
macro. The macros hang on the register tree, not on a tree of their own. The trunk runs
east along the array on M6 and M7 with a double-spacing rule at normal width, because M6
and M7 have no legal width between 0.032 and 0.16 um and the router draws a wider rule at
the least width, which the tree and the timing repair had priced at double width. The
clock buffers are SLVT, which takes about a sixth off the insertion delay for about 1,100
cells. The project's own script
measures insertion (at most 380 ps) and skew (at most 60 ps) over all sinks, macros
included, at the slow and fast corners, so that the block balances with the load-store
unit and the L2 slice on the shared core spine. ICG cells, with ``scan_en`` on their test
enable, gate the registers of 16 bits or more that have an enable.

The project's clock gating report follows the clock pin of every flop back through the
tree to a clock gate or to ``clk``, and groups the flops into registers by name. On the
routed layout of run r11-2, 12,978 of the 16,938 flops (76.6%) are behind the 77 clock
gates. Each of the 81 ungated registers of 8 bits or more has its reason in
``scripts/ungated_registers.txt``, and the report fails on a register without one, or on
a listed register that is gone or gated. Most load every cycle (pipeline stages, boundary
registers, copies of flags). The others are arrays of small fields, one a slot, entry, set
or line, each with its own enable, and registers of 8 bits with an enable. None of 16 bits
or more with an enable is ungated since the fix of finding F-7 of the Weever-L1D design
review, which put four such registers behind gates. The 60 flops of the spare cells are
counted among the flops and are not gated.

Power
-----

The grid has M1 and M2 followpins, M5 straps that also cross the macros' M4 supply pins,
M6 and M7 straps, and an M8 and M9 mesh that carries the current. The block's supply
pins are its M9 straps. Signals use M2 to M7.

.. list-table:: Macro power at 1.05 GHz (estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - each
     - total
   * - data macros, specified power
     - 1.4 mW
     - 44.8 mW
   * - tag macros, specified power
     - 0.8 mW
     - 6.4 mW
   * - mask macro, specified power
     - 1.6 mW
     - 1.6 mW
   * - clock energy from the macros' Liberty, 1.345 pJ an edge, 42 clock pins (the
       mask macro has two)
     - 2.82 mW
     - 118.6 mW
   * - all macros
     -
     - 171 mW

Sign-off adds the specified macro powers to the clock energy that the macros' Liberty
charges (1.345 pJ x 2 edges x 1.05 GHz = 2.82 mW a clock pin). With the standard cells
the block draws about 300 mA at the typical corner (0.7 V), and the grid is sized for
that, with dense M5 to M7 straps over the array and the mask macro. The static drop
limit is 2% a rail, 14 mV on VDD and 14 mV on VSS at 0.7 V, at the workload's power.
The macros have typical-only Liberty views, so every macro figure here, and the drop
that rests on them, is an estimate.

Test
----

Full scan uses SDFH flops, swapped in after the floorplan and stitched by location after
global placement, in chains of at most 320 flops. The number of chains N is the flop
count divided by 256, rounded up, which leaves 25% for growth before a chain passes 320.
The first synthesis had 15,504 flops, which gave N = 61. The RTL at freeze has 16,859
flops, so N = 66 (``SCAN_CHAINS``) and the chains hold 255 or 256 flops, and with the fixes up
to F-36 the 17,108 scan flops give chains of 259 or 260 (run r13-3). The RTL leaves ``scan_in`` unconnected and ties ``scan_out`` low.
The flow connects every scan flop's enable to ``scan_en``, stitches the chains and
removes the ties. No register has an asynchronous reset, since such a flop has no scan
version in the kit. The spare flops are plain flops and stay off the chains. A scan shift
simulation runs through every chain.

RTL freeze
----------

The RTL is frozen at commit ``edc8499``. Its synthesis gives 63,722 cells, 16,859 of
them flops, with a cell area of 9,834 um2 as the floorplan counts it. At the 56% starting
utilization the core is 251.96 um wide and 157.41 um high (39,661 um2), and the die,
with its margin of 2.16 um, is 256.28 by 161.73 um (41,449 um2, width to height 1.585).
The floorplan settings hold this outline as fixed figures (4,666 sites by 583 rows), and
the limits hold the die area and aspect as goals. A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit.

The changes after freeze are the fixes of findings of the Weever-L1D design review
("Findings after RTL freeze"). Each has a directed case that fails on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - finding
     - commit
     - change
   * - F-1
     - ``843c6c7``
     - The OWN of a store to a lost written line carries every written word.
   * - F-2
     - ``df59416``
     - A load of a lost written line regains the line (OWN) before it is served.
   * - SR-6
     - ``dd42fdd``
     - A request waiting on a miss entry is served from its fill only where the grant
       covers its words.
   * - F-4
     - ``13b713b``
     - A plain store to a line with ``tx_write`` aborts the transaction first.
   * - F-5
     - ``effa123``
     - An access in S3 compares its line with a REGAIN taken at the last edge.
   * - F-6
     - ``37915d0``
     - The commit's last check waits while a ONCE check decides.
   * - F-8
     - ``9cd05ec``
     - While the commit secures, the ONCE check leaves an owned written line alone.
   * - F-7
     - ``9fbf452``
     - Four registers of 16 bits or more with an enable are put behind clock gates.
   * - F-13
     - ``b3862b3``
     - While a commit round's two scans run, owned written lines reject non-conflicting
       snoops without counting.
   * - F-14, F-15
     - ``69712f8``
     - A commit whose REGAIN finds no free miss entry while it holds one aborts with
       code 8.
   * - F-20
     - ``e55dc56``, ``715ed8a``
     - A miss that keeps written words is cancelled from the rollback cycle on, and a
       snoop to its way is decided against the way as the rollback left it.
   * - F-21
     - ``4e1da04``
     - A ONCE fill installed in the rollback cycle is checked unless its entry is
       cancelled.
   * - F-22
     - ``36fff3b``
     - A snoop accepted during the refetch of a line sets the state it is installed in.
   * - F-17
     - ``a9d03ff``
     - A commit round in which an OWN of a lost written line was outstanding sends no
       REGAIN and starts again.
   * - F-23
     - ``c546cee``
     - Such an OWN is outstanding only until its install.
   * - F-24
     - ``1cedd6c``
     - A transactional request whose abort meets the commit's last check is replayed.
   * - F-30
     - ``eb8d7a8``
     - Castout beats are also held in a snoop's mask read cycle.
   * - F-29
     - ``97f75f2``
     - A CLEAN's entry is freed at the edge at which its line becomes E.
   * - F-26
     - ``4844baa``
     - The castout jobs of miss entries start in turn.
   * - F-28
     - ``2ebbccb``
     - A filled way is held only for the requests that its fill released.
   * - F-25
     - ``33eeb18``
     - Only transactional requests carry the kill mark past a rollback.
   * - F-27
     - ``d015021``
     - TX_ABORTED answers keep their line's order.
   * - F-31
     - ``f854f11``
     - A done entry wakes the waiting misses again a cycle later, when S3 no longer holds
       its way.
   * - F-32
     - ``a24c7a5``
     - A ONCE check leaves a line whose clean is pending or under way as it is, and its
       entry checks again once the clean is done.
   * - F-33
     - ``2541d08``
     - A parity abort in S3 is answered TX_ABORTED in its line's order.
   * - F-34
     - ``6dd9b24``
     - A ONCE check judges the way's state flops and holds its state write while a fill
       is pending on the way.

With the changes up to F-6 the synthesis gives 64,279 cells and 16,875 flops (run rev-a-6), and with
those up to F-31 64,400 cells and 16,916 flops (run r12-1), with those up to F-34 65,870
cells and 16,932 flops (run r13-2), and with those up to F-36 66,169 cells and 17,108
flops (run r13-3). The outline stays that of the freeze, and the starting utilization is
then 56.8%.

Levels and sign-off
-------------------

There is one level, ``weever_l1d``, signed off flat. One sign-off run takes up to about
110,000 cells, and the design fits it. A partition was rejected, because the way select must
sit in the macro channels, which a partition edge would cut, and because one tree is
the simplest way to hold 60 ps of skew.

Revision B moves the L2 ports to the east edge. It is an ECO on the routed revision A
database, with its own configuration ``weever_l1d_revb``. That configuration includes
``signoff/weever_l1d_revb.limits.toml``, with the 520 ps L2 budgets, ahead of the locked
limits ``signoff/weever_l1d.limits.toml``, because sign-off merges limits files in the
order included and the first matching entry binds. It has a ``[frozen]`` table. The ECO
keeps the RTL, keeps the cells and placement of clock buffers, clock gates, flops and
macros, keeps the west and south pins, holds the tree to its insertion and skew limits,
and adds, resizes, swaps or moves at most 4% of standard cells, with the share
reported.

Verification
------------

The specification, the interface and a SystemVerilog reference model come before the
RTL. Two Murphi models are checked before the RTL of the snoop checker, tracker and miss
engine. One models the messages between this L1, the L2 and a second L1, and one models
the lookup pipe and snoop checker cycle by cycle, with the skid buffer, S1 to S3 and the
store buffer. They check ownership, data, order and deadlock, and each counterexample
becomes a directed case in ``tests/cases``. The Weever-L1D protocol models document gives
their contents, what they leave out, their results and the rules that they forced. The
findings that the models made after the RTL was written, and how each was closed, are
listed in the Weever-L1D design review.

The self-checking testbench is written from the interface, independently of the RTL.
It plays the core and the L2, and its L2 model keeps an image of memory, checks
the L2 obligations of the interface and expects one request for each entry id. Every
run asserts the latency bounds. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - workload
     - After a warm-up that fills the cache, a sustained stream of loads and full-word
       stores that hit and need no transfer to the L2, in and out of transactions. The
       window's transactional stores hit lines that were not dirty at BEGIN. Prints
       ``FIGURE lookups_per_kcycle N``, which must be 1000. Gives the activity for
       power.
   * - clean
     - Transactional stores to dirty lines. Castout credits held at zero through a
       transactional store to an M line, then abort and retry. A ONCE grant whose
       waiting stores need a clean. A plain store and the first transactional store
       back to back, then abort. Store latency and lost lookup slots checked against the
       cost of a clean.
   * - offsets
     - One access and one snoop to the same set and way at every offset from -3 to +3
       cycles, for plain and transactional loads and stores and each snoop type, and
       loads that hit another way of the snooped set, which must keep the load bound.
   * - stolen
     - Load hits while a fill, a castout, a forced store write or the tracker's tag read
       begins at every offset of a load stream. Fill beats spaced apart, with a second
       request to each beat one cycle after it passed. A transactional store and COMMIT
       under 200 hitting loads. Snoop data and an eviction of a line with a buffered
       store. Three stores, then loads, with ready high throughout.
   * - aborts
     - Conflict at limit 0 and at a higher limit, core ABORT, overflow and nesting,
       during transactional store streams, then memory read back by plain loads and
       compared with the L2 image. Commands in the ABORTED state. Parity injection
       through mode bit 0 on a tracked and on an untracked line.
   * - crossing
     - A nested BEGIN and a COMMIT sent after an abort but before its NOTICE, and a
       COMMIT that waits for its store when the transaction aborts.
   * - review
     - One directed case for each finding of the Weever-L1D design review that names a
       testbench case, among them snoops around a refill and after the last fill beat,
       ONCE grants, the miss mask of a store to a lost written line, and lost lines
       regained in ascending order under non-conflicting snoops.
   * - misses
     - Random requests on 6 sets and 24 tags with few transactions, fills granted S, E
       and ONCE, and miss and castout credits held low, so that misses, castouts,
       cleans and ONCE writebacks come in quantity.
   * - random
     - Random requests over every set, with transactions, random snoops and a random
       reject limit from 0 to 6, in four rounds.
   * - reset
     - ``rst_n`` low at random points of random traffic with the L2 model running, at
       least 6 times a run. Run twice with different seeds, once with low pulses of 1
       cycle and once of 3 cycles. No transfer at a reset edge, credit counts
       consistent afterwards, an access in the first cycle after release.
   * - cases
     - The directed cases of the protocol models, of the design review and of surviving
       mutants, one after another with a reset before each (``+case=NAME`` plays one).
       Each case prints its result, and the run lists the cases that failed.

The directed cases of the findings F-8 to F-15 of the Weever-L1D design review, and of a
held ONCE line taken by a passing snoop, also run one at a time under their own test
names, outside the list above, which is the sign-off bench. ``make review-cases`` runs
them against the listed misses. Those that pass are played by the cases run as well. The
case of F-9 whose store comes before the COMMIT's answer, and the store streams of F-11,
break the interface's rule for stores after an outermost COMMIT, which the testbench
checks on the load-store port, and stand as listed misses.

No output is judged before the first edge at which the reset has acted, because until
then the netlists' flops hold their start values.

The runs use the default of 8 ways, and 4 ways is not verified. The testbench takes the
way count from the define ``L1D_WAYS``. Built with that define at 4 and the top's ``WAYS``
default set to 4, 9 of the 12 runs pass (the cases run with all its cases), and 3 fail with
these first errors:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - first error
   * - clean
     - ``ERROR edge 3108: store behind a clean took 27 cycles, at most 24 allowed``
   * - stolen
     - ``ERROR edge 6481: unexpected overflow abort 7 at 002468a00a080``
   * - review
     - ``ERROR edge 5624: bench: set 10 holds no line in an even way``

The stolen run's transactions read up to 7 lines of one set, so at 4 ways they meet the
overflow abort that the interface requires, which the run does not expect. The review run
stops first on a precondition of the testbench (a line of set 10 in an even way). Both
are faults of the testbench, but their later errors and the clean run's failure have not
been analyzed, so an RTL fault at 4 ways is not excluded. The workload run sizes its
warm-up and its lines by the way count and gives 1000 lookups a kilocycle at 4 ways as
well.

Sign-off checks the testbench on the RTL and the netlists, coverage and mutants,
equivalence, timing in both modes at both corners, electrical rules, placement,
routing, the power grid and static drop, and DRC and LVS. The project's own scripts
add a scan shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, and the targets that sign-off does not
measure (insertion and skew over all sinks, SLVT share, chain lengths, pin sides, flops
behind clock gates).

The mutants check of sign-off left four survivors on the frozen RTL, and in the release
runs three on the RTL with the fixes of the design review: the kill flag of slot 15 and
the regain acceptance again, and a bit of the SR-6 cover. On the RTL with the round robin
of the castout buffer it also left that round robin's pointer loaded in every cycle, and on
the RTL with the fixes of F-20 to F-31 a bit of the way that a done entry records. Each is
answered by a directed case, a proof or an argument, and the design was not changed for any
of them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``l1d_miss_engine.sv:399``, the tracker's tag read not held back by a busy tag read
     - Caught by ``msg_notice_in_commit_tag``.
   * - ``l1d_replay_queue.sv:168``, bit 1 of the release id stuck at 0
     - Caught by ``pipe_once_release_by_line``. A request that the fill releases by its
       line, not by its entry, then counts for the wrong entry, so the ONCE check of entry
       2 no longer waits for the request's clean.
   * - ``l1d_replay_queue.sv:290``, the kill flag of replay slot 15 updated by the other
       slots' accesses
     - Equivalent, proved. An induction proof over the whole block, with the macros'
       outputs free and the clock-gated registers taken as registers with an enable, shows
       that slot 15 is never taken after a reset. The taken slots and the new requests
       that S3, S2, the skid buffer, the input register and the ready flop may still
       bring in never exceed 15, because ready needs 6 free slots. The flag is read only
       through the slot's state, so no output changes. ``tests/formal/slot_bound.py``
       repeats the proof, and with ``--reserve 5`` it finds a trace that takes slot 15.
   * - ``l1d_lookup_pipe.sv:627``, word 14 of the cover taken as covered in the SR-6
       check of a request that waited on an entry
     - Answered by ``sr6_store_word14_once``, written after the release: a plain store
       to word 14 that waited on a ONCE grant of a READ must miss again with OWN, and the
       mutant serves it from the READ's fill. Sign-off's mutant sits in the copy of the
       loop for miss entry 2, so the case plays its scenario with the READ's miss in
       entries 0 to 3 and checks the entry id on the miss channel. On hand-made copies of
       the RTL it fails with the fault in any one of those entries. Entries 4 to 15 are not
       played. The CI run of ``f6ee601``, with the case for entry 0 alone, left the mutant
       a survivor. The CI run of ``c717c0b``, with the four variants, has sign-off's mutants
       check catch it in the cases run (all drawn mutants 100%, control mutants 90%).
   * - ``l1d_miss_entries.sv:169``, the regain acceptance without its reset term
     - Not proved, so it stays a known weakness of the testbench. The mutant accepts a
       pending REGAIN at the edge that samples the reset, where the reset keeps the entry
       free. It writes only the entry's address, way, type and masks, which also change
       the entry's snoop match flag. Every reader qualifies these with the entry's
       state, its busy flag or its done pulse, and the next allocation writes them all
       again, so no output changes. A proof needs this argument as an invariant over each
       entry's history since the reset, because the fields of the two designs differ for
       as long as the entry stays free.
   * - ``l1d_castout_buffer.sv:175``, the round-robin pointer of the entries' jobs loaded
       in every cycle, not only when a job starts
     - Caught by ``f26_castout_turn_order``. Five miss entries wait behind a CASTOUT that
       has no credits, and their jobs must start in the order 3, 4, 5, 0, 1 after entry 2.
       The mutant's pointer moves over the waiting entries while the job is under way, so
       the order depends on the job's length. The case returns the credits one cycle later
       in a second variant, which moves the mutant's first pick, so the mutant cannot
       pass both. It fails both, with the orders 2 0 3 4 1 5 and 2 4 0 1 5 3.
   * - ``l1d_lookup_pipe.sv:1127``, bit 2 of the way recorded at an entry's done stuck
       at 1
     - Answered by ``f28_held_way_victim``. The hold for the requests that a fill
       released then protects way W+4 instead of the filled way W (W below 4). In the case
       the fill of A into W releases four waiting loads of A, and a load of another line B,
       whose only allowed ways are W and W+4, looks for a victim while they are replayed.
       B must miss into W+4, and the mutant sends it into W, so that A misses again.
       Sign-off's mutant may sit in the copy for one miss entry, so the case plays the
       scenario with A's miss in entries 0 to 14 and checks the entry id on the miss
       channel. On hand-made copies of the RTL it fails with the fault in any one of those
       entries. Entry 15 is not played, because B then finds no free entry. Release 1.1
       passes the case, since its hold covers every request that waits for the entry.
