First route
===========

The first clock tree, routing and GDS ran on the placement of run effort-high.

==============================  =================  ===========  ===========  ==========
Stage                           insertion SS / FF  skew SS/FF   setup SS     hold FF
==============================  =================  ===========  ===========  ==========
tree, before repair             310 / 189 ps       27 / 22 ps   -527 ps      -41 ps
tree, after repair              310 / 189 ps       27 / 22 ps   +12 ps       +10 ps
global route, after repair      348 / 213 ps       32 / 29 ps   +13 ps       +10 ps
detailed route, extracted       337 / 207 ps       34 / 26 ps   +24 ps       +10 ps
==============================  =================  ===========  ===========  ==========

The final layout had 77,829 cells beside 5,967 taps, 24,565 um2, 63% utilization and 19.4%
SLVT. Sign-off's slack and electrical checks passed on it (setup +40.6 ps, hold +7.4 ps over
both modes and three corners). An earlier run of the same flow failed shift-mode hold by
48 ps on a scan-enable pin that sat on the port; scan_en is since timed free in the flow
so that its hold paths are repaired.

The router left 31 M4 spacing markers, all at abutting macro edges. Between stacked data
macros the lowest pin of the upper macro sat 0.048 um above the lower macro's M4
obstruction where 0.072 um is needed (24 markers), and the tag macros stood 0.032 um apart
(7 markers). The floorplan was given a gap of 0.048 um between bank rows and 0.096 um
between tag macros. Run rev-a-1 shows that the gaps did not clear the markers (42 remain,
at the bank row boundaries of the way-pair edges), so the cause is not yet understood.

Three decisions came from this run. The macros' clock pins stay on the tree as the tree
builder hangs them: disconnecting them and hanging them on the register tree afterwards
put the data macros up to 118 um from a leaf and raised skew to 90 ps. Scan chains are
regrouped after the tree so that links between registers on one leaf see no skew, which
cut the hold cells at the tree from about 11,950 to 3,730. No decap cells are inserted,
because after routing they can break spacing to wires.
