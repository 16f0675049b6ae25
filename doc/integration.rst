Weever-L1D integration notes
============================

Weever-L1D is placed once for each core, between the core's load-store and completion
units on the west and the core's L2 slice on the north (revision A) or the east
(revision B). It is a hard block with a core of 247.3 by 154.4 um, sized from the first
synthesis and sized again from each later one. Port meanings, timing and protocol rules are given in the
Weever-L1D interface.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - ports
     - edge
     - layers
     - budget in func mode
   * - ``clk``, ``rst_n``
     - west, middle
     - M4, M6
     - 380 ps (``rst_n``)
   * - ``lsu_req``, ``lsu_rsp``, ``cmt_req``, ``cmt_rsp``
     - west
     - M4, M6
     - 380 ps
   * - all ``l2_`` ports, revision A
     - north, east two thirds
     - M5, M7
     - 430 ps
   * - all ``l2_`` ports, revision B
     - east
     - M4, M6
     - 520 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 4 ns of the 10 ns shift period

Budgets are external input and output delays, counted from the mean clock arrival at
the registers. Every input drives only the D pin of a flop through its port buffer, and
every output comes from a flop. Port models assume a ``BUFx4_ASAP7_75t_R`` driver and a
5 fF load. The block's supply pins are its M9 straps. Signals inside the block use M2 to M7,
and M8 and M9 carry power.

Clocks and modes
----------------

``clk`` carries the 1.05 GHz core clock in func mode and the 100 MHz shift clock in
shift mode, never both. The block's tree has at most 380 ps insertion and 60 ps skew
over all sinks, macros included, to balance with the load-store unit and the L2 slice on
the core spine. ``scan_en`` must be held low in func mode. In shift mode it is timed as
an input. The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Reset
-----

``rst_n`` is synchronous, active low, and may be asserted for the block alone while the
core and the L2 run. A single low cycle is a full reset. The readys fall at the first
edge that samples ``rst_n`` low, and ``l2_reset_active`` rises at the same edge. Both
return at the second edge that samples ``rst_n`` high, when the logic has left reset.
No response, answer or L2 transfer leaves from the first edge that samples ``rst_n``
low. Requests and commands in flight get no response, and the core's reset logic must
drop them. The L2 must drop this L1's lines, its outstanding snoops and its credits when
it sees ``l2_reset_active``, and grant credits afresh after it falls. Fill beats and
credit pulses that the L2 drives while ``l2_reset_active`` is high are dropped. Dirty
lines are lost, and the L2's copies become current.

L2 obligations
--------------

The L2 slice must follow the rules listed under L2 obligations in the Weever-L1D
interface. In short, it keeps the credits, answers each miss with four ordered beats,
grants ONCE while another L1 tracks the line, keeps snooping lines last answered
tracked, finishes earlier snoops to a set and way before filling it and sends none
during the fill unless the fill brings back a line that it counts as tracked there,
orders a castout ahead of later requests for its line, takes the data
of a snoop answered with data 1 from a castout, clean or ONCE writeback of the line when
one is under way, forms snoop masks from ``l2_miss_mask``, serves REGAIN like OWN,
retries rejected snoops, and follows ``l2_reset_active``.

Power
-----

The block draws about 300 mA at the typical corner (0.7 V) at the workload's activity,
of which the 41 macros take about 171 mW. These are estimates, because the macros have
typical-only Liberty views. The static drop inside the block is held to 2% a rail. A top
level that adds its own drop must share the limit out with the block, since the drops
add.

Revision B
----------

Revision B moves every ``l2_`` port from the north edge to the east edge, in a pin order
written to match the L2 slice, and meets 520 ps on them. It is an ECO on the routed
revision A database with the same RTL. Clock buffers, clock gates, flops and macros keep
their cells and placement, the west and south pins do not move, and at most 4% of
standard cells change. The 10 um channel left east of the data array carries the moved
pins' routing and port buffers. The L2 logic already sits toward the north-east, so the
paths to the east pins stay short.

Hand-off views
--------------

Both revisions are delivered with the same set of views, built by the Makefile from a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - contents
   * - GDS
     - Merged layout of the block with the macros.
   * - LEF abstract
     - Outline, pins, obstructions and supply straps.
   * - Liberty timing model
     - Port timing at the slow and fast corners.
   * - netlist
     - Routed Verilog netlist with scan chains.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - The func and shift constraints.
   * - pin order
     - Pin names, edges, layers and positions.

Revision B adds its ECO script and the equivalence proof of its netlist against revision
A.
