Run r13-2
=========

Run r13-2 is ``make signoff SIGNOFF_RECORD=--record`` from commit ``0542ddd``: the RTL of
release 1.2 (tag ``v1.2``) with the fixes of F-32, F-33 and F-34 of the design review,
and the clock tree stage's port buffers as run r13-1 left them to be mended. It rebuilt
both revisions to GDS with the ECO and the hand-off views, read the views back, ran the
whole sign-off of each level side by side at 4 jobs each, wrote ``runs/signoff.csv``,
and ran the own checks, in 3,954 s (1 h 6 min) at a summed resident peak of 42.4 GB.

.. code-block:: text

   SIGNOFF PASS weever_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS weever_l1d_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Function
--------

Each fix has a directed case in the testbench's cases run, which now plays 61 cases.
``make fixed-cases`` plays the three on the RTL of ``v1.2`` and on this one, and the 19
of F-17 to F-31 on the RTL of ``v1.1`` as before. Each fails on the older RTL and passes
here. The first error of each new case on release 1.2:

.. code-block:: text

   f32_once_check_clean_pending: fails at v1.2, passes now; ERROR edge 129: castout kind 3 of line 00123453e9180 that this L1 does not own
   f33_parity_abort_line_order: fails at v1.2, passes now; ERROR edge 590: ... fill of X released 3 edges after A's: the transactional load of A answered at edge 565, before the older plain load
   f34_once_check_refetch_way: fails at v1.2, passes now; ERROR: .../l1d_lookup_pipe.sv:1174: [ProcAssertFail] immediate assertion failed

The target counts a failed assertion of the RTL as a failed case, and was seen to fail on
a log that ends in BENCH PASS after such an assertion. The first case's castout kind 3
is the ONCE_WRITEBACK that followed the CLEAN, and the case also finds the other core's
word 0 overwritten in the L2 image. F-34's case sees the fault at the ports as a WRITE
rejected at 2 to 4 edges after the second OWN, and the assertion at 2.

On the merged RTL (``d3cf513``, the same RTL as this run's), from ``make`` targets and
the simulator script:

==========================================  =====================================
run                                         result
==========================================  =====================================
the 12 bench runs, 8 ways                   12 pass
``make ways4-bench``                        9 pass; clean, stolen and review fail as listed
``make review-cases``                       8 pass, the 5 listed misses fail as listed
``make fixed-cases``                        19 of 19 fail on ``v1.1``, 3 of 3 on ``v1.2``, all pass here
random run, seeds 131 to 170, 8 ways        40 pass
random run, seeds 131 to 170, 4 ways        40 pass
==========================================  =====================================

Each fix was also run alone on its own branch with random seeds 131 to 150 at both way
counts (F-34's to seed 250), all passing. No random run turns on the parity test mode or
reaches the wait of F-32, as the design review lists. The message model, with the rule of
F-32 as a switch, passes with it and gives the counterexample without it (see the
protocol models).

Sign-off's mutants check caught 30 of 30 drawn mutants and 18 of 20 control mutants
(the two known survivors) at both levels. Coverage is 98.8% of lines and 98.3% of
branches.

Flow figures
------------

============================  ==========================  ==========================
Figure                        r12-1 (release 1.2)         r13-2
============================  ==========================  ==========================
synthesis                     64,400 cells, 16,916 flops  65,870 cells, 16,932 flops
A, setup at SS after routing  +52.4 ps                    +41.1 ps
A, hold at FF after routing   +10.1 ps                    +10.2 ps
A, tree at SS                 295.6 ps, 37.2 ps skew      293.8 ps, 39.9 ps skew
A, tree at FF                 192.5 ps, 27.0 ps skew      191.8 ps, 30.6 ps skew
A, logic cells                79,331                      81,146
A, SLVT share                 12.3%                       9.3%
A, router DRC markers         0                           0
B, setup at SS                +22.3 ps                    +14.4 ps
B, hold at FF                 +10.2 ps                    +10.3 ps
B, tree at SS                 296.8 ps, 35.1 ps skew      295.1 ps, 41.4 ps skew
B, SLVT share                 13.7%                       10.8%
B, router DRC markers         0                           0
ECO change                    1,601 of 79,331 (2.02%)     1,646 of 81,146 (2.03%)
============================  ==========================  ==========================

The figures are the flow's own, at the slow corner for setup and the fast corner for
hold, and the trees and SLVT shares are those of the own clock report. Global routing
ended with no overflow. The 16 flops more are the clean-wait flags of F-32, one per miss
entry. The ECO report of revision B:

.. code-block:: text

   revb: changed cells 1646 of 81146 (2.03%, limit 4%): added 1023, resized 376, Vt-swapped 214, moved 33, removed 0; 85 of the resized or swapped cells moved too
   revb: 0 of 18449 registers, clock gates and clock buffers changed

No ECO or metal-only change was made for the fixes. Revision A is laid out anew from the
RTL, and revision B is its ECO as before.

Sign-off figures
----------------

=========================  ======================  ======================
figure                     A                       B
=========================  ======================  ======================
setup, func at SS          +53.0 ps                +34.7 ps
hold                       +6.7 ps                 +6.6 ps
power, workload at TT      197.89 mW               198.31 mW
IR drop VDD / VSS          0.92% / 0.85%           0.92% / 0.85%
routing, DRC, LVS          0 violations, pass      0 violations, pass
frozen                     not applicable          0 changes
wall time, summed peak     3,528 s, 20.6 GB        3,112 s, 25.5 GB
=========================  ======================  ======================

The worst setup path of A runs from the S3 request register to the load response
register, and that of B from ``l2_fill_data[35]`` to the fill buffer's capture register.

Own checks
----------

Every own check passed on both revisions: scan chains (66 chains of 256 and 257 flops,
16,932 scan flops) and the scan shift simulation, the known-outputs check after reset,
the clock report, clock gating (12,978 of 16,992 flops behind 77 gates, 76.4%, with the
new flag listed among the ungated registers), the floorplan check (720 spare cells, 0.98%
of 73,247 cells) and equivalence of both routed netlists with the RTL.

Views
-----

``make compare-views`` against the views of release 1.2, built again from tag ``v1.2``,
found the outline, every pin and the obstructions unchanged at both revisions. The port
timing of the models moved by up to 107 ps (``cmt_req_ready`` leaves that much earlier
at the slow corner). The tables are in ``r13-2_views_a.txt`` and
``r13-2_views_b.txt``.
