Run r12-1
=========

Run r12-1 is ``make signoff SIGNOFF_RECORD=--record`` from commit ``5de1b57``, the RTL of
release 1.1 with the fixes of F-17 and F-20 to F-31 of the design review, in a working
tree of its own with an empty build folder. It rebuilt both revisions to GDS with the ECO
and the hand-off views, ran the whole sign-off of each level side by side at 4 jobs each,
wrote ``runs/signoff.csv``, and ran the own checks. The RTL before it, release 1.1's, is
that of tag ``v1.1``.

Function
--------

Each fix has a directed case in the testbench's cases run. ``make fixed-cases`` plays the
19 cases of F-17 and F-20 to F-31 on the RTL of ``v1.1`` and on this one. Each fails on
release 1.1 and passes here. The first error of each on release 1.1 (for F-31 also its
own, after a first error of F-29's fault):

.. code-block:: text

   f11_lost_line_loads: ERROR edge 3291: ... REGAIN of lost line 1 after the OWN of a load had made it owned
   f20_rollback_install: ERROR edge 409: ... ABORT at beat 3 +0: the waiting load sent 0 misses after the OWN, expected a READ
   f20_rollback_waiting: ERROR edge 5144: request 3 not answered after 5000 edges
   f20_rollback_load_alloc: ERROR edge 282: miss 0 type 1 for line 00123453eb180 way 2 mask 0f0f: the mask is not the words of a load or store waiting for the line
   f20_rollback_miss_id: ERROR edge 535: ... a miss for line 00123453f2380 names id 0 of the OWN of X, whose beats have not come
   f20_rollback_snoop: ERROR edge 100: ... WRITE with the last beat of the cancelled OWN answered data 1, expected 0
   f20_rollback_cycle_snoop: ERROR edge 130: ... rollback cycle at the decision cycle -2: WRITE with the last beat answered data 1, expected 0
   f21_once_rollback_check: ERROR edge 603: plain store 13 at 00123453ed188 (accepted edge 599) was served from a ONCE grant that covers only words 0000
   f22_snoop_during_refetch: ERROR edge 129: transactional load 4 at 00123453e91a0 (accepted edge 125) returned 0c186b30..., expected 0c...
   f23_commit_once_own: ERROR edge 836: command 4 not answered after 600 edges
   f24_commit_abort_in_s3: ERROR edge 313: transaction 3 committed after 1 of its requests were answered TX_ABORTED
   f25_plain_kill_mark: ERROR edge 729: request 9 not answered after 600 edges
   f26_castout_job_order: ERROR edge 1933: ... the CLEAN of L waits behind 34 CASTOUT jobs of lower entries, more than the 16 of one round
   f26_castout_turn_order: ERROR edge 701: ... CASTOUT jobs started for entries 2 0 1 3 4 5, expected 2 3 4 5 0 1
   f27_aborted_answer_order: ERROR edge 85: ... the load answered at edge 69, before the older store at edge 70
   f28_victim_wait: ERROR edge 331: ... no miss for the new line 40 edges after it was offered, way 7 being E and untracked
   f29_clean_done_victim: ERROR edge 958: ... L, E once its CLEAN has left, leaves again in 4 beats as CASTOUT
   f30_castout_snoop_hold: ERROR edge 285: castout beat of line 00123453f0180 (kind 0) in the decision cycle of a snoop to set 3 way 7
   f31_clean_way_victim: ERROR edge 648: ... L did not leave last as CLEAN
   f31_clean_way_victim: ERROR edge 1144: ... Z sent 0 misses, into way -1, while way 0 of L is E and untracked

The target fails on a case that passes on release 1.1 (``dr01_no_data_from_tx_write``
given as a case) and on a tag that does not exist. The cases run now plays 58 cases in
88,606 edges, against 40 in 69,256 for release 1.1, and 59 in 90,523 edges since
``f28_held_way_victim`` (below).

On the RTL of this run, from ``make`` targets and the simulator script:

==========================================  =====================================
run                                         result
==========================================  =====================================
the 12 bench runs, 8 ways                   12 pass
``make review-cases``                       8 pass, the 5 listed misses fail as listed
``make fixed-cases``                        19 of 19 fail on ``v1.1`` and pass here
random run, seeds 11 to 130, 8 ways         120 pass
random run, seeds 11 to 130, 4 ways         120 pass
the 12 bench runs, 4 ways                   9 pass; clean, stolen and review fail as listed
==========================================  =====================================

The random runs beyond the bench's seed 4 are not part of any target. Before the fix of
F-31 the same 240 random runs passed on the RTL of ``5f4b095``. While the fixes were
made one branch at a time, random runs on the branch with the fixes of F-25, F-27 and F-28
alone failed in 8 of 240, 7 of them with the faults of F-20, which the merged RTL fixes;
the eighth is the L2 model's assumption listed in the design review.

The 4-way runs clean, stolen and review fail with the first errors that the specification
gives (edges 3108, 6481 and 5624), the clean run's now on a store's wait behind a clean
rather than on the slots it takes. They were not traced further.

Mutants
-------

A run of sign-off's design, bench, coverage and mutants checks on the RTL of ``8665c13``
(the fixes up to F-24, F-26, F-29 and F-30) passed, and its mutants check left one new
survivor among the drawn mutants:

.. code-block:: text

   note: survivor 11 (all): rtl/l1d_castout_buffer.sv:175: u_miss_engine.u_castout_buffer.job_start stuck at 1 as the condition of 'entry_last_id <= entry_pick_id;'

The case ``f26_castout_turn_order`` was written for it. It checks the order in which six
waiting entries' CASTOUT jobs start, and on a copy of the RTL with that mutant it sees 2 0
3 4 1 5 and 2 4 0 1 5 3 in its two variants and fails. The control mutants left the two
known survivors, the kill condition of a replay slot (now numbered 91) and the regain
acceptance in the first reset cycle (104).

Routing
-------

The first layout of the fixed RTL (the RTL of ``5f4b095``, run in the main build folder)
kept one short on M2 through every round of the router and of the repair after it:

.. code-block:: text

   violation type: Short
           srcs: net:_009973_ net:net12332
           bbox = (136.3990, 67.1760) - (136.4630, 67.1940) on Layer M2
   [WARNING DRT-9910] 1 violations are left after 17 rounds; this call does not close the route.

The short lies at the lower left corner of a data macro, between the right-hand tap
column and the macro's edge. A further call of the router from the same wires left it. A
call with the wires of both nets taken away routed them again from their guides with no
marker, so since ``dcb3f9a`` the routing stage does that, up to three rounds, for the
nets that a marker names. On that layout the first round cleared the short, and setup
(+51.5 ps) and hold (+10.1 ps) after routing stayed as they were. This run's layout,
with the fix of F-31, had no marker after the repair, so the rounds did not run.

Flow figures
------------

============================  ==========================  ==========================
Figure                        r11-2 (release 1.1)         r12-1
============================  ==========================  ==========================
synthesis                     64,868 cells, 16,878 flops  64,400 cells, 16,916 flops
A, setup at SS after routing  +43.9 ps                    +52.4 ps
A, hold at FF after routing   +10.2 ps                    +10.1 ps
A, tree at SS                 284.8 ps, 34.8 ps skew      295.6 ps, 37.2 ps skew
A, tree at FF                 191.0 ps, 30.3 ps skew      192.5 ps, 27.0 ps skew
A, logic cells                80,096                      79,331
A, SLVT share                 11.8%                       12.3%
A, router DRC markers         0                           0
B, setup at SS                +16.9 ps                    +22.3 ps
B, hold at FF                 +10.3 ps                    +10.2 ps
B, tree at SS                 287.3 ps, 35.1 ps skew      296.8 ps, 35.1 ps skew
B, SLVT share                 13.1%                       13.7%
B, router DRC markers         0                           0
ECO change                    1,494 of 80,096 (1.87%)     1,601 of 79,331 (2.02%)
============================  ==========================  ==========================

The figures are the flow's own, at the slow corner for setup and the fast corner for hold.
Global routing ended with no overflow. The ECO report of revision B:

.. code-block:: text

   revb: changed cells 1601 of 79331 (2.02%, limit 4%): added 1039, resized 415, Vt-swapped 121, moved 26, removed 0; 112 of the resized or swapped cells moved too
   revb: 0 of 18293 registers, clock gates and clock buffers changed

No ECO or metal-only change was made for the fixes: revision A is laid out anew from the
fixed RTL, and revision B is its ECO as before.

Views against release 1.1
-------------------------

Release 1.1's views were built again from tag ``v1.1`` on the same machine with ``make
finish``, ``make revb`` and ``make handoff handoff-revb``. Its netlist and DEF of revision A
have the checksums that release-4 recorded (``8ba8de76...`` and ``53d79772...``).
``make compare-views`` compared both revisions' views with them, and its whole output is in
``r12-1_views_a.txt`` and ``r12-1_views_b.txt``, generated by ``scripts/compare_views.py``.
For each revision:

.. code-block:: text

   outline: SIZE 256.284 BY 161.73, origin 0 0 in the old abstract, the same in the new
   pins: 1532 in the old abstract with 1577 shapes, 1532 in the new, 0 added, 0 removed, 0 moved on their layer, 0 on another layer, 0 with another direction or use
   compare_views: PASS, the outline and every pin are unchanged

The obstructions are the same on every layer. The port timing that moved most, revision A,
slow corner, worst bit of each bus, in ps:

===========================  =====================  ========  ========
ports                        figure                 1.1       1.2
===========================  =====================  ========  ========
``lsu_rsp_rdata[0:255]``     clock to output, max     543.13    435.59
``lsu_req_be[0:31]``         setup                     77.42    -27.01
``lsu_rsp_valid``            clock to output, max     351.75    438.24
``cmt_req_ready``            clock to output, max     442.85    496.54
``cmt_rsp_reason[0:7]``      clock to output, max     420.15    466.14
``l2_co_data[0:255]``        clock to output, max     551.54    503.53
===========================  =====================  ========  ========

In revision B the L2 ports moved more as well (``l2_req_set[0:4]`` setup 91.79 to 12.09,
``l2_miss_id[0:3]`` clock to output 510.88 to 589.32). The sign-off checks of the port
budgets passed at both levels. The causes of the moves were not traced in the netlists.

Sign-off
--------

Both whole runs, side by side at 4 jobs each with ``--record``, gave:

.. code-block:: text

   SIGNOFF PASS weever_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   measure: 5286 s wall, peak 22.8 GB summed RSS, exit 0
   SIGNOFF PASS weever_l1d_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   measure: 4881 s wall, peak 25.4 GB summed RSS, exit 0

They were not run at the release bars, and the record check is not applicable in a run
that writes ``runs/signoff.csv``, which these runs rewrote for both levels.

==========================  ==========================  ==========================
figure                      revision A                  revision B
==========================  ==========================  ==========================
setup slack, worst mode     +65.5 ps                    +41.8 ps
hold slack, worst mode      +7.9 ps                     +7.7 ps
power at the workload       197.59 mW                   197.97 mW
IR drop, VDD and VSS        0.92% and 0.85%             0.92% and 0.85%
placed cells                79,412                      80,451
cell and macro area         12,441.6 and 12,382.5 um2   12,535.5 and 12,382.5 um2
wire length                 970,497 um                  1,076,659 um
coverage, lines, branches   98.8%, 98.3%                98.8%, 98.3%
mutants, all and control    96.7% (29 of 30), 90%       96.7% (29 of 30), 90%
DRC and router markers      0 and 0                     0 and 0
==========================  ==========================  ==========================

The worst setup path of revision A runs from ``u_miss_engine.u_entries.g_entry[15].line_q[4]``
to ``u_miss_engine.u_entries.entry_busy[7]``, and that of revision B from the port
``l2_fill_data[35]`` to ``u_miss_engine.u_fill_buffer.capture_data[35]``. The worst hold
path of both ends at a data macro's write data from the fill buffer. Gate simulation
passed 24 of 24 on both netlists.

Both mutants checks left one drawn survivor besides the two known control survivors:

.. code-block:: text

   note: survivor 28 (all): rtl/l1d_lookup_pipe.sv:1127: bit 2 of the value after 'if (entry_done[e]) begin' stuck at 1, in the logic of u_lookup_pipe.filled_way

The mutant points the hold for released requests at way w+4 instead of the filled way w.
The case ``f28_held_way_victim``, written after this run (``fc6ad8f``), checks that a miss
in the hold window goes to the other allowed way and that the released loads do not miss
again, for the fill in each of entries 0 to 14. On copies of the RTL with the fault in any
one of those entries it fails, and it passes on the RTL. Release 1.1 passes it, because
its hold covered every request waiting for the entry. Entry 15 is not played, since the
case needs a free entry for the second miss. The case is in the bench of release 1.2, so
a sign-off run of the tag plays it.

Own checks
----------

``make -k checks revb-checks CHECK_STAGE=6_final``, the last step of the run, ended with the
clock gating check failing on both revisions:

.. code-block:: text

   clock gating: no reason for u_miss_engine.u_entries.fill_age
   clock gating: FAIL

``fill_age`` is the 2-bit count of F-22, one for each miss entry, 32 bits in all, which the
check takes as one register. Its reason (one 2-bit count an entry, each with its own
enable, like the entries' beat counters) was added in ``06eb82e``, and the check then
passed on the same layouts. Every other own check passed in the run:

.. code-block:: text

   SCAN PASS: 66 chains, 530 shift cycles, 18064 bits compared
   X-CHECK PASS: 16 control output bits known in each of 300 cycles after a reset of 4 cycles
   clock sinks: 16976 flops, 77 clock gates, 41 of 41 macros
   clock gating: 12978 of 16976 flops behind 77 clock gates, 76.4%, 82 ungated registers of 8 bits or more
   clock gating: PASS
   chains: 66 chains, 16916 scan flops, longest 257, shortest 256
   spares: 720 cells, 1.01% of 71275 cells
   floorplan check: passed
   equivalence: PASS, build/weever_l1d/6_final.v equals the RTL
   equivalence: PASS, build/weever_l1d_revb/6_final.v equals the RTL

The clock gating lines are those of the check run again after ``06eb82e``. The clock
reports give an SLVT share of 12.3% (9,776 of 79,412 cells) for revision A and 13.7%
(10,992 of 80,451) for revision B. Every hand-off view of both revisions was read back
with each check passing.

Time and memory
---------------

``make signoff`` took 5,770 s (1 h 36 min) at a summed resident peak of 44.3 GB, against
4,179 s for release-4 on a quiet machine. Revision A's sign-off took 5,286 s against
3,682 s, and its timing sessions of the func and shift modes at SS ran for more than 45
minutes each. Beside the run went the 240 random runs above (one simulation at 4 threads
at a time), the rebuild of release 1.1's layouts and views at 8 threads during the first
quarter hour, and single simulations of directed cases, so its time is not that of a quiet
machine. The machine did not run out of memory.
