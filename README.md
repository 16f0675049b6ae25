# Weever-L1D

Weever-L1D is the 32 KB, 8-way L1 data cache controller of one server core, with
word-granular tracking of transactional reads and writes. It takes one 32-byte load or
store a cycle from the load-store unit, answers a load hit in 4 cycles, checks snoops from
the inclusive L2 against the transaction's read and write sets in 3 cycles, rejects a
conflicting snoop up to a programmed count and then aborts, and talks to its L2 slice over
credit-based miss, fill and castout channels. It is one flat block in ASAP7 at 1.05 GHz
(0.952 ns) with 41 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Revision A layout, cells coloured by unit](doc/images/layout_rev_a.png)

The picture shows the revision A layout of run rev-a-3 without its wiring, with every
standard cell coloured by its unit. The data macros stand in four bank rows of way pairs
at the south, with the way select in the channel of each pair, the tag column at
their west end and the mask macro in the north-east corner. The core pins are on the west
edge and the L2 pins on the north edge. The miss engine fills the middle of the north
band, the load align and the store buffer sit just north of the array, and the state
array and transaction tracker are in the north-west. Synthesis keeps the unit names on
the registers only, so every other cell takes the unit of the nearest register in its
fanout. Revision B, an ECO on that database (run rev-b-1), moves the L2 pins to the east
edge ([picture](doc/images/layout_rev_b.png)). The routed layouts are shown in
[layout_rev_a_routed.png](doc/images/layout_rev_a_routed.png) and
[layout_rev_b_routed.png](doc/images/layout_rev_b_routed.png). The four pictures are
generated: `make finish` and `make revb` draw them in the build folders, and
`make pictures` copies them into `doc/images/`.

## Targets and results

The RTL was frozen at `edc8499` (core 251.96 x 157.41 um, die 256.28 x 161.73 um at 56%
starting utilization). One later fix, `843c6c7`, sends every written word in the OWN of a
store to a lost written line (finding F-1 of the design review). Run rev-a-2 is the
layout of the frozen RTL, run rev-a-3 that of the fixed RTL, and rev-b-1 the revision B
ECO on rev-a-3. The bench figures are from the bench at `516029e`. Records are in
[runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at the slow corner | 0.952 ns, slack at least 0 | sign-off slack passes in func and shift at SS, TT and FF; the flow read +32.7 ps after detailed routing | rev-a-3 (also rev-a-2) |
| hold at the fast corner | slack at least 0 | +10.4 ps (flow, extracted); sign-off slack passes | rev-a-3 (also rev-a-2) |
| load hit, pin to pin | at most 5 cycles | 4 cycles, 5 with one stolen cycle; asserted in every bench run | bench |
| snoop answer, pin to pin | at most 4 cycles | 3 cycles; asserted in every bench run | bench |
| throughput | 1000 lookups a kilocycle | 1000 (`FIGURE lookups_per_kcycle`) | bench workload |
| clock insertion delay | at most 380 ps | 315.4 ps at SS, 209.2 ps at FF | rev-a-3, own clock report |
| clock skew | at most 60 ps | 36.4 ps at SS, 31.5 ps at FF | rev-a-3, own clock report |
| SLVT share | at most 32% of cells | 3.6% | rev-a-3 |
| flops behind clock gates | a gate on every register of 16 bits or more with an enable | 76.5% (12,890 of 16,859 flops, 74 gates); 4 such registers ungated (F-7) | rev-a-3, own clock gating report |
| scan chains | at most 320 flops | 66 chains of 255 and 256 flops; every chain shifts in simulation | rev-a-3 |
| floorplan | 1.6:1 at 56% | 56.0% at the start, 63% after routing | rev-a-3 |
| cells | about 72,000 | 78,443 placed cells beside the taps, 64,323 at synthesis | rev-a-3 |
| routing | no violation | 0 router markers and no global-route overflow; sign-off routing passes | rev-a-3 |
| DRC, LVS | no class beyond a stock block's | sign-off drc and lvs pass | rev-a-2 |
| IR drop | 2% per rail | 0.92% on VDD, 0.85% on VSS | rev-a-2 |
| equivalence | proved | sign-off equiv passes, and the routed netlist is proved equal to the RTL | rev-a-3 |
| gate simulation, coverage, mutants | sign-off's bars | gatesim 24 of 24; coverage 3 of 3; mutants 2 of 2 | rev-a-3 (coverage rev-a-2) |
| revision B budgets | 520 ps on the L2 channels | sign-off slack passes with the 520 ps budgets, and its frozen, routing, macros and equiv checks pass; flow setup +15.1 ps, hold +10.4 ps | rev-b-1 |
| revision B change | at most 4% of cells | 2.07% (1,620 of 78,443); no register, clock gate or clock buffer changed | rev-b-1 |
| revision B clock tree | 380 ps, 60 ps | 316.8 ps and 37.4 ps at SS | rev-b-1, own clock report |

**Not signed off.** No single run has yet given SIGNOFF PASS. The whole run of rev-a-2
was stopped by the out-of-memory killer after 22 of its checks had passed, with gate
simulation failing on a bench changed during the run, and with exceptions, constrained,
sdc, clocks and record unreported. Run rev-a-3 passed every check it ran (routing on a
second try, after its first was killed for memory); its clocks check had not reported.
[runs/](runs/README.rst) lists what each run passed and what it left out. Every open miss stands in `signoff/pending`.

Two choices depart from a stated rule. 8 ways ship although 4 ways came nearer the
planned 72,000 cells at synthesis ([runs/ways-choice.rst](runs/ways-choice.rst)), and the
outline that RTL freeze set is recorded in the specification but not in the locked
limits, which have no entry for it. Known weaknesses of the design are listed in the
interface's limitations and the design review (F-2, F-3).

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks), Verilator, the
OpenROAD tools, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the
synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; the flow at full size through detailed routing and GDS; then side by side the early check of the placed layout (constraints, taps, placement), the floorplan and scan check, sign-off's macro, grid, routing and slack checks on the routed layout, a count of the router's DRC markers, and equivalence of the routed netlist with the RTL |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, fill, GDS and the two pictures in `build/weever_l1d/` |
| `make revb` | the revision B ECO on the routed revision A database, in `build/weever_l1d_revb/` |
| `make pictures` | both revisions' pictures, by unit and routed, copied into `doc/images/` |
| `make handoff`, `make handoff-revb` | the hand-off views of each revision: GDS, abstract LEF, netlist, SDC of each mode, pin list, Liberty and SPEF at the slow and fast corners, read back as a top level takes them (the abstract and pin list against the GDS, the models against the routed netlist and SPEF, each mode's SDC alone); see [doc/integration.rst](doc/integration.rst) |
| `make checks`, `make revb-checks` | the own checks: scan shift through every chain, known control outputs after reset in four-state simulation, clock insertion and skew, SLVT share and starting utilization, flops behind clock gates, the floorplan (outline, start utilization, pins, macros, chains; revision A only), equivalence |
| `make signoff` | both revisions from a clean build, their hand-off views, the whole sign-off run of each and the own checks (outside CI) |
| `make model` | the two protocol models (outside CI) |

The design has one level, so there is no flat timing across a hierarchy to check: the
block's own sign-off timing is its whole timing. Each make stage reruns when the content
of its inputs changes. `build/` is a scratch
folder; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs and clock gates behind wrappers |
| `tb/` | reference model, testbench, macro and clock-gate models |
| `tests/` | own benches for the scan and reset checks; `tests/cases/` directed cases from the protocol models |
| `model/` | the Murphi models of the messages and of the pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script a stage, settings by stage, the GDS merge |
| `scripts/` | own checks and make includes |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and `pending` |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the table of runs and a record of each run that decided something |
