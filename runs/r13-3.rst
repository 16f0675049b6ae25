Run r13-3
=========

Run r13-3 is ``make signoff SIGNOFF_RECORD=--record`` from commit ``d7a242d``: the RTL of
r13-2 with the fixes of F-35 and F-36 of the design review. It rebuilt both revisions to
GDS with the ECO and the hand-off views, read the views back, ran the whole sign-off of
each level side by side at 4 jobs each, wrote ``runs/signoff.csv``, and ran the own
checks, in 8,457 s (2 h 21 min) at a summed resident peak of 42.4 GB.

.. code-block:: text

   SIGNOFF PASS weever_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS weever_l1d_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first start from ``d56c80d`` was stopped by hand in its sign-off phase. The clock
gating check, run beside it on a layout of the same RTL, named the replay queue's new
``released_by_q`` as a register without a reason and the two registers that it replaces
as missing. The list of ungated registers was mended in ``d7a242d``, where the check
passes, and the run was started again. Nothing else changed between the two starts.

Cause and fix
-------------

F-35: the replay queue kept, for each waiting request, only the first miss entry whose
fill had released it while that entry was busy. A transactional store whose ONCE-granted
line a READ snoop made S before the store passed S3 missed again, and the fill of the
second OWN released it without being recorded. The second entry's ONCE check then decided
before the store's replay, kept the line in S, and the store missed once more, every 18
cycles in the bench, for as long as the other L1 tracked the line. Each slot now holds a
16-bit mask of the busy entries whose fills released its request, so both checks wait
for the store. Since one store can now hold several entries, a request that finds no free
entry for its clean or miss gives up the releases of its line, as a request of the line
that waits once more already did.

F-36: the ONCE check's wait for a pending clean ended with the CLEAN_SEND state, a cycle
before the line becomes E. A check that decided in that clean-done cycle dropped the M
line and wrote it back as ONCE_WRITEBACK with the data of the CLEAN. The miss entries now
give the ONCE check its own flag that includes the clean-done state, and such a check
writes no state, so the clean's change to E takes effect and the check, made again,
drops the line without a message. Snoops keep the flag that ends a cycle earlier.

Function
--------

Each fix has directed cases in the testbench's cases run, which now plays 65 cases.
``make fixed-cases`` plays the six cases of F-32 to F-36 on the RTL of ``v1.2`` and the
19 of F-17 to F-31 on the RTL of ``v1.1``. Each fails on the older RTL and passes here.
The first error of each new case on release 1.2:

.. code-block:: text

   f35_once_store_snooped_to_s: fails at v1.2, passes now; ERROR edge 302: ... READ 0 edges after the last beat: T sent 9 OWN misses of X after the READ while another L1 tracked ...
   f35_full_entries_give_up: fails at v1.2, passes now; ERROR edge 626: ... CLEAN behind a plain store: T not answered within 400 edges while 15 other entries waited for held fills, ...
   f36_once_check_clean_done: fails at v1.2, passes now; ERROR edge 931: ... credits released at ABORT +3: X left again after its CLEAN, as ONCE_WRITEBACK 1, CASTOUT 0, SNOOP_DATA ...

``f35_full_entries_give_up`` also fails, with 11 errors at 8 and 4 ways, on the RTL of
this run with the give-up taken out (the request keeping its releases without a free
entry), so it answers a mutant of that line.

On the RTL of this run, from ``make`` targets and the simulator script:

==================================================  ============================================================
run                                                 result
==================================================  ============================================================
the 12 bench runs, 8 ways                           12 pass
``make ways4-bench``                                9 pass; clean, stolen and review fail as listed
``make review-cases``                               8 pass, the 5 listed misses fail as listed
``make fixed-cases``                                19 of 19 fail on ``v1.1``, 6 of 6 on ``v1.2``, all pass here
random, misses and reset, seeds 1 to 200, 8 ways    600 pass
random, misses and reset, seeds 1 to 200, 4 ways    600 pass
==================================================  ============================================================

The seeds at 4 ways first gave one failure, the misses run with seed 50, which fails the
same way on the RTL of r13-2. A victim castout of a line left while a plain store to it,
accepted just before a transactional store to the same bytes, still waited, and it
carried the byte's value from before the plain store (80 where the model expected 38).
The reference model had applied the plain store at its acceptance. It now keeps the old
data of each unanswered plain store and accepts it for that store's bytes, and the
transactional store's value is still reported, as a run with the old data inverted showed.
The 600 runs at 4 ways above are with the mended model.

A copy of the RTL with probes, not committed, showed how rarely random traffic reaches
these rules: in seeds 1 to 48 of the three runs at both way counts (288 runs) a ONCE
check met a pending clean once (misses, seed 23, 8 ways), and no run reached the
clean-done cycle, a request released by two entries or the give-up. The design review
lists this.

Flow figures
------------

============================  ==========================  ==========================
Figure                        r13-2                       r13-3
============================  ==========================  ==========================
synthesis                     65,870 cells, 16,932 flops  66,169 cells, 17,108 flops
A, setup at SS after routing  +41.1 ps                    +32.4 ps
A, hold at FF after routing   +10.2 ps                    +10.1 ps
A, tree at SS                 293.8 ps, 39.9 ps skew      285.5 ps, 41.1 ps skew
A, tree at FF                 191.8 ps, 30.6 ps skew      191.5 ps, 37.1 ps skew
A, logic cells                81,146                      81,280
A, SLVT share                 9.3%                        5.9%
A, router DRC markers         0                           0
B, setup at SS                +14.4 ps                    +12.2 ps
B, hold at FF                 +10.3 ps                    +10.2 ps
B, tree at SS                 295.1 ps, 41.4 ps skew      285.9 ps, 40.7 ps skew
B, SLVT share                 10.8%                       7.6%
B, router DRC markers         0                           0
ECO change                    1,646 of 81,146 (2.03%)     1,938 of 81,280 (2.38%)
============================  ==========================  ==========================

The figures are the flow's own, at the slow corner for setup and the fast corner for
hold, and the trees and SLVT shares are those of the own clock report. Global routing
ended with no overflow. The 176 flops more are the release masks: 16 bits a slot for the
4-bit id and flag of before. The ECO report of revision B:

.. code-block:: text

   revb: changed cells 1938 of 81280 (2.38%, limit 4%): added 1158, resized 547, Vt-swapped 207, moved 26, removed 0; 94 of the resized or swapped cells moved too
   revb: 0 of 18502 registers, clock gates and clock buffers changed

No ECO or metal-only change was made for the fixes. Revision A is laid out anew from the
RTL, and revision B is its ECO as before.

Sign-off figures
----------------

=========================  ======================  ======================
figure                     A                       B
=========================  ======================  ======================
setup, func at SS          +48.2 ps                +23.6 ps
hold                       +9.6 ps                 +8.8 ps
power, workload at TT      197.78 mW               198.19 mW
IR drop VDD / VSS          0.92% / 0.85%           0.92% / 0.85%
routing, DRC, LVS          0 violations, pass      0 violations, pass
coverage, lines/branches   99.2% / 98.6%           99.2% / 98.6%
mutants, drawn/control     30 of 30, 18 of 20      30 of 30, 18 of 20
frozen                     not applicable          0 changes
wall time, summed peak     7,103 s, 24.2 GB        7,353 s, 26.3 GB
=========================  ======================  ======================

The worst setup path of A runs from the LSU input register to a data macro's write data,
and that of B from ``l2_fill_data[222]`` to the fill buffer's capture register. The hold
minima are at the fast corner: a scan path in the fill buffer (A) and the store buffer to
a data macro (B). The control mutants left the two known survivors, 91 (the kill
condition of a replay slot) and 104 (the reset term of the REGAIN accept). Coverage
leaves 14 lines and 11 branches, among them the replay queue's release by a request in
S3 that meets a done entry of its line in the same cycle (``l1d_replay_queue.sv`` line
250), which the cases do not reach.

The run took twice the 3,954 s of r13-2, most of it in the simulations of each level
(the bench alone 3,806 s for A). The own checks that were run on the same RTL before it
started, and the rebuild of release 1.2's views in its last ten minutes, shared the
machine with it.

Own checks
----------

Every own check passed on both revisions: scan chains (66 chains of 259 and 260 flops,
17,108 scan flops) and the scan shift simulation, the known-outputs check after reset,
the clock report, clock gating (12,978 of 17,168 flops behind 77 gates, 75.6%, with the
release masks listed among the ungated registers), the floorplan check (720 spare cells,
0.98% of 73,578 cells) and equivalence of both routed netlists with the RTL.

Views
-----

``make compare-views`` against the views of release 1.2, built again from tag ``v1.2``,
found the outline, every pin and the obstructions unchanged at both revisions. The port
timing of the models moved by up to 105.5 ps: ``cmt_req_op`` needs that much more setup
at the slow corner (from -107.0 to -1.4 ps) and 86.5 ps less hold. The tables are in
``r13-3_views_a.txt`` and ``r13-3_views_b.txt``.
