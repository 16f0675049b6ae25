Release run 2
=============

Run release-2 is ``make signoff SIGNOFF_RECORD=--release`` from a clean clone of commit
``4759e3f``, the commit tagged ``v1.0``, with an empty build folder, on this machine (15
cores, 47 GB). The variable passes its value to both whole sign-off runs, so each level
was judged at the release bars, with nothing pending. The run rebuilt both revisions to
GDS, wrote and read back their hand-off views, ran the sign-off of each level side by
side at 4 jobs each, and then the own checks. Both levels gave SIGNOFF PASS at the release
bars, every own check passed, and ``make signoff`` ended with exit 0.

The clone stood beside a copy of the locked limits, so the lock check compared them, and
``runs/signoff.csv`` of release-1 was committed, so the record check compared this run's
figures with it. Neither check had anything to judge in release-1.

Time and memory
---------------

The run was wrapped in ``scripts/measure.py``, which samples the summed resident memory
of the whole process tree.

===============================================  ==========  ===========
Step                                             wall time   peak memory
===============================================  ==========  ===========
synthesis to revision A GDS (``make finish``)    6.2 min
revision B ECO to GDS (``make revb``)            16.0 min
hand-off views and read-back, both revisions     3.1 min
sign-off of ``weever_l1d``, ``--release``        7,335 s     22.2 GB
sign-off of ``weever_l1d_revb``, beside it       7,945 s     24.3 GB
own checks                                       3.9 min
whole ``make signoff``                           9,696 s     42.4 GB
===============================================  ==========  ===========

The whole run took 2 h 42 min against the 5 hours allowed. Its sign-off runs took 18% and
19% less time than those of release-1 on the same layouts. The checks end in the same
order: the four constraint checks (exceptions, clocks, constrained, sdc) last, and drc and
the mutants shortly before them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lookups_per_kcycle=1000 synth_cells=64238 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12345
     wire_length_um=9.3535e+05 power_mw=197.41 period_ns=0.952 setup_slack_ns=0.053813 hold_slack_ns=0.009584
     timed_endpoints=91925 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

   SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_lookups_per_kcycle=1000 synth_cells=64238 die_area_um2=41449 core_area_um2=39662 cell_area_um2=12443
     wire_length_um=1.0541e+06 power_mw=197.82 period_ns=0.952 setup_slack_ns=0.024025 hold_slack_ns=0.009573
     timed_endpoints=91925 exceptions=1 excepted_endpoints=0 die_aspect=1.5846

Both reports give ``release: true`` and no check left out. Each check's end, in seconds from
the start, for revision A: design 126, placement 297, lvs 1,000, equiv 1,159, bench
1,837, coverage 1,869, slack 2,412, power 3,378, ir 4,252, macros 4,842, routing 5,033,
gatesim 5,532, drc 6,674, mutants 7,092, and exceptions, clocks, constrained and sdc
7,310 to 7,314. A few items of the reports:

.. code-block:: text

   lock    files  0 of 1 locked files are missing or changed
   record  listed  0 figures are not in runs/signoff.csv; measured  0 recorded figures were not measured
   record  cell_area_um2  12345, recorded as 12345 (within 247)   (B: 12443, recorded as 12443)
   ir      drop/VDD  0.91843 % (at most 2), 6.43 mV at u_tag_array.eight_ways.way2.macro
   ir      drop/VSS  0.84957 % (at most 2), 5.95 mV at u_tag_array.eight_ways.way6.macro
   slack   func FF hold 0.009584, func SS setup 0.053813 (B: 0.009573, 0.024025)
   frozen  (B) cells added 1059, resized 634, moved 122, removed 0, nets rerouted 5577
   mutants 96.7% killed, control mutants 90%; survivors 26, 90 and 104 as in release-1

Layout and views
----------------

The layouts are those of release-1. The netlists and DEFs of both revisions, the
synthesized netlist, the ECO's change report, the abstract LEF, the slow Liberty model,
the pin list of revision B and the model read-back tables are equal to release-1's, line
for line once lines that carry a date are left out. The GDS files differ only in the
header's time stamp, at byte 18. Every figure of the layout table in release-1 therefore
stands for this run, and the flow gave the same slack (hold at FF +10.17 ps after
routing, against +10.1 in release-1).

Own checks
----------

All passed, on both revisions where they apply:

.. code-block:: text

   SCAN PASS: 66 chains, 528 shift cycles, 17973 bits compared
   X-CHECK PASS: 16 control output bits known in each of 300 cycles after a reset of 4 cycles
   slow  insertion 287.3 ps (limit 380 ps), skew over flops and macros 40.4 ps (limit 60 ps)
   fast  insertion 194.5 ps (limit 380 ps), skew over flops and macros 33.6 ps (limit 60 ps)
   clock gating: 12890 of 16875 flops behind 74 clock gates, 76.4%, 85 ungated registers of 8 bits or more
   floorplan check: passed
   revb: changed cells 1719 of 77897 (2.21%, limit 4%): added 1059, resized 414, Vt-swapped 220, moved 26, removed 0
   revb: 0 of 18282 registers, clock gates and clock buffers changed

The routed netlists of both revisions were proved equal to the RTL. Revision B's tree
gives 287.4 ps and 40.2 ps at SS and 195.1 ps and 33.9 ps at FF. The hand-off read-back of each revision passed
every view (views, abstract, model and timing at both corners, the SDC of both modes at
both corners).

What this run does not show
---------------------------

The release run judges the block against the sign-off bench of the specification. The
directed cases of the findings F-8, F-9 and F-13, written after ``4759e3f``, fail on the
same RTL and are not part of that bench, so the release carries the three faults. They are listed
in the design review and the README.
