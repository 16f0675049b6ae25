Run leak-1
==========

Run leak-1 measured the leakage of release 1.0's and release 1.1's routed layouts at the
slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), split by threshold
voltage, to weigh the rise of the SLVT share from 3.9% to 11.8% that run r11-2 traced
only in part. Each layout was measured with ``make leakage`` (``scripts/leakage.tcl``),
which reads the routed database with one corner's Liberty loaded and sums each cell's
leakage; no switching activity enters. Release 1.1's layouts are those of run release-4
(byte for byte those of r11-2). Release 1.0's were built again in this run from its tag
``v1.0`` with ``make finish revb``; their SLVT counts give the 3.9% and 5.6% of release-2.

The SRAM macros have one timing view for both corners, so their leakage, 5,284.9 uW, is
the same at both and in both releases, and is left out of the comparison below. Taps,
fillers and decaps leak nothing in the kit's libraries (0.0 uW at both corners).

Standard cells, revision A:

=====================  ===========  ============  ===========  ============
figure                 1.0, SS      1.1, SS       1.0, FF      1.1, FF
=====================  ===========  ============  ===========  ============
LVT cells              74,868       70,736        74,868       70,736
SLVT cells             3,050        9,441         3,050        9,441
LVT leakage            901.9 uW     843.2 uW      50.2 uW      47.1 uW
SLVT leakage           635.1 uW     1,035.3 uW    57.7 uW      99.5 uW
all standard cells     1,537.0 uW   1,878.5 uW    108.0 uW     146.5 uW
with the macros        6,821.9 uW   7,163.4 uW    5,392.9 uW   5,431.5 uW
=====================  ===========  ============  ===========  ============

In revision B, 1.1 has 10,592 SLVT cells, which leak 1,094.1 uW at SS, and its standard
cells 1,938.0 uW (105.5 and 152.6 uW at FF); 1.0 has 4,386, which leak 713.0 uW, and
its standard cells 1,615.1 uW (65.7 and 116.0 uW at FF). Revision B thus leaks 322.9 uW
(20%) more at SS in 1.1.

At SS an SLVT cell of these layouts leaks about 110 nW and an LVT cell about 12 nW, so
the 6,391 more SLVT cells of release 1.1's revision A raise the standard cells' leakage
at SS by 341.5 uW (22%), and the whole block's by 5.0% with the macros' typical figure.
For scale only, since it is another corner, the sign-off power figure (typical corner,
with activity) is 197.75 mW. The
specification sets no leakage limit, so this is a cost that the block carries, not a
miss; its cause stays as r11-2 left it (repair from a start below zero).

What the run does not show: the macros' leakage at SS and FF (their single view gives
one figure), leakage at the typical corner by threshold voltage, and any limit that a
chip's power budget would set.

``scripts/leakage.tcl`` was seen to fail on a bad input: given a database path that does
not exist, it printed ``leakage: FAIL, no database /nonexistent.odb`` and exited 1.
