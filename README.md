# Weever-L1D

Weever-L1D is the 32 KB, 8-way L1 data cache controller of one server core, with
word-granular tracking of transactional reads and writes. It takes one 32-byte load or
store a cycle from the load-store unit, answers a load hit in 4 cycles, checks snoops from
the inclusive L2 against the transaction's read and write sets in 3 cycles, rejects a
conflicting snoop up to a programmed count and then aborts, and talks to its L2 slice over
credit-based miss, fill and castout channels. It is one flat block in ASAP7 at 1.05 GHz
(0.952 ns) with 41 SRAM macros, on a fixed die of 256.28 by 161.73 um. Revision A has its
L2 pins on the north edge; revision B, an ECO of revision A, has them on the east edge.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and what a chip team needs to place the block in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/layout_rev_a.png" alt="Revision A layout, cells coloured by unit" width="480">

Revision A of the release run, without its wiring: the SRAM macros are outlined, the
standard cells coloured by unit and the pins drawn. The data macros stand in four bank rows
of way pairs at the south, with the way select and the store buffer's merge in the
channels between the pairs and the tag column at the west end. The core pins are on the
west edge, where the replay queue, the lookup pipe and the load align sit, and the L2 pins
on the north edge above the miss engine. The state array and the transaction tracker are
in the north-east beside the mask macro. Revision B is drawn in
[layout_rev_b.png](doc/images/layout_rev_b.png), and the routed layouts in
[layout_rev_a_routed.png](doc/images/layout_rev_a_routed.png) and
[layout_rev_b_routed.png](doc/images/layout_rev_b_routed.png). The pictures are generated
by `make finish` and `make revb` and copied into `doc/images/` by `make pictures`.

## Release 1.0

Release 1.0 is commit `4759e3f`, tagged `v1.0`. Its figures come from run release-2
([runs/release-2.rst](runs/release-2.rst)): `make signoff SIGNOFF_RECORD=--release` from a
clean clone of that commit, which rebuilt both revisions to GDS with the ECO and the
hand-off views, read the views back, ran the whole sign-off of each level side by side at
the release bars, and then the own checks, in 9,696 s (2 h 42 min) at a peak of 42.4 GB.
Both levels gave **SIGNOFF PASS** at the release bars, with nothing pending, and every own
check passed:

```
SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Its layouts and views are line for line those of release-1
([runs/release-1.rst](runs/release-1.rst)), the first run from a clean clone, of commit
`f4dd9d4`, whose own clock gating check failed on one register without a listed reason
(fixed in `e806dec`).

Sign-off judges the block against the specification's bench. Directed cases written after
the release show three serious faults in its RTL, F-8, F-9 and F-13 below, which the
release carries. A core that uses the release must send no store after an outermost
COMMIT until its answer, as the interface's limitations say, and F-8 and F-13 can stall
two committing cores.

Since the release, the RTL of the main branch has the fix of F-8 (commit `9cd05ec`). Its
layout was built at run f8-1 ([runs/f8-1.rst](runs/f8-1.rst)) and passes CI, but no
whole sign-off has been run on it, so it is not signed off and the figures below stay
those of the release.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at the slow corner | 0.952 ns, slack at least 0 | +53.8 ps (A), +24.0 ps (B), func and shift at SS, TT and FF | release-2, sign-off |
| hold | slack at least 0 | +9.6 ps at FF (A and B) | release-2, sign-off |
| load hit, pin to pin | at most 5 cycles | 4 cycles, 5 with one stolen cycle; asserted in every bench run | release-2, sign-off bench |
| snoop answer, pin to pin | at most 4 cycles | 3 cycles; asserted in every bench run | release-2, sign-off bench |
| throughput | 1000 lookups a kilocycle | 1000 | release-2, sign-off bench |
| clock insertion delay | at most 380 ps | 287.3 ps at SS, 194.5 ps at FF (B: 287.4, 195.1) | release-2, own clock report |
| clock skew | at most 60 ps | 40.4 ps at SS, 33.6 ps at FF (B: 40.2, 33.9) | release-2, own clock report |
| SLVT share | at most 32% of cells | 3.9% (B: 5.6%) | release-2 |
| flops behind clock gates | a gate on every register of 16 bits or more with an enable | 76.4% (12,890 of 16,875 flops, 74 gates); 4 such registers ungated (F-7) | release-2, own clock gating report |
| scan chains | at most 320 flops | 66 chains of 255 and 256 flops; every chain shifts in simulation | release-2, own scan check |
| outline | die at most 41,449 um2, aspect 1.568 to 1.632 | 41,449 um2, 1.585 (core 251.96 x 157.41 um fixed in the floorplan) | release-2, sign-off goals |
| utilization | 56% at the start | 56.1% at the start, 62.8% after routing | release-2, own floorplan check and sign-off |
| cells | about 72,000 | 77,918 placed beside the taps, 64,238 at synthesis | release-2, sign-off |
| routing, DRC, LVS | no violation | 0 router markers, 0 DRC; lvs passes | release-2, sign-off |
| IR drop | 2% per rail | 0.92% on VDD, 0.85% on VSS | release-2, sign-off |
| equivalence | proved | sign-off equiv passes; both routed netlists proved equal to the RTL | release-2, sign-off and own proof |
| gate simulation, coverage, mutants | sign-off's bars | gatesim 24 of 24; lines 98.2%, branches 97.3%; 96.7% of mutants killed | release-2, sign-off |
| revision B budgets and freeze | 520 ps on the L2 channels; RTL, registers, gates, macros and west and south pins unchanged | sign-off slack and frozen pass | release-2, sign-off |
| revision B change | at most 4% of cells | 2.21% (1,719 of 77,897); no register, clock gate or clock buffer changed | release-2, ECO change report |
| make signoff | within 5 hours | 2 h 42 min, peak 42.4 GB | release-2 |
| CI | well under 180 minutes | 1,838 s (31 min), peak 24.8 GB, with an empty HOME | `.ci/run` from a fresh clone of `880b3ec`, with the fix of F-8 |

Closed in this release: the fixed outline, the findings F-1, F-2 and F-4 to F-6 of the
design review (each with a directed case that fails on the RTL before its fix), the text
faults F-3 and F-12, the remainder of SR-6 (a directed case), and the surviving mutant of the release id bit (a directed case) and of replay slot 15
(a proof).

Open, and listed in the [design review](doc/design_review.rst), with the protocol
findings also among the interface's limitations and the ways and the mutant in the
specification:

- F-7: four registers with an enable are not behind a clock gate.
- F-9, serious, found by an independent reading after the fixes and shown by a directed
  case written after the release, which fails on its RTL: a plain store after an
  outermost COMMIT can end the commit and be overwritten on re-execution. Closing it needs
  an interface rule (no store after an outermost COMMIT until its answer) or an answer that
  drops such a store, since a commit that aborts on a conflict leaves the same hazard.
  `make review-cases` runs the cases, and `tests/listed_misses.txt` lists it as a
  miss. F-8, found by the same reading (a ONCE check during a commit can break the
  REGAIN order and stall two commits), is in the release but fixed in the RTL since, and
  its case passes.
- F-13, serious, found while fixing F-8 and shown by a directed case that fails on the
  RTL of the release and of the main branch: a passing snoop that takes an owned written
  line between the commit's two scans breaks the REGAIN order, and two committing cores
  can wait on each other. It is a listed miss of `make review-cases`.
- F-10: the OWN of a load of a lost written line makes the L2 abort other cores'
  read-only transactions. F-11 (plain loads holding off a commit) was not shown by its
  directed case, which covers loads of other lines only.
- 4 ways (`WAYS = 4`) is not verified; the release is built and signed off at 8 ways.
- The mutant of the regain acceptance in the first reset cycle survives, argued
  equivalent but not proved. The release runs' mutants check also left a survivor on
  word 14 of the SR-6 cover, in the copy for miss entry 2, which the release's bench
  does not catch. The case `sr6_store_word14_once`, added to the cases run after the
  release, plays entries 0 to 3, and with it CI's mutants check catches that mutant.
- 8 ways ship although 4 ways came nearer the planned 72,000 cells at synthesis
  ([runs/ways-choice.rst](runs/ways-choice.rst)).

`signoff/pending` is empty.

## Building and testing

The project needs the machine's `signoff` command (the sign-off checks; only its verdict
SIGNOFF PASS signs the block off), Verilator, the OpenROAD tools, KLayout and the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and equivalence
tools named in [tools/](tools/README.rst), which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks and the review cases; the flow at full size through detailed routing and GDS; then side by side the early check of the placed layout (constraints, taps, placement), the floorplan and scan check, sign-off's macro, grid, routing and slack checks on the routed layout, a count of the router's DRC markers, and equivalence of the routed netlist with the RTL |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, fill, GDS and the two pictures in `build/weever_l1d/` |
| `make revb` | the revision B ECO on the routed revision A database, in `build/weever_l1d_revb/` |
| `make pictures` | both revisions' pictures, by unit and routed, copied into `doc/images/` |
| `make handoff`, `make handoff-revb` | the hand-off views of each revision: GDS, abstract LEF, netlist, SDC of each mode, pin list, Liberty and SPEF at the slow and fast corners, read back as a top level takes them; see [doc/integration.rst](doc/integration.rst) |
| `make checks`, `make revb-checks` | the own checks: scan shift through every chain, known control outputs after reset in four-state simulation, clock insertion and skew, SLVT share and starting utilization, flops behind clock gates, the floorplan (outline, start utilization, pins, macros, chains; revision A only), equivalence |
| `make review-cases` | the directed cases of the findings F-8, F-9, F-11 and F-13, and of a held ONCE line taken by a snoop, in the simulator, against the listed misses in `tests/listed_misses.txt`; it passes while exactly the listed cases fail |
| `make signoff` | the release run: both revisions from a clean build, their hand-off views, the whole sign-off run of each side by side (4 jobs each, with wall time and peak memory), and the own checks; add `SIGNOFF_RECORD=--record` to write `runs/signoff.csv` (outside CI) |
| `make model` | the two protocol models (outside CI) |

The design has one level, so there is no flat timing across a hierarchy to check: the
block's own sign-off timing is its whole timing. Each make stage reruns when the content
of its inputs changes, and the flow runs on 8 threads, where its results repeat exactly.
`build/` is a scratch folder; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs and clock gates behind wrappers |
| `tb/` | reference model, testbench, macro and clock-gate models |
| `tests/` | own benches for the scan and reset checks; `tests/cases/` directed cases; `tests/formal/` the slot bound proof |
| `model/` | the Murphi models of the messages and of the pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script a stage, settings by stage, the ECO, the hand-off views, the GDS merge and pictures |
| `eco/` | the pin order of revision B |
| `scripts/` | own checks and make includes |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the locked limits and `pending` |
| `doc/` | specification, interface, design review, integration notes, models |
| `runs/` | the table of runs, `signoff.csv`, and a record of each run that decided something |
