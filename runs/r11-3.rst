Run r11-3
=========

Run r11-3 rebuilt the layout of release 1.1 with ``make finish revb handoff
handoff-revb`` at 8 threads in ``build/`` from commit ``26fee48`` (the RTL, constraints
and flow of r11-2 and release-3), on a machine of the kind that ran release-3 (15 cores,
47 GB), and then ran ``make -k checks revb-checks CHECK_STAGE=6_final``. Its views and
read-back give the integration notes their figures for release 1.1; release-3 wrote the
same views but its build folder was not kept. It had no sign-off run.

The build took 307 s at a peak of 2.9 GB and the own checks 106 s at 1.7 GB, as
``scripts/measure.py`` recorded them. The flow gave the slack of r11-2: revision A +43.87
ps of setup at SS and +10.17 ps of hold at FF after routing, revision B +16.94 and
+10.34 ps, and 0 router markers at each revision. The checksums of its netlists and
DEFs, against which later runs are compared:

.. code-block:: text

   078460355beb5388136f5ae37da06ce3  weever_l1d/1_synth.v
   8ba8de76d227ee04a3786f30f84a17c6  weever_l1d/6_final.v
   53d79772625ceedfd22c09fe94340526  weever_l1d/6_final.def
   fd774ad15def5b8d67b67b78bf0eace2  weever_l1d_revb/6_final.v
   b5b7f4f2f98cc50066bc487b70afd169  weever_l1d_revb/6_final.def

Own checks
----------

All passed, with the lines of r11-2 (the equivalence lines name the check, not the prover):

.. code-block:: text

   scan chains: 66 chains, 16878 of 16878 scan flops, lengths 255 to 256
   SCAN PASS: 66 chains, 528 shift cycles, 17970 bits compared
   X-CHECK PASS: 16 control output bits known in each of 300 cycles after a reset of 4 cycles
   SLVT share: 9441 of 80177 standard cells, 11.8% (limit 32%)
   starting utilization: (12383 um2 of macros + 9909 um2 of synthesized cells) / 39662 um2 of core = 56.2% (target 56%)
   slow  insertion 284.8 ps (limit 380 ps), skew over flops and macros 34.8 ps (limit 60 ps)
   fast  insertion 191.0 ps (limit 380 ps), skew over flops and macros 30.3 ps (limit 60 ps)
   clock gating: 12978 of 16938 flops behind 77 clock gates, 76.6%, 81 ungated registers of 8 bits or more
   spares: 720 cells, 1.01% of 71531 cells
   floorplan check: passed
   equivalence: PASS, build/weever_l1d/6_final.v equals the RTL
   (B) SLVT share: 10592 of 81138 standard cells, 13.1% (limit 32%)
   (B) slow  insertion 287.3 ps (limit 380 ps), skew over flops and macros 35.1 ps (limit 60 ps)
   (B) fast  insertion 191.0 ps (limit 380 ps), skew over flops and macros 29.1 ps (limit 60 ps)
   (B) clock gating: 12978 of 16938 flops behind 77 clock gates, 76.6%, 81 ungated registers of 8 bits or more
   (B) equivalence: PASS, build/weever_l1d_revb/6_final.v equals the RTL

Hand-off read-back
------------------

Every view of both revisions passed its read-back. The figures that the integration
notes take from it:

.. code-block:: text

   check_abstract: outline 256.284 x 161.730 um in the LEF, 256.284 x 161.730 um in the GDS
   check_abstract: 1532 pins with 1577 shapes in the LEF, 1532 pins in the GDS, on M4 M5 M6 M7 M9
   weever_l1d_slow.spef leaves 0 loaded nets of 82907 without parasitics; 804 drivers without a load have no wire
   (B) weever_l1d_slow.spef leaves 0 loaded nets of 83868 without parasitics; 804 drivers without a load have no wire
   3026 port figures compared at each corner, tolerance 3.0 ps; worst differences of the model against the
     routed block: setup -1.99 ps, hold 0.01 ps, clock to output -1.35 ps at SS and -0.99 ps at FF (B: -0.98)
   with the driver: lsu_req_wdata[123] setup +16.86 ps, lsu_req_wdata[204] hold -15.30 ps at SS;
     lsu_req_wdata[204] setup +9.49 ps, hold -8.81 ps at FF (B: +16.97, -15.30, +9.48, -8.80)
   sdc func slow: reference register at 248.38 ps, mean of 16938 flops 248.36 ps (B: 249.85, 249.87)
   sdc func fast: reference register at 162.27 ps, mean of 16938 flops 162.25 ps (B: 163.19, 163.19)

The 804 drivers without a wire are the 144 of release 1.0 (unused full-adder and tag
macro outputs) and the 660 open outputs of the spare gates and flops.
