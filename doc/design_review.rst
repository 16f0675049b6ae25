Weever-L1D design review
========================

The plan was reviewed against the requirements before design work, by reviewers who had
no part in it and who reported only faults they could show with a concrete case. Each
fault was checked against the plan and the kit's views, and the plan was changed as
stated, with no requirement eased. A second reading of the plan and the requirements
added six cases, SR-1 to SR-6. The fixes below are those now in the Weever-L1D
specification and the Weever-L1D interface, so where a later fix replaced an earlier one
the row gives the later. Testbench runs are named as in the Verification section of the
Weever-L1D specification.

.. list-table::
   :header-rows: 1
   :widths: 7 8 31 30 24

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - serious
     - A transactional store writes word 0 of a line, and a read snoop for word 5 passes
       and takes all 16 words to the L2, the uncommitted word 0 among them. An abort
       then leaves that word in memory. A passing invalidation of a read-set line also
       dropped the L2's record of this L1, so a later conflicting write was never
       snooped.
     - A passing snoop takes no data from a line with ``tx_write``. A passing READ
       leaves it S with tracking. Every answer carries the tracked flag and the L2
       keeps snooping such lines. Lost written lines are regained before the commit is
       answered, and every miss that regains a lost line, the OWN of a later store
       included, carries all its written words in ``l2_miss_mask``.
     - Message-level model (two L1s, invariants on uncommitted words, memory after
       abort, one writer a word, deadlock). Review run: transactional store to word 0,
       READ snoop on word 5 (no data, tracked), abort, word 0 in the L2 image, and the
       miss mask of a later store to the lost line.
   * - DR-02
     - serious
     - A store to an E line reads the state in S2 while a WRITE snoop decides from the
       old state, and both change the line at the same edge: the store is lost or two
       cores own the line. A transactional load in S2 is likewise missed by a snoop
       deciding in the same cycle.
     - A snoop's change takes effect at its decision edge. A store in S3 in the
       decision cycle that hits the snooped way is cancelled and replayed, as is an
       access that misses or found a tag parity error. A load that hits goes on ahead of
       the snoop, and the words of a transactional access in S3 count in the snoop's
       compare (M-1). A hit to another way of the set goes on. Accesses behind it decide
       in S3 from the live state. A snoop sees the flags and mask writes of every access
       past S3.
     - Pipeline model with one access and one snoop at every offset from -3 to +3.
       Offsets run.
   * - DR-03
     - serious
     - Two transactional loads to words 0-3 and 4-7 of a line with a stale read bit
       both read ``tx_read`` = 0 in S2 and both replace the read field, leaving only
       words 4-7. A WRITE snoop to word 1 then passes and the transaction commits on a
       stale read.
     - The first tracked access, flags and LRU are decided in S3 from the live flag
       flops.
     - Pipeline model. Review run: back-to-back transactional loads to each pair of
       beats of a line with stale mask bits, then a WRITE snoop to each word, each
       rejected.
   * - DR-04
     - serious
     - A load accepted in the cycle a fill starts meets four stolen cycles before S1 and
       answers after 8 cycles against a bound of 5. Castout reads do the same.
     - A cycle is stolen only while the hold entry of the skid buffer is empty, and the
       request it displaces keeps ``lsu_req_ready`` low until the hold entry has
       drained, so an accepted request meets at most one stolen cycle.
     - Stolen run: load hits while a fill, a castout, a forced store write and the
       tracker's tag read begin at every offset. Latency assertion in every run.
   * - DR-05
     - serious
     - The store buffer drained only in free S1 cycles, so under a stream of hitting
       loads a commit never answered. A castout or snoop data read of a line with a
       buffered store sent stale data, and the store later drained into a refilled way.
       Three stores and then loads need three entries.
     - Four entries, with one cycle of forwarding after each write. A commit waits only
       until its stores pass S3 and then clears their mark. Without a lost line it is
       answered in the later of 7 cycles after the COMMIT and 6 cycles after the S3
       cycle of its last store. A line's buffered stores are written in forced cycles
       before a castout, clean or snoop data read and before a refill of its way.
     - Stolen run: transactional store, COMMIT, 200 hitting loads. Store then snoop
       data and store then eviction under continuous loads, against the L2 image.
       Three stores then loads with ready high.
   * - DR-06
     - serious
     - An abort at the reject limit leaves three transactional stores in S1 to S3 and
       two in the skid buffer. They set ``tx_write`` and write the array with no
       transaction open, and the next commit makes them permanent.
     - An ABORTED state holds until the core acknowledges (now only by ACK, see SR-2).
       Transactional requests in flight at the abort edge, and later ones, change
       nothing, and loads answer TX_ABORTED.
     - Aborts run at limit 0 and at a higher limit, by core ABORT and by overflow,
       during transactional store streams, then plain loads and the L2 image. The
       pipeline model includes the skid buffer, S1 to S3 and the store buffer.
   * - DR-07
     - serious
     - ``rst_n`` falls in cycle k but the ready flops stay high until the control
       registers reset two edges later, so transfers are taken and dropped. Fill credits
       held by the L2 never return, and a castout counter reset to full overflows the
       L2.
     - The ready flops clear from the raw reset one edge early and release no earlier
       than the logic, and the valids and credit pulses of the outputs clear from it
       too. ``l2_reset_active`` tells the L2 to stop and drop this L1's lines, and fill
       beats and credit pulses driven while it is high are dropped. All credit counts
       restart at zero and are granted afresh.
     - Reset run, twice, with ``rst_n`` low for 1 and for 3 cycles at random points with
       the L2 model running: no handshake at a reset edge, credits consistent, an access
       in the first cycle after release.
   * - DR-08
     - serious
     - A second load to a beat merges into the miss entry one cycle after that beat has
       answered the first load, and waits for it forever.
     - Requests to a line with a busy entry do not merge. They wait in the replay queue
       and are replayed after the fill is installed, and a load miss is answered by its
       replay, not from its fill beat.
     - Stolen run: beats spaced by the L2 model and a second load or store to each beat
       one cycle after it passes.
   * - DR-09
     - serious
     - A plain store makes a line M, the first transactional store casts it out but the
       beats wait for credits, an abort invalidates the line and the retry reads the old
       value from the L2.
     - The transactional store waits until the clean has left the block. The L2 orders
       a castout ahead of later misses and snoops of the line. A miss for a line still
       in the castout buffer is held until it has left, and a snoop to it is answered
       from the castout under way.
     - Clean run: castout credits held at zero through a transactional store to an M
       line, then abort and retry. Message-level model.
   * - DR-10
     - serious
     - With valid/ready on ``l2_miss`` and a registered ready, one request transferred
       twice when the L2 held ready for two cycles. Driving the request registers from
       the L2's ready puts logic behind an L2 input, which revision B cannot afford.
     - ``l2_miss`` is credit-based. The block sends only on credit-based channels.
     - The L2 model expects one request for each entry id in every run. Revision B
       timing from every ``l2_`` input.
   * - DR-11
     - serious
     - The macros' Liberty charges 1.345 pJ an edge on each clock pin, about 2.8 mW a
       macro, on top of the specified macro powers: about 170 mW of macros, not the
       53 mW the grid assumed, and three times the estimated drop over the array.
     - The grid is sized for about 300 mA at the typical corner, with dense M5 to M7
       straps over the array and the mask macro.
     - Power and drop checks on the first gridded, placed database, with macro power
       and each rail's drop recorded in the runs.
   * - DR-12
     - serious
     - After warm-up the lines are M, and each first transactional store to one needs a
       four-beat clean, so the planned workload cannot reach 1000 lookups a kilocycle.
     - One lookup a cycle is promised only for hits that need no L2 transfer. The clean
       has a specified cost, and the workload's transactional stores hit lines not
       dirty at BEGIN.
     - Workload run (``FIGURE lookups_per_kcycle`` = 1000). Clean run.
   * - DR-13
     - minor
     - A miss request carried no way, so the L2 could not name a line this L1 fetched
       in a snoop.
     - ``l2_miss_way`` carries the victim way chosen when the miss entry is allocated,
       and the miss requests of one set leave in allocation order. Ways with a fill
       outstanding leave later victim searches.
     - Message-level model. Review run: snoops to every way of a set while a miss to it
       waits for its credit. The L2 model checks the way of every miss in every run.
   * - DR-14
     - minor
     - Revision B's 520 ps budgets placed after the locked limits would not bind, and an
       SDC at 430 ps would pass.
     - The 520 ps entries are in ``signoff/weever_l1d_revb.limits.toml``, included ahead
       of the locked file.
     - A verbose revision B sign-off shows the ``l2_`` budget at 0.520 ns.
   * - DR-15
     - minor
     - Shift mode held ``scan_en`` by case analysis, so its tree and the change to
       capture were timed in no mode, and chain hold through clock gates with test
       enable held at 1 went unrepaired.
     - ``scan_en`` is free in shift mode, with an input delay on the 10 ns clock. Only
       func holds it at 0.
     - Sign-off timing in shift mode.
   * - DR-16
     - minor
     - A parity abort rebuilt its conflict address from the tag that failed parity.
     - A parity abort reports the request's line address. Mode bit 0 writes inverted
       parity so that the testbench can reach the case.
     - Testbench case with mode bit 0 on a tracked line.
   * - DR-17
     - minor
     - Chains sized as flops / 300 at first synthesis leave 6.7% growth before a chain
       passes 320.
     - N = flops / 256, rounded up, checked again at RTL freeze.
     - The scan check of every chain's length in CI.
   * - DR-18
     - minor
     - The north pins on half the edge had 1.65 slots a pin, not two.
     - The north pins take the east two thirds of the north edge (2.11 slots a pin with
       the miss mask of SR-6).
     - The pin-side check in CI. Global-route overflow along the north edge.
   * - SR-1
     - serious
     - Core A's transaction reads word 0 of a line. Core B's store to word 5 passes
       A's snoop, B gets the line in M, and B's later store to word 0 hits silently, so A
       is never snooped and commits on a stale read.
     - While another L1 reports the line tracked, the L2 grants ONCE. The block serves
       the waiting accesses and never keeps the line in E or M (M-3). A line with
       transactional writes stays in S as a lost written line, a line only read by the
       transaction stays in S, a line written by a plain store is written back and
       dropped, and any other line is dropped, so the next write causes a snoop with its
       own mask.
     - Message-level model with two L1s on a shared counter word. Review run: ONCE
       grant, waiting accesses, ONCE_WRITEBACK, line dropped, next access misses, and a
       tracked line kept. Clean run: a ONCE grant whose waiting stores need a clean.
   * - SR-2
     - serious
     - A snoop aborts a depth-1 transaction, and a nested BEGIN sent before the notice
       arrives is taken as the acknowledgement. The dead transaction's stores take effect
       again and the core's restarted outer BEGIN counts as depth 2, so its commit
       commits nothing.
     - A fourth command, ACK, sent after the NOTICE, is the only way out of the ABORTED
       state. BEGIN, COMMIT and ABORT in that state are answered with the abort code and
       have no effect.
     - Crossing run with a nested BEGIN and a COMMIT between the abort and the NOTICE.
   * - SR-3
     - serious
     - A plain store to an E line is followed in the next cycle by the first
       transactional store to it. The second store read E in S2 and, with only flags
       taken live in S3, skips the clean. An abort then invalidates the line and loses
       the committed first store.
     - S3 takes the MESI state from the live flops too, and decides hit, upgrade and
       clean from it. A store in S3 in a snoop's decision cycle is cancelled and
       replayed if it hits the snooped way, and any access if it misses or found a tag
       parity error.
     - Pipeline model. Clean run: the two stores 1 to 3 cycles apart, then abort and a
       read of the L2 image. Offsets run.
   * - SR-4
     - serious
     - A snoop names only set and way. Around a refill the block cannot tell a snoop
       for the old line from one for the new line, and must answer within 4 cycles, so
       it can leave two owners or invalidate the new line.
     - For each set and way the L2 finishes earlier snoops before the first fill beat
       and transfers no snoop between the edge at which it samples the miss and the
       edge of the last fill beat. A snoop accepted up to the first of these edges
       refers to the old line. One accepted at the second or later refers to the new
       line and, until the install, is decided against the granted line.
     - Message-level model with snoops crossing a miss. L2 model assertion of the
       ordering. Review run: snoops to every way of a set while a miss to it waits for
       its credit, and snoops of each type 2 to 9 edges after the last fill beat.
   * - SR-5
     - serious
     - Two committing transactions have written disjoint words of two lines. Each
       regains the line it lacks with a non-conflicting request, which takes it from
       the other, and this repeats without end and without a counted reject.
     - At commit the written lines are secured in ascending line address, owned lines
       included, and non-conflicting snoops to secured lines are rejected without
       counting until the commit completes. The line of a REGAIN counts as secured from
       its last fill beat. True conflicts keep the counted limit.
     - Message-level model with two committers on two lines and a progress check.
       Review run: two lost lines regained in ascending order under a stream of
       non-conflicting snoops, each line regained once.
   * - SR-6
     - serious
     - The miss request carried no word mask, so the L2 could only snoop other L1s
       with all 16 words, which meets their tracked words and aborts transactions that
       share only the line.
     - ``l2_miss_mask`` gives the words of the request that allocated the entry, and
       every written word for REGAIN and for a load or store to a lost written line. A
       request that waited on the entry is served from its fill only if the grant covers
       its words (E all, S a load's, ONCE those in the mask, a store's only for OWN or
       REGAIN), and otherwise waits until the entry is free and misses or upgrades with
       its own words. Fixed in the RTL after freeze ("Serve a waiting request from a fill
       only where the grant covers its words (SR-6, after freeze)"), directed case
       ``sr6_waiting_outside_mask``.
     - Port table of the interface. The L2 model builds its snoop masks from it and
       checks the mask of each miss type in every run, most often in the misses and
       random runs. The reference model fails a store served under a ONCE grant that
       does not cover it.

The S2 path (tag read, compare, hit to the far channel, way select, OR chain west) was
noted without a fault. It is estimated at about 950 ps in LVT and 860 ps with SLVT, so
it is the first path that placed timing must watch.

Findings of the protocol models
-------------------------------

The protocol models found the cases below after the RTL was written. Each has a directed
case in ``tests/cases`` and a rule in the Weever-L1D protocol models document. The status
says how each was closed and whether the bench runs its case.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - #
     - severity
     - failing case
     - status
   * - M-1
     - minor
     - The RTL cancels and replays a load that hits the snooped way in the snoop's
       decision cycle, so such a load can exceed the 5-cycle bound. The pipeline model
       closes the case without the cancel, by counting the words of the access in S3 in
       the snoop's compare.
     - Fixed in the RTL; directed case ``pipe_s3_words_in_snoop`` in the bench. A load
       that hits goes on ahead of the snoop, and the snoop counts the words of a
       transactional access in S3, a store's too, so the interface has no exception to
       the load-hit bound. The offsets run checks the new order at offset -1.
   * - M-2
     - serious
     - A snoop to a way that is refetching its own tracked line is answered as for a line
       given up, which misses a conflict with its tracking.
     - The RTL already follows the rule: the refetch keeps the way's flags, and the
       snoop checker decides every snoop to the way against them, before and after the
       L2 samples the miss and after the last fill beat. The interface, which described
       such a snoop as one for a line given up, now states the rule. Directed case
       ``msg_snoop_refill_tracked`` in the bench.
   * - M-3
     - serious
     - A line granted ONCE that a transactional access left in E or M stays in the
       block, which reopens SR-1 for the next plain write of another core.
     - Fixed in the RTL; directed cases ``msg_once_tracked_line``,
       ``msg_once_requester_tracked`` and ``msg_once_regain`` in the bench. The ONCE
       check keeps a line with ``tx_write`` in S as a lost written line and a line only
       read by the transaction in S, writes back a line that a plain store made M, and
       drops any other line. A dropped line keeps its tracking in its way, and a request
       of the line that misses while the ONCE entry is still busy waits for it, so that
       the line comes back into that way. A REGAIN granted ONCE is kept until its commit
       is over and then written back.
   * - M-4
     - serious
     - Granting a stolen cycle whenever the skid buffer's hold entry is empty lets one
       load meet three stolen cycles and answer in 7 cycles.
     - The RTL already follows the rule. In the model a displaced request stays at the
       head of the skid buffer, where an empty hold entry does not show it. In the RTL it
       moves into the hold entry, and a request waits in the input register only behind
       a full hold entry, so an empty hold entry means that no waiting request has met a
       stolen cycle. An assertion in the skid buffer now checks this. Directed case
       ``pipe_stolen_cycles`` in the bench.
   * - M-5
     - minor
     - Obligation 5 of the L2, taken as written, deadlocks a refetch; obligation 4 must
       name a miss for another line.
     - Fixed in the interface. Obligation 4 ends the tracked mark only at a miss for
       another line, and obligation 5 lets the L2 keep snooping a way whose miss fetches
       the line it counts as tracked there, which the block decides against the
       tracking. Directed case ``msg_l2_refetch_snoop`` in the bench.
   * - M-6
     - minor
     - The order of a transactional request accepted in the same cycle as a COMMIT is not
       specified; the models assume the core never sends both.
     - Fixed in the interface. Such a request counts as accepted before the COMMIT, as
       the RTL does, so the COMMIT waits for such a store.

Findings after RTL freeze
-------------------------

A reading of the RTL against the interface, after the protocol-model fixes, found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - #
     - severity
     - failing case
     - status
   * - F-1
     - serious
     - The OWN of a store to a written line that has lost ownership carried only the
       store's words in ``l2_miss_mask``, not every written word, so another L1 that
       had read a written word after the line lost ownership was not snooped for it.
       The review run expected the store's words alone, and the L2 model accepts
       either mask in the random runs.
     - Fixed in the RTL after freeze: the miss entry adds the write bits that it reads
       from the mask macro to the request's words. The review run's case now expects
       the store's words and every written word (mask 0005), and fails on the RTL of
       the freeze, which sends 0004.
   * - F-2
     - serious
     - The protocol models keep only the written words of a lost written line valid. In
       the RTL a load of any word of an S line with ``tx_write`` hits, so it can return
       a word that another core has written since the line lost ownership.
     - Fixed in the RTL after freeze ("Regain a lost written line before a load of it
       is served (F-2, after freeze)"), directed case ``f2_lost_line_load``. A load of a
       written line that has lost ownership misses and sends OWN with its own words and
       every written word, the fill keeps the written words, and the load is replayed on
       the line in M. The case fails on the RTL before the fix, where the load hits and
       returns the word from before the other core's write. The message model sends the
       same OWN.
   * - F-3
     - minor
     - The specification says that a released request that needs a clean or an OWN miss
       keeps its release, so the ONCE check waits for it. A second request of the line
       that waits on the clean entry withdraws all the line's releases, so the check
       can run first. The RTL then writes the line back and fetches it again, which is
       correct, but the sentence overstates the rule.
     - Fixed in the specification and the interface, with no RTL change. Both now say
       that a release is kept only while no other request of the line waits again, and
       that the check can otherwise come first and make the waiting request miss (for a
       line whose clean is pending, see F-32).
   * - F-4
     - serious
     - A plain store during a transaction to a line with ``tx_write`` wrote the line like
       any store. An abort then invalidated the line, and the committed store was lost
       with it. The interface listed this as a limitation, and the message model made
       such a store join the transaction, so neither found a fault.
     - Fixed in the RTL after freeze (Abort the transaction before a plain store to a
       written line (F-4)), directed case ``f4_plain_store_written_line``. The store
       aborts the transaction with code 10 and is served on the rolled-back line. The
       message model checks the rule (PLAIN_STORE_ABORTS), and the random and misses
       runs now send plain stores to written lines. On the RTL of the freeze the case
       finds no NOTICE and, after a core ABORT, the old word in place of the store's.
   * - F-5
     - minor
     - An access in S3 at the edge after the tracker allocates a REGAIN entry is replayed
       once, because it was not compared with that entry. A load hit in that cycle then
       answers after 9 cycles against the bound of 5. The random run with seed 4 meets
       the case since it sends plain stores to written lines (load 2927 at edge 15282,
       during a commit that regains a lost line).
     - Fixed in the RTL after freeze (Compare an access with the line of a REGAIN taken at
       the last edge (F-5)), directed case ``f5_access_after_regain_alloc``. S3 compares the
       access's line and set with the tracker's register of the line to regain, and only an
       access to that line waits for the entry. Before the fix the case finds 31 of 40 load
       hits of another line answered after 8 cycles, for a line of the same set and of
       another set alike. A snoop meets no such race, because a REGAIN entry starts with
       its mask query and the snoop's registered compare with the entries only counts
       castout, clean and filled entries.
   * - F-6
     - serious
     - In the random run with seed 10, not one of the bench's runs, the L2 image of one
       line differs from the reference model in beat 0 after the drain. A plain store
       had sent OWN for the line, the grant was ONCE, and a transactional store waiting
       behind it cleaned the line, wrote beat 0 and was committed without a REGAIN. The
       line later left as SNOOP_DATA, and the L2 image lacks that write.
     - Fixed in the RTL after freeze (Hold the commit's last check while a ONCE check
       decides (F-6)), directed case ``f6_once_check_at_commit``. The ONCE check of the line
       decided in the cycle after the tracker's last look for lost lines. It kept the line
       in S with ``tx_write``, as the ONCE grants rule says, and the clear of the next cycle
       committed the line in S, so its data was never regained or written back. The commit
       now holds its last check while a ONCE check is injected or decides, sees the lost
       line and regains it. Before the fix the case loses the transactional store's word
       in the L2 at one snoop position for each of its three snoop bursts. The fault lies
       in the tracker and the ONCE check, which the plain-store rule of F-4 did not touch,
       so the RTL of the freeze has it too. The pipeline model checks the same race for a
       snoop (COMMIT_SEES_SNOOP) but does not model the ONCE check, so it could not find
       this case.
   * - F-7
     - minor
     - Four registers of 16 bits or more that have an enable are not behind a clock
       gate, against the rule in the Clock tree section of the Weever-L1D
       specification. ``s2_tag`` of the lookup pipe (40 bits) loads under
       ``lookup_go`` like the gated S2 request, and ``candidate_onehot_q`` of the
       replay queue (16 bits) loads whenever no candidate is held. ``scan_lost`` and
       ``scan_from_zero`` of the transaction tracker are 16 copies each of one flag of
       the commit scan. All four hold through a mux and are clocked every cycle.
     - Fixed in the RTL after freeze (Put four wide registers behind clock gates (F-7)).
       Found by the clock gating report on run rev-a-3. ``s2_tag`` now loads with the S2
       request behind its gate (``u_s2_gate``, enabled by ``lookup_go``).
       ``candidate_onehot_q`` has a gate of its own, enabled in reset, when the candidate
       is taken, and when a slot is found while none is held. The one-hot is zero while no
       candidate is held, so the idle cycles that no longer clock it only loaded zero over
       zero, and the proof of the replay slot bound, which asserts that, still passes.
       ``scan_lost`` and ``scan_from_zero`` load in a gated block of their own, one gate
       each, with enables decoded from the conditions of the commit state machine, which no
       longer writes them. Every register keeps its value of every cycle, and the sign-off
       runs of the testbench pass and write the same logs as on the RTL before the fix. On
       the placed layout of the fix the clock gating report passes with 81 ungated
       registers of 8 bits or more, each with its reason, and 12,978 of 16,876 flops behind
       77 clock gates (76.9%). On the RTL before it listed 85 registers and 12,890 flops
       behind 74 gates (76.4%), and with the four rows taken out of the reasons list it
       fails with no reason for exactly these four. The enables of the new gates were timed
       only at placement, with ideal clocks, where the least slack was 190 ps. The clock
       tree, routing and equivalence were not run for the fix.
   * - F-8
     - serious
     - A ONCE check that decides on an owned written line of a committing transaction
       keeps the line in S, as the ONCE grants rule said, so the commit must regain it.
       When the check lands after the commit's scan for lost lines has passed the line
       and before its securing scan reaches it, the line is neither lost in that round
       nor secured, and the commit regains it after a line of higher address. The
       REGAIN order of SR-5 is then broken: two committing L1s can each hold, secured, a
       line that the other needs, and each rejects the other's non-conflicting REGAIN
       snoop without counting, so neither commit ends. Found by an independent reading
       of the interface and the RTL after the fixes above; the message model does not
       model the ONCE check.
     - Fixed in the RTL after freeze (Leave an owned written line alone in the ONCE
       check while the commit secures (F-8)), directed case ``once_secured_regain``, where
       the L2 model plays the other L1. From the commit's first scan to its clear, a ONCE
       check that finds an owned line with ``tx_write`` leaves it as it is, and the entry
       checks it again after the commit or the abort, like a REGAIN granted ONCE; after a
       commit the line is written back and dropped. The case now sends REGAIN Y alone,
       the COMMIT is answered 0 and X leaves as ONCE_WRITEBACK, for 0 to 8 released
       loads. Before the fix, with 3 or more plain loads of X released with the
       transactional store, the check decided between the two scans, the commit sent
       REGAIN X after REGAIN Y and rejected the other L1's WRITE on Y 34 to 37 times in
       1,200 cycles without counting, and neither commit ended. A rule for secured lines
       alone would have missed that window, and a restart of the order would have had to
       give up lines secured in the round.
   * - F-9
     - serious
     - A plain store that the core issues after an outermost COMMIT, and that reaches S3
       while that COMMIT is still securing, meets a written line and ends the commit with
       code 10 (the rule of F-4). The core then runs the transaction again, and its
       re-executed stores can overwrite the plain store that came after it in program
       order.
     - Closed by an interface rule (Commit and stores in flight): the core sends no store,
       plain or transactional, after an outermost COMMIT until that COMMIT's answer, as a core
       that sends stores at retirement does. A plain store that breaks the rule is carried out
       in acceptance order and may be overwritten or read by the transaction when it runs
       again after an abort, and a transactional one may join the transaction (F-19). Holding such a store in the L1 would not have closed the
       finding, because a commit can still abort for a conflict at the limit and an accepted
       store cannot be withdrawn. The rule of F-4 stays correct for a plain store inside a
       transaction. Found by the same reading.

       The testbench checks the rule on the load-store port. A store transferred after the
       edge of an outermost COMMIT, up to and including the edge that samples its ANSWER,
       fails the run with "store accepted while an outermost COMMIT waits for its answer". A
       store at the COMMIT's own edge counts as sent before it. Outermost is the COMMIT that
       takes the nesting from 1 to 0, counted in the core's order at the command transfers,
       so it also holds for a transaction that the block has aborted but not yet reported.
       The random, misses, reset and workload runs hold their stores from the decision to
       commit until the answer, and loads pass the held stores. With the hold removed, the
       check reports 35 to 38 breaks in the misses and reset runs, and the random and workload
       runs stop at the limit of 40 errors. The workload run still gives 1000 lookups a
       kilocycle.

       The directed case ``plain_after_commit`` keeps its stimulus and now fails by this check
       in all nine variants, the store accepted at the answer's edge included, so it stays a
       listed miss. ``plain_after_answer`` sends the same plain store at the first edge after
       the answer, with a held REGAIN and without a lost line, and passes: the COMMIT is
       answered 0 without a NOTICE and the word holds the plain store's value. The commit
       variant of ``f4_plain_store_written_line`` breaks the rule on purpose to show what the
       block does with such a store, and the check expects the break there.
   * - F-10
     - minor
     - The OWN that the F-2 fix sends for a load of a lost written line carries the load's
       words in ``l2_miss_mask`` beside the written words. The L2 treats them all as words
       to be written, so its WRITE snoops abort other L1s' transactions that have only
       read those words. No data is wrong; other transactions abort without need.
     - Open. Found by the same reading. A fix would need a read-word mask in the request,
       which is a change of the L2 interface.
   * - F-11
     - minor
     - The same reading argued that a stream of plain loads can hold off a commit's tag
       reads, so that a commit with lost lines does not end while the stream lasts. The
       directed cases show a stream of plain stores doing it instead. A fill beat write
       waits while a store of its set is in S1, S2 or S3, and a blocked array request
       does not stop the pipe from taking the next request. A store to another line of
       the lost lines' set offered every cycle, or every other cycle, therefore keeps
       the first beat of the commit's REGAIN from being written, and the COMMIT is
       answered only after the stream ends.
     - Closed for the commit by the store rule of F-9, since the core sends no store after
       an outermost COMMIT until its answer, and open for other fills (below). The store
       cases ``commit_under_stores``, ``commit_under_mix`` and ``commit_under_set_stores``
       break that rule, so the bench's check of it now fails them and they stand as listed
       misses; the figures below are from their runs before the rule. Every case runs
       the commit of ``commit_under_loads`` (two lost lines and one owned written line
       between them, 72 cycles alone) under one request offered every cycle, 600 in all.
       Full-word stores to another line of the lost lines' set answer the COMMIT after
       648 cycles, and the same stores every other cycle with loads of another set
       between them after 646 cycles, against a bound of 98 cycles (72 alone and 13
       stolen cycles, each waiting at most the 2 cycles in which the hold entry drains).
       In both runs the stream ended about 605 edges after the COMMIT. The cases that pass
       are ``lost_line_loads``, ``commit_under_stores`` and ``commit_under_mix``. Loads
       of both lost lines answer after 35 cycles, because their OWN misses regain both
       lines and no REGAIN is sent. Loads of the upper lost line from the lower line's
       REGAIN answer after 71 cycles. The bound for a stream with loads of the lost lines
       is 184 cycles, twice the time alone and 20 stolen cycles, because each lost line
       has at most one OWN, which adds at most one round, and a single fill. Full-word stores to a line of
       another set answer after 80 cycles (bound 98). Plain stores to an unwritten word
       of the owned written line or of a lost line end the commit with code 10 after a
       NOTICE (F-4), 8 cycles after the COMMIT, against a bound of 9. Two mixes of loads
       of the lost lines, loads of another line and stores, with a store every third
       cycle, answer after 45 cycles (stores to another set) and 55 cycles (stores to the
       lost lines' set), against 184. In the run with loads of the upper lost line, its
       OWN ends while the round that chose it is still reading tags, and the round starts
       again without a REGAIN for that line (F-17). Outside a commit, which the rule does not
       cover, the case ``fill_under_set_stores`` shows the same wait on the fill of a plain
       load miss (20 cycles alone, bound 30). Under full-word stores to another line of the
       set every cycle, every second or every third cycle, with loads of another set between,
       the load is answered after 614, 613 and 612 cycles, once the 600-request stream has
       ended, and with a store every fourth cycle after 37 cycles. The line reads of castout
       jobs, which wait in the same way from the RTL, were not simulated, and neither were
       more lost lines, irregular fill timing or snoops during the stream.
   * - F-12
     - minor
     - Text faults in the interface found by the same reading: since F-6 the commit's
       clear waits while a ONCE check is injected or decides (up to two cycles a check),
       not one cycle, which the commit latency row did not say; a released load that
       waits for its entry hits a line that the check kept in S only if the transaction
       has not written the line (F-2); and a transaction that makes a plain store to a
       line that it has written aborts on every retry, so it never commits.
     - Fixed in the interface text (Commit, ONCE grants, Latency and throughput,
       Limitations); no RTL change.
   * - F-13
     - serious
     - A snoop that passes the conflict check (a WRITE on words that the transaction has
       not written, or a READ) takes an owned written line X after the commit's scan for
       lost lines has passed X as owned and before its securing scan reaches it. X is
       then lost but was not counted in the round, and the commit regains it after a line
       Y of higher address that it has already secured. As in F-8, another committing L1
       that holds X secured until it regains Y has its WRITE on Y rejected without
       counting, and neither commit ends.
     - Fixed in the RTL after freeze (Reject non-conflicting snoops on owned written lines
       while the commit scans (F-13)). From the start of a round's scan for lost lines until
       its securing scan has decided every owned written line, the tracker holds
       ``commit_scanning``, and the snoop checker treats every owned written line as
       secured: a snoop that does not conflict is rejected with tracked 1 and is not
       counted. The scans wait only for the block's own tag reads, and the flag drops before
       the round's REGAIN asks for a miss entry, so the rejects end without help from the L2
       or another L1. Of the two ways named above, rejecting from the first scan until the
       clear would have held lines while the REGAIN waits on the L2, which can close a cycle
       of waits between two commits, and restarting the round would have had to give up
       lines already secured. Shown by the directed case ``snoop_between_scans``, where the
       L2 model plays the other L1: before the fix, with the WRITE on X accepted 3 to 15
       edges after the COMMIT, the commit sent REGAIN Y and then REGAIN X and rejected the
       other L1's WRITE on Y 34 to 40 times without counting until the bench gave way. Since
       the fix the WRITE on X is rejected from 3 edges on, the commit sends REGAIN Y alone
       and is answered after 37 or 38 cycles, and from 0 to 2 edges the order stays X, Y.
       Release 1.0 has the fault.

   * - F-14
     - serious
     - A REGAIN granted ONCE keeps its miss entry until the clear. A commit that regains
       more lost lines than there are entries, each granted ONCE because another L1 reads
       it in its own transaction, fills every entry, its next REGAIN never gets one, no
       snoop is counted and the commit never ends. The core cannot send ABORT meanwhile,
       since commands are taken one at a time. Found by an independent reading of the
       commit rules of F-13 and F-9 before their RTL change, like F-15 to F-19.
     - Fixed in the RTL after freeze (Abort a commit as a store overflow when its REGAIN
       finds no free miss entry while the commit holds one (F-14, F-15)). Directed case
       ``once_regains_fill_entries``: 1 to 16 lost lines commit, and 17 lost lines waited
       past 2,436 cycles before the fix and are now answered with code 8 on line 16 after
       1,200 cycles.
   * - F-15
     - serious
     - The miss entries of this L1 are all held by loads of lines P that a committing L1 B
       has secured, whose snoops B rejects without counting while it waits for its REGAIN
       of a line Y. This L1 has written Y, owns it, and commits with a lost line Z above Y.
       It secures Y, and its REGAIN of Z finds no free entry, so B's WRITE on Y is rejected
       without counting and neither commit ends. The secured-line rule has the fault
       without the fix of F-13.
     - Fixed by the same change as F-14. Directed case ``entries_held_by_secured_misses``,
       where the L2 model plays B and holds this L1's misses to P. Transactional loads
       take at most 15 of the 16 entries before the replay queue stops the port, so the
       hang needs one more entry held by the commit, here a REGAIN of a lost line W
       granted ONCE. Before the fix the commit waited and rejected B's WRITE on Y 36 times
       in 601 cycles without counting; now its REGAIN of Z aborts with code 8 and B's WRITE
       is accepted. With 15 loads alone, or with one entry free, the commit ends
       normally. An entry held by a plain store's miss, or by the F-8 path, was not
       simulated, and the whole pool taken by misses that B blocks without an entry held
       by the commit was not reached by any case.
   * - F-16
     - minor
     - A plain load sent after the outermost COMMIT that misses in a set whose ways are all
       tracked aborts the commit with code 7, and one that meets a tag parity error on a
       tracked line with code 14. A core that repeats such a load on every run of the
       transaction never commits.
     - Open, stated in the interface (Commit and stores in flight). A fix would let such a
       load wait for the clear. Reasoned, not simulated.
   * - F-17
     - minor
     - The OWN of a load of a lost written line can complete while the commit's round that
       chose that line still reads tags. The tracker yields only while the OWN is
       outstanding when it is about to send the REGAIN, so it sends a REGAIN for a line it
       owns again, against the Commit section of the interface. No data is wrong; the miss
       is spent.
     - Fixed in the RTL (Start a commit round again after an OWN of a lost line (F-17)).
       A round during which such an OWN was outstanding starts again instead of sending
       its REGAIN. ``lost_line_loads`` now fails on a REGAIN that follows the OWN of its
       line, as it did for the upper lost line before the fix, and passes.
   * - F-18
     - minor
     - While a snoop to a set and way is in its mask read cycle, the install of a fill to
       that way is held and keeps the miss engine's request slot, so a tag read of the
       tracker waits. An L2 that sends snoops to one way in every cycle would keep the
       commit's scans, and so the rejects of F-13, going for as long as it does. An L2
       that serves one request a line at a time sends no such stream.
     - Open. Reasoned, not simulated.
   * - F-19
     - minor
     - Text faults in the new commit rules: the interface and the specification ended the
       scans at different points, the interface did not say whether lines secured before
       a wait stay secured, called a store after the COMMIT a plain store although a
       transactional one can join the transaction, did not ask that every transactional
       store be accepted by the COMMIT's edge, did not warn that loads after the COMMIT can
       return data that an abort discards, and described REJECT as a conflict only.
     - Fixed in the interface text (Snoops, Commit, Commit and stores in flight,
       Encodings); no RTL change.
   * - F-20
     - serious
     - A miss that keeps written words was cancelled only at the edge that ends the
       rollback cycle. With a plain load waiting on the OWN of a lost written line, an
       install beat taken in the rollback cycle installed the line in M after the
       rollback, so a load returned the aborted words and a READ snoop was answered with
       data. An install beat taken a cycle earlier and written after the rollback cycle
       was written without the install, the entry stayed busy and the waiting requests
       were never answered. An OWN picked in the rollback cycle left after the entry was
       freed, and a later miss took its id before its beats. A plain load of the lost
       line in S3 in the rollback cycle allocated an OWN that kept the aborted words. A
       WRITE snoop accepted at the edge of a cancelled OWN's last beat was decided against
       the granted M state and answered with data, and its SNOOP_DATA carried the aborted
       words to the L2.
     - Fixed in the RTL (miss entries, miss engine). Such an entry counts as cancelled
       from the rollback cycle on, a withheld install beat still frees its entry, and a
       load allocated in the rollback cycle sends READ. A cancelled entry neither reports
       a pending fill to the snoop checker nor sets the state of the way, so a snoop is
       decided against the way as the rollback left it. A snoop that decides in the
       rollback cycle itself, while the entry is not yet marked cancelled, finds the written
       line counted as invalid. Stated in the interface (Rollback and the ABORTED state,
       Snoop and fill to the same way).
       Directed cases ``f20_rollback_install``, ``f20_rollback_waiting``,
       ``f20_rollback_miss_id``, ``f20_rollback_load_alloc``, ``f20_rollback_snoop`` and
       ``f20_rollback_cycle_snoop``, each failing before the fix. The last one's snoop
       decided in the rollback cycle was answered correctly before the fix as well.
   * - F-21
     - serious
     - A READ granted ONCE with nobody waiting, whose install is written in the rollback
       cycle of a snoop abort on another line, skipped the ONCE check. The line stayed in
       E, and a later plain store wrote it with no miss, so the L2 did not snoop the core
       that tracks it.
     - Fixed in the RTL (miss entries). Only a cancelled entry skips the check.
       Directed case ``f21_once_rollback_check``, failing before the fix.
   * - F-22
     - serious
     - While a way fetches again a line that it tracks, the L2 may snoop it before the last
       fill beat (L2 obligation 5). Such a snoop changed only the state flops, which the
       install overwrote with the granted state and with beats sent before the other core's
       access. A WRITE to word 6 accepted between beats 1 and 2 of the READ refetch of a
       tracked line that a WRITE had invalidated left the line S with the old word 6, and a
       transactional load returned it. A READ there left the line E although the answer gave
       it up to S, and a store then wrote it with no OWN. The same held for the OWN of a
       tracked line in S, for the commit's REGAIN, which committed the old word, and for a
       refetch after a ONCE grant.
     - Fixed in the RTL (Install a refetched line in the state that a snoop during its fetch
       left (F-22)). A snoop accepted after the L2 sampled the miss sets the state that the
       entry installs, as one after the last beat does: S after a READ or after a WRITE to a
       written line, which the commit then regains again, and invalid after any other WRITE,
       so the released requests miss and fetch the line again.
       Directed case ``f22_snoop_during_refetch`` (WRITE and READ during a READ refetch,
       READ during an OWN, WRITE during a REGAIN). Before the fix the loads returned the old
       word, the plain store sent no OWN and the transactional store one OWN instead of two.
       The refetch after a ONCE grant was reasoned, not simulated.
   * - F-23
     - serious
     - The outermost COMMIT waits for ever when the OWN of a load or a store to a lost
       written line is granted ONCE and installed while the commit secures. The ONCE
       check leaves the owned line alone and holds its entry until the commit ends, and
       the tracker waits for that entry as an outstanding OWN before it sends a REGAIN.
       With the last fill beat 2 to 20 cycles after the COMMIT, the COMMIT was not
       answered within 600 cycles, until a snoop conflict at the limit aborted it.
     - Fixed in the RTL (An OWN that keeps written words is outstanding until its
       install (F-23)). The commit rescans after the install, finds the line owned and
       secures it, and the entry is checked and written back after the clear. Directed
       case ``f23_commit_once_own``: the COMMIT is answered 0 after 8 to 29 cycles with
       no REGAIN, and X leaves as ONCE_WRITEBACK after the ANSWER.
   * - F-24
     - serious
     - A transactional load that meets its own abort in S3 (tag parity on a tracked way,
       code 14, or every way of its set tracked, code 7) in the cycle in which the
       tracker finishes the commit is answered TX_ABORTED, but the abort arrives after
       the depth has gone to 0 and is not taken. The COMMIT is answered 0 and no NOTICE
       comes, so a core that trusts the load's status runs a committed transaction again.
     - Fixed in the RTL (Replay a transactional request whose abort meets the commit's
       last check (F-24)). While the tracker has all written lines secured at once, such
       a request goes back to the replay queue and then meets the rollback or the
       cleared flags. Directed case ``f24_commit_abort_in_s3`` moves the COMMIT around
       the clear for both causes. The load answered TX_ABORTED with the COMMIT answered
       0 at one offset of each before the fix, and is now served as a plain load there.
   * - F-25
     - serious
     - Hang after a rollback. A plain request in S1 or S2 in the rollback cycle, or taken
       from the skid buffer at the edge that ends it, was marked as killed like a
       transactional one, and the replay queue replays a killed request whatever its place
       in its line's order. At 4 ways a plain store behind an older load of its line that
       waited for a victim went round the pipe every 4 cycles. With a second such store a
       store of the set was always in S1 to S3, so the fill beats that would free a way were
       never written, and no response, answer, miss or castout left the block again.
     - Fixed in the RTL (only a transactional request carries the mark into S3 and the
       replay queue). Directed case ``f25_plain_kill_mark`` at the bench's way count, with
       every way of the set busy: the load and both stores were never answered before the
       fix, and now answer in order.
   * - F-26
     - serious
     - At 4 ways with castout credits returned slowly, a CLEAN in miss entry 10 never
       started while entries below 10 brought CASTOUT jobs one after another, because the
       castout buffer started the lowest requesting entry's job. A READ answered data 1
       waited as long for the CLEAN's data, and so would a transactional store waiting
       for the clean.
     - Fixed in the RTL (castout buffer). The jobs of miss entries start round robin, so a
       waiting job starts after at most 15 jobs of other entries. Snoop-data jobs keep
       their priority and are not counted in that bound.
       Directed case ``f26_castout_job_order``: with one castout credit out at a time and
       40 loads with M victims, the CLEAN of entry 10 left behind 34 CASTOUTs before the
       fix and behind 9 since, at 8 and at 4 ways. Directed case ``f26_castout_turn_order``
       checks the order of six CASTOUT jobs by entry, 2 0 1 3 4 5 before the fix and
       2 3 4 5 0 1 since.
   * - F-27
     - minor
     - TX_ABORTED answers left out of their line's order. The replay queue replays a killed
       request whatever its place in the order, and S3 answers an aborted request even with
       older requests of its line waiting. After a core ABORT a transactional load was
       answered before an older transactional store of its line that waited for its fill,
       and random runs answered TX_ABORTED ahead of an older plain request of the line.
     - Fixed in the RTL (a killed request waits for the older requests of its line like any
       other, an aborted request in S3 with older requests waiting goes back to the queue, and
       one found in the ABORTED state keeps its mark past the ACK). An aborted store can now
       pass S3 after a later COMMIT is offered, and that COMMIT waits for it (Commit and stores
       in flight). Directed case ``f27_aborted_answer_order``: an older transactional store,
       an older plain load waiting for a victim, and the same after a block abort.
   * - F-28
     - minor
     - A miss waited for unrelated fills although a way was allowed. The hold on a filled
       way followed the way of the entry's previous fill as soon as a request waited for
       the entry's next fill. At 4 ways a load of a fourth new line sent no miss until three
       held fills of its set were installed 2,000 cycles later, although way 3 was E,
       untracked, with no busy entry and no released request.
     - Fixed in the RTL (only the requests that a fill has released hold its way). Directed
       case ``f28_victim_wait`` at the bench's way count: with 7 (3) fills of the set held,
       the load of one more new line sent no miss before the fix and now misses into the
       last way filled. Directed case ``f28_held_way_victim``: a miss offered while the
       loads that a fill released are replayed does not take the filled way.
   * - F-29
     - minor
     - The entry of a CLEAN was freed at the edge at which its last beat left, and the line
       became E an edge later. A load miss in S3 in that cycle took the line as a dirty
       victim and cast it out again with the same data.
     - Fixed in the RTL (miss entries). The entry is freed at the edge at which the line
       becomes E.
       Directed case ``f29_clean_done_victim``: the load in S3 in the cycle of the last
       CLEAN beat cast the line out again before the fix, and no longer does.
   * - F-30
     - minor
     - A castout beat was on ``l2_co`` in the decision cycle of a snoop to its set and way,
       against Snoop and castout in the interface, for every beat and kind. The buffer
       held the beat in the decision cycle, while a beat sent in a cycle is on the port in
       the next.
     - Fixed in the RTL (castout buffer). The beat is held in the snoop's mask read cycle
       as well, compared against the snoop checker's capture registers.
       Directed case ``f30_castout_snoop_hold`` and a check of the rule in the testbench's
       port checker: before the fix each of the four beats of a CASTOUT and of a CLEAN met
       the decision cycle, since the fix none does.
   * - F-31
     - serious
     - A miss whose only allowed way was that of a CLEAN just done waited until the
       transaction ended. S3 holds the way of an entry done at the last edge, the miss went
       to wait for any release, and the release of that done had passed a cycle earlier.
       With seven ways tracked a plain load sent no miss in 200 cycles, so a core that waits
       for it before the COMMIT hangs.
     - Fixed in the RTL (replay queue). An entry's done wakes the waiting requests again a
       cycle later, and a hold given up is seen on the holds for released requests alone.
       Directed case ``f31_clean_way_victim``: the load offered around the CLEAN's done sent
       no miss before the fix and now misses into the cleaned way before the COMMIT.
   * - F-32
     - serious
     - A ONCE check that decided while a CLEAN of its line was pending dropped the M line
       and wrote it back. A snoop in that time was answered with data 1, the line left as
       CLEAN and again as ONCE_WRITEBACK, and an L2 that took the CLEAN as the answer's
       data could let the ONCE_WRITEBACK write old data over another core's store.
     - Fixed in the RTL (snoop checker, miss entries). The check leaves a line whose clean
       is pending or under way as it is, and its entry checks again once the clean is
       done. Directed case ``f32_once_check_clean_pending``: before the fix the line left
       as CLEAN and then as ONCE_WRITEBACK and word 0 of the other core's store was lost,
       at 8 and 4 ways. The message model has the rule as a switch (see the protocol
       models).
   * - F-33
     - minor
     - A transactional request that met a tag parity error on a tracked way in S3 was
       answered TX_ABORTED at once, ahead of an older request of its line still waiting in
       the replay queue.
     - Fixed in the RTL (lookup pipe). The parity branch answers only with no older
       request of the line waiting. Otherwise the request raises the abort, goes back to
       the queue and is answered in its line's order. Directed case
       ``f33_parity_abort_line_order``: the transactional load was answered before the
       older plain load at 8 and 4 ways before the fix.
   * - F-34
     - minor
     - A ONCE check that decided while a later OWN of its line refetched the way took that
       OWN's fetch state, kept the line in S and wrote S into the way before the install.
       A plain load in S2 then hit a way that its data select had left out, which failed
       the pipe's assertion, and a WRITE on the words of a transactional load in S3 was
       rejected.
     - Fixed in the RTL (snoop checker). Only a snoop takes the state of a pending fill. A
       ONCE check judges the way's state flops, and its state write is held while a fill
       is pending on the way. Directed case ``f34_once_check_refetch_way``: the WRITE,
       2 to 4 edges after the second OWN, was rejected before the fix and is now accepted
       with tracked 1, at 8 and 4 ways.
   * - F-35
     - serious
     - A transactional store whose ONCE-granted line a READ snoop made S before the store
       passed S3 kept its release by the first entry and sent OWN again. The second fill
       released it too, but the replay queue kept only the first release while that entry
       was busy, so the second entry's check decided before the store's replay, kept the
       line in S, and the store missed again every 18 to 23 cycles for as long as another
       L1 tracked the line. The store, and the COMMIT behind it, waited until the L2
       stopped granting ONCE.
     - Fixed in the RTL (replay queue, lookup pipe). Each slot holds a mask of the busy
       entries whose fills released its request, so the request counts for every such
       entry and no check of the line decides before it has passed S3. A request that
       finds no free entry for its clean or miss gives up the releases of its line, so
       that the entries held for it can be freed. Directed case
       ``f35_once_store_snooped_to_s``: with the READ 0 to 7 edges after the second fill's
       last beat the store sent 9 more OWN misses and was answered only after the other L1
       stopped tracking, at 8 and 4 ways, and now sends one and is answered while the
       other L1 still tracks the line. Directed case ``f35_full_entries_give_up``: with the
       other 15 entries waiting for held fills, the store that needs a CLEAN or a second
       OWN now frees the ONCE entry by its check and is answered while the fills are still
       held, which it was not when it kept its release.
   * - F-36
     - minor
     - A ONCE check that decided in the clean-done cycle, the cycle after the last CLEAN beat
       was sent, in which the line is still M, saw no pending clean and dropped the line
       with a ONCE_WRITEBACK that carried the CLEAN's data again.
     - Fixed in the RTL (miss entries, snoop checker). The ONCE check counts the clean-done
       cycle as a pending clean and then writes no state, so the clean makes the line E and
       the check, made again, drops it without a message. Snoops keep the clean-pending
       flag that ends a cycle earlier. Directed case ``f36_once_check_clean_done``: with
       castout credits released 3 edges after the core ABORT the line left as CLEAN and
       again as ONCE_WRITEBACK before the fix, at 8 and 4 ways, and leaves once now.

The directed cases of F-8, F-9, F-11, F-13, F-14 and F-15, and ``sr5_held_once_snooped`` (a ONCE
line held by the commit and then taken by a passing snoop, so that two entries cover one
line and way; it passes), are runs of the testbench outside the sign-off list, and ``make
review-cases`` runs them in the simulator, in CI too. ``plain_after_commit`` fails the
store rule of F-9, and so do the three store cases of F-11. ``fill_under_set_stores`` of
F-11 fails its latency bound. They stand as listed misses in ``tests/listed_misses.txt``,
each with a line that its failing log must hold. The other cases of F-11 pass, ``plain_after_answer`` passes, and the cases of
F-8, F-13, F-14 and F-15 pass since their fixes. The target fails on
any other failure, on a listed case that passes and on a row that names no case that was
run. Release 1.0 was signed off before these cases were written, and its RTL has the
faults F-8, F-9 and F-13.

The directed cases of F-17 and F-20 to F-36 are cases of the testbench's cases run, which
sign-off plays on the RTL and the netlists. ``make fixed-cases`` plays those of F-17 to F-31
on the RTL of release 1.1 (tag ``v1.1``) and those of F-32 to F-36 on the RTL of release
1.2 (tag ``v1.2``), where each must fail, and all of them on the working tree's RTL, where
each must pass. A failed assertion of the RTL counts as a failed case. Release 1.1 has the
faults up to F-31, and release 1.2 has F-32 to F-36. The second case of F-28,
``f28_held_way_victim``, answers a mutant that sign-off left alive and is not played there,
because release 1.1 passes it.

These fixes leave the following open, each found by reading the RTL and not simulated:

* Snoop-data jobs start ahead of the jobs of miss entries (F-26), so a steady stream of
  them can hold an entry's job for as long as it lasts. Since F-30 a snoop to a job's set
  and way holds its beats for two cycles, so an L2 that snoops that way every second cycle
  can hold the castout as long.
* Two committing L1s that regain the same line can each take it from the other before the
  other's last fill beat (F-22), install it in S and regain it again, for as long as the L2
  interleaves their snoops in that way. No case puts a snoop exactly at edge m+1 or m+2 of
  a refetch, and the refetch after a ONCE grant is not played.
* F-24 is played for a transactional load. A transactional store cannot be in S3 during the
  commit's last check under the store rule, and a last check that lasts several cycles
  while a ONCE check holds the clear is not played.
* Since F-27 a COMMIT waits for the stores of an aborted transaction still queued behind an
  older request of their line. The wait ends with that request, which the replay rules
  bound, but no proof or case bounds it.
* The second change of F-31, which wakes waiting requests when a hold for released
  requests is given up, is reached by no case. ``f31_clean_way_victim`` reaches its fault
  through a sweep of offsets, so a change of the CLEAN's timing by more than about two
  cycles can make it miss the fault.
* The testbench's L2 model keeps L2 obligation 5's rule on offering snoops by driving
  ``l2_req_valid`` from ``l2_req_ready`` in the same cycle, which is how an L2 keeps it,
  and the interface gives no budget for that path. The model's handling of a snoop that
  waits for ``l2_req_ready`` while a miss to its set and way arrives is reached by no run.
* In one random run on an intermediate RTL the L2 model reported snoop data that never
  came where two snoops to a victim's line were both answered with data and one castout
  carried it, which the interface allows. The model expects one delivery per answer. The
  runs of the fixed RTL do not reach this, and the model is unchanged.

The fixes of F-32 to F-36 leave the following open:

* Random runs rarely reach the ONCE check's rules. With a probe in a copy of the RTL,
  seeds 1 to 48 of the random, misses and reset runs at 8 and at 4 ways (288 runs)
  reached the wait of F-32 once (misses, seed 23, 8 ways), and never the clean-done cycle
  of F-36, a request released by two entries (F-35) or a request that gives up its
  releases for want of a free entry. These rest on ``f32_once_check_clean_pending``,
  ``f35_once_store_snooped_to_s``, ``f35_full_entries_give_up`` and
  ``f36_once_check_clean_done``.
  The message model reached the fault of F-32 by a second route as well, a rollback at
  the reject limit whose ONCE check dropped the line while its CLEAN waited. The RTL's
  fix sits in the snoop checker's decision, which such a check is expected to take too,
  but the route was not traced in the RTL and no directed case plays it.
* Random runs never turn the parity test mode on, so the parity branch of S3 is played
  only by the aborts run and the cases of F-24 and F-33. ``f33_parity_abort_line_order``
  reaches its fault through a sweep of offsets, like ``f31_clean_way_victim``. Found by
  reading the RTL: a younger request of a line still raises the parity abort ahead of the
  line's older requests, so the NOTICE can name the younger request's line. The answers
  keep their line's order.
* Found by reading the RTL: since F-35 a store whose line a snoop makes S again after each
  fill holds one more miss entry in the ONCE check for each such snoop, until it has
  passed S3 or finds no free entry and gives its releases up. Each snoop must come from
  another L1 that misses on the line again within the few cycles between a fill and the
  store's replay. A check that comes after a later miss of its line installed, because
  another request of the line withdrew the releases, still judges the new line as the
  outcome table prescribes, which costs a miss or a REGAIN each time. Whether two
  requests of one line whose grants do not cover each other's words can withdraw each
  other's releases without end while another L1 tracks the line was not worked out, and
  no run plays it.
