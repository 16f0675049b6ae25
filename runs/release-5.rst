Release run 5
=============

Run release-5 is ``make signoff SIGNOFF_RECORD=--release`` from a clean clone of commit
``c5f0879``, tagged ``v1.2``, with an empty build folder, on the machine of 15 cores and
47 GB that ran r12-1. Nothing else heavy ran beside it: the only other work on the machine
during the run was editing documents and reading logs. It rebuilt both revisions to GDS,
wrote and read back their hand-off views, ran the sign-off of each level side by side at
4 jobs each at the release bars, and then the own checks. Both levels gave SIGNOFF PASS at
the release bars, every own check passed, and ``make signoff`` ended with exit 0.

The clone stood beside a copy of the locked limits, so the lock check compared them, and
``runs/signoff.csv`` of run r12-1 was committed, so the record check compared this run's
figures with those that r12-1's whole runs wrote with ``--record``. The sign-off command
reported version 1.6d.

Time and memory
---------------

===============================================  ==========  ===========
Step                                             wall time   peak memory
===============================================  ==========  ===========
synthesis to revision A GDS (``make finish``)    2.5 min
revision B ECO to GDS (``make revb``)            2.6 min
hand-off views and read-back, both revisions     1.5 min
sign-off of ``weever_l1d``, ``--release``        5,090 s     22.5 GB
sign-off of ``weever_l1d_revb``, beside it       4,817 s     27.5 GB
own checks                                       2.5 min
whole ``make signoff``                           5,643 s     44.7 GB
===============================================  ==========  ===========

The run was wrapped in ``scripts/measure.py``, which samples the summed resident memory
of the whole process tree, so the peaks count shared pages more than once. The step times
of the build come from the times at which each step wrote its last file. The whole run took
1 h 34 min against the 5 hours allowed, and 1 h 10 min for release-4 of release 1.1 on a
machine of the same size. Revision A's last checks, exceptions, clocks, constrained and
sdc, ended about 1,100 s after its mutants check. A reading of ``free`` 46 minutes into the
run showed 41 GB in use and 5 GB available; the machine did not run out of memory.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lookups_per_kcycle=1000 synth_cells=64359 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12442
     wire_length_um=9.705e+05 power_mw=197.59 period_ns=0.952 setup_slack_ns=0.065529 hold_slack_ns=0.007872
     timed_endpoints=92139 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

   SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true`` and no check left out. Each check's end, in seconds from
the start, for revision A: size 47, structure 63, design 133, placement 180, equiv 233,
crossings 492, lvs 797, rtl 1,030, grid 1,072, bench 1,253, parasitics and electrical
1,290, corners and slack 1,293, coverage 1,304, power 1,471, ir 2,014, macros 2,423, routing
2,934, gatesim 3,534, drc 3,582, mutants 3,964, exceptions 5,077, clocks 5,078, constrained
and sdc 5,079. A few items of the reports:

.. code-block:: text

   lock     files  0 of 1 locked files are missing or changed
   record   cell_area_um2  12442, recorded as 12442 (within 249)   (B: 12535, recorded as 12536, within 251)
   record   setup_slack_ns  0.065529, recorded as 0.065529            (B: 0.041769, recorded as 0.041769)
   record   hold_slack_ns  0.007872, recorded as 0.007872             (B: 0.007683, recorded as 0.007683)
   ir       drop/VDD  0.91857 % (at most 2), 6.43 mV at the tag array's way 2 macro
   ir       drop/VSS  0.84971 % (at most 2), 5.95 mV at the tag array's way 6 macro
   coverage lines 98.817% (1,671 of 1,691), branches 98.276% (741 of 754)
   mutants  100% (30 of 30), control mutants 90% (18 of 20; survivors 91 and 104)
   gatesim  24 of 24 items passed, each from four start states
   drc      0 wires or cells differ between GDS and database; 258 rules (89 of 442 windows)
   frozen   (B) logic, clock tree, pins, pin order and outline: 0 changes

The items are quoted from the run's reports and logs, shortened; they were kept in the
run's build folder and not committed. The drawn mutant that survived in r12-1, a bit of
the filled way's register, was not among the survivors: the bench of the tag has the case
``f28_held_way_victim``. The two control survivors are the known ones, the kill condition
of a replay slot and the regain acceptance in the first reset cycle.

Layout
------

The synthesized netlist and the routed netlists and DEFs of both revisions are byte for
byte those of run r12-1:

.. code-block:: text

   5eb0b89eae02cc26dcf0d68a53771975  weever_l1d/1_synth.v
   0caaa31397d057e36555d9f13729b32f  weever_l1d/6_final.v
   efd8b3f84ba4705182203d7308cf0d14  weever_l1d/6_final.def
   839c7111bf4744e792fa62a7bc18723e  weever_l1d_revb/6_final.v
   d0499d28274e1f9f677b0459ef1ff5c4  weever_l1d_revb/6_final.def

Hand-off views
--------------

``make signoff`` wrote both revisions' views and read them back before the sign-off runs.
Every read-back line passed at each revision (18 lines and the abstract check): views, the
abstract against the GDS and pin list, the models and the timing at the slow and the fast
corner, each model written in a session with its corner alone, and the constraints of both
modes at both corners.

Own checks
----------

All passed, shortened here where two lines are joined:

.. code-block:: text

   scan chains: 66 chains, 16916 of 16916 scan flops, lengths 256 to 257
   SCAN PASS: 66 chains, 530 shift cycles, 18064 bits compared
   X-CHECK PASS: 16 control output bits known in each of 300 cycles after a reset of 4 cycles
   SLVT share: 9776 of 79412 standard cells, 12.3% (limit 32%)      (B: 10992 of 80451, 13.7%)
   slow  insertion 295.6 ps (limit 380 ps), skew over flops and macros 37.2 ps (limit 60 ps)
   fast  insertion 192.5 ps (limit 380 ps), skew over flops and macros 27.0 ps (limit 60 ps)
   (B) slow  insertion 296.8 ps, skew 35.1 ps; fast insertion 193.9 ps, skew 28.6 ps
   clock gating: 12978 of 16976 flops behind 77 clock gates, 76.4%: PASS (both revisions)
   spares: 720 cells, 1.01% of 71275 cells
   floorplan check: passed
   equivalence: PASS for the routed netlist of each revision

What this run does not show
---------------------------

The release run judges the block against the sign-off bench of the specification. It
does not run ``make review-cases``, ``make fixed-cases`` or ``make ways4-bench``, whose
results on this RTL are in the record of r12-1, and the listed misses stay as the README
lists them. The open items of the design review, and what the fixes of F-20 to F-31 leave
open, are not closed by this run. Its longer wall time against release-4 lies mostly in
revision A's last timing checks, and was not traced further.
