Release run 4
=============

Run release-4 is ``make signoff SIGNOFF_RECORD=--release`` from a clean clone of commit
``5da8562``, tagged ``v1.1``, the commit of release-3, with an empty build folder, on a
newly started machine of 15 cores and 47 GB. Nothing else heavy ran beside it: the only
other work on the machine during the run was reading its logs and editing documents. It
rebuilt both revisions to GDS, wrote and read back their hand-off views, ran the
sign-off of each level side by side at 4 jobs each at the release bars, and then the own
checks. Both levels gave SIGNOFF PASS at the release bars, every own check passed, and
``make signoff`` ended with exit 0.

It repeats release-3 on a quiet machine, since whether other work ran beside release-3
was not recorded. Its verdicts, figures and own-check lines equal release-3's; its wall
time is little more than half of release-3's.

The clone stood beside a copy of the locked limits, so the lock check compared them, and
``runs/signoff.csv`` of run r11-2 was committed, so the record check compared this run's
figures with those that r11-2's whole runs wrote with ``--record``. The sign-off command
reported version 1.6d.

Time and memory
---------------

The run was wrapped in ``scripts/measure.py``, which samples the summed resident memory
of the whole process tree. The step times of the build come from the times at which each
step wrote its last file.

===============================================  ==========  ===========
Step                                             wall time   peak memory
===============================================  ==========  ===========
synthesis to revision A GDS (``make finish``)    2.5 min
revision B ECO to GDS (``make revb``)            1.6 min
hand-off views and read-back, both revisions     1.4 min
sign-off of ``weever_l1d``, ``--release``        3,682 s     22.8 GB
sign-off of ``weever_l1d_revb``, beside it       3,700 s     24.0 GB
own checks                                       2.5 min
whole ``make signoff``                           4,179 s     46.6 GB
===============================================  ==========  ===========

The whole run took 1 h 10 min against the 5 hours allowed, against 2 h 06 min for
release-3 on the same commit. The summed resident memory counts pages that processes
share more than once, so its peak of 46.6 GB overstates what the machine held: two
readings of ``free`` during the sign-off, at about 25 and 55 minutes into the run,
showed 29 GB in use. The machine did not run out of memory and nothing was stopped.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lookups_per_kcycle=1000 synth_cells=64827 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12460
     wire_length_um=9.7666e+05 power_mw=197.75 period_ns=0.952 setup_slack_ns=0.054118 hold_slack_ns=0.009186
     timed_endpoints=91949 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

   SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true`` and no check left out. Each check's end, in seconds from
the start, for revision A: size 36, structure 46, design 100, placement 112, crossings
215, grid 332, lvs 390, equiv 802, rtl 809, coverage 823, parasitics 896, electrical 897,
slack and corners 900, power 1,067, macros 1,125, bench 1,319, ir 1,616, routing 1,808,
gatesim 2,591, drc 2,913, mutants 3,239, exceptions 3,670, constrained and clocks 3,671,
sdc 3,672. A few items of the reports, each equal to release-3's:

.. code-block:: text

   lock     files  0 of 1 locked files are missing or changed
   record   cell_area_um2  12460, recorded as 12460 (within 249)   (B: 12545, recorded as 12545, within 251)
   record   setup_slack_ns  0.054118, recorded as 0.054118            (B: 0.030218, recorded as 0.030218)
   record   hold_slack_ns  0.009186, recorded as 0.009186             (B: 0.009655, recorded as 0.009655)
   ir       drop/VDD  0.91857 % (at most 2), 6.43 mV at the tag array's way 2 macro
   ir       drop/VSS  0.84971 % (at most 2), 5.95 mV at the tag array's way 6 macro
   coverage lines 98.008% (1,624 of 1,657), branches 97.279% (715 of 735)
   mutants  100% (30 of 30), control mutants 90% (18 of 20; survivors 90 and 104)
   gatesim  24 of 24 items passed
   drc      3 of 3 items passed: 0 wires or cells differ between GDS and database; 258 rules (89 of 442 windows)
   frozen   (B) logic, clock tree, pins, pin order and outline: 0 changes
            (B) 961 cells added, 0 removed, 523 resized, 94 moved, 3,259 nets rerouted

The items are quoted from the run's reports and logs, shortened; they were kept in the
run's build folder and not committed.

Layout
------

The synthesized netlist and the routed netlists and DEFs of both revisions are byte for
byte those of runs r11-2, r11-3 and release-3:

.. code-block:: text

   078460355beb5388136f5ae37da06ce3  weever_l1d/1_synth.v
   8ba8de76d227ee04a3786f30f84a17c6  weever_l1d/6_final.v
   53d79772625ceedfd22c09fe94340526  weever_l1d/6_final.def
   fd774ad15def5b8d67b67b78bf0eace2  weever_l1d_revb/6_final.v
   b5b7f4f2f98cc50066bc487b70afd169  weever_l1d_revb/6_final.def

Hand-off views
--------------

``make signoff`` wrote both revisions' views and read them back before the sign-off
runs. Every read-back line passed at each revision: views, the abstract against the GDS
and pin list (revision B also against its pin order), the models and the timing at the
slow and the fast corner, and the constraints of both modes at both corners. Each timing
model was written in a session with its corner alone.

Own checks
----------

All passed, with the lines of r11-3 for revision A and of release-3 for revision B,
shortened here where two lines are joined:

.. code-block:: text

   scan chains: 66 chains, 16878 of 16878 scan flops, lengths 255 to 256
   SCAN PASS: 66 chains, 528 shift cycles, 17970 bits compared
   X-CHECK PASS: 16 control output bits known in each of 300 cycles after a reset of 4 cycles
   SLVT share: 9441 of 80177 standard cells, 11.8% (limit 32%)      (B: 10592 of 81138, 13.1%)
   slow  insertion 284.8 ps (limit 380 ps), skew over flops and macros 34.8 ps (limit 60 ps)
   fast  insertion 191.0 ps (limit 380 ps), skew over flops and macros 30.3 ps (limit 60 ps)
   (B) slow  insertion 287.3 ps, skew 35.1 ps; fast insertion 191.0 ps, skew 29.1 ps
   clock gating: 12978 of 16938 flops behind 77 clock gates, 76.6%: PASS (both revisions)
   spares: 720 cells, 1.01% of 71531 cells, 180 in 15 groups in each of the four units
   floorplan check: passed
   equivalence: PASS for the routed netlist of each revision

What this run does not show
---------------------------

Like release-3, the release run judges the block against the sign-off bench of the
specification. It does not run ``make review-cases``, whose listed misses stay as the
README lists them: ``plain_after_commit`` (a store that breaks the interface's store
rule), ``commit_under_stores``, ``commit_under_mix`` and ``commit_under_set_stores``
(commits with stores that break the same rule) and ``fill_under_set_stores`` (F-11). The
open items of the design review are not closed by this run. Its shorter wall time
against release-3 is not traced to a cause: the two ran on different machines of the
same size, and release-3's machine may have carried other work.
