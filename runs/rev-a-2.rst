Revision A, run 2
=================

The layout of the frozen RTL (``edc8499``) with the flow of ``0475149`` went from
synthesis to GDS in 10 minutes on 8 threads. It then had a whole sign-off run with the
figures option.

Clock tree
----------

Run rev-a-1 met the tree's limits at the tree stage (316.3 ps, 26.8 ps) and missed them
after routing (382.8 ps, 72.4 ps at SS). Per-leaf arrivals at global route and after
extraction, split by tree level, differed by about 2 ps at every level but the trunk.
The trunk's second level came out 10 ps later on average, and 23 ps on the path to the
latest sink. The router's log gave the cause (excerpt in the tools README, under Log
excerpts): wires of wide rules keep the least width, and 1,655 um of the wire of nets
with a non-default rule were written as taper.

M6 and M7 have no legal width between 0.032 and 0.16 um, so the router drew the trunk's
double-width rule at the least width, while the tree builder and the repairs priced it
at double width. One trunk net also left its straight global route and wandered north
through about 50 vias. The trunk now has double spacing at normal width, and the clock
buffers are SLVT. The first change alone took rev-a-1's own tree to 359.7 ps and
50.1 ps after routing. The data bank rows now stand 0.096 um apart, since each macro's
M4 obstruction covers its outline and wide M4 shapes need 0.072 um.

=====================================  ==================  ==================
figure (SS unless noted)               rev-a-1             rev-a-2
=====================================  ==================  ==================
insertion, tree stage                  316.3 ps            262.0 ps
skew, tree stage                       26.8 ps             21.9 ps
insertion, global route after repair   357.1 ps            308.1 ps
skew, global route after repair        38.3 ps             52.3 ps
insertion after routing (extracted)    382.8 ps            290.3 ps
skew after routing                     72.4 ps             47.6 ps
insertion and skew at FF               241.7 ps, 57.0 ps   188.6 ps, 36.3 ps
setup at SS, hold at FF (flow)         +17.4 ps, +10.1 ps  +49.9 ps, +10.3 ps
router markers                         42                  0
logic cells at the end                 77,660              78,125
SLVT share                             2.0%                4.7%
=====================================  ==================  ==================

Insertion and skew after routing are the own clock report's (``make clock-report``) over
16,859 flops and 41 macro clock pins. The RTL grew from 62,812 to 63,722 cells at
synthesis with the protocol-model fixes, and scan went to 66 chains of 255 and 256
flops. The starting utilization was 56.0% of a core of 251.96 by 157.41 um.

Sign-off
--------

The whole run (``signoff run signoff/weever_l1d.toml -j 6 --record``) started at 05:48 on
this layout. At 07:40, while two more sign-off runs and hand-off sessions ran beside it,
the kernel's out-of-memory killer stopped it (exit 137), so it wrote no report and no
figures file. The checks that had reported by then:

===========  ======  ==================================================================
check        result  lines from the log
===========  ======  ==================================================================
lock         pass    2 of 2 items
size         pass    2 of 2 items
design       pass    14 of 14 items
structure    pass    7 of 7 items
placement    pass    4 of 4 items
grid         pass    7 of 7 items
crossings    pass    4 of 4 items
equiv        pass    6 of 6 items
bench        pass    15 of 15 items
lvs          pass    7 of 7 items
coverage     pass    3 of 3 items
rtl          pass    6 of 6 items
power        pass    3 of 3 items
electrical   pass    13 of 13 items
parasitics   pass    3 of 3 items
corners      pass    11 of 11 items
slack        pass    36 of 36 items, func and shift at SS, TT and FF
macros       pass    15 of 15 items
ir           pass    2 of 2 items; worst drop 6.43 mV (0.92%) on VDD, 5.95 mV (0.85%)
                     on VSS, against 2%
routing      pass    6 of 6 items
drc          pass    3 of 3 items; 159,070 markers in 13 rules that stock blocks break
                     too, not judged; 89 of 442 windows
mutants      pass    2 of 2 items; survivors in the miss engine's load tracker and fill
                     hold, the replay queue's release id and kill flag, and the regain
                     acceptance at reset
gatesim      fail    17 of 24 items; every run passed on the synthesized netlist, and 7
                     runs failed on the routed netlist with "the mask is not the words
                     of a store waiting for the line"
===========  ======  ==================================================================

exceptions, constrained, sdc and clocks had not reported, and goals and record did not
run. The gate simulation failures are not the netlist's: the routed netlist's bench was
compiled at 06:18, after the bench's mask check had been made stricter in the working
tree (since withdrawn, see finding F-1), while the synthesized netlist's bench was
compiled at 05:58 from the committed bench. Run rev-a-3 then passed gatesim in all 24
items.
