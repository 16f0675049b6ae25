Run ways4-1
===========

Run ways4-1 ran the bench's 12 runs with the block and the bench at 4 ways (``WAYS = 4``),
on the RTL of release 1.1, with ``make ways4-bench`` (``scripts/ways4_bench.sh``, which
calls the simulator script with ``SIM_WAYS=4``). The release ships 8 ways and signs off
only 8 ways; 4 ways had last been simulated on the RTL of the first layouts, where 4 of
its 11 runs failed (``ways-choice.rst``). Since this run the bench passes the way count to
the block when a 4-way run defines ``L1D_WAYS``, and only then: a first version that
always passed it failed sign-off's design check (``bench/parameters``, an override of the
design's parameters) and its mutant bench build in a CI rehearsal. At 8 ways the bench's
12 runs pass as before.

9 of the 12 runs pass at 4 ways: workload, offsets, aborts, crossing, misses (seed 3),
random (seed 4), both reset runs and the directed cases. Three fail, and are listed in
``tests/listed_misses_ways4.txt``, so that ``make ways4-bench`` passes while exactly
these fail:

.. code-block:: text

   test=clean   3 errors
     ERROR edge 3107: store behind a clean took 27 cycles, at most 24 allowed
     ERROR edge 3107: a clean cost 12 lookup slots, at most 8 allowed
   test=stolen  17 errors
     ERROR edge 6477: unexpected overflow abort 7 at 002468a002080
     ERROR edge 6536: COMMIT answered 7, expected 0
     ERROR edge 6542: BEGIN answered 7, expected 0
   test=review  6 errors
     ERROR edge 5623: bench: set 10 holds no line in an even way
     ERROR edge 8757: the line filled after snoops to its old way was lost
     ERROR edge 14912: request 667 at 002468a000b00 accepted at edge 8911 has no response after 6000 edges

None of the three was traced. Some can be assumptions of 8 ways in the bench (the review
run builds its set from lines in even and odd ways; at 4 ways a set overflows a
transaction with fewer lines, which the stolen run's reference expects not to happen), and
some can be faults of the block at 4 ways (a clean that takes 12 lookup slots; a filled
line lost; a request left without a response; BEGIN answered with an abort code).

A reading of the bench, not confirmed by a run, points at the bench for the stolen run's
first error: it warms every set with six tags (``warm_up(0, 6)``) and loads from tags 0 to
5 of a set, and the reference model takes every overflow abort with code 7 as unexpected.
At 4 ways a transaction that tracks a fifth line of a set aborts with code 7 by the
specification's rule. The answers of 7 after it were not traced. 4 ways therefore stays
unverified, as the specification says, and the list above is what this run showed.

``scripts/ways4_bench.sh`` was seen to fail on a bad input: with the row of ``test=stolen``
taken out of the list it printed ``test=stolen: FAIL, not listed`` and ``4 ways: FAIL`` and
exited 1, and with a row for a run that does not exist it printed ``listed at 4 ways but
not run``.
