Run f8-1
========

Run f8-1 is the layout of the RTL with the fix of F-8 (commit ``9cd05ec``), built with
``make finish``, ``make revb`` and ``make -k checks revb-checks CHECK_STAGE=6_final`` at 8
threads, in a build folder of its own, from the sources of commit ``fbd9775``. The fix adds
one flop to the transaction tracker (``commit_securing``) and a term to the ONCE check's
state update, off the lookup path. No whole sign-off run has judged this layout.

Flow figures
------------

============================  ==========================  ==========================
Figure                        release-2 (``4759e3f``)     f8-1
============================  ==========================  ==========================
synthesis                     64,279 cells, 16,875 flops  64,125 cells, 16,876 flops
A, setup at SS after routing  +40.7 ps                    +45.9 ps
A, hold at FF after routing   +10.1 ps                    +10.2 ps
A, tree at SS                 287.3 ps, 40.4 ps skew      300.7 ps, 43.7 ps skew
A, tree at FF                 194.5 ps, 33.6 ps skew      198.5 ps, 33.7 ps skew
A, logic cells                77,897                      77,388
A, SLVT share                 3.9%                        4.6%
A, router DRC markers         0                           0
B, setup at SS                +14.5 ps                    +17.6 ps
B, hold at FF                 +10.2 ps                    +10.2 ps
B, SLVT share                 5.6%                        6.0%
ECO change                    1,719 of 77,897 (2.21%)     1,610 of 77,388 (2.08%)
============================  ==========================  ==========================

The figures are the flow's own, at the slow corner for setup and the fast corner for hold,
as in the runs table. The release-2 column is taken from the flow logs of that run.

Own checks
----------

Every own check passed on both revisions:

.. code-block:: text

   SCAN PASS: 66 chains, 528 shift cycles, 17972 bits compared
   X-CHECK PASS: 16 control output bits known in each of 300 cycles after a reset of 4 cycles
   clock gating: 12890 of 16876 flops behind 74 clock gates, 76.4%, 85 ungated registers of 8 bits or more
   floorplan check: passed
   revb: changed cells 1610 of 77388 (2.08%, limit 4%): added 953, resized 445, Vt-swapped 192, moved 20, removed 0
   revb: 0 of 18141 registers, clock gates and clock buffers changed

The equivalence proofs of both routed netlists against the RTL passed as well.

What this run does not show
---------------------------

The whole sign-off of either level, the hand-off views and their read-back were not run
on this layout, so the fix is not signed off. The hand-off views of the release stay
those of ``v1.0``.
