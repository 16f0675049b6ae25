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

Revision A of run r13-3, the layout of this repository (release 1.2 with the fixes of F-32 to F-36), without its wiring: the SRAM macros are outlined, the standard cells coloured by unit, the spare cells
drawn in white and the pins drawn. The data macros stand in four bank rows of way pairs in
the south and east, with the way select and the store buffer's merge in the channels
between the pairs and the tag column at the west end. The core pins are on the west edge,
where the replay queue and the lookup pipe sit, and the L2 pins on the north edge above
the miss engine. The state array rings the transaction tracker in the north-west, and the
mask macro stands in the north-east corner. Revision B is drawn in
[layout_rev_b.png](doc/images/layout_rev_b.png), and the routed layouts in
[layout_rev_a_routed.png](doc/images/layout_rev_a_routed.png) and
[layout_rev_b_routed.png](doc/images/layout_rev_b_routed.png). The pictures are generated
by `make finish` and `make revb` and copied into `doc/images/` by `make pictures`.

## After release 1.2

The repository after release 1.2 has five more RTL fixes, each with directed cases in
the testbench's cases run that fail on the RTL of `v1.2` and pass here (`make
fixed-cases`, which also plays the 19 cases of 1.2's fixes on `v1.1`):

- F-32 (serious): a ONCE check leaves a line whose clean is pending or under way as it
  is, and its miss entry checks the line again once the clean is done. Before, the check
  dropped the M line and wrote it back after the CLEAN, so one answer with data 1 was
  followed by two castouts of the line (`f32_once_check_clean_pending`). The interface
  (ONCE grants, Snoop and castout) and the specification state the rule, and the
  protocol message model has it as a switch, without which it finds the fault.
- F-33: a transactional request that meets a tag parity error in S3 is answered
  TX_ABORTED in its line's order (`f33_parity_abort_line_order`).
- F-34: a ONCE check judges its way's own state and does not write it while a later miss
  of the line fills the way (`f34_once_check_refetch_way`).
- F-35 (serious): a waiting request counts for every busy miss entry whose fill released
  it. Before, a transactional store whose ONCE-granted line a snoop made S before it
  passed S3 was counted only for the first entry, the second entry's check came first,
  and the store missed again every 18 to 23 cycles for as long as another L1 tracked the
  line (`f35_once_store_snooped_to_s`). A request that finds no free entry for its clean
  or miss gives up the releases of its line, so that the entries held for it are freed
  (`f35_full_entries_give_up`).
- F-36: a ONCE check in the clean-done cycle, when the line is still M, leaves the line
  to the clean and checks it again, so no ONCE_WRITEBACK follows the CLEAN
  (`f36_once_check_clean_done`).

The interface also states two rules of aborts that it left open: a transactional request
that met the ABORTED state in S3 behind an older request of its line is answered
TX_ABORTED in line order, also after the ACK, and how a request's own abort and a core
ABORT beside it are ordered. Under ONCE grants it states that the fill of a released
store's second miss releases it again and that both checks wait for it.

The testbench's reference model accepts, in a castout, the old value of a byte whose
plain store has not been answered yet. Before, the misses run with seed 50 at 4 ways
failed on such a castout, on the RTL before and after F-35 and F-36 alike (see
[runs/r13-3.rst](runs/r13-3.rst)).

The clock tree stage now gives an output port a buffer of its own unless a buffer or
inverter drives that port alone. The first layout of the fixes (run r13-1,
[runs/r13-1.rst](runs/r13-1.rst)) stopped in the hand-off read-back, because a scan
output shared a buffer with `lsu_rsp_rdata[188]` and the timing model tied that port's
arc to the scan port's load.

Run r13-3 ([runs/r13-3.rst](runs/r13-3.rst)) is `make signoff SIGNOFF_RECORD=--record`
from `d7a242d`, which rebuilt both revisions to GDS with the ECO and the views, signed
off both levels side by side and ran the own checks, in 8,457 s (2 h 21 min) at a summed
resident peak of 42.4 GB. Both levels gave **SIGNOFF PASS** with nothing pending, every
own check passed, and `runs/signoff.csv` is its record:

```
SIGNOFF PASS weever_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS weever_l1d_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

| target | limit | measured in r13-3 |
|---|---|---|
| clock, setup at the slow corner | 0.952 ns, slack at least 0 | +48.2 ps (A), +23.6 ps (B) |
| hold | slack at least 0 | +9.6 ps (A), +8.8 ps (B) |
| clock insertion and skew | 380 ps, 60 ps | 285.5 ps and 41.1 ps at SS (B: 285.9, 40.7) |
| SLVT share | at most 32% of cells | 5.9% (B: 7.6%) |
| scan chains | at most 320 flops | 66 chains of 259 and 260 flops (17,108); every chain shifts |
| cells | about 72,000 | 81,280 logic cells placed, 720 of them spare (0.98%); 66,169 at synthesis |
| routing, DRC, LVS, IR drop | no violation, 2% | 0 markers, 0 DRC, lvs passes; 0.92% on VDD, 0.85% on VSS |
| power | no total limit | 197.78 mW (A), 198.19 mW (B), workload at TT |
| coverage, mutants | sign-off's bars | lines 99.2%, branches 98.6%; 30 of 30 mutants, control 18 of 20 |
| revision B | 4% of cells, frozen | 2.38% (1,938 of 81,280); frozen 0 changes |
| views against 1.2 | same outline, pins and layers | equal for both revisions; port timing moved by up to 105.5 ps |

Run r13-2 ([runs/r13-2.rst](runs/r13-2.rst)) had signed off the fixes of F-32 to F-34 the
same way before.

Figures of paths through the SRAM macros, and the macros' power, rest on their typical-only
views and are estimates (integration notes, Typical-only SRAM views).

No ECO or metal-only change was made for the fixes, so no such script or patch stands in
the tree for them: revision A is laid out anew from the RTL and revision B is its ECO as
before. This state is not tagged as a release, and the integration notes keep release
1.2's figures.

Open beside the list of release 1.2 below, in the design review: random runs rarely reach
the ONCE check's rules (a probe saw the wait of F-32 once in 288 runs, and never the
cases of F-35 and F-36), so these rest on their directed cases, and F-32's rollback
route that the message model found is played by no case; random runs never turn on the
parity test mode, and F-33's case reaches its fault through a sweep of offsets; since
F-35 a store can hold one miss entry for each snoop that makes its line S again before
its replay, until it passes S3 or finds no entry free; a check after a later miss of its
line installed, when another request withdrew the releases, costs a miss each time, and
whether two requests of one line can withdraw each other's releases without end while
another L1 tracks the line was not worked out. The random, misses and reset runs with
seeds 1 to 200 passed at both way counts on the RTL of r13-3 (1,200 runs).

CI (`.ci/run`, from a fresh clone of `ce4e3f1` with an empty HOME) passed in 2,209 s
(37 min) at a summed resident peak of 18.4 GB, after r13-3 had ended. Later commits
change documents and records only.

## Release 1.2

Release 1.2 is commit `c5f0879`, tagged `v1.2`: the RTL fixes of faults that release 1.1
showed with legal input at its ports, the serious F-20 to F-26 and F-31 and the minor
F-17 and F-27 to F-30, with 1.1's outline, macros, pins and revision B pin order and a new
netlist and layout, whose views integration can put in place of 1.1's. Its release run,
release-5 ([runs/release-5.rst](runs/release-5.rst)), is `make signoff
SIGNOFF_RECORD=--release` from a clean clone of that commit, with nothing heavy beside it,
which rebuilt both revisions to GDS with the ECO and the hand-off views, read the views
back, ran the whole sign-off of each level side by side at the release bars, and then the
own checks, in 5,643 s (1 h 34 min) at a summed resident peak of 44.7 GB. Both levels gave
**SIGNOFF PASS** at the release bars, with nothing pending, and every own check passed:

```
SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Its layouts are those of run r12-1 ([runs/r12-1.rst](runs/r12-1.rst)) byte for byte, so
the flow's figures and the views' comparison with 1.1 are r12-1's. Run r12-1 was `make
signoff SIGNOFF_RECORD=--record` from commit `5de1b57`, which differs from the tag in
documents and records, in the directed case `f28_held_way_victim`, and in a reason line of
the own clock gating check. It gave SIGNOFF PASS at both levels and wrote
`runs/signoff.csv`; its own clock gating check failed on both revisions, because the new
2-bit count of F-22 in each miss entry had no reason in `scripts/ungated_registers.txt`,
and passed on the same layouts once the reason was added in `06eb82e`. Later commits than
the tag change documents and records, and `scripts/fixed_cases.sh`, which `make
fixed-cases` runs outside CI. CI (`.ci/run`, from a fresh clone with an empty HOME) passed
on `d4e0340`, after the tag, in 1,048 s, on release-5's machine after that run had ended.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at the slow corner | 0.952 ns, slack at least 0 | +65.5 ps (A), +41.8 ps (B), func and shift at SS, TT and FF | release-5, sign-off |
| hold | slack at least 0 | +7.9 ps (A), +7.7 ps (B) at FF | release-5, sign-off |
| load hit, pin to pin | at most 5 cycles | 4 cycles, 5 with one stolen cycle; asserted in every bench run | release-5, sign-off bench |
| snoop answer, pin to pin | at most 4 cycles | 3 cycles; asserted in every bench run | release-5, sign-off bench |
| throughput | 1000 lookups a kilocycle | 1000 | release-5, sign-off bench |
| clock insertion delay | at most 380 ps | 295.6 ps at SS, 192.5 ps at FF (B: 296.8, 193.9) | release-5, own clock report |
| clock skew | at most 60 ps | 37.2 ps at SS, 27.0 ps at FF (B: 35.1, 28.6) | release-5, own clock report |
| SLVT share | at most 32% of cells | 12.3% (B: 13.7%) | release-5, own clock report |
| flops behind clock gates | a gate on every register of 16 bits or more with an enable | 76.4% (12,978 of 16,976 flops, 77 gates); none of 16 bits or more with an enable ungated | release-5, own clock gating report |
| scan chains | at most 320 flops | 66 chains of 256 and 257 flops (16,916); every chain shifts in simulation | release-5, own scan check |
| outline | die at most 41,449 um2, aspect 1.568 to 1.632 | 41,449 um2, 1.585 (core 251.96 x 157.41 um fixed in the floorplan) | release-5, sign-off goals |
| utilization | 56% at the start | 56.1% at the start, 63.0% after routing (cells and macros) | release-5, own floorplan check and sign-off |
| cells | about 72,000 | 79,412 placed beside the taps, 720 of them spare; 64,359 at synthesis | release-5, sign-off |
| spare cells | about 1% of the cells, fixed, near the late-fix units | 720 in 60 groups, 15 in each of 4 units, 1.01% of the cells after placement | release-5, own floorplan check |
| routing, DRC, LVS | no violation | 0 router markers, 0 DRC; lvs passes | release-5, sign-off |
| IR drop | 2% per rail | 0.92% on VDD, 0.85% on VSS | release-5, sign-off |
| equivalence | proved | sign-off equiv passes; both routed netlists proved equal to the RTL | release-5, sign-off and own proof |
| gate simulation, coverage, mutants | sign-off's bars | gatesim 24 of 24; lines 98.8%, branches 98.3%; 100% of mutants killed (30 of 30), control 90% (r12-1: 29 of 30) | release-5, sign-off |
| revision B budgets and freeze | 520 ps on the L2 channels; RTL, registers, gates, macros and west and south pins unchanged | sign-off slack and frozen pass | release-5, sign-off |
| revision B change | at most 4% of cells | 2.02% (1,601 of 79,331); no register, clock gate or clock buffer changed | r12-1, ECO change report |
| views against 1.1 | same outline, pins and layers | equal for both revisions | r12-1, `make compare-views` |
| make signoff | within 5 hours | 1 h 34 min, summed resident peak 44.7 GB; r12-1: 1 h 36 min, 44.3 GB, with other work beside it | release-5 and r12-1 |
| CI | well under 180 minutes | 1,048 s (17 min), summed resident peak 20.1 GB, with an empty HOME | `.ci/run` from a fresh clone of `d4e0340` |

The drawn mutant that survived in r12-1, a bit of the filled way's register, is caught
by the case `f28_held_way_victim`, in release-5's mutants check and on copies of the RTL
with the fault in any of the entries 0 to 14 (see the specification's mutant table).

### Changes since 1.1

Function. Each change is an RTL change after freeze whose commit names its finding, with a
directed case in the testbench's cases run that fails on the RTL of `v1.1` and passes
after (`make fixed-cases`, 19 of 19):

- F-20: a REGAIN, or the OWN of a load or a store to a written line that lost ownership, is
  cancelled from the rollback cycle on. Its line is not installed, the requests that waited
  on it are replayed and miss, its miss id stays unused until its beats are dropped, and
  a snoop to its way is decided against the way as the rollback left it.
- F-21: a ONCE fill installed in the rollback cycle is checked like any other.
- F-22: a snoop accepted during the refetch of a tracked line sets the state that the line
  is installed in (S after a READ, invalid after a WRITE), as one after the last beat does.
- F-17 and F-23: an OWN that keeps written words is outstanding until its install, and a
  commit round in which one was outstanding sends no REGAIN and starts again, so the
  commit sends no REGAIN for a line owned again and no longer waits for ever on a
  ONCE-granted OWN.
- F-24: a transactional request whose abort meets the commit's last check is replayed, so
  its status always agrees with the transaction's outcome.
- F-25: only transactional requests carry the kill mark past a rollback, which removes a
  hang of the pipe.
- F-26: the castout jobs of miss entries start in turn, so every entry's job starts after
  at most 15 others.
- F-27: TX_ABORTED answers keep their line's order, and a COMMIT waits for aborted stores
  still queued.
- F-28 and F-31: a miss waits only when no way is allowed, and a miss held off a way that a
  CLEAN just freed looks again a cycle later.
- F-29: a cleaned line is E from the edge at which its entry is freed.
- F-30: no castout beat leaves in the decision cycle of a snoop to its set and way.

Interface ([doc/interface.rst](doc/interface.rst)) and specification: the rules of the
fixes above are stated where a reader looks for them (Loads and stores, Commit, ONCE
grants, Snoop and fill to the same way, Snoop and castout, Rollback, Abort and
transactional requests in flight, Commit and stores in flight). The corrected statements:
the clock buffers are SLVT, a clean can cost two more lookup slots for each request of its
line that arrives while the store waits, the last ONCE_WRITEBACK beat can come 13 cycles
after the last released response, a CLEAN holds the misses of its set, the L2 offers a
snoop only with `l2_req_ready` high, and the replacement tree's conventions are given.

Layout. The routing stage takes the wires of nets that a router marker names and routes
them again, up to three rounds; the first layout of the fixed RTL kept one M2 short
otherwise. No ECO or metal-only change was made for the fixes: revision A is laid out
anew from the RTL and revision B is its ECO as before, so no ECO script or patch of the
fixes stands in the tree.

Views. The LEF outline, every pin's name, layer and shape, and the obstructions equal
1.1's for both revisions (`make compare-views`, run r12-1). The netlists, GDS, SPEF and
Liberty models are new; the models' port timing moved by up to 108 ps (the load data
leaves earlier, the load valid later), and the tables are in
[runs/r12-1_views_a.txt](runs/r12-1_views_a.txt) and
[runs/r12-1_views_b.txt](runs/r12-1_views_b.txt).

### Open in release 1.2

Listed in the [design review](doc/design_review.rst), with the protocol findings also
among the interface's limitations:

- F-9 is closed only for a core that keeps the store rule. `plain_after_commit` sends its
  store before the COMMIT's answer, breaks the rule and is a listed miss of `make
  review-cases`; `plain_after_answer` sends it at the first edge the rule allows and passes.
- F-11: plain stores to a set offered at least every third cycle hold off every fill of
  that set for as long as they come (`fill_under_set_stores`, a listed miss, with the
  three commit cases that break the store rule).
- F-10, F-16 and F-18, minor. F-10's fix needs a new field on the L2 channels, which 1.2
  keeps as they are.
- F-15 was reached only with an entry held by the commit.
- What the fixes of F-20 to F-31 leave open, each found by reading the RTL and not
  simulated, is listed in the design review after the findings: a stream of snoop-data
  jobs or of snoops every second cycle can hold a castout (F-26, F-30), two commits can
  take one line from each other during its refetch (F-22), the COMMIT's wait for aborted
  stores is not bounded by a proof (F-27), parts of F-24 and F-31 are not played, and the
  testbench's L2 model keeps the new snoop offer rule by construction and assumes one
  delivery per snoop answer.
- 4 ways (`WAYS = 4`) is not verified; the block is built and signed off at 8 ways. At 4
  ways, 9 of the bench's 12 runs pass and clean, stolen and review fail, untraced between
  bench and block; they are listed misses of `make ways4-bench`. The 240 random runs of
  r12-1 passed at both way counts.
- The mutant of the regain acceptance in the first reset cycle survives, argued
  equivalent but not proved. `f28_held_way_victim` does not play entry 15.
- The SLVT share is 12.3% (B: 13.7%), within the limit of 32%, against 3.9% in 1.0; its
  leakage cost was measured for 1.1 in run leak-1 ([runs/leak-1.rst](runs/leak-1.rst))
  and not for 1.2. The specification sets no leakage limit.
- 8 ways ship although 4 ways came nearer the planned 72,000 cells at synthesis
  ([runs/ways-choice.rst](runs/ways-choice.rst)).

`signoff/pending` is empty.

## Release 1.1

Release 1.2, above, fixes the faults F-17 and F-20 to F-31 found in release 1.1.
Release 1.1 is commit `5da8562`, tagged `v1.1`, the functional change after 1.0's
hand-off: the same outline, macros, pins and revision B pin order, with a new netlist and
layout, whose views integration can put in place of 1.0's without a new floorplan. Its
figures come from run release-4 ([runs/release-4.rst](runs/release-4.rst)): `make signoff
SIGNOFF_RECORD=--release` from a clean clone of that commit on a newly started machine
of 15 cores and 47 GB, with nothing heavy beside it, which rebuilt both revisions to GDS
with the ECO and the hand-off views, read the views back, ran the whole sign-off of each
level side by side at the release bars, and then the own checks, in 4,179 s (1 h 10
min). Its summed resident memory peaked at 46.6 GB, which counts shared pages more than
once; `free` read 29 GB in use during the sign-off. The first release run of the same
commit, release-3 ([runs/release-3.rst](runs/release-3.rst)), gave the same verdicts,
figures and layouts in 7,559 s (2 h 06 min) on another machine of the same size, where
whether other work ran beside it was not recorded. Later commits change documents only:
the integration notes of the tagged commit still give 1.0's figures, and those of 1.1
are in the notes on the main branch. Both levels gave **SIGNOFF
PASS** at the release bars, with nothing pending, and every own check passed:

```
SIGNOFF PASS weever_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS weever_l1d_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Its layouts are those of run r11-2 ([runs/r11-2.rst](runs/r11-2.rst)) byte for byte, so
the flow's figures below are r11-2's. The views and own checks were written again from
that layout in run r11-3 with the same lines. CI (`.ci/run`, from a fresh clone with an
empty HOME) passed on `dbd9089` in 1,074 s (18 min) at a summed resident peak of 17.8 GB, on
release-4's machine after that run had ended. That commit differs from the tagged one in
documents, in the leakage and 4-way targets and their scripts, and in the bench, which
passes the way count to the block only in a 4-way run; sign-off's gatesim check passed
24 of 24 with that bench on release-4's layout. CI had passed before on `7089939` in
1,316 s and on `b0b3cc1` in 1,859 s.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at the slow corner | 0.952 ns, slack at least 0 | +54.1 ps (A), +30.2 ps (B), func and shift at SS, TT and FF | release-4, sign-off |
| hold | slack at least 0 | +9.2 ps (A), +9.7 ps (B) at FF | release-4, sign-off |
| load hit, pin to pin | at most 5 cycles | 4 cycles, 5 with one stolen cycle; asserted in every bench run | release-4, sign-off bench |
| snoop answer, pin to pin | at most 4 cycles | 3 cycles; asserted in every bench run | release-4, sign-off bench |
| throughput | 1000 lookups a kilocycle | 1000 | release-4, sign-off bench |
| clock insertion delay | at most 380 ps | 284.8 ps at SS, 191.0 ps at FF (B: 287.3, 191.0) | r11-2 and r11-3, own clock report |
| clock skew | at most 60 ps | 34.8 ps at SS, 30.3 ps at FF (B: 35.1, 29.1) | r11-2 and r11-3, own clock report |
| SLVT share | at most 32% of cells | 11.8% (B: 13.1%) | r11-2 and r11-3, own clock report |
| flops behind clock gates | a gate on every register of 16 bits or more with an enable | 76.6% (12,978 of 16,938 flops, 77 gates); none of 16 bits or more with an enable ungated | r11-2 and r11-3, own clock gating report |
| scan chains | at most 320 flops | 66 chains of 255 and 256 flops (16,878); every chain shifts in simulation | r11-3, own scan check |
| outline | die at most 41,449 um2, aspect 1.568 to 1.632 | 41,449 um2, 1.585 (core 251.96 x 157.41 um fixed in the floorplan) | release-4, sign-off goals |
| utilization | 56% at the start | 56.2% at the start, 62.6% after routing (cells and macros) | r11-3, own floorplan check; release-4, sign-off |
| cells | about 72,000 | 80,177 placed beside the taps, 720 of them spare; 64,827 at synthesis | release-4, sign-off |
| spare cells | about 1% of the cells, fixed, near the late-fix units | 720 in 60 groups, 15 in each of 4 units, 1.01% of the cells after placement | r11-3, own floorplan check |
| routing, DRC, LVS | no violation | 0 router markers, 0 DRC; lvs passes | release-4, sign-off |
| IR drop | 2% per rail | 0.92% on VDD, 0.85% on VSS | release-4, sign-off |
| equivalence | proved | sign-off equiv passes; both routed netlists proved equal to the RTL | release-4, sign-off and own proof |
| gate simulation, coverage, mutants | sign-off's bars | gatesim 24 of 24; lines 98.0%, branches 97.3%; 100% of mutants killed (30 of 30), control 90% | release-4, sign-off |
| revision B budgets and freeze | 520 ps on the L2 channels; RTL, registers, gates, macros and west and south pins unchanged | sign-off slack and frozen pass | release-4, sign-off |
| revision B change | at most 4% of cells | 1.87% (1,494 of 80,096); no register, clock gate or clock buffer changed | r11-2 and r11-3, ECO change report |
| views against 1.0 | same outline, pins and layers | equal for both revisions | r11-2, `make compare-views` |
| make signoff | within 5 hours | 1 h 10 min, summed resident peak 46.6 GB (29 GB in use by `free`); release-3: 2 h 06 min, 43.9 GB | release-4 and release-3 |
| CI | well under 180 minutes | 1,074 s (18 min), summed resident peak 17.8 GB, with an empty HOME | `.ci/run` from a fresh clone of `dbd9089` |

Closed in this release, each with a directed case that fails on the RTL before its fix
and passes after: the serious faults F-8 and F-13, F-9 for a core that keeps the
interface's store rule, F-14 and F-15 where the commit holds the entry, and the minor
finding F-7 (the four ungated registers are behind clock gates). The block carries spare
cells, and its pins are 1.0's.

### Changes since 1.0

Function. Each change is an RTL change after freeze whose commit names its finding, with a
directed case that fails on the RTL before it and passes after:

- F-8: while a commit secures, a ONCE check leaves an owned written line alone, and the
  entry checks it again after the commit or the abort.
- F-13: while a commit round's two scans run, owned written lines reject snoops that do
  not conflict, without counting, as secured lines do.
- F-14 and F-15: a commit whose REGAIN finds no free miss entry, while one entry is held by
  the commit itself, aborts with code 8 on the line to regain, where it waited for ever.
- F-7: the four ungated registers are behind clock gates (no change of function).

Interface ([doc/interface.rst](doc/interface.rst)):

- The core sends no store after an outermost COMMIT until its answer, and every
  transactional store is accepted by the COMMIT's edge (Commit and stores in flight). This
  closes F-9 for a core that keeps the rule; the block does not check it, and what it does
  with a store that breaks it is stated. The testbench checks the rule on the load-store
  port, and its random runs keep it.
- Abort code 8 has a second cause, with the line to regain as its address.
- REJECT also answers a non-conflicting snoop on a line that a commit holds.
- Plain loads may follow an outermost COMMIT at once, can return the transaction's data,
  and can abort the commit with code 7 (F-16).

Views. The LEF outline, every pin's name, layer and shape, and the obstructions equal
1.0's for both revisions (`make compare-views`, run r11-2); since 1.1 the floorplan
places the pins from `flow/pins_rev_a.txt`, written from 1.0's layout. The netlists, GDS,
SPEF and Liberty models are new. The models' port timing moved by up to 138 ps on the
completion port and 117 ps on the castout data at SS; the tables are in
[runs/r11-2.rst](runs/r11-2.rst). The mean clock arrival at the flops, from which the
port budgets count, is 5.5 ps later at SS than in 1.0 (248.36 against 242.82 ps in
revision A, run r11-3), and the SDC views name the new reference flop. The netlist holds
720 spare cells in 60 groups over the tracker, snoop checker, miss engine and lookup
pipe, placed fixed with inputs tied low and outputs open (see the integration notes).

Run r11-2 against release 1.0, from the flow's reports, the own checks and the sign-off runs:

| target | limit | release 1.0 (release-2) | r11-2 |
|---|---|---|---|
| setup after routing, flow | slack at least 0 | +40.7 ps (A), +14.5 ps (B) | +43.9 ps (A), +16.9 ps (B) |
| hold after routing, flow | slack at least 0 | +10.1 ps (A), +10.2 ps (B) | +10.2 ps (A), +10.3 ps (B) |
| clock insertion at SS | at most 380 ps | 287.3 ps | 284.8 ps (B: 287.3) |
| clock skew at SS | at most 60 ps | 40.4 ps | 34.8 ps (B: 35.1) |
| SLVT share | at most 32% of cells | 3.9% (B: 5.6%) | 11.8% (B: 13.1%) |
| flops behind clock gates | a gate on every register of 16 bits or more with an enable | 76.4%, 4 such registers ungated (F-7) | 76.6% (12,978 of 16,938 flops, 77 gates), none ungated |
| cells | about 72,000 | 64,238 at synthesis, 77,897 after routing | 64,868 at synthesis, 80,096 after routing, 720 of them spare |
| spare cells | about 1% of the cells, fixed, near the late-fix units | none | 720 in 60 groups, 15 in each of 4 units, counted by the floorplan check |
| revision B change | at most 4% of cells | 2.21% (1,719 of 77,897) | 1.87% (1,494 of 80,096); no register, clock gate or clock buffer changed |
| views against 1.0 | same outline, pins and layers | | equal for both revisions (`make compare-views`) |
| setup slack, sign-off | at least 0 | +53.8 ps (A), +24.0 ps (B) | +54.1 ps (A), +30.2 ps (B) |
| hold slack, sign-off | at least 0 | +9.6 ps (A and B) | +9.2 ps (A), +9.7 ps (B) |
| IR drop | 2% per rail | 0.92% on VDD, 0.85% on VSS | 0.92% on VDD, 0.85% on VSS |
| coverage and mutants | sign-off's bars | lines 98.2%, branches 97.3%, 96.7% of mutants | lines 98.0%, branches 97.3%, 100% of mutants (30 of 30), control 90% |
| gate simulation, DRC, LVS | pass | pass | pass on both revisions |

### Open in release 1.1

Release 1.1 also has the faults F-20 to F-31, found after it, and F-17 open. Listed in the [design review](doc/design_review.rst), with the protocol findings also
among the interface's limitations:

- F-9 is closed only for a core that keeps the store rule. `plain_after_commit` sends its
  store before the COMMIT's answer, breaks the rule and is a listed miss of `make
  review-cases`; `plain_after_answer` sends it at the first edge the rule allows and passes.
- F-11: a fill beat write waits while a store of its set is in the pipe, so plain stores to
  a set offered at least every third cycle hold off every fill of that set for as long as
  they come: the case `fill_under_set_stores` waits 612 cycles for a load miss under a
  600-cycle stream, against 20 alone, and is a listed miss. A commit's REGAIN was held off
  the same way; the store rule closes that case for the commit, and the three commit cases
  with stores break the rule and are listed misses too.
- F-10, F-16, F-17 and F-18, minor. F-10's fix needs a new field on the L2 channels, which
  1.1 keeps as they are.
- F-15 was reached only with an entry held by the commit. The whole pool taken by misses
  that another commit blocks, with none held by this commit, was reached by no case.
- 4 ways (`WAYS = 4`) is not verified; the block is built and signed off at 8 ways. At 4
  ways, 9 of the bench's 12 runs pass and clean, stolen and review fail (a clean takes 12
  lookup slots, an unexpected overflow abort, a lost line and a request without a
  response), untraced between bench and block; they are listed misses of `make
  ways4-bench` (run ways4-1, [runs/ways4-1.rst](runs/ways4-1.rst)).
- The mutant of the regain acceptance in the first reset cycle survives, argued
  equivalent but not proved.
- The SLVT share rose from 3.9% to 11.8% (B: 13.1%), within the limit of 32%, with 0.2%
  more power at the typical corner; placement's repair gives it from a start below zero,
  and no single change of the RTL or the flow explains it (placements slvt-base,
  slvt-nospare and slvt-oldrtl in [runs/r11-2.rst](runs/r11-2.rst)). Its cost was measured in
  run leak-1 ([runs/leak-1.rst](runs/leak-1.rst)): at SS the standard cells of revision A
  leak 1,878.5 uW against 1.0's 1,537.0 uW (+22%; B: 1,938.0 against 1,615.1 uW), the
  SLVT cells 1,035.3 uW of it, and the whole block 5.0% more with the macros' single
  view. The specification sets no leakage limit.
- 8 ways ship although 4 ways came nearer the planned 72,000 cells at synthesis
  ([runs/ways-choice.rst](runs/ways-choice.rst)).

`signoff/pending` is empty.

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

Release 1.1, above, fixes F-8 and F-13, and F-9 for a core that keeps the store rule.
The figures in the table that follows are those of release 1.0, which stays buildable
from its commit.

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

Release 1.0 carries these open items, each listed in the [design review](doc/design_review.rst):
the serious faults F-8, F-9 and F-13 above and F-14 and F-15 found later (a commit that
needs a miss entry held by its own REGAINs waits for ever), the minor finding F-7 (four
registers with an enable not behind a clock gate), F-10, F-11 and F-16 to F-18, 4 ways
not verified, and the surviving mutant of the regain acceptance, argued equivalent but
not proved. The release runs' mutants check also left a survivor on word 14 of the SR-6
cover, which the case `sr6_store_word14_once` catches in release 1.1.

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
| `make leakage` | leakage of the routed layout at the slow and the fast corner, by threshold voltage and for the macros, one corner a session (a measurement without a limit; `CHECK_DB=` names another database) |
| `make ways4-bench` | the bench's runs with the block at 4 ways, which the release does not ship, against the listed misses in `tests/listed_misses_ways4.txt` (outside CI) |
| `make review-cases` | the directed cases of the findings F-8 to F-15 of the design review, and of a held ONCE line taken by a snoop, in the simulator, against the listed misses in `tests/listed_misses.txt`; it passes while exactly the listed cases fail |
| `make fixed-cases` | the directed cases of the findings fixed since release 1.1 on the RTL of tag `v1.1`, and of those fixed since release 1.2 on the RTL of tag `v1.2`, where each must fail, and on the working tree's RTL, where each must pass (outside CI) |
| `make compare-views OLD_VIEWS=DIR` | compares a level's hand-off views with an earlier release's: outline, pins and obstructions of the abstract, failing on any change that a top level can't take, and the models' port timing at both corners; `NEW_VIEWS` defaults to revision A's `handoff/` folder |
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
