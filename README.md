# Weever-L1D

Weever-L1D is the 32 KB, 8-way L1 data cache controller of one server core, with
word-granular tracking of transactional reads and writes. It takes one 32-byte load or
store a cycle from the load-store unit, answers a load hit in 4 cycles, checks snoops from
the inclusive L2 against the transaction's read and write sets in 3 cycles, rejects a
conflicting snoop up to a programmed count and then aborts, and talks to its L2 slice over
credit-based miss, fill and castout channels. It is one flat block in ASAP7 at 1.05 GHz
(0.952 ns) with 41 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed revision A layout](doc/images/layout_rev_a.png)

The picture shows the routed revision A layout: the data macros in four bank rows of way
pairs at the south, the tag column at their west end, the mask macro in the north-east
corner, the core pins on the west edge and the L2 pins on the north edge.

## Targets and results

Figures come from the run named in the last column. Run rev-a-1 is the layout made from
commit `c2ef7d5`; the bench figures are from commit `3cc84c7`.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at the slow corner | 0.952 ns, slack at least 0 | sign-off slack passes in func and shift at SS, TT and FF; the flow read +17.4 ps after detailed routing | rev-a-1 |
| hold at the fast corner | slack at least 0 | +10.1 ps (flow, extracted); sign-off slack passes | rev-a-1 |
| load hit, pin to pin | at most 5 cycles | 4 cycles, 5 with one stolen cycle; asserted in every bench run | bench at `3cc84c7` |
| snoop answer, pin to pin | at most 4 cycles | 3 cycles; asserted in every bench run | bench at `3cc84c7` |
| throughput | 1000 lookups a kilocycle | 1000 (`FIGURE lookups_per_kcycle`) | bench workload at `3cc84c7` |
| clock insertion delay | at most 380 ps | 382.8 ps at SS, 241.7 ps at FF (miss) | rev-a-1, own clock report |
| clock skew | at most 60 ps | 72.4 ps at SS, 57.0 ps at FF (miss) | rev-a-1, own clock report |
| SLVT share | at most 32% of cells | 2.0% | rev-a-1 |
| scan chains | at most 320 flops | 61 chains of 275 and 276 flops, 16,832 flops | rev-a-1 |
| floorplan | 1.6:1 at 56% | core 251.42 x 157.14 um at 56.0%; 63% after routing | rev-a-1 |
| cells | about 72,000 | 77,660 placed cells beside 5,974 taps; 24,838 um2 with macros | rev-a-1 |
| routing | no violation | sign-off's routing check passes; the flow's router still reports 42 M4 spacing markers at stacked macro edges | rev-a-1 |
| LVS, equivalence | clean, proved | sign-off lvs and equiv pass; the routed netlist is proved equal to the RTL | rev-a-1 |
| IR drop | 2% per rail | sign-off ir passes; VDD 0.94% (6.57 mV) | rev-a-1 |

**Not signed off.** The whole sign-off run on rev-a-1 had passed slack in both modes at
all corners, lvs, equivalence, routing, power and the electrical limits when it was
recorded, with drc, clocks and mutants still running; three of its failures (design, rtl
and structure) were mended without a change of logic, and gate simulation fails on a
bench fault that is listed. The
clock tree misses its insertion and skew limits after routing. Every miss stands in
`signoff/pending` with its figure and cause, and [runs/](runs/README.rst) has the run
records. The RTL is not frozen yet: the scan chain count is to be set again from the
final flop count (16,832 / 256, rounded up, is 66) before the freeze.

Two choices depart from a stated rule. 8 ways ship although 4 ways came nearer the
planned 72,000 cells at synthesis ([runs/ways-choice.rst](runs/ways-choice.rst)), and a
load that hits the snooped way in a snoop's decision cycle is replayed, so it can take
longer than 5 cycles (the interface states this exception; the protocol models show a
fix, listed in the review table).

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks), Verilator, the
OpenROAD tools, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the
synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; the flow at full size through detailed routing and GDS; the early constraint check on the placed layout; the floorplan and scan check; sign-off's placement, macro, grid, routing and timing checks on the routed layout; equivalence of the routed netlist with the RTL |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, fill, GDS and picture in `build/weever_l1d/` |
| `make checks` | the own checks: scan shift through every chain, known control outputs after reset in four-state simulation, clock insertion and skew, SLVT share and starting utilization, equivalence |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the own checks |
| `make model` | the two protocol models (outside CI) |

Each make stage reruns when the content of its inputs changes. `build/` is a scratch
folder; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs and clock gates behind wrappers |
| `tb/` | reference model, testbench, macro and clock-gate models, `tb/pending` |
| `tests/` | own benches for the scan and reset checks; `tests/cases/` directed cases from the protocol models |
| `model/` | the Murphi models of the messages and of the pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script a stage, settings by stage, the GDS merge |
| `scripts/` | own checks and make includes |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and `pending` |
| `doc/` | specification, interface, review table, integration notes, models |
| `runs/` | the table of runs and a record of each run that decided something |
