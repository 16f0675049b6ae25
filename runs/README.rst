Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner for setup and
the fast corner for hold, with 5% derates, 10% on the SRAM macros and the specification's
uncertainty, as the flow measured it at the last stage reached. Before the clock tree the
clocks are ideal. Area is standard cells and macros. A record of each run that decided
something is listed below the table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
   * - first-synthesis
     - uncommitted
     - placement, no timing repair
     - -182
     - -203
     - -7
     - not routed
     - not routed
     - 20,793 (synthesis)
   * - effort-high
     - uncommitted
     - placement, no timing repair
     - -224
     - -318
     - -7
     - not routed
     - not routed
     - 21,347 (synthesis)
   * - first-route
     - uncommitted (placement of effort-high)
     - GDS
     - +24
     - 0
     - +10
     - 0
     - 31
     - 24,565
   * - ways-8
     - ``5b7f731``
     - placement, no timing repair
     - -65
     - -17.3
     - -7
     - not routed
     - not routed
     - 24,004
   * - ways-4
     - ``5b7f731`` with WAYS = 4
     - placement, no timing repair
     - -149
     - -69.1
     - -7
     - not routed
     - not routed
     - 24,120
   * - rev-a-1
     - ``f6900f1``, flow ``c2ef7d5``
     - GDS
     - +17
     - 0
     - +10
     - 0
     - 42
     - 24,838
   * - rev-a-2
     - ``edc8499``, flow ``0475149``
     - GDS
     - +50
     - 0
     - +10
     - 0
     - 0
     - 24,850
   * - rev-a-3
     - ``843c6c7``
     - GDS
     - +33
     - 0
     - +10
     - 0
     - 0
     - 24,897
   * - rev-b-1
     - ECO of ``fca74d8`` on rev-a-3
     - GDS
     - +15
     - 0
     - +10
     - 0
     - 0
     - 24,971
   * - rev-a-4
     - ``843c6c7``, fixed outline (``40b7867``)
     - GDS, whole sign-off run
     - +32
     - 0
     - +10
     - 0
     - 0
     - 24,913
   * - rev-b-4
     - ECO of ``40b7867`` on rev-a-4
     - GDS
     - +25
     - 0
     - +10
     - 0
     - 0
     - not read
   * - rev-a-5
     - fixes of F-2, SR-6 and F-4 (``13b713b``)
     - GDS
     - +49
     - 0
     - +10
     - 0
     - 0
     - 24,787
   * - rev-a-6
     - fixes of F-5 and F-6 (``37915d0``)
     - GDS
     - +41
     - 0
     - +10
     - 0
     - 0
     - 24,902
   * - release-1 A
     - ``f4dd9d4`` (RTL of ``37915d0``), clean clone
     - GDS, whole sign-off: SIGNOFF PASS
     - +41
     - 0
     - +10
     - 0
     - 0
     - 24,902
   * - release-1 B
     - the ECO on release-1 A
     - GDS, whole sign-off: SIGNOFF PASS
     - +15
     - 0
     - +10
     - 0
     - 0
     - 25,001
   * - release-2 A
     - ``4759e3f`` (tag ``v1.0``, RTL of ``37915d0``), clean clone
     - GDS, whole sign-off at the release bars: SIGNOFF PASS
     - +41
     - 0
     - +10
     - 0
     - 0
     - 24,902
   * - release-2 B
     - the ECO on release-2 A
     - GDS, whole sign-off at the release bars: SIGNOFF PASS
     - +15
     - 0
     - +10
     - 0
     - 0
     - 25,001
   * - f8-1 A
     - fix of F-8 (``9cd05ec``)
     - GDS and own checks; no sign-off run
     - +46
     - 0
     - +10
     - 0
     - 0
     - not measured
   * - f8-1 B
     - the ECO on f8-1 A
     - GDS and own checks; no sign-off run
     - +18
     - 0
     - +10
     - 0
     - 0
     - not measured
   * - spare-1 A
     - RTL of ``f25cd55`` (fix of F-8) with the spare cells, 4 threads
     - GDS, own checks and some sign-off checks; pins as ``place_pins`` put them
     - +39
     - 0
     - +10
     - 0
     - 0
     - not measured
   * - r11-1 A
     - ``8654d4a``, fixes of F-7, F-8, F-13, F-14 and F-15, spare cells
     - GDS and views; 1,408 pins moved against 1.0, so not judged further
     - +29
     - 0
     - +10
     - 0
     - 0
     - not measured
   * - r11-2 A
     - ``6c46abd``, as r11-1 with 1.0's pins from the pin file
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +44
     - 0
     - +10
     - 0
     - 0
     - 24,842
   * - r11-2 B
     - the ECO on r11-2 A
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +17
     - 0
     - +10
     - 0
     - 0
     - 24,927
   * - slvt-base
     - ``d09fe74``, as r11-2 A at 4 threads
     - placement with repair: the same placement as r11-2
     - +70
     - 0
     - not read
     - not routed
     - not routed
     - not measured
   * - slvt-nospare
     - as slvt-base without spare cells
     - placement with repair
     - +86
     - 0
     - not read
     - not routed
     - not routed
     - not measured
   * - slvt-oldrtl
     - as slvt-base with the RTL of ``9cd05ec``
     - placement with repair
     - +79
     - 0
     - not read
     - not routed
     - not routed
     - not measured
   * - release-3 A
     - ``5da8562`` (tag ``v1.1``, RTL and flow of r11-2), clean clone
     - GDS, whole sign-off at the release bars: SIGNOFF PASS
     - +44
     - 0
     - +10
     - 0
     - 0
     - 24,842
   * - release-3 B
     - the ECO on release-3 A
     - GDS, whole sign-off at the release bars: SIGNOFF PASS
     - +17
     - 0
     - +10
     - 0
     - 0
     - 24,927
   * - r11-3 A
     - ``26fee48``, the layout of r11-2 built again
     - GDS, views, own checks; no sign-off run
     - +44
     - 0
     - +10
     - 0
     - 0
     - 24,842
   * - r11-3 B
     - the ECO on r11-3 A
     - GDS, views, own checks; no sign-off run
     - +17
     - 0
     - +10
     - 0
     - 0
     - 24,927
   * - release-4 A
     - ``5da8562`` (tag ``v1.1``), clean clone, release-3 again with nothing beside it
     - GDS, whole sign-off at the release bars: SIGNOFF PASS
     - +44
     - 0
     - +10
     - 0
     - 0
     - 24,842
   * - release-4 B
     - the ECO on release-4 A
     - GDS, whole sign-off at the release bars: SIGNOFF PASS
     - +17
     - 0
     - +10
     - 0
     - 0
     - 24,927
   * - leak-1
     - ``v1.0`` built again, and release-4's layouts of ``v1.1``
     - leakage of routed layouts at SS and FF; no sign-off run
     - not read
     - not read
     - not read
     - not read
     - not read
     - not measured
   * - ways4-1
     - release 1.1's RTL at 4 ways
     - simulation only: 9 of 12 bench runs pass
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
   * - r12-1 A
     - ``5de1b57``, release 1.1 with the fixes of F-17 and F-20 to F-31
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +52
     - 0
     - +10
     - 0
     - 0
     - 24,824
   * - r12-1 B
     - the ECO on r12-1 A
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +22
     - 0
     - +10
     - 0
     - 0
     - 24,918
   * - release-5 A
     - ``c5f0879`` (tag ``v1.2``), clean clone
     - GDS, views, whole sign-off at the release bars: SIGNOFF PASS
     - +52
     - 0
     - +10
     - 0
     - 0
     - 24,824
   * - release-5 B
     - the ECO on release-5 A
     - GDS, views, whole sign-off at the release bars: SIGNOFF PASS
     - +22
     - 0
     - +10
     - 0
     - 0
     - 24,918
   * - r13-1 A
     - ``d3cf513``, release 1.2 with the fixes of F-32 to F-34
     - GDS and views of A: the timing model's read-back failed on one port, no sign-off
     - +43
     - 0
     - +10
     - 0
     - 0
     - not recorded
   * - r13-2 A
     - ``0542ddd``, as r13-1 with port buffers of their own
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +41
     - 0
     - +10
     - 0
     - 0
     - 25,174
   * - r13-2 B
     - the ECO on r13-2 A
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +14
     - 0
     - +10
     - 0
     - 0
     - 25,267
   * - r13-3 A
     - ``d7a242d``, r13-2 with the fixes of F-35 and F-36
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +32
     - 0
     - +10
     - 0
     - 0
     - 25,274
   * - r13-3 B
     - the ECO on r13-3 A
     - GDS, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +12
     - 0
     - +10
     - 0
     - 0
     - 25,375

Records
-------

- ``first-synthesis.rst``: the first netlist at full size, the scan chain count and the
  paths that placement showed first.
- ``ways-choice.rst``: cell counts at 8 and 4 ways and the choice.
- ``timing-closure.rst``: the RTL changes and the placement repair that took the placed
  slack from -224 ps to 0.
- ``first-route.rst``: the first clock tree, routing and GDS, and the router markers at
  abutting macros.
- ``rev-a-1.rst``: the layout of revision A that had the whole sign-off run, and that
  run's result.
- ``rev-a-2.rst``: the clock trunk's rule and the macro row gaps, the layout of the frozen
  RTL, and its whole sign-off run.
- ``rev-a-3.rst``: the layout after the fix of finding F-1, and its sign-off checks.
- ``rev-b-1.rst``: the revision B ECO on rev-a-3, and its sign-off checks.
- ``handoff-1.rst``: the hand-off views of rev-a-3 and rev-b-1, what their read-back
  found, and each check seen to fail on a wrong view.
- ``rev-a-4.rst``: the first layout on the fixed outline, the first whole sign-off run to
  reach its verdict with every check reported, and where a whole run spends its time.
- ``release-1.rst``: the release run, ``make signoff`` from a clean clone, with both
  levels' whole sign-off runs (SIGNOFF PASS), their wall time and peak memory, and the
  own checks.
- ``release-2.rst``: the release run of the tagged commit, ``make signoff`` from a clean
  clone with both whole sign-off runs at the release bars (SIGNOFF PASS), the same
  layouts as release-1, and the own checks.
- ``f8-1.rst``: the layout of both revisions with the fix of F-8, its flow figures against
  release-2 and its own checks, without a sign-off run.
- ``r11-2.rst``: the layout of release 1.1's RTL with the spare cells and 1.0's pins, the
  first layout r11-1 whose pins had moved, the comparison of both revisions' views with
  1.0's (``r11-2_views_a.txt`` and ``r11-2_views_b.txt``, written by
  ``scripts/compare_views.py``), both levels' whole sign-off runs with ``--record``, and
  the placements slvt-base, slvt-nospare and slvt-oldrtl that looked for the cause of the
  higher SLVT share.

- ``release-3.rst``: the release run of the commit tagged ``v1.1``, ``make signoff``
  from a clean clone of ``5da8562`` with both whole sign-off runs at the release bars
  (SIGNOFF PASS), the layouts of r11-2, and the own checks.
- ``r11-3.rst``: the layout of r11-2 built again for the figures of the hand-off views
  in the integration notes, with its own checks and the checksums of its netlists and
  DEFs.
- ``release-4.rst``: release-3 run again from a clean clone of ``5da8562`` on a newly
  started machine with nothing heavy beside it (SIGNOFF PASS at both levels, 1 h 10 min),
  with the same verdicts, figures, layouts and own-check lines.
- ``leak-1.rst``: leakage of release 1.0's and release 1.1's routed layouts at SS and FF by
  threshold voltage, the cost of the higher SLVT share of 1.1.
- ``ways4-1.rst``: the bench's runs at 4 ways on release 1.1's RTL, and the three that
  fail, listed for ``make ways4-bench``.
- ``r12-1.rst``: the fixes of F-17 and F-20 to F-31 with their directed cases on release
  1.1's RTL and on the fixed one, the random runs at both way counts, the router marker
  that the fixed RTL's first layout left and the step that clears it, the layout of the
  fixed RTL, its views against 1.1's, and its whole sign-off runs with ``--record``
  (SIGNOFF PASS at both levels), and the own check that failed for a missing reason.
- ``release-5.rst``: the release run, ``make signoff`` at the release bars from a clean
  clone of ``c5f0879`` (tag ``v1.2``): SIGNOFF PASS at both levels, every own check passed,
  the layouts of r12-1 byte for byte.
- ``r13-1.rst``: the first layout of the fixes of F-32 to F-34, stopped by the read-back
  of the timing model, whose data port shared a buffer with a scan port, and the change of
  the clock tree stage that gives each port a buffer of its own.
- ``r13-2.rst``: the fixes of F-32 to F-34 with their directed cases on release 1.2's RTL
  and on the fixed one, the random runs, the layout, its views against 1.2's, and its
  whole sign-off runs with ``--record`` (SIGNOFF PASS at both levels, every own check
  passed).
- ``r13-3.rst``: the fixes of F-35 and F-36 with their directed cases on release 1.2's RTL
  and on the fixed one, the random runs at both way counts and the reference model's
  castout check that one of them corrected, the layout, its views against 1.2's, and its
  whole sign-off runs with ``--record`` (SIGNOFF PASS at both levels, every own check
  passed), after a first start stopped for the list of ungated registers.

``signoff.csv`` is written by ``signoff run --record``. The committed file is the one that
the two whole runs of r13-3 wrote, 14 figures a level. That of r13-2 stays in the history
at ``bb065d4``. Release 1.2's file, written by the
runs of r12-1 and matched by release-5, stays in the history at ``c5f0879``. Release 1.1's file, written by the
runs of r11-2, stays in the history at ``5da8562``. Release 1.0's file, written by the
runs of release-1 and matched by release-2, stays in the history at ``4759e3f``.
