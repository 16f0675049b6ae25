Release run 3
=============

Run release-3 is ``make signoff SIGNOFF_RECORD=--release`` from a clean clone of commit
``5da8562``, tagged ``v1.1``, the RTL and flow of release 1.1 as laid out in run r11-2, with an empty build
folder, on a machine of 15 cores and 47 GB. It rebuilt both revisions to GDS, wrote and
read back their hand-off views, ran the sign-off of each level side by side at 4 jobs each
at the release bars, and then the own checks. Both levels gave SIGNOFF PASS at the release
bars, every own check passed, and ``make signoff`` ended with exit 0.

The clone stood beside a copy of the locked limits, so the lock check compared them, and
``runs/signoff.csv`` of run r11-2 was committed, so the record check compared this run's
figures with those that r11-2's whole runs wrote with ``--record``.

Whether other work ran on the machine beside this run was not recorded, so its times are
not offered as those of a quiet machine. Its sign-off runs took 7% longer than those of
r11-2 on the same layout (6,744 s and 6,752 s against 6,302 s and 6,261 s), and its peak
of 43.9 GB leaves about 3 GB of the machine's memory.

Time and memory
---------------

The run was wrapped in ``scripts/measure.py``, which samples the summed resident memory
of the whole process tree.

===============================================  ==========  ===========
Step                                             wall time   peak memory
===============================================  ==========  ===========
synthesis to revision A GDS (``make finish``)    4.7 min
revision B ECO to GDS (``make revb``)            2.7 min
hand-off views and read-back, both revisions     1.7 min
sign-off of ``weever_l1d``, ``--release``        6,744 s     22.8 GB
sign-off of ``weever_l1d_revb``, beside it       6,752 s     25.0 GB
own checks                                       4.4 min
whole ``make signoff``                           7,559 s     43.9 GB
===============================================  ==========  ===========

The whole run took 2 h 06 min against the 5 hours allowed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lookups_per_kcycle=1000 synth_cells=64827 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12460
     wire_length_um=9.7666e+05 power_mw=197.75 period_ns=0.952 setup_slack_ns=0.054118 hold_slack_ns=0.009186
     timed_endpoints=91949 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

   SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_lookups_per_kcycle=1000 synth_cells=64827 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12545
     wire_length_um=1.0831e+06 power_mw=198.1 period_ns=0.952 setup_slack_ns=0.030218 hold_slack_ns=0.009655
     timed_endpoints=91949 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

Both reports give ``release: true`` and no check left out. Each check's end, in seconds from
the start, for revision A: size 68, structure 85, design 148, placement 172, equiv 287,
lvs 647, crossings 756, grid 827, rtl 1,064, coverage 1,180, parasitics 1,437, slack
1,442, power 1,882, bench and macros 2,358, ir 2,476, routing 4,063, gatesim 4,143, drc
5,392, mutants 5,784, exceptions 6,722, clocks and constrained 6,724, sdc 6,727. A few
items of the reports:

.. code-block:: text

   lock     files  0 of 1 locked files are missing or changed
   record   cell_area_um2  12460, recorded as 12460 (within 249)   (B: 12545, recorded as 12545, within 251)
   record   setup_slack_ns  0.054118, recorded as 0.054118            (B: 0.030218, recorded as 0.030218)
   ir       drop/VDD  0.91857 %, 6.43 mV at the tag array's way 2 macro
   ir       drop/VSS  0.84971 %, 5.95 mV at the tag array's way 6 macro
   slack    func SS setup +54.1 ps, u_lsu_input.q[267] to a data macro's write data (way 6, bank 3, wd_in[46])
   slack    (B) func SS setup +30.2 ps, l2_req_set[1] to u_snoop_checker.capture_set[1]
   slack    func FF hold +9.2 ps (B: +9.7 ps)
   coverage lines 98.008% (1,624 of 1,657), branches 97.279% (715 of 735)
   mutants  100% (30 of 30), control mutants 90% (18 of 20; survivors 90 and 104)
   gatesim  24 of 24 runs pass
   drc      3 of 3 decks pass (89 of 442 windows)
   frozen   (B) logic, clock tree, pins, pin order and outline: 0 changes
   bench    every run BENCH PASS

The items are quoted from the run's report and log, shortened; the log was kept in the
run's build folder and not committed.

Layout
------

The synthesized netlist and the routed netlists and DEFs of both revisions are byte for
byte those of run r11-2, so every flow figure of r11-2 stands for this run, and the
sign-off figures equal those that r11-2's whole runs recorded in ``runs/signoff.csv``.

Own checks
----------

All passed on both revisions where they apply. Revision A gave the lines of r11-2 (see its
record). Revision B's:

.. code-block:: text

   slow  insertion 287.3 ps (limit 380 ps), skew over flops and macros 35.1 ps (limit 60 ps)
   fast  insertion 191.0 ps (limit 380 ps), skew over flops and macros 29.1 ps (limit 60 ps)
   SLVT share 13.1% (10,592 of 81,138 cells)
   clock gating: 12978 of 16938 flops behind 77 clock gates, 76.6%: PASS
   equivalence of the routed netlist with the RTL: EQUIVALENT

What this run does not show
---------------------------

The release run judges the block against the sign-off bench of the specification. It does
not run ``make review-cases``, whose listed misses stay as the README lists them:
``plain_after_commit`` (a store that breaks the interface's store rule),
``commit_under_stores``, ``commit_under_mix`` and ``commit_under_set_stores`` (commits
with stores that break the same rule) and ``fill_under_set_stores`` (F-11). The open items
of the design review are not closed by this run.
