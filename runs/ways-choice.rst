Choice of the way count
=======================

The top takes ``WAYS`` (8 or 4) at the same 32 KB and the same 41 macros. The plan
expected about 72,000 placed standard cells at 8 ways and about a third fewer at 4 ways,
and the cell count at synthesis was to decide which value ships.

Counts
------

The first full synthesis was made at 8 ways only, on RTL that was not yet committed. Both
way counts were then synthesized and placed from commit ``5b7f731`` with the same flow
(synthesis at the slow corner in LVT, effort high, 61 scan chains; placement with
``repair_design`` only, ideal clocks, 5% derates).

=========================  =========  =========  =========
Figure                     8 ways     4 ways     First run
=========================  =========  =========  =========
Synthesized cells          62,331     64,171     58,667
Registers                  16,145     16,101     15,504
Cell and macro area, um2   21,421     21,565     20,793
Placed cells, no taps      70,087     72,029
Placed WNS, ps             -65        -149
Placed TNS, ns             -17.3      -69.1
=========================  =========  =========  =========

At 4 ways each way and bank owns two data macros, so the way select gains a half select and
a register for each way and bank, and the tag array gains one macro select a way. That is
why 4 ways came out larger here, not smaller as the plan expected.

Decision
--------

8 ways ships. By the stated rule 4 ways was nearer to 72,000 (by 1,840 synthesized cells,
3% of the total), so this departs from the rule, for three reasons measured on the runs
above: 4 ways does not remove the third of the cells that the rule was meant to buy, its
critical select path is 84 ps worse at placement, and the testbench at 4 ways failed 4 of
its 11 runs (workload, clean, stolen, review) on that commit. Both counts are far below
the size limit of a sign-off run on this machine. The departure is also listed in the
README.

The bench was run again at 4 ways on the RTL of release 1.1 in run ways4-1
(``ways4-1.rst``): 9 of its 12 runs pass and three fail, untraced.
