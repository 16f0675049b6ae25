First synthesis
===============

The first synthesis of the whole RTL at 8 ways (slow corner, LVT, registers kept under
their names) gave 58,667 cells and 15,504 registers, 9,015 um2 of cells beside 12,383 um2
of macros. The core came out at (12,383 + 9,015) / 0.56 = 38,210 um2, about 250 by 157 um
at 1.6:1. The scan chain count was fixed at N = 15,504 / 256, rounded up, so 61.

Placement at that clock, with ideal clocks and no timing repair, missed by 182 ps (medium
synthesis effort, TNS -203 ns) and by 160 ps (high effort, TNS -67 ns). A later RTL of the
same day placed at -224 ps and -318 ns. The worst groups were:

- the skid buffer to the write data of the data macros of way 7 (226 um, 306 ps of wire);
- the tag macro through the compare and the way select to the S3 data register and the
  castout buffer (-194 ps), the path that the plan expected to be critical;
- the S3 request register to the miss entries and the state flops (about 620 ps of logic);
- the tracker's commit scan to its line index (710 ps of logic, -127 ps);
- the snoop checker's set decode to the castout job counter and the state flops.

These went back to the RTL, as ``timing-closure.rst`` describes.
