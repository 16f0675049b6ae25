Revision A, run 3
=================

The layout of ``843c6c7``, which adds the fix of finding F-1 of the design review to the
frozen RTL: the OWN of a store to a written line that has lost ownership now carries
every written word in ``l2_miss_mask``. Synthesis to GDS took 13 minutes on 8 threads,
beside other runs.

=====================================  ==================  ==================
figure (SS unless noted)               rev-a-2             rev-a-3
=====================================  ==================  ==================
cells at synthesis                     63,722              64,323
insertion, tree stage                  262.0 ps            295.7 ps
skew, tree stage                       21.9 ps             21.5 ps
global-route overflow                  0                   0
setup at global route after repair     +27.3 ps            +13.6 ps
insertion after routing (extracted)    290.3 ps            315.4 ps
skew after routing                     47.6 ps             36.4 ps
insertion and skew at FF               188.6 ps, 36.3 ps   209.2 ps, 31.5 ps
setup at SS, hold at FF (flow)         +49.9 ps, +10.3 ps  +32.7 ps, +10.4 ps
router markers                         0                   0
logic cells at the end                 78,125              78,443
SLVT share                             4.7%                3.6%
=====================================  ==================  ==================

The one-line change moved placement enough that the tree came out 25 ps later and its
skew 11 ps smaller. Both stay inside the specification's limits, and the own checks
passed on the routed netlist (``make checks``): scan shift through all 66 chains (528
shift cycles, 17,989 bits compared), known control outputs in each of 300 cycles after
reset, the clock report above, and the proof of the routed netlist against the RTL.

Sign-off
--------

``signoff run signoff/weever_l1d.toml -D build=build/rev-a-3 --only ...`` with every
check but drc, lvs, power, ir, antenna and the constraint checks (sdc, constrained,
exceptions), which the whole run of rev-a-2 covered on the layout of the frozen RTL:

===========  ======  ==================================================================
check        result  lines from the log
===========  ======  ==================================================================
design       pass    14 of 14 items
structure    pass    7 of 7 items
placement    pass    4 of 4 items
coverage     pass    3 of 3 items
grid         pass    7 of 7 items
crossings    pass    4 of 4 items
equiv        pass    6 of 6 items
rtl          pass    6 of 6 items
bench        pass    15 of 15 items
electrical   pass    13 of 13 items
slack        pass    36 of 36 items, func and shift at SS, TT and FF
macros       pass    15 of 15 items
gatesim      pass    24 of 24 items, both netlists from every start
mutants      pass    2 of 2 items; four survivors (below)
routing      error   5 of 6 items; one tile of the rule check was killed for memory
                     (exit -9) while three sign-off runs shared the machine
clocks       none    had not reported when this record was written
===========  ======  ==================================================================

A second run of the routing check alone (``--only routing -j 2``), with no other
sign-off run beside it, passed 6 of 6 items on the same layout.

The mutants that survived are the tracker's tag read during a COMMIT's tag read
(``l1d_miss_engine.sv:399``), a release id bit of the replay queue
(``l1d_replay_queue.sv:168``), the kill flag of replay slot 15 (``l1d_replay_queue.sv:290``)
and the regain acceptance in the first reset cycle (``l1d_miss_entries.sv:166``).
Directed cases added after this run (``516029e``) catch the first of them and a fifth
survivor of rev-a-2, the fill hold (``l1d_miss_engine.sv:418``); each fails with its
mutant applied to a copy of the RTL. The release id bit reaches only requests that do not
wait on the entry when its fill ends, and no case for it exists yet. Slot 15 is never
taken in any run, since the port drops ready with fewer than 6 slots free, and the
regain acceptance reaches only fields that every reader qualifies with the entry's
state; both look equivalent at the ports, which no proof has shown.
