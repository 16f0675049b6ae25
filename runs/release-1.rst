Release run 1
=============

Run release-1 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
``f4dd9d4``, with an empty build folder, on this machine (15 cores, 47 GB). It rebuilt
both revisions to GDS, wrote and read back their hand-off views, ran the whole sign-off
of each level side by side at 4 jobs each, and then the own checks. Both levels gave
SIGNOFF PASS. The own clock gating check failed on one register without a listed reason,
so ``make signoff`` ended with exit 2. Commit ``e806dec`` adds the reason, and the own
checks of both revisions then passed on the same build.

Time and memory
---------------

The run was wrapped in ``scripts/measure.py``, which samples the summed resident memory
of the whole process tree.

===============================================  ==========  ===========
Step                                             wall time   peak memory
===============================================  ==========  ===========
synthesis to revision A GDS (``make finish``)    9.3 min
revision B ECO to GDS (``make revb``)            20.2 min
hand-off views and read-back, both revisions     4.6 min
sign-off of ``weever_l1d``                       8,974 s     26.2 GB
sign-off of ``weever_l1d_revb``, beside it       9,838 s     24.2 GB
own checks                                       5.5 min
whole ``make signoff``                           12,213 s    41.1 GB
===============================================  ==========  ===========

The whole run took 3 h 24 min against the 5 hours allowed. Side by side, the two levels'
runs took 1.17 and 1.28 times the 7,660 s of one run at 6 jobs (rev-a-4). As
there, the four constraint checks end last, once the audit session of each mode has
traced the block's ports (97 and 100 minutes here), and drc and the mutants end shortly
before them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS weever_l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lookups_per_kcycle=1000 synth_cells=64238 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12345
     wire_length_um=9.3535e+05 power_mw=197.41 period_ns=0.952 setup_slack_ns=0.053813 hold_slack_ns=0.009584
     timed_endpoints=91925 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

   SIGNOFF PASS weever_l1d_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_lookups_per_kcycle=1000 synth_cells=64238 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12443
     wire_length_um=1.0541e+06 power_mw=197.82 period_ns=0.952 setup_slack_ns=0.024025 hold_slack_ns=0.009573
     timed_endpoints=91925 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

Each check's end, in seconds from the start, for revision A: design 148, placement 521,
equiv 654, lvs 1,281, coverage 2,426, slack 3,102, bench 3,311, ir 3,348, macros 4,195,
routing 5,182, gatesim 5,835, drc 7,788, mutants 8,337, and exceptions, clocks,
constrained and sdc 8,948 to 8,953. The lock check had nothing to compare in the clone,
which holds no copy of the locked limits beside it. The record check wrote 14 figures a
level to ``runs/signoff.csv``, which is committed as that run wrote it. ``signoff run
--release`` was not run: the two whole runs took 2.7 hours, and a second pair would not
have ended within the session that made this record.

A few items of the reports:

.. code-block:: text

   ir     drop/VDD  0.91843 % (at most 2), 6.43 mV at u_tag_array.eight_ways.way2.macro
   ir     drop/VSS  0.84957 % (at most 2), 5.95 mV at u_tag_array.eight_ways.way6.macro
   goals  die_area_um2  41449 (at most 41449); die_aspect 1.5846 (1.568 to 1.632)
   figures (A)  clock_latency_ns=0.2407 clock_skew_ns=0.0391 port_skew_ns=0.0251
                clock_slew_ps=27.9 drc_violations=0 router_violations=0
                lines 98.2%, branches 97.3%, mutants 96.7% (control mutants 90%)

Layout
------

Revision A has the figures of rev-a-6, which was built at 8 threads from the same RTL and
flow in an earlier build folder: the same cell count, area, slack and tree. Revision B had
not been built on that layout before.

=====================================  ==========================  ==========================
Figure                                 revision A                  revision B
=====================================  ==========================  ==========================
synthesis                              64,279 cells, 16,875 flops  unchanged RTL
start utilization                      56.1%                       56.1%
setup at SS, flow after routing        +40.7 ps                    +14.5 ps
hold at FF, flow after routing         +10.1 ps                    +10.2 ps
tree at SS (own clock report)          287.3 ps, 40.4 ps skew      287.4 ps, 40.2 ps skew
tree at FF                             194.5 ps, 33.6 ps skew      195.1 ps, 33.9 ps skew
cells beside the taps (sign-off)       77,918                      78,977
SLVT share                             3.9%                        5.6%
cells changed by the ECO                                           1,719 of 77,897 (2.21%)
=====================================  ==========================  ==========================

Own checks
----------

The first pass of the own checks, inside ``make signoff``, passed scan shift (66 chains,
528 shift cycles, 17,973 bits compared), the four-state reset check (16 control output
bits known in each of 300 cycles), both clock reports, the floorplan check and both
equivalence proofs. The clock gating check failed on both revisions:

.. code-block:: text

   clock gating: 12890 of 16875 flops behind 74 clock gates, 76.4%, 85 ungated registers of 8 bits or more
   clock gating: no reason for u_lookup_pipe.s3_uncovered
   clock gating: FAIL

``s3_uncovered`` is the S2 to S3 register of the words that a grant does not cover, added
by the fix of SR-6 after the list of reasons was written. It loads every cycle, like the
other S2 to S3 registers, and ``e806dec`` lists it with that reason. ``make -k checks
revb-checks CHECK_STAGE=6_final`` at ``e806dec``, on the same build (no stage's inputs
had changed, so no stage ran again), passed every own check of both revisions in 323 s.

What this run does not show
---------------------------

``make signoff`` has not been run end to end at ``e806dec`` or later, and ``signoff run
--release`` has not been run. The commits after ``f4dd9d4`` change the clock gating list,
the documents, the pictures and ``runs/``. None of them is an input of a layout stage, and
the only one that sign-off reads is ``runs/signoff.csv``, which its record check compares
a later run against. The layouts are therefore those of a build at any of these commits,
and the own checks were run again as stated.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of ``e806dec``, with an empty ``HOME`` and nothing else
running, passed in 2,656 s (44 min) at a peak of 18.6 GB, measured by
``scripts/measure.py``.
