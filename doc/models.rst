Weever-L1D protocol models
==========================

Two Murphi models check the coherence and transaction protocol of the block before and
beside its RTL. The message model (``model/messages.m``) holds this L1, a second L1 of
the same design and the inclusive L2, and exchanges whole messages between them. The
pipeline model (``model/pipeline.m``) holds one L1 cycle by cycle, from the skid buffer
to S3, with the store buffer, the replay queue and the snoop checker, and plays the L2
and the other cores as an environment. Both are checked with Rumur, at the smallest sizes
at which requests collide. Each rule that a counterexample forced into the design is a
constant of its model (``true``), so that the case can be replayed by turning it off.

``make -C model`` builds and runs the three checks below, with 4 threads each, and fails
if a run reports an error, runs past 300 seconds or leaves no result. ``make -C model
cases`` turns each rule off in turn and fails unless that run gives a counterexample.
Neither is part of CI. Each counterexample has a directed case in ``tests/cases``.

Message model
-------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - as modelled
   * - two L1s
     - Identical, and interchangeable for symmetry reduction. Each has ways holding a
       tag, the MESI state, ``tx_read``, ``tx_write``, read and write bits per word, the
       lost mark of a written line and the data. One castout buffer of one line (CASTOUT,
       CLEAN, ONCE_WRITEBACK), one miss entry, and one core access at a time. The
       transaction has BEGIN, transactional loads and stores tracked by word, COMMIT in
       rounds of securing and REGAIN, ABORT from the core, abort by a snoop at the reject
       limit or by a plain store to a written line, and the ABORTED state until ACK. A
       line granted ONCE serves the access that waited for it and, after an OWN, one more
       access to that access's word, which stands for a request that waited for the fill
       and that the grant covers. Every other access to the line waits for the check,
       which is a step of its own.
   * - L2
     - Inclusive. For each line its data, and for each L1 the directory entry (none,
       shared or owner), the way and the tracked mark. It serves one request a line at a
       time, retries rejected snoops, grants S, E or ONCE and evicts lines.
   * - channels
     - From the L2 to each L1, one ordered queue of snoops and fills. From an L1, the L2
       takes castouts, snoop answers and miss requests in the order they leave.
   * - data
     - A word's value relative to the last committed value: CURRENT, OLD (replaced since)
       or UNCOMMITTED (written by an open transaction).

Reject limit 1, two words a line. A transactional load tracks its one word. A load of an
unwritten word of a written line that has lost ownership misses and sends OWN with its
word and every written word (finding F-2 of the Weever-L1D design review). The RTL sends
the same OWN for a load of any word of such a line. The OWN of a transactional store to
a written line that is not owned carries every written word as well (finding F-1).

A commit works in rounds, as the tracker does. Each round has the scan for lost lines,
which takes the lowest written line that is not owned, and the securing scan, which
secures every owned written line below it and sends its REGAIN. The round then waits
for the REGAIN's fill, which secures the line. A scan that finds no lost line secures
every written line at once, and the next step clears the flags unless a line was lost
in between, which starts another round. Each scan is one step, and snoops, fills and
ONCE checks can fall between the two scans of a round and between the rounds.

The model is run at two sizes. The first, as the file stands, has two lines in one set,
two ways in each L1, and at most two accesses or evictions per L1 (BEGIN, COMMIT, ABORT
and ACK are not limited), with no eviction by the L2. The second (``messages-one-line``)
has one line and one way, no limit on accesses, and evictions by the L1s and the L2.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - property
     - meaning
   * - L1 copies hold the committed value
     - Every valid word of a line, except words the L1's own open transaction wrote, is
       CURRENT. Covers stale data and a second writer.
   * - L2 holds the committed value unless a line is dirty
     - While no L1 holds the line dirty and no data for it is on the way, the L2 word is
       CURRENT. Checked again after every abort: memory after an abort equals memory
       before the transaction's stores (DR-01).
   * - data in flight is the committed value
     - Every castout waiting in an L1 and every fill on its way carries CURRENT data, so
       no uncommitted word leaves its writer and no refill overtakes a castout (DR-01,
       DR-09). A waiting CLEAN is excepted, since its line stays dirty in the L1.
   * - one writer a word
     - A word written by an open transaction is neither written by another transaction
       nor held writable by another L1.
   * - single owner
     - An L1 with a line in E or M leaves every other copy invalid, or lost with only its
       own written words. A line granted ONCE and still E before its check is left out,
       because it serves only the access that waited for it.
   * - no tracking on a line another L1 can write
     - While one L1 tracks a line, no other L1 holds it in E or M outside a commit (SR-1).
   * - lost update (assertion at commit)
     - No word that the committing transaction read was changed by another core since.
   * - regain bound (assertion)
     - A commit regains at most as many lines as there are (SR-5).
   * - REGAIN order (assertion)
     - A commit sends no REGAIN for a line below a line that it has secured (SR-5).
   * - snoop applied to another line (assertion)
     - A snoop that finds a valid or tracked line in its way finds the L2's line (SR-4).
   * - unexpected messages (errors)
     - A fill without a miss for its way, a shared grant to an ownership request, an
       answer without a snoop, a castout from an L1 that does not own the line, a second
       miss from one L1.
   * - deadlock and liveness
     - Rumur's deadlock check, and from every state a state is reachable in which every
       access, commit and transfer has finished.

What it leaves out
~~~~~~~~~~~~~~~~~~

Lines of 16 words and loads of 4 words, more than two lines and ways, nesting depth,
reason codes and conflict addresses, tag parity, overflow of the ways, configuration
packets, reset and credits are not modelled. The castout buffer's wait stands in for the
castout credit. Each L1 has one miss at a time, so no request waits on another's entry,
and the rule of SR-6 for waiting requests is left to the testbench. Messages take no
time on their way to the L2, only on the way back.
The commit does not wait for its stores, because its core access is over before the
COMMIT, and no load or store runs during the commit, so the wait for the OWN of such an
access is not modelled. Each scan of a round is one step. A snoop or ONCE check that
lands inside a scan after the scan has passed its line has the outcome of one between
the scans, and one that lands before the scan reaches the line has that of one before
the scan. The ONCE check of a line that the commit holds is taken in the step of the
clear or of the rollback, not after it. A ONCE grant releases at most one access besides
the one that waited for it, and only after an OWN and to that access's word, whereas the
RTL releases every waiting request that the grant covers.
At two lines each L1 is limited to two accesses or evictions and the L2 does not evict,
so long histories and L2 evictions are checked only at one line.

Pipeline model
--------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - as modelled
   * - skid buffer, S1
     - Two entries, the head being S1. lsu_req_ready is a flop, lowered while the buffer
       holds two requests or an array cycle is wanted.
   * - S2
     - Reads the data array (old word on a same-edge write) and keeps the state and flags
       it saw.
   * - S3
     - Decides from the live state and flags: hit, miss, upgrade, clean, replay,
       forwarding, first tracked access, mask write.
   * - store buffer
     - 3 entries, written to the array in cycles when S1 does not read it or when forced,
       with the entry written in the last cycle still forwarded.
   * - replay queue
     - 3 entries in acceptance order, replayed per line after its transfer.
   * - transfers
     - Per way: a fill of 2 beats (one word each, installed with the last), a clean
       (forced stores, 2 reads, then a castout credit) and snoop data (forced stores,
       2 reads). The tracker's tag read after a snoop abort. Each takes a stolen array
       cycle.
   * - snoop checker
     - Capture, mask read, decision. Flags read live, the previous cycle's mask write
       merged, the words of a transactional access in S3 to the same way added. The state
       change takes effect at the decision edge.
   * - tracker
     - Open or not, ABORTED, reject count (limit 1), commit that waits for its stores.

The environment is one set with two lines in two ways, each line of two words. The first
line starts in any MESI state with its mask bits all clear or, inside a transaction, all
set (stale). The second starts in E. A transaction is open or not at the start, with a
reject count of 0 or 1. The core issues at most two requests (load or store, plain or
transactional, either way and word) and one COMMIT or ABORT, at any cycle. The L2 sends
one snoop (READ on one word, WRITE on one or both words) at any cycle, never to a way
with a fill outstanding. It grants S or E and holds back a due fill beat or castout
credit for at most one cycle. Plain stores to a
line that the open transaction has written are undone by an abort. An accepted WRITE
stands for another core's store to the snooped words, which reaches the L2 after this
line's data.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - property
     - meaning
   * - load returns the last store in order
     - At S3 a load's word equals the value of the last store before it in acceptance
       order, or the other core's value after an accepted WRITE, and no older store to its
       word is still before S3.
   * - no store lost
     - When the pipe is empty, valid words equal the last stores and the L2's words equal
       the committed values.
   * - one owner
     - The line is E or M only while the L2 counts this L1 as owner, and S only while it
       counts it as holder (a lost written line excepted).
   * - snoop missed a tracked access, stale-bit conflict
     - In every decision the conflict equals that of the accesses that took effect before
       the decision edge. Only the conservative word of an S3 access may add one.
   * - tracking only inside a transaction
     - No flag is set while no transaction is open (DR-05, DR-06).
   * - load hit bound
     - A load that hits answers within 5 cycles of its acceptance (DR-04).
   * - commit after its stores
     - A commit answers only when no earlier transactional store is before S3.
   * - progress
     - While work is pending, something is answered or transferred at least every 12
       cycles. This stands in for the deadlock check, since the clock rule always fires.
   * - overflows
     - Skid buffer, store buffer and replay queue.

What it leaves out
~~~~~~~~~~~~~~~~~~

A third request (so a full store buffer and three stores followed by loads are left to
the testbench), partly enabled words and the read-merge-write, byte alignment, fill data
by beat, REGAIN at commit (a commit that finds a written line lost is cut off by an
assumption and left to the message model), ONCE grants, EVICT snoops, a second snoop,
parity, overflow, nesting, commands in the ABORTED state and reset. The second line is
never stale and starts in E.

Decisions
---------

These rules were not settled by the Weever-L1D plan or were changed by a counterexample.
They belong in the Weever-L1D specification and interface.

Snoops and the pipe. An accepted snoop in its decision cycle cancels only a store in S3
to the same set and way, which is replayed. Loads are never cancelled, and the words of a
transactional access in S3 to the snooped way count in the snoop's compare and in the
tracked flag, so a load hit keeps the 5-cycle bound at every offset. A rejected snoop
cancels nothing. The checker merges the mask write presented in its mask-read cycle.

S3. The state and flags come from the live flops, but a load hits only if it also hit in
S2, because its data were read before a fill that completed since. A line counts as
having waiting requests until every older request of it that left the replay queue has
passed S3.

Stolen cycles. A stolen array cycle is granted only in a cycle in which lsu_req_ready is
low and no request in the skid buffer has already met one. An empty hold entry alone
is not enough.

Commit and abort. A commit completes only when no earlier transactional store is before
S3, every written line is owned, and no accepted snoop changes a written line in that
cycle. An abort at the edge of a commit answer wins. When a core ABORT and a snoop's
decision meet a written line at one edge, the line ends invalid. Transactional requests
accepted up to the abort edge answer TX_ABORTED without effect, and a transactional load
that reaches S3 after the commit edge runs as a plain load. The models assume that the
core does not send COMMIT in the same cycle as a transactional request. A plain store to
a line with ``tx_write`` aborts the transaction first and is then carried out on the
rolled-back state, so a rollback never takes a committed store with the line. The
message model checks this. The pipeline model still lets such a store go with the
transaction on an abort, so it does not cover the rule's timing in S3.

Lost and ONCE lines. A written line that a passing WRITE took keeps only its written
words valid. A load of another word and every store miss, and each grant is merged except
the written words. After the waiting accesses of a ONCE grant, the check drops a line
written by a plain store, and its ONCE_WRITEBACK leaves when the castout buffer is free.
Until then the way is not reused, an access to the line waits, and a snoop is answered
with the line's data and cancels the writeback. A line with ``tx_write`` is kept like a
lost line, a line only read by the transaction is kept in S, and any other line is
dropped. A ONCE line never stays E or M after its check. While a CLEAN of the line waits
in the castout buffer, the check changes nothing and is made again after the CLEAN has
left, when the line is E or as a snoop left it (``ONCE_WAITS_FOR_CLEAN``, the fix of
F-32). This holds also for the check that a rollback or a commit's clear takes in its own
step. A REGAIN granted ONCE is held for the commit, then written back. A miss to a line
whose way still holds its tracking refills that way and keeps the tracking, and a snoop
to that way before the fill is checked against it.

Commit rounds. From the commit's first scan to its clear, a ONCE check that finds an
owned line with ``tx_write`` leaves it as it is, and the line is checked after the commit
or the abort (``ONCE_HELD_WHILE_SECURING``, the fix of F-8). From the start of each
round's scan for lost lines until its securing scan has sent the REGAIN or begun the
secure-all cycle, a snoop that does not conflict and meets an owned written line is
rejected without counting, as on a secured line (``REJECT_WHILE_SCANNING``, the fix of
F-13). While a REGAIN waits such snoops pass. With both rules no line below the lost line
of a round can be lost before the securing scan, so every REGAIN of a commit is above
every line that it has secured.

L2. The L2 takes an L1's castouts, answers and misses in the order they leave the block.
After a ONCE grant it counts the requester as tracking the line until an answer says
otherwise, also across that L1's castout. It stops snooping a way when a miss names it
for another line. With snoop and fill ordering obligation 5 of the interface taken
literally, the model deadlocks when the L2 serves another L1's request for a line before
a refetch of that line that it has already sampled. The model's L2 therefore keeps
snooping a way that refetches its own line. The interface must allow this or make the L2
serve such a miss first.

Findings
--------

Every counterexample of the final models, with its rule, is listed below. The review
cases are those of the Weever-L1D design review.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 26

   * - case
     - model, rule
     - counterexample
     - test
   * - DR-01
     - messages, NO_DATA_FROM_TX_WRITE
     - A read snoop to another word takes the line with an uncommitted word, and the L2
       holds it after the abort.
     - ``dr01_no_data_from_tx_write``
   * - DR-02
     - pipeline, CANCEL_S3_STORE, LIVE_STATE_IN_S3
     - A store in S3 in the decision cycle of a WRITE makes the line M as the snoop
       invalidates it, and the store is lost. A load in S3 after an accepted WRITE hits the
       old word.
     - ``dr02_snoop_offset``
   * - DR-03
     - pipeline, LIVE_FLAGS_IN_S3
     - Two back-to-back first transactional stores to an E line: the second saw the flag
       clear in S2 and cleaned a line holding an uncommitted word.
     - ``dr03_stale_mask_bits``
   * - DR-04
     - pipeline, ANNOUNCE_STOLEN
     - A load hit meets two fill beats and a replay before S1, and answers in 7 cycles.
       The same with only an empty hold entry required.
     - ``pipe_stolen_cycles``
   * - DR-05
     - pipeline, COMMIT_WAITS_FOR_STORES
     - A transactional store to an M line waits for its clean, and the commit answers
       before it has passed S3.
     - ``dr05_commit_waits_for_stores``
   * - DR-06
     - pipeline, ABORT_DROPS_IN_FLIGHT
     - A transactional request still in the pipe when its transaction ends acts on its
       own tx bit: a load that reaches S3 after the commit edge sets ``tx_read`` with no
       transaction open. Stores in flight at an abort do the same with ``tx_write``.
     - ``dr06_abort_in_flight``
   * - DR-09
     - messages, CLEAN_HOLDS
     - The transactional store does not wait for its clean. After the abort a refill
       carries the data from before the plain store.
     - ``dr09_clean_before_retry``
   * - SR-1
     - messages, ONCE_GRANTS
     - Another L1 gets E on a line this L1 tracks and could write it silently.
     - ``sr1_once_grant``
   * - SR-1 (ONCE kept)
     - messages, ONCE_DROPS_TRACKED
     - A line granted ONCE and kept E after a transactional load is owned while the other
       L1 still tracks it.
     - ``msg_once_tracked_line``
   * - SR-3
     - pipeline, LIVE_STATE_IN_S3
     - With the rule off the model fails at once on DR-02 and on stale loads. Run without
       snoops and load checks, it fails on a plain store after a transactional store to
       the same line. The sequence of the review (a plain store, then the first
       transactional store, to an E line) is among the cases checked and passes with the
       rule.
     - ``sr3_store_then_tx_store``
   * - SR-4
     - messages, L2_DROPS_REUSED_WAY
     - The L2 keeps a line in a way the L1 has since filled with another line, and its
       snoop is applied to the new line.
     - ``sr4_snoop_around_refill``
   * - SR-5
     - messages, SECURE_AT_COMMIT, ASCENDING_SECURE
     - Without securing, a commit sends a third REGAIN for its two written lines, since a
       regained line is taken again. With securing in the order written, a commit
       secures its first written line and then regains a line below it, so two commits
       can each hold the line the other needs and reject each other for ever.
     - ``sr5_commit_secure_order``
   * - ONCE requester
     - messages, ONCE_MARKS_TRACKED
     - An L1 tracks a line it holds, loses it through its own ONCE writeback, and the L2,
       which never saw it tracked, grants E to the other L1.
     - ``msg_once_requester_tracked``
   * - refill of a tracked way
     - messages, SNOOP_CHECKS_PENDING_WAY
     - A snoop to a way refetching its own tracked line is answered ACCEPT, tracked 0, and
       the L2 then lets another L1 write a word this L1 wrote.
     - ``msg_snoop_refill_tracked``
   * - obligation 5
     - messages, L2_SNOOPS_REFETCH
     - The L2 holds a snoop to a way with a sampled miss while the miss waits behind the
       request that needs the snoop: deadlock.
     - ``msg_l2_refetch_snoop``
   * - S3 access in the decision
     - pipeline, S3_WORDS_IN_SNOOP
     - A transactional load in S3 in the decision cycle is not cancelled and not seen: a
       WRITE on its word passes.
     - ``pipe_s3_words_in_snoop``
   * - mask bypass
     - pipeline, READ_CYCLE_BYPASS
     - A transactional load's mask write and the snoop's mask read share an edge, and the
       snoop misses the load.
     - ``pipe_mask_write_bypass``
   * - forwarding
     - pipeline, FORWARD_AFTER_WRITE
     - A load that read the array before a store-buffer write returns the old word.
     - ``pipe_forward_after_write``
   * - replay order
     - pipeline, REPLAY_HOLDS_LINE
     - A store cancelled in S3 re-enters S1 in the next cycle, and a load of its word in
       S2 finds the queue empty and returns the old word.
     - ``pipe_replay_order``
   * - load after refill
     - pipeline, LOAD_HIT_NEEDS_S2_HIT
     - A load read the array while its line was invalid, the fill installed before its
       S3, and it hit on the old word.
     - ``pipe_load_after_refill``
   * - commit and snoop
     - pipeline, COMMIT_SEES_SNOOP
     - A passing snoop takes a written line without data in the cycle the commit clears
       ``tx_write``. The committed word is then only in an S line that the L2 does not
       count as held (after a WRITE) or does not know to be dirty (after a READ).
     - ``pipe_commit_snoop_same_cycle``
   * - abort and snoop
     - pipeline (edge order)
     - A core ABORT and a READ on a written line at one edge leave it S with the aborted
       word.
     - ``pipe_abort_snoop_same_edge``
   * - plain store on a written line
     - messages, PLAIN_STORE_ABORTS
     - A plain store writes a line with ``tx_write``. The L2's copy is then old, and the
       line does not count as dirty, because a rollback will invalidate it.
     - ``f4_plain_store_written_line``
   * - F-8
     - messages, ONCE_HELD_WHILE_SECURING
     - The ONCE check of an owned written line lands between the commit's two scans and
       keeps the line in S. The commit regains it after a line above it (see
       Counterexamples of F-8 and F-13).
     - ``f8_once_secured_regain``
   * - F-13
     - messages, REJECT_WHILE_SCANNING
     - A snoop that passes (a READ, or a WRITE on a word not written) takes an owned
       written line between the commit's two scans. The commit regains it after a line
       above it (see Counterexamples of F-8 and F-13).
     - ``f13_snoop_between_scans``
   * - F-32
     - messages, ONCE_WAITS_FOR_CLEAN
     - The check drops a line that a plain store made M while the CLEAN for a released
       transactional store waits. A READ is answered data 1 and takes the CLEAN as its
       data, and the ONCE_WRITEBACK then reaches an L2 that counts the L1 as a sharer
       (see Counterexample of F-32).
     - ``f32_once_check_clean_pending``

Other counterexamples during development came from the models themselves and were fixed
there: a CLEAN already sent counted as stale data, a request copied into S1 before the
rollback marked it, a replayed request removed from the wrong queue slot, a commit and a
snoop abort taken in the wrong order at one edge, and a commit pruned only one cycle late.
When the ONCE check became a step of its own, the message model first failed on two
gaps of its own that the immediate check had hidden. The OWN of a transactional store to
a written line in S carried only the store's word, so a commit that kept the line through
its check published a word that the other L1 had read (a lost update). The RTL carries
every written word since F-1, and the model now does too. A clean line granted ONCE for a
load sat in E beside the other L1's S copy until its check and failed "single owner",
which now leaves such a line out.

Counterexamples of F-8 and F-13
-------------------------------

Each fault was run twice with its rule off: once as ``make -C model cases`` runs it, which
stops at the REGAIN order assertion, and once with that assertion removed, which runs on
to the deadlock that the order protects against. The steps below are from runs with one
thread, whose breadth-first trace is a shortest one and does not vary. With 4 threads the
same runs stop sooner, on a longer trace. L1 A commits, L1 B is the other L1, X is line 0
and Y is line 1.

F-8, ``ONCE_HELD_WHILE_SECURING`` off, REGAIN order assertion after 20 steps:

#. B loads word 0 of X in a transaction. A stores word 1 of X in a transaction, and
   the L2 grants it ONCE, because B tracks X. A's X is M with ``tx_write``, and its
   check waits.
#. A stores word 0 of Y in a transaction. A plain load of word 1 of Y by B leaves A's
   Y in S.
#. A commits. Its scan for lost lines takes Y and passes X as owned.
#. The ONCE check of X lands and keeps X in S.
#. The securing scan finds no owned line below Y and sends REGAIN Y, whose fill
   secures Y.
#. The next round finds X lost and sends REGAIN X below the secured Y.

With the assertion removed, Rumur reports a deadlock after 27 steps. B has written word
0 of X and of Y, and A word 1 of both, each line taken by a passing WRITE. The check of
A's X lands between A's scans as above, so A secures Y and then regains X. B regains X
first and secures it, then regains Y. Each L1 rejects the other's REGAIN snoop without
counting, because it meets a secured line.

F-13, ``REJECT_WHILE_SCANNING`` off, REGAIN order assertion after 17 steps:

#. A stores word 0 of X and word 1 of Y in a transaction, both granted E.
#. A plain load of word 0 of Y by B sends a READ, which passes and leaves A's Y in S.
#. A commits. Its scan for lost lines takes Y and passes X as owned.
#. A plain load of word 1 of X by B sends a READ, which passes and leaves A's X in S.
#. The securing scan finds no owned line below Y and sends REGAIN Y, whose fill
   secures Y.
#. The next round finds X lost and sends REGAIN X below the secured Y.

With the assertion removed, Rumur reports a deadlock after 22 steps. B's transactional
store to word 0 of Y takes A's Y, and A commits and takes Y as its lost line. B's
transactional store to word 1 of X then passes at A as a WRITE and takes X between A's
scans, so A sends REGAIN Y. B commits, secures X below its own lost Y and sends REGAIN
Y. A's REGAIN Y is granted and secured first, and A then sends REGAIN X. Each L1 rejects
the other's REGAIN snoop without counting.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 14 14

   * - rule off
     - order check
     - result
     - states
     - time
   * - ONCE_HELD_WHILE_SECURING
     - in
     - REGAIN order, 20 steps
     - 1,129,723
     - 107 s
   * - ONCE_HELD_WHILE_SECURING
     - removed
     - deadlock, 27 steps
     - 1,425,835
     - 143 s
   * - REJECT_WHILE_SCANNING
     - in
     - REGAIN order, 17 steps
     - 900,952
     - 78 s
   * - REJECT_WHILE_SCANNING
     - removed
     - deadlock, 22 steps
     - 1,323,144
     - 129 s

These four runs were started at 01:23 UTC on 2026-12-22 (machine clock), one after the
other, with one thread each, on the model files that ``make -C model cases`` generates,
with the order assertion made ``true`` where the table says so. Neither rule needed a narrower model, and
with both rules on every run passes.

Counterexample of F-32
----------------------

Before a ONCE grant released a second access, no ONCE check could meet a pending CLEAN.
The access that waited for the fill finds the line E, or M with ``tx_write``, so it never
needs a clean, every later access to the line waited for the check, and a way whose CLEAN
waits gets no fill. ``ONCE_WAITS_FOR_CLEAN`` turned off then gave no counterexample, and
the run explored the same 1,442,008 states as with it on (make model, run of 09e0cef).
An added invariant, not kept, that no way with ``once`` set has a CLEAN in the castout
buffer held at both sizes with the rule off. The model's checks were not the gap, since
its L2 already refuses a castout from an L1 that it does not count as owner. The model
also kept a line written back by its check in M until the castout buffer was free, and a
snoop in that time cancelled the writeback, so the double delivery of F-32 had no state
to occur in. With the released access and the line dropped at the check, the rule turned
off gives the counterexample listed under Findings.

The steps below are from the one-thread run with the rule off. It stops after 14 steps at
both sizes. L1 A is granted ONCE, L1 B is the other L1, and X is line 0.

#. B loads word 0 of X in a transaction. A's plain store to word 1 of X sends OWN, whose
   WRITE passes at B and leaves B's X invalid with its tracking, so the L2 grants A ONCE.
#. B's plain load of word 1 of X sends a READ to A, which waits behind A's fill.
#. The fill serves the plain store, and X is M. A begins, and its transactional store to
   word 1 of X, released by the grant, finds X M without ``tx_write`` and starts a CLEAN.
#. The ONCE check drops X while the CLEAN waits and leaves its ONCE_WRITEBACK due.
#. The READ is answered data 1. The L2 takes the CLEAN as the answer's data and counts A
   as a sharer.
#. The ONCE_WRITEBACK leaves after the CLEAN and reaches the L2 as a castout from an L1
   that does not own the line.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - run, rule off
     - result
     - states
     - time
   * - messages
     - castout from a non-owner, 14 steps
     - 507,811
     - 38 s
   * - messages-one-line
     - castout from a non-owner, 14 steps
     - 140,006
     - 7 s

These two runs were started at 13:17 and 13:18 UTC on 2026-12-23 (machine clock), one
thread each, on the model of 2892ae8 with the rule made ``false`` and, for the second,
the sizes that ``make -C model`` sets for ``messages-one-line``. With the rule on both
sizes pass (see Runs).

Runs
----

The results below are from make model, run of 728a0d2: ``make -C model`` started at 13:18
UTC and the message rules of ``make -C model cases``, one after the other, started at
13:21 UTC on 2026-12-23 (machine clock), with Rumur 2025.02.02 and 4 threads a run, one
run at a time, on a machine shared with other work (load average 9 to 11). Times are
those the verifier reports. Generating and compiling a verifier takes about 20 seconds
more. The earlier figures are from make model, run of 09e0cef, before the released
access and the line dropped at the check, started at 12:15 UTC on the same day with a
load average below 1. Its state counts equal those of the model of 2026-12-22. The
pipeline model did not change.

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 17 17 10

   * - run
     - states before
     - states
     - rules fired
     - time before, after
     - result
   * - messages
     - 1,442,008
     - 1,506,149
     - 4,904,004
     - 64 s, 72 s
     - no error
   * - messages-one-line
     - 784,395
     - 1,242,571
     - 5,743,100
     - 35 s, 59 s
     - no error
   * - pipeline
     - 6,257,350
     - 6,257,350
     - 15,614,010
     - 62 s, 65 s
     - no error

The released access and the line dropped at the check add 4 % to the states at two
lines, where the access limit leaves room for only one released access, and 58 % at one
line. Part of the longer times comes from the higher load. Both runs stay inside the
limit of 300 seconds, which is unchanged.

Each message rule turned off gave a counterexample within 10 seconds. The state counts
are those explored when it was found, and they and the property that fails first vary
from run to run with 4 threads. ONCE_GRANTS and SNOOP_CHECKS_PENDING_WAY, which stopped
at "one writer a word" on 2026-12-22, stopped at "no tracking on a line another L1 can
write" in this run, on a state that breaks both. ONCE_DROPS_TRACKED stopped there too in
an earlier run of the same model file and at "single owner" in this one.
ASCENDING_SECURE stops at the REGAIN order assertion before its deadlock.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - message rule off
     - property that failed
     - states
   * - ONCE_GRANTS
     - no tracking on a line another L1 can write
     - 3,775
   * - ONCE_DROPS_TRACKED
     - single owner
     - 30,824
   * - NO_DATA_FROM_TX_WRITE
     - L2 holds the committed value unless a line is dirty
     - 2,467
   * - SECURE_AT_COMMIT
     - commit regained more lines than it wrote
     - 42,305
   * - ASCENDING_SECURE
     - REGAIN below a line the commit has secured
     - 182,850
   * - CLEAN_HOLDS
     - data in flight is the committed value
     - 1,971
   * - SNOOP_CHECKS_PENDING_WAY
     - no tracking on a line another L1 can write
     - 46,828
   * - L2_DROPS_REUSED_WAY
     - snoop applied to another line in its way
     - 49,205
   * - ONCE_MARKS_TRACKED
     - no tracking on a line another L1 can write
     - 59,096
   * - L2_SNOOPS_REFETCH
     - deadlock
     - 71,144
   * - PLAIN_STORE_ABORTS
     - L2 holds the committed value unless a line is dirty
     - 1,217
   * - ONCE_HELD_WHILE_SECURING
     - REGAIN below a line the commit has secured
     - 270,543
   * - REJECT_WHILE_SCANNING
     - REGAIN below a line the commit has secured
     - 430,429
   * - ONCE_WAITS_FOR_CLEAN
     - castout from an L1 that does not own the line
     - 295,203

The pipeline rules were not run again, because the pipeline model did not change. The
figures below are from ``make -C model -j2 cases`` started at 01:12 UTC on 2026-12-22,
with at most two runs at a time and a load average of 4 to 7. READ_CYCLE_BYPASS and
COMMIT_SEES_SNOOP stopped on another property than in the run before it, because the
threads reach a different failing state first.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - pipeline rule off
     - property that failed
     - states
   * - LIVE_STATE_IN_S3
     - load returned a value other than the last store in order
     - 16,549
   * - LIVE_FLAGS_IN_S3
     - no store lost
     - 366,860
   * - CANCEL_S3_STORE
     - no store lost
     - 265,591
   * - S3_WORDS_IN_SNOOP
     - snoop missed a tracked access
     - 197,876
   * - READ_CYCLE_BYPASS
     - snoop conflict from a stale mask bit
     - 393,358
   * - FORWARD_AFTER_WRITE
     - load returned a value other than the last store in order
     - 96,193
   * - ABORT_DROPS_IN_FLIGHT
     - tracking only inside a transaction
     - 5,915
   * - COMMIT_WAITS_FOR_STORES
     - commit answered before an earlier transactional store passed S3
     - 74,642
   * - ANNOUNCE_STOLEN
     - load hit answered later than the bound
     - 164,569
   * - REPLAY_HOLDS_LINE
     - load passed an older store to its word
     - 134,969
   * - LOAD_HIT_NEEDS_S2_HIT
     - load returned a value other than the last store in order
     - 318,243
   * - COMMIT_SEES_SNOOP
     - no store lost
     - 373,414

Sizes that did not finish within five minutes were cut down. Earlier versions of the
message model at two lines with no limit on accesses, and with four accesses per L1, were
stopped after 10 to 17 minutes with more than 20 million states and still growing. One L2
eviction at two lines took 4.4 million states and 364 s. The pipeline model with three
requests passed 48 million states in 600 s.
