Weever-L1D integration notes
============================

Weever-L1D is placed once for each core, between the core's load-store and completion
units on the west and the core's L2 slice on the north (revision A) or the east
(revision B). It is a hard block of one clock domain. The outline is fixed at a core of
251.96 by 157.41 um inside a margin of 2.16 um, which gives a die of 256.28 by 161.73 um
(41,449 um2). Port meanings, timing and protocol rules are given in the Weever-L1D
interface, and the block's structure in the Weever-L1D specification.

Both revisions are delivered. Their views have the same cell name, ``weever_l1d``, and
the same ports, so a top level takes one revision or the other. The figures below are
those of release 1.2, commit ``c5f0879`` (tag ``v1.2``), as run r12-1 measured them.
That run built both revisions in an empty build folder from commit ``5de1b57``, whose
sources differ from the tag only in a testbench case, a reason line of the clock gating
check and documents. It wrote the views and read them back, ran the own checks and
signed off both levels, so the layout, views, read-back and sign-off figures (power and
IR drop) are all r12-1's. In each revision B is the ECO on the routed revision A of the
same run, and both have the fixed outline (``SIZE 256.284 BY 161.73`` in the LEF). A
figure that was not measured on release 1.2 keeps the name of its earlier run (rev-a-3
for revision A, rev-b-1 for revision B, spare-1 for the first layout with spares) and is
marked as not remeasured. The repository after release 1.2, with the fixes of F-32 to
F-36, was laid out and signed off in run r13-3. Its views keep 1.2's outline, pins and
obstructions at both revisions, and its port timing, netlists, GDS and SPEF are new. Its
figures are in the run's record in ``runs/``, and those below stay release 1.2's until a
release takes the new layout. The section Release 1.2 below gives what changed against
release 1.1, whose figures stand in these notes at its tag.

Views
-----

``make handoff`` writes the views of revision A into ``build/weever_l1d/handoff/``, and
``make handoff-revb`` those of revision B into ``build/weever_l1d_revb/handoff/``. Each
reads its routed database and then reads every view back (see Read-back below). The file
names are the same in both folders.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``weever_l1d.gds``
     - Layout with the standard cells merged. The 41 SRAM macros are empty cells, drawn
       by their own views.
   * - ``weever_l1d.lef``
     - Abstract: outline, pins, supply straps and obstructions.
   * - ``weever_l1d_slow.lib``, ``weever_l1d_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF, each written in a session with its
       corner alone.
   * - ``weever_l1d.v``
     - Routed netlist with the stitched scan chains, without tap and filler cells.
   * - ``weever_l1d_slow.spef``, ``weever_l1d_fast.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so both
       files hold the same values.
   * - ``weever_l1d_func.sdc``, ``weever_l1d_shift.sdc``
     - Constraints of each mode as the block is signed off, written out in full.
   * - ``weever_l1d.pins``
     - Every signal pin with its edge, position, layer and direction, along each edge in
       order.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 32

   * - ports
     - edge
     - layers
     - pins
   * - ``clk``, ``rst_n``, ``lsu_``, ``cmt_``
     - west, 16.6 to 133.0 um
     - M4, M6
     - 687
   * - ``l2_``, revision A
     - north, 85.5 to 255.5 um
     - M5, M7
     - 710
   * - ``l2_``, revision B
     - east, 34.26 to 125.00 um
     - M4, M6
     - 710
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, 0.7 to 56.2 um
     - M5, M7
     - 133

Positions are those of release 1.0, which releases 1.1 and 1.2 keep, and count from the
lower left corner of the die. Pins stand at least four tracks apart on their layer.
``clk`` is near the middle of the west edge, at 85.71 um.

Clock
-----

``clk`` is the one clock port. It carries the 1.05 GHz core clock (952 ps) in func mode
and the 100 MHz shift clock in shift mode, never both. One tree inside the block reaches
every flop, clock gate and macro clock pin. The core's spine must deliver the clock to
the neighbours' port registers at the block's mean clock arrival, because the port
budgets count from it. The tree of release 1.2 (run r12-1) gives:

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 18 21 21

   * - revision
     - corner
     - insertion, latest sink
     - skew, flops and macros
     - mean arrival at the flops
     - arrival at the reference flop
   * - A
     - SS
     - 295.6 ps
     - 37.2 ps
     - 257.28 ps
     - 257.30 ps
   * - A
     - FF
     - 192.5 ps
     - 27.0 ps
     - 166.42 ps
     - 166.44 ps
   * - B
     - SS
     - 296.8 ps
     - 35.1 ps
     - 258.97 ps
     - 258.95 ps
   * - B
     - FF
     - 193.9 ps
     - 28.6 ps
     - 167.38 ps
     - 167.41 ps

Insertion and skew are the late arrivals with the 5% derate, against limits of 380 ps
and 60 ps. They cover every sink of the tree, which are the 16,976 flops (60 of them
spare flops) and the 42 clock pins of the 41 macros (the register file macro has a read
and a write clock). The mean arrival is midway between the early and late arrival,
averaged over the flops. The reference flop is the one that the SDC views count the port
budgets from (see Port budgets).

Port budgets
------------

A budget is the external input or output delay that the neighbour may use, counted from
the mean clock arrival at the block's flops. Minimum delays are 0 ps. The block takes
the rest of the period less the uncertainty (30 ps setup, 8 ps hold) and its derates (5%
on cells and nets, 10% on the macros). The budgets assume a ``BUFx4_ASAP7_75t_R`` driver
on every input and a 5 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - func, revision A
     - func, revision B
     - shift
   * - ``lsu_``, ``cmt_``, ``rst_n``
     - 380 ps
     - 380 ps
     - 4,000 ps
   * - ``l2_``
     - 430 ps
     - 520 ps
     - 4,000 ps
   * - ``scan_in``, ``scan_out``
     - 380 ps
     - 380 ps
     - 4,000 ps
   * - ``scan_en``
     - held at 0
     - held at 0
     - 4,000 ps

The SDC views give each delay with ``-reference_pin`` on one flop's clock pin. That flop
is chosen with both corners loaded, and in release 1.2 its arrival is within 0.03 ps of
the mean at SS and FF in both revisions. A top level therefore reads the budgets as the
block was signed off, with no procedure of the block's flow. The SDC names the driver by
its cell alone, so it reads at either corner.

Reset
-----

``rst_n`` is synchronous and active low, and is timed like any input. It may be asserted
for the block alone while the core and the L2 run, and a single low cycle is a full
reset. The readys fall at the first edge that samples ``rst_n`` low, and
``l2_reset_active`` rises at the same edge. Both return at the second edge that samples
``rst_n`` high, when the logic has left reset. No response, answer or L2 transfer leaves
from the first edge that samples ``rst_n`` low. Requests and commands in flight get no
response, and the core's reset logic must drop them. The L2 must drop this L1's lines,
its outstanding snoops and its credits when it sees ``l2_reset_active``, and grant
credits afresh after it falls. Fill beats and credit pulses that the L2 drives while
``l2_reset_active`` is high are dropped. Dirty lines are lost, and the L2's copies become
current.

Scan
----

The block has 66 scan chains of 256 or 257 flops, 16,916 flops in all in release 1.2.
The 60 spare flops are plain flops outside the chains. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``, and its order is given by the routed netlist. In shift mode
``scan_en`` is high and ``clk`` runs at 100 MHz, so 257 shift cycles load every chain.
``scan_en`` is also the test enable of every clock gate, so gated registers shift too.
``scan_en`` must be held low in func mode, which the func SDC states as case analysis.
In shift mode it is timed as an input, so that its tree and the change from shift to
capture are timed. The block has no compression and no test clock of its own.

Abstract
--------

The LEF macro is of class ``BLOCK`` with its origin at the lower left corner of the die.
Each signal pin is one rectangle at the die edge: 0.024 by 0.084 um on M4 and M5, and
0.032 by about 0.07 um on M6 and M7. The supply pins are the M9 straps of the grid, 1.6
um wide and 157.4 um long. There are 23 of ``VDD`` and 24 of ``VSS`` in release 1.2, as
in release 1.0, each net at a 10.8 um pitch with the two nets 5.4 um apart. The top
joins them with its own M9 straps over them.

Obstructions cover the whole outline on M1 to M9 and on the threshold-voltage layers,
so the top routes nothing over the block and reaches every signal pin from outside the
edge. Signals inside the block use M2 to M7, and M8 and M9 carry the supply.

Timing models
-------------

Each model is written from the func constraints without ``set_driving_cell``, so that no
driver delay enters its arcs, and without the case analysis on ``scan_en``, so that it
also holds the checks of ``scan_en`` and serves shift mode. A model written with the
driver kept differed by at most 0.5 ps at SS on rev-a-3, which was not remeasured
since. The clock-to-output arcs carry
no derate, and the top derates the block's instance as it derates any cell. The setup
and hold arcs already hold the block's internal derates, which a cell-delay derate does
not change. No port arc passes through a macro, since every port is registered at the
boundary.

The read-back times every port of each model in a wrapper and compares it with the
routed netlist and its SPEF at the same corner, under the same clock, a 20 ps input slew
and a 5 fF load. Setup and hold are given from the clock edge at the ``clk`` pin. Some
of the rows of release 1.2 (run r12-1), revision A (revision B gives the same worst
differences to 0.1 ps):

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 16 16 14

   * - port
     - figure
     - corner
     - routed block
     - model
     - difference
   * - ``l2_fill_data[156]``
     - setup
     - SS
     - -91.84 ps
     - -93.82 ps
     - -1.98 ps
   * - ``rst_n``
     - setup
     - SS
     - 141.54 ps
     - 140.90 ps
     - -0.64 ps
   * - ``rst_n``
     - hold
     - SS
     - 184.88 ps
     - 184.88 ps
     - 0.00 ps
   * - ``scan_en``
     - setup
     - SS
     - 157.41 ps
     - 156.49 ps
     - -0.92 ps
   * - ``l2_co_data[28]``
     - clock to output, late
     - SS
     - 448.50 ps
     - 447.16 ps
     - -1.34 ps
   * - ``scan_out[62]``
     - clock to output, early
     - SS
     - 566.65 ps
     - 565.10 ps
     - -1.55 ps
   * - ``lsu_req_addr[46]``
     - setup
     - FF
     - -76.46 ps
     - -78.45 ps
     - -1.99 ps
   * - ``l2_co_data[24]``
     - clock to output, late
     - FF
     - 262.87 ps
     - 262.23 ps
     - -0.63 ps

Over all 3,026 figures of each corner and revision in release 1.2, the model's setup is
at most 2.0 ps smaller than the routed block's, its hold within 0.01 ps and its clock to
output within 1.6 ps (the worst 1.55 ps earlier), so the model is slightly optimistic
for setup at the top. The setup difference comes with the input slew. At 20 ps the model
gives up to 2 ps less setup than the routed input nets do. At the 0 ps slew at which the
model is written the difference was under 0.02 ps on rev-a-3 at SS, which was not
remeasured since. The read-back allows 3 ps.

With the ``BUFx4_ASAP7_75t_R`` driver on every input, the differences grow, because the
model gives each input one lumped pin capacitance that holds the port net, and the
driver then sees no wire resistance. The driver's output becomes slower than on the
routed net, so the model's setup is pessimistic and its hold optimistic:

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 20 16 20

   * - port
     - figure
     - corner
     - routed block
     - model
     - difference
   * - ``lsu_req_wdata[128]``
     - setup
     - SS
     - 71.49 ps
     - 89.50 ps
     - +18.01 ps
   * - ``lsu_req_wdata[182]``
     - hold
     - SS
     - 57.95 ps
     - 43.10 ps
     - -14.85 ps
   * - ``lsu_req_wdata[183]``
     - setup
     - FF
     - 32.37 ps
     - 41.87 ps
     - +9.50 ps
   * - ``lsu_req_wdata[183]``
     - hold
     - FF
     - 24.90 ps
     - 16.35 ps
     - -8.56 ps

These are the worst rows of release 1.2, revision A. In revision B the same ports give
+18.11 ps of setup and -14.94 ps of hold at SS, and +9.52 ps and -8.51 ps at FF. Hold at
the block's inputs must therefore be timed at the top with at least 16 ps of margin, or
with the netlist and SPEF in place of the model.

Power and IR drop
-----------------

The static drop limit is 2% of the supply on each rail, shared between the block and the
levels above it, since their drops add. The block's own drop at sign-off of release 1.2
(run r12-1) is 6.43 mV (0.92%) on ``VDD`` and 5.95 mV (0.85%) on ``VSS`` in both
revisions, at the workload's power of 197.59 mW (revision A) and 197.97 mW (revision B),
measured with every M9 strap held at the supply. That leaves 1.08% (7.6 mV) on ``VDD``
and 1.15% (8.0 mV) on ``VSS`` for the top grid, the package and everything else between
the supply and the block's straps. The Weever-L1D specification (section Power)
estimates that the block draws about 300 mA at the typical corner (0.7 V), of which about
171 mW is the macros'. Sign-off of run r12-1 gives the macros 177.1 mW of the workload's
power in both revisions.

Typical-only SRAM views
-----------------------

The 41 macros have typical Liberty views only, used at SS and FF with twice the cells'
derate. The following rest on them and are estimates: the block's internal timing to and
from the macros, the macros' power, the block's current and the IR drop figures above.
The port timing of the models does not rest on them, since no port arc passes through a
macro. The macros' clock pins count in the insertion and skew figures through their pin
capacitance only.

Revision B
----------

Revision B is an ECO on the routed revision A database with the same RTL. It moves the
710 ``l2_`` pins from the north edge to the east edge and meets 520 ps on them. Clock
buffers, clock gates, flops and macros keep their cells and placement, and the west and
south pins do not move.

The pin order is ``eco/revb_pin_order.txt``, one port bit a line from north to south.
The channels follow the port list, so the snoop request channel lies at the north end,
next to the mask macro and the snoop checker, and the castout channel at the south end.
Within a channel the fields keep their port order, and each bus runs from bit 0
southward. The pins alternate between M4 and M6 at a mean step of 0.128 um, from 125.00
um down to 34.26 um. The L2 slice lists its facing pins in the same north-to-south
order, so the wires between the two run straight across without crossing. A change to
the order needs a new ECO run and new views.

The ECO is delivered with:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - contents
   * - ``flow/eco_revb.tcl``
     - The ECO script, run by ``make revb`` on ``build/weever_l1d/6_final.odb``.
   * - ``eco/revb_pin_order.txt``
     - The pin order above.
   * - ``build/weever_l1d_revb/6_final_changes.rpt``
     - The change report. For release 1.2: 1,601 of 79,331 standard cells changed
       (2.02%, limit 4%), 1,039 added, 415 resized, 121 swapped in Vt and 26 moved (112
       of the resized or swapped cells also moved), and none of the 18,293 registers,
       clock gates and clock buffers changed.
   * - ``make revb-checks``
     - The clock report, the clock gating check and the equivalence proof of the
       revision B layout. For release 1.2 the tree has 296.8 ps of insertion and 35.1 ps
       of skew at SS, and the proof found the routed netlist equivalent to the RTL with
       ``scan_en`` held at 0. The clock gating check failed in run r12-1 for want of the
       reason for ``u_miss_engine.u_entries.fill_age``, which release 1.2 gives, and
       passes with it on the same layout.

Spare cells
-----------

Revision A carries 60 groups of spare cells, so that a fix found after the base layers
are frozen can be made in metal and vias alone. There are 15 groups in each of the four
units that late fixes touch most: the transaction tracker, the snoop checker, the miss
engine and the lookup pipe. Each group holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - kind
     - cell
     - name suffix
     - in a group
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - ``inv_a``, ``inv_b``
     - 2
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - ``nand``, ``nor``
     - 2
   * - AOI21, OAI21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - ``aoi21``, ``oai21``
     - 2
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - ``aoi22``, ``oai22``
     - 2
   * - 2:1 mux
     - ``AO22x1_ASAP7_75t_L``
     - ``mux``
     - 1
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - ``buf``
     - 1
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - ``flop``
     - 1
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - ``tie``
     - 1

ASAP7 has no 2:1 mux cell. The AO22 stands in for one, with the select on ``A2``, its
complement from ``inv_a`` on ``B2`` and the two data inputs on ``A1`` and ``B1``.

A spare is named ``spare_<unit>_<group>_<suffix>``, where the unit is ``tx_tracker``,
``snoop_checker``, ``miss_engine`` or ``lookup_pipe`` and the group runs from 0 to 14
(``spare_snoop_checker_3_nand``, for example). The tie net of a group is
``spare_<unit>_<group>_low``. Every input of a group is tied low on that net, and every
output is open. The flop's ``D`` is tied too, and its ``CLK`` was put on the ``clk``
net before the clock tree was built, so each spare flop hangs on a leaf of the tree.

The groups follow the unit's own cells as global placement left them. The cells whose
names begin with the unit's instance name are cut by x into four columns of equal count
(4, 4, 4 and 3 groups), each column by y into pieces of equal count, and a group is
placed at the middle cell of its piece. Its cells are put down side by side from there,
detailed placement moves them to the nearest free sites, and they stay FIXED from then
on. In run spare-1, the first with spares, a group covered one to seven rows, within 4.7
by 1.9 um, which was not remeasured since.

The gates and tie cells are ``dont_touch``, so timing repair leaves them alone. The
spare flops are left free, because the tree builder stops on a register that it may not
touch. They are plain flops, never swapped for scan flops, so the scan chains do not
take them.

The layout of release 1.2 (run r12-1) has these spares:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 30 28

   * - unit
     - groups
     - cells
     - spread of the groups (um)
     - farthest from a cell of the unit
   * - ``u_tx_tracker``
     - 15
     - 180
     - x 4.0 to 100.9, y 83.7 to 155.2
     - 5.2 um
   * - ``u_snoop_checker``
     - 15
     - 180
     - x 5.6 to 229.6, y 82.3 to 159.3
     - 4.6 um
   * - ``u_miss_engine``
     - 15
     - 180
     - x 60.4 to 200.4, y 57.2 to 155.0
     - 4.0 um
   * - ``u_lookup_pipe``
     - 15
     - 180
     - x 24.6 to 227.3, y 30.5 to 125.8
     - 2.4 um

The 720 spare cells are 1.01% of the 71,275 standard cells after placement, and 0.91% of
the 79,331 logic cells after routing. The 60 spare flops are counted in the tree's
16,976 flops.

A fix takes a group of its own unit near the logic that it changes. On the routed
database the spare's inputs are cut from the tie net and joined to the fix's nets, and
its output drives the new loads. The wires of every touched net are removed and routed
again incrementally. No cell is added or moved, so only metal and via masks change.

The floorplan check counts the spares by unit on the placed layout. It fails if a unit
has none, if a group lacks a kind, if a spare is not FIXED, if an input is not on a
net driven by a tie cell, if a spare flop's clock is not on the ``clk`` net, if a spare
is a scan flop, or if a spare lies more than 10 um from the nearest cell of its unit.

Release 1.2
-----------

Release 1.2 replaces 1.1's views without a new floorplan. It has the same cell name,
ports, outline, macros and revision B pin order, and its netlist, GDS, SPEF and timing
models are new, written from the RTL with the fixes of F-17 and F-20 to F-31 of the
Weever-L1D design review. In run r12-1 the abstracts of both revisions equal those of
release 1.1, built again from its tag, in the outline, in every pin's name, direction,
use, layer and shape, and in the obstructions of every layer, as ``make compare-views``
finds them. The floorplan places the pins from ``flow/pins_rev_a.txt``, which holds 1.0's
pins.

The port timing of the models moves. At SS in revision A, ``lsu_rsp_valid`` leaves up to
86 ps later, ``cmt_req_ready`` 54 ps later and ``cmt_rsp_reason`` 46 ps later, while the
latest ``lsu_rsp_rdata`` bit leaves 108 ps earlier and the earliest ``l2_miss_type`` bit
36 ps earlier. ``rst_n`` needs up to 51 ps more hold and ``lsu_req_store`` 38 ps more
setup, and ``lsu_req_be`` needs 104 ps less setup. In revision B the ``l2_`` ports move
more: ``l2_miss_id`` leaves up to 78 ps later, ``l2_req_ready`` 57 ps earlier, and
``l2_fill_id`` needs 64 ps more hold. The port budgets of the constraints are unchanged
and sign-off found them met at both levels, but a top level should time the block again
with the new models. The tables of every bus at both corners are in the run record of
r12-1 in ``runs/``.

The mean clock arrival at the flops, from which the port budgets count, moved from
248.36 to 257.28 ps at SS and from 162.25 to 166.42 ps at FF in revision A (revision B:
from 249.87 to 258.97 ps and from 163.19 to 167.38 ps). The SDC views name their
reference flop, so a top level that reads them times the budgets from the new arrival.
A core spine set to 1.1's mean arrival delivers the clock up to 9.1 ps early against it.

The flops grow from 16,938 to 16,976, so the scan chains hold 256 or 257 flops, and
their order is that of the new routed netlist. The 60 spare groups keep their cells,
names and rules, and are placed again in the new layout (see Spare cells), so a metal
fix is prepared on the database of release 1.2.

The protocol changes that a core or an L2 slice sees are listed in the Weever-L1D
interface. A COMMIT also waits for the stores of an aborted transaction still queued
behind an older request of their line, and TX_ABORTED answers keep their line's order. A
snoop accepted while a tracked line is fetched again sets the state that the line is
installed in, so the released requests can miss again. The castout jobs of the miss
entries start in turn. The interface now gives 13 cycles as the bound on the last
ONCE_WRITEBACK beat after the last released response, which release 1.1 also needed where it
said 12. The L2 obligations gain one rule: a snoop is offered only in a cycle in which
``l2_req_ready`` is high.

Read-back
---------

Each make target ends by reading every view back as a top level would, one session at a
time, and fails on the first view that does not hold:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - what is held
   * - views
     - Every file present, and the pin counts of the LEF and both models equal to the
       netlist's 1,530 ports.
   * - abstract
     - The LEF's size against the GDS die area, each pin's rectangles and layers against
       the GDS pin shapes named by their labels, a label on every pin, no drawn metal
       on M1 to M9 outside the obstructions and pins of its layer, every entry of the pin
       list on its LEF rectangle, and for revision B the east edge in the order of
       ``eco/revb_pin_order.txt``.
   * - model, timing
     - Each corner's SPEF read with the netlist without a message, parasitics on every
       net that has a load, and the model's setup, hold and clock to output of every
       port within 3 ps of the routed block's.
   * - sdc
     - Each mode's SDC read alone at each corner without a message, ``clk`` as the one
       propagated clock at the mode's period, every port delay at its budget from the
       reference flop, and that flop within 2 ps of the mean clock arrival.

Both revisions of release 1.2 (run r12-1) pass every check. The LEF and the GDS both
give an outline of 256.284 by 161.730 um and 1,532 pins (the 1,530 signal pins and the
two supplies, drawn as 1,577 shapes) on M4 to M7 and M9. The func SDC sets 2,309 port
delays and the shift SDC 2,310, all at their budgets, with ``clk`` read as the one
propagated clock at a period of 952 ps in func and 10,000 ps in shift. Each SPEF leaves
no loaded net without parasitics, out of 82,139 nets in revision A and 83,178 in
revision B. The 804 drivers without parasitics have no load and so no wire: the open
outputs of the 660 spare gates and flops (11 in each group), and, as in release 1.0, the
unused inverted carry outputs of 136 full adders and the unused bit 45 of each of the 8
tag macros.

Each check fails on a wrong view. This was shown on rev-a-3 and rev-b-1 and not
remeasured since. The revision A abstract against the revision B layout
fails on all 710 ``l2_`` pins, and an abstract without its M5 obstruction leaves
7,575 um2 of M5 uncovered. Two neighbouring entries swapped in the pin order fail at
entry 152. Revision A's SPEF on the revision B netlist leaves 1,603 loaded nets without
parasitics, and the slow model read as the fast one misses by up to 302 ps. The first
views of rev-a-3, written before these checks, failed them twice: their models had no
arc for ``scan_en``, and their SDC's reference flop was 5.20 ps from the mean arrival
at FF.

L2 obligations
--------------

The L2 slice must follow the rules listed under L2 obligations in the Weever-L1D
interface. In short, it keeps the credits, answers each miss with four ordered beats,
grants ONCE while another L1 tracks the line, keeps snooping lines last answered
tracked, finishes earlier snoops to a set and way before filling it and sends none
during the fill unless the fill brings back a line that it counts as tracked there,
orders a castout ahead of later requests for its line, takes the data of a snoop
answered with data 1 from a castout, clean or ONCE writeback of the line when one is
under way, offers a snoop only while ``l2_req_ready`` is high, forms snoop masks from
``l2_miss_mask``, serves REGAIN like OWN, retries rejected snoops, and follows
``l2_reset_active``.

Limitations
-----------

* With a real driver, the models' hold at the inputs is optimistic by up to 14.9 ps at
  SS and 8.6 ps at FF in release 1.2 (see Timing models).
* The two SPEF files are the same, since the kit has one set of extraction rules, so
  the views carry no spread of wire parasitics between the corners.
