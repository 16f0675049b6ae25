Hand-off views of rev-a-3 and rev-b-1
=====================================

``make handoff`` and ``make handoff-revb`` wrote the views of run rev-a-3 and run rev-b-1
from copies of their routed databases, on 2 threads, and read them back as a top level
takes them. Each took about three minutes, of which the two timing views take one and
the GDS against the abstract 15 seconds.

The read-back that the views had before checked only that the files were present and
that the LEF and both models had the netlist's 1,530 pins. Read as a top level takes
them, the views of rev-a-3 showed three faults:

::

   handoff check: FAIL, scan_en setup: routed block 169.629822, model none
   handoff check: FAIL, scan_en hold: routed block 194.73519800000003, model none
   handoff check: FAIL, the reference register is 5.20 ps from the mean clock arrival
   Error: weever_l1d_func.sdc, 3856 STA-0115

The timing models were written under the func constraints' case analysis, which holds
``scan_en`` at 0, so they had no arc for ``scan_en`` and could not time shift mode. They
are now written without it. The SDC views named as the reference of every port delay
the flop nearest the mean clock arrival at SS alone, which was 5.20 ps later than the
mean at FF. The flop is now chosen with both corners loaded, and lies within 0.05 ps of
the mean at both. With both corners loaded, however, the written ``set_driving_cell``
lines named the SS buffer library, and a session at FF stopped at the first of them
(the error above). The library name is now taken out, so the driver is named by its
cell.

================================================  ===================  ===================
item (rev-a-3)                                    first views          views now
================================================  ===================  ===================
inputs with setup and hold arcs in the SS model   731 of 748           732 of 748
reference flop from the mean arrival at SS        0.00 ps              0.02 ps
reference flop from the mean arrival at FF        5.20 ps              0.00 ps
================================================  ===================  ===================

The 16 inputs without arcs in either model are the reserved bits of ``l2_req_payload``,
which no register reads.

Model and routed block
----------------------

The models were compared port by port with the routed netlist and its SPEF, under the
same clock, a 20 ps input slew and a 5 fF load. Every one of the 3,026 figures of each
corner agreed within 2.0 ps, in both runs:

::

   handoff check: 3026 port figures compared at slow, tolerance 3.0 ps; input slew 20 ps, load 5 fF
   handoff check: lsu_req_wdata[41]            setup                    -63.77     -65.76    -1.99
   handoff check: lsu_rsp_rdata[25]            clock_to_output_max      529.44     528.19    -1.24

The setup difference follows the input slew. At a 0 ps slew it was under 0.02 ps, and at
a 5 fF or a 23 fF load the clock-to-output differences stayed between 1 and 2 ps. With
the constraints' ``BUFx4_ASAP7_75t_R`` driver on every input, the model's lumped pin
capacitance slows the driver: setup up to 17.27 ps pessimistic and hold up to 13.82 ps
optimistic at SS (``lsu_req_wdata[136]`` and ``[116]``), 8.55 and 7.86 ps at FF. The
integration notes ask for 15 ps of hold margin at the block's inputs for that reason.

A model written from constraints that keep ``set_driving_cell`` differed from the
delivered one by at most 0.47 ps at SS on rev-a-3, so the driver is not counted into the
arcs by the model writer used here. It is still left out of the constraints of the
timing views.

Checks seen to fail
-------------------

Each check was run once on a wrong view, made by hand in a scratch folder:

==================  ===============================================  ==================================================
check               wrong view                                       result
==================  ===============================================  ==================================================
abstract            revision A's LEF against revision B's GDS        710 pins differ, for example ``l2_co_addr[0]``
                                                                     on M5 in the LEF and M4 in the GDS
abstract            the LEF without its M5 obstruction               7,575.0417 um2 of M5 uncovered
abstract            two neighbouring pins swapped in the pin order   the east edge differs at entry 152
abstract            revision A's pin list against the pin order      the north edge differs at entry 1
timing              the first views' SS model                        ``scan_en`` has no setup or hold arc
timing              the SS model read as the FF one                  2,935 figures off, up to 302.32 ps
timing              revision A's SPEF with revision B's netlist      STA-1647 on reading, 1,603 loaded nets without
                                                                     parasitics
sdc                 the first views' SDC of each mode at FF          reference flop 5.20 ps from the mean
==================  ===============================================  ==================================================

Unchecked
---------

``make revb-checks`` was not run again for this record: its equivalence proof takes 4
threads, above the 2 that this work had. The proof of rev-b-1 stands as recorded for
that run. The GDS was read for its pins and metal only, with no layout-versus-schematic
check of the views, and the views of the final layout, with the fixed outline, are yet
to be written.
