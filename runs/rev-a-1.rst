Revision A, run 1
=================

The layout of commit ``c2ef7d5`` (RTL of ``f6900f1``) went from synthesis to GDS in
about 20 minutes on 8 threads and then had a whole sign-off run, in both modes at the
slow, typical and fast corners. Later commits changed no logic: ``4761cfd`` moved the
state array's self-check into its assertions, and the run's design and rtl failures
below come from that line.

Flow figures
------------

==================================  ================================================
Stage                               Figure
==================================  ================================================
synthesis                           62,812 cells, 16,832 registers, 21,520 um2
placement, before timing repair     WNS -38.3 ps, TNS -0.38 ns
placement, after repair             met (no negative slack)
clock tree, after repair            setup +4.8 ps, hold +10.0 ps, SLVT 1.0%
tree at the tree stage              316.3 ps insertion, 26.8 ps skew at SS
global route, after repair          setup +12.9 ps, hold +10.1 ps, overflow 0
detailed route, extracted           setup +17.4 ps, hold +10.1 ps, 42 markers
tree after routing                  382.8 ps insertion, 72.4 ps skew at SS; 241.7 and
                                    57.0 ps at FF
final                               77,660 cells beside 5,974 taps, 24,838 um2, 63%
==================================  ================================================

The clock tree met its limits at the tree stage and missed them after routing: the latest
sinks are data macro clock pins at the east end of the array, and the earliest are replay
queue flops near the core pins. The router's 42 markers are M4 spacing at the bank row
boundaries of the data array, at the pin edges of the way pairs, where the 0.048 um row
gap left pins hemmed in by the macro below.

Sign-off
--------

The whole run (``signoff run signoff/weever_l1d.toml -j 4``) started at 20:51 on this
layout and ended after 155 minutes (wall clock; drc took 95 minutes and the constraint
checks on the extracted layout most of the rest). Its verdict was SIGNOFF FAIL, with 21
checks passed:

===========  ======  ==================================================================
check        result  lines from the report
===========  ======  ==================================================================
lock         pass    2 of 2 items
size         pass    2 of 2 items
placement    pass    4 of 4 items
crossings    pass    4 of 4 items
grid         pass    7 of 7 items
lvs          pass    7 of 7 items
equiv        pass    6 of 6 items
electrical   pass    13 of 13 items
parasitics   pass    3 of 3 items
slack        pass    36 of 36 items, func and shift at SS, TT and FF
corners      pass    11 of 11 items
macros       pass    15 of 15 items
power        pass    3 of 3 items
routing      pass    6 of 6 items (the router's own 42 markers are not violations here)
ir           pass    2 of 2 items; VDD worst drop 6.57 mV, 0.94% against 2%
drc          pass    3 of 3 items; 162,478 markers in 14 rules that stock blocks break too,
                     not judged; the deck ran on 89 of the die's 442 windows
clocks       pass    10 of 10 items; flop skew 57.1 ps at SS, mean arrival 310 ps, port
                     skew 31.4 ps, clock slew 39.6 ps
sdc          pass    20 of 20 items
constrained  pass    19 of 19 items
exceptions   pass    3 of 3 items
goals        pass    bench_lookups_per_kcycle = 1000
gatesim      fail    0 of 22 items: the bench judges outputs at edge 1, before reset
structure    fail    16 unread inputs, l2_req_payload bits 8 to 23, not listed
design       fail    rtl/l1d_state_array.sv:272 ``$isunknown`` outside an assertion
rtl          error   the RTL reader stopped on the same line
bench        fail    run test=aborts: a directed case then being written hung
coverage     error   the same run
mutants      error   with no mutant on, run test=review failed on the RTL as Yosys reads it
record       error   runs/signoff.csv has no row: the run was not made with --record
===========  ======  ==================================================================

Sign-off's clocks check passes, since it measures the registers' skew and the port
registers' skew against its own bars; the own clock report, which adds the macro clock
pins and holds the specification's 380 ps and 60 ps, fails (see above). The gate
simulation failure is the bench's: it reads l2_rsp and the castout channel at the first
edge, while the netlist's flops still hold their random start values, and it stands in
signoff/pending.

The design, rtl and structure failures were mended without a change of logic in
``4761cfd``: the self-check moved inside its assertions, and the reserved payload bits
are listed as unread inputs with their reason. The bench failure came from an
unfinished case in the working tree; the finished bench of ``3cc84c7`` passes all
eleven runs, and a CI run of the same checks gave bench 14 of 14, coverage 3 of 3
(lines 97.5%, branches 96.9%) and mutants 28 of 30 and 18 of 20. The early check of the
placed layout passed sdc (20 items), constrained (19) and exceptions (3) in both modes.
The clock tree misses the own clock report's insertion and skew limits after routing;
both stand in signoff/pending. No run was made with the record option, so runs/ holds no
sign-off figures file yet.
