Run r13-1
=========

Run r13-1 is ``make signoff SIGNOFF_RECORD=--record`` from commit ``d3cf513``, the RTL of
release 1.2 with the fixes of F-32, F-33 and F-34 of the design review. It synthesized
and laid out both revisions with no router marker, and stopped in the hand-off views of
revision A, before either sign-off run started. The read-back of the slow timing model
against the routed block failed on one port:

.. code-block:: text

   handoff check: FAIL, lsu_rsp_rdata[188] clock_to_output_max: model 599.73 ps, routed block 445.99 ps
   handoff check: FAIL, lsu_rsp_rdata[188] clock_to_output_min: model 410.79 ps, routed block 385.79 ps
   handoff check: timing slow FAIL, 2 failures

Every other one of the 3,026 port figures was within 2 ps. The port's tables in the slow
and the fast model were the only ones in either model that fall as the load rises
(432.1, 419.3 ps at 5.76 and 11.52 fF).

Cause
-----

The port is driven by an inverter whose input net also ends at ``scan_out[14]``: the last
flop of chain 14 drives a slew buffer that placement repair put in, and that buffer
drives both the inverter and the scan port. The clock tree stage gives every port a
buffer of its own, but it skipped an output whose net a buffer or an inverter drives,
without asking whether that driver served the port alone. The timing model then tied
the data port's arc to the load on the scan port, which Liberty cannot express, and
the check placed 5 fF on every port.

Fix
---

Since ``0542ddd`` the clock tree stage skips an output only when a buffer or inverter
drives that port and nothing else. In the next layout eight ports got a buffer of their
own (``scan_out`` 0, 1, 3, 4, 6, 7 and 14, and ``l2_req_ready``), both revisions routed
with no marker, and the read-back of every view passed at both corners. Setup after
routing was +42.7 ps here and +41.1 ps after the fix (revision B +16.4 and +14.4 ps),
hold +10.2 ps in both. That layout is run r13-2's.
