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
latest sink. The route log gave the cause:

::

   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and
   are written as taper, without the rule's spacing...
   [INFO DRT-9922] 1655 um of the wire of nets with a non-default rule are written as TAPER.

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
