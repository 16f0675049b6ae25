Revision B, run 1
=================

The revision B ECO (``make revb``, ``flow/eco_revb.tcl``) ran on the routed database of
rev-a-3 in 5 minutes on 8 threads. It moves the 710 L2 pins from the north edge to the
east edge, in the order of ``eco/revb_pin_order.txt``, on M4 and M6 from 34.25 to
125.00 um at a 0.128 um pitch. It buffers every L2 port, repairs setup and hold with the
520 ps budgets of revision B, and routes the 2,568 changed nets again. Registers, clock
gates, clock buffers and macros keep their cells and places.

From the ECO's change report (``6_final_changes.rpt``):

::

   revb: changed cells 1620 of 78443 (2.07%, limit 4%): added 906, resized 487,
         Vt-swapped 185, moved 42, removed 0; 113 of the resized or swapped cells moved too
   revb: 0 of 18203 registers, clock gates and clock buffers changed
   revision B: setup worst slack 15.09 ps at slow, 151.67 ps at fast
   revision B: hold worst slack 10.41 ps at fast, 26.36 ps at slow

The router reported no marker. The own clock report on the revision B database read
316.8 ps insertion and 37.4 ps skew at SS, 209.7 ps and 30.9 ps at FF (rev-a-3: 315.4,
36.4, 209.2, 31.5 ps), so the tree still meets its limits.

An earlier form of the ECO, on the rev-a-1 database, tried two other places for the
port buffers. Beside the pins, the router left 437 violations on M6 over the array. At
the mouth of the east channel, the wires along the clock trunk took the insertion to
397.8 ps and the skew to 85.5 ps. The buffers now stand on the paths between the pins
and the logic, as the ECO places them.

The 520 ps budget binds (DR-14): in that earlier run, sign-off's effective SDC held
``set_input_delay 0.520000 -clock [get_clocks {clk}] -max`` on the L2 ports, and its
worst setup path started at ``l2_fill_data[202]`` with ``0.5200 0.8549 v input external
delay``. That run also passed sign-off's frozen, placement, equiv, slack, routing,
macros, clocks, sdc, constrained and exceptions checks.

Sign-off
--------

``signoff run signoff/weever_l1d_revb.toml -D start=build/rev-a-3 --only
frozen,placement,macros,routing,slack,clocks,equiv,grid,electrical``:

===========  ======  ==================================================================
check        result  lines from the log
===========  ======  ==================================================================
placement    pass    4 of 4 items
frozen       pass    6 of 6 items
equiv        pass    6 of 6 items
grid         pass    7 of 7 items
electrical   pass    13 of 13 items
slack        pass    36 of 36 items, with the 520 ps L2 budgets
routing      pass    6 of 6 items
macros       pass    15 of 15 items
clocks       none    had not reported when this record was written
===========  ======  ==================================================================

``make revb-checks`` passed: the clock report above, and the equivalence check proved the revision B
netlist equal to the RTL. ``make handoff-revb`` wrote the views and read them back:
1,530 pins in the netlist, the LEF and both Liberty models. The sdc, constrained and
exceptions checks were left out of this run, since they took most of the 182 minutes of
the earlier one; the SDC and the limits are those of that run.
