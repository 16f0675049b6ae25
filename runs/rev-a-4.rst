Revision A, run 4
=================

Run rev-a-4 is the first layout on the fixed outline of RTL freeze (core 251.964 x 157.41
um, die 256.284 x 161.73 um), built by ``make finish BUILD_DIR=build/rev-a-4`` at commit
``40b7867`` from the RTL of ``843c6c7`` (before the fixes of findings F-2 to F-6). Its
whole sign-off run was the first to reach its verdict with every check reported. Revision
B was built on it as rev-b-4 (``make revb``), with no sign-off run.

Layout
------

The first placement on the fixed outline put four repair inverters on two scan inputs, and
the tree stage, which regroups the chains by leaf, stopped because it followed scan links
through three buffers at most. It now follows up to eight and stops on a chain with no flop
found (``40b7867``). The flow then ran in 6 minutes on 8 threads.

=====================================  ===========================================
Figure                                 rev-a-4
=====================================  ===========================================
start utilization                      56.1% (floorplan check: passed)
detailed route, setup at SS            +31.8 ps
detailed route, hold at FF             +10.1 ps
tree at SS after the tree stage        291.0 ps insertion, 25.9 ps skew
router markers, global-route overflow  0, 0
cells                                  78,607 beside the taps, SLVT 3.8%
revision B (rev-b-4)                   setup +25.5 ps, hold +10.1 ps, 2.10% of cells
                                       changed, no register, gate or clock buffer;
                                       tree 303.7 ps and 33.0 ps at SS
=====================================  ===========================================

Sign-off
--------

``signoff run signoff/weever_l1d.toml -D build=build/rev-a-4 -j 6`` started at 10:06 UTC
and ended after 7,660 s with ``SIGNOFF OPEN weever_l1d (not signed off): 28 passed; open:
record``. The run was wrapped in ``scripts/measure.py``, which read a peak of 22.7 GB
summed over the run's processes. Two helper builds of the bench ran beside it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4324 s
   PASS  mutants      2 of 2 items passed, 4594 s
   PASS  exceptions   3 of 3 items passed, 7641 s
   PASS  constrained  19 of 19 items passed, 7643 s
   PASS  clocks       10 of 10 items passed, 7643 s
   PASS  sdc          20 of 20 items passed, 7644 s
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=41449 ... setup_slack_ns=0.052536 hold_slack_ns=0.006931 ... die_aspect=1.5846

The goals of the outline passed (41,448.8 um2 against 41,449, aspect 1.585). Three
mutants survived, as on rev-a-3, and the mutants check passed with them (96.7% of all
mutants and 90% of the control mutants killed).

Where the time goes
-------------------

Each check's end, in seconds from the start: lvs 1,204, bench 1,353, slack 1,805, macros
2,156, ir 2,415, gatesim 3,440, routing 3,853, drc 4,324, mutants 4,594, and the four
constraint checks 7,641 to 7,644. The last four wait for one audit session a mode at the
slow corner, which started 26 minutes into the run, after the timing sessions of every
corner, and ran for 100 minutes. It traces the block's 1,529 data ports one at a time
on the extracted netlist, once before and once after the exceptions are applied. Its
output file showed the functional mode's first pass over the ports taking 51 minutes
(about 2 s a port) and its second 35 minutes. The shift mode's session ran beside it.

The cost follows from the number of ports and the size of the extracted block, which the
plan fixes. Nothing in the project's constraints adds to it: they hold no path exception,
the port delays are given a bus at a time, and grouping bus bits is something that
sign-off does only in its early run. The earlier figure of over an hour for these checks
came from runs that shared the machine with others. The other long items are the bench's
C++ build (27 minutes under load, which bench, coverage, gatesim and mutants each make
once) and drc, which ended 72 minutes into the run.

``make signoff`` therefore runs the two levels' whole runs side by side. At 4 jobs each
their expected peak is below the 47 GB of this machine, where one run at 6 jobs took 22.7
GB.
