Placed timing closure
=====================

The placed design first missed the clock by 224 ps at the slow corner before repair
(run effort-high). The long paths were fixed in the RTL, and placement then gained a setup
repair with a 15 ps margin.

Changes
-------

- The way select takes the raw tag compare masked by the ways that were valid in S1, with
  one register copy of the mask a bank row, so the hit vector leaves the comparators with
  no qualification behind it.
- Castout data leaves from the S3 data register, so the data array's output has one load.
- The state array registers the S2 set's lines as they will stand after the edge, so S3
  reads flops; an assertion holds them equal to the state flops.
- The store buffer finds its oldest entry a cycle ahead, the replay queue keeps a one-hot
  copy of its candidate, and the skid buffer drives its arbitration from a copy of its
  hold-valid flop.
- The snoop checker picks line flags with a registered one-hot of set and way, the miss
  entries compare with the next snoop a cycle ahead, and the tracker's scan and its address
  compare each take a cycle of their own. array_request_valid is a flop again.

Result
------

=====================================  ===========  ==========  ===========
Run                                    before       WNS after   SLVT share
=====================================  ===========  ==========  ===========
effort-high, no repair                 -224 ps      (none)      15%
first RTL with repair_timing           -47 ps       +52 ps      22.8%
rev-a-1, RTL ``f6900f1``               -38 ps       0 (met)     2.6%
=====================================  ===========  ==========  ===========

The figure before repair moves by about 30 to 50 ps between runs of logic that differs
only in comments and the order of code, because placement moves. The worst path before
repair is still the S2 tag-to-data path; after repair it arrives at about 838 ps.
