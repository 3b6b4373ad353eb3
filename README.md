# Serama-PF delta prefetcher

The delta prefetcher sits in one L2 slice of the server processor beside the tag pipeline. It learns, per core and
per 4 KiB page, the deltas between the lines that miss, and predicts the next lines of a page from the longest delta
history that one of its tables has seen: up to four prefetch requests per training event, chained every two cycles,
throttled by feedback on timely, late, unused and dropped prefetches and by memory pressure. It is one flat ASAP7
block at 950 MHz (SS 0.63 V 100 C, 5% OCV plus 4% aging) with ten SRAM macros, and the same layout serves the
850 MHz bin.

![Routed layout](doc/layout.png)

*Routed layout of release 1.6 after the closing ECO (run r25, from the clean build of commit e642e23 that release
1.6 signs off at commit 3d6e4f8): cells, pins and the routing layers M1 to M7 with the power grid's followpins and M5
straps; the supply mesh on M8 and M9 is hidden. Each SRAM macro is named by its table, and the spare cells are
highlighted. [The clk tree](doc/clock_tree.png) and [the placed design](doc/layout_placed.png), where the 111 spare
clusters show in yellow among the logic, are drawn from the same build.*

## Releases

| Release | Content | Builds from | Command | CI at that commit |
|---|---|---|---|---|
| 1.6 | register TRAINING in the sources, all thirteen tests judged at the release, a new base with spares; signed off at 950 MHz (run r25) | commit 3d6e4f8 (views of 7eaf14c, layout of e642e23's build, byte for byte the same) | `make signoff`, then `signoff run signoff/delta_prefetcher.toml --release` | passes (.ci/run on a clean clone, 916 s); at the views' commit 7eaf14c it failed in the spare gate at legalization |
| 1.5 | ECO 2, register TRAINING (prefetch hits do not train), made in metal only on release 1.4's final database; signed off at 950 MHz (run r24) | commit 8ffbc83 (layout of 96f78b8's build) | `make eco2`, then `signoff run signoff/delta_prefetcher_eco2.toml --release` | fails: the placed-design gate, on the spares' supply pins; 480de7a builds the same layout and passes |
| 1.4 | spare clusters in the base, at release 1.3's RTL, outline, pins and grade; signed off at 950 MHz (run r23) | commit 4657956 (layout of d181c3c's build) | `make signoff`, then `signoff run signoff/delta_prefetcher.toml --release` | fails, as for 1.5; 480de7a builds the same layout and passes |
| 1.3 | the 950 MHz grade on the same outline, pins and RTL: 37.75 mW on the workload; signed off at 950 MHz (run r22) | commit a3c6350 (layout of c8c9334's build) | `make signoff`, then `signoff run signoff/delta_prefetcher.toml --release` | not known: no CI run on a clean clone of this commit is recorded |
| 1.2 | the source switches in the RTL, and a clock gate on each SRAM macro clock pin: 35.17 mW on the workload; signed off at 850 MHz | commit 753cd2a | `make signoff` | not known, as for 1.3 |
| 1.1 | ECO 1, a switch for each prediction source, made on release 1.0.1's final database | commit 0a48a4b | `make eco1` | not known, as for 1.3 |
| 1.0.1 | a layout that holds every region to its bound, with release 1.0's pins | commit 0a48a4b | `make signoff` | not known, as for 1.3 |
| 1.0 | the first release | commit 7efd407 | `make signoff` | not known, as for 1.3 |

Each command runs from a clean checkout of its commit with an empty build folder. From release 1.2 on, the source
switches are part of the RTL, the model, the bench and the vectors (specification, section Source enables), and
ECO 1's patches, layout scripts and sign-off configuration have left the main line. From release 1.6 on, register
TRAINING is part of the RTL, the model, the specification and the interface document, and ECO 2's patches, vectors,
rules, configuration and views have left the main line; release 1.5 builds from its own commit with `make eco2`. The
twelve earlier tests' vectors are release 1.1's and TRAINING's are release 1.5's, locked; the bench is release 1.6's.

## Release 1.6: register TRAINING in the sources, all thirteen tests at the release

Release 1.6 takes the block again from its sources with release 1.5's register TRAINING folded in (interface,
section Training from prefetch hits): number 0x0A, bit 0 SKIP_HITS, which turns prefetch hits away at the training
input register, cleared by a clk reset and kept through a cfg reset alone, with exactly the function that release
1.5 hands off. The generator writes release 1.5's locked `training` vectors at 1.176 ns and 1.052 ns again byte for
byte. The bench now plays a list of tests in one run, each from its own reset of both domains and checked against
its own vectors, so the thirteen tests fit sign-off's twelve runs: the last run plays `source_enables` and then
`training`. It prints BENCH PASS only when every check of every test passed, which mends the BENCH PASS after a
failed directed task (design review AC4), and its directed tasks check TRAINING too. The floorplan, pins, region plan
and spare clusters are release 1.4's ([run r25](runs/r25_release_1_6.rst), [release](runs/release_1_6.rst)).

**Release 1.6 is signed off at 950 MHz** with all thirteen tests in design.json and signoff/pending empty. A clean
checkout of commit e642e23 with an empty build folder:

    make signoff SIGNOFF_ARGS=--record
    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    figures: power_mw=38.077 period_ns=1.052 setup_slack_ns=0.051334 hold_slack_ns=0.00997 synth_cells=46971
    signoff run signoff/delta_prefetcher.toml --release       (same build, at commit 7eaf14c, views rebuilt)
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/delta_prefetcher.toml --release       (same build, at commit 3d6e4f8)
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check failed only on the four timing models, which were release 1.4's; the abstract and the pin order
came out byte for byte as release 1.4's. Every own check passes on the build, the bench's two-test runs and bad
inputs among them, and the thirteen tests pass once at 1.176 ns on the 1.176 ns vectors, on the RTL and both netlists
(release record). .ci/run on a clean clone of 7eaf14c failed in CI's spare gate at legalization, on four buffers of
the placement's repair 20.0 to 20.5 um from a spare, which the clock tree stage places again (the final layout has
every kind within 17.8 um). Commit 3d6e4f8 leaves those buffers out of that gate and adds a test for it, without
changing the layout or the views, and the release builds from it: .ci/run passes on a clean clone of 3d6e4f8 in
916 s.

Margins against release 1.4, path by path in the run record:

| Figure | Release 1.4 (run r23) | Release 1.6 (run r25) |
|---|---|---|
| Setup, func SS | +36.7 ps, filter bank 1's read data back to its write mask (estimate) | +51.3 ps, the throttle's pending flag to its degree |
| Hold, func FF | +8.4 ps, a spare flop's scan link | +10.0 ps, `reg_wdata[1]` into the register port |
| Table loop out of the macros (S3) | +41.2 ps (estimate) | +68.0 ps (estimate) |
| Table loop into the macros (S4) | +147.5 ps (estimate) | +115.8 ps (estimate), chain control placed further west |
| Worst into the delta-table macros | +61.0 ps (estimate) | +76.3 ps (estimate) |
| Into any macro | +36.7 ps (estimate) | +63.5 ps, the clk reset synchronizer to a filter write mask (estimate) |
| Latest aged clock arrival | 319.7 ps | 318.6 ps |
| Static IR drop, VDD and VSS | 0.94% and 0.79% | 0.94% and 0.78% |
| Power on the workload | 38.03 mW | 38.08 mW |
| West half, planned and placed | 63.5% and 63.8% | 63.6% and 61.3% |
| Spares | 109 clusters, 1.96%, 17.3 um | 111 clusters, 2.00%, 17.8 um |
| Repair cells by name | 14,970 | 15,145 |

The run record reads release 1.4's two weakest paths (S3 and into a macro) cell by cell and wire by wire against
run r23, and no difference comes from a spare's or a new cell's place (design review AC3). The repair cells' causes
and four recovery trials on this build are [run r26](runs/r26_repair_trials.rst), and the plan for the next release
is in the specification's last section (design review AC5).

## Release 1.5: ECO 2, register TRAINING, in metal only

Register TRAINING (number 0x0A) has one bit, SKIP_HITS: while it is 1, a training event presented with
`trn_prefetch_hit` high is turned away as if `trn_valid` were low, so that the tables learn from the misses alone
(Interface changes in ECO 2, eco/eco2/interface.rst at commit 8ffbc83). It is reset to 0 by a clk reset, and at 0 the block behaves
exactly as release 1.4. The change is made on release 1.4's final database with the base's spares only: the patch
list puts SKIP_HITS in a spare flop that is already on its scan chain and builds the decode, next state, read-back
and gate from 16 spare gates of five clusters. No cell is added, removed, moved or resized, and every wire and via
from V5 up stays, so only the masks of M1 to M5 and V1 to V4 change. The 34 touched nets are routed on M2 to M5 with
every other net held, and spliced into the patched layout. Release 1.4's sources stay as released; ECO 2's RTL and
model changes are patches in eco/eco2, with its new run's vectors at 1.176 ns and 1.052 ns
([run r24](runs/r24_eco2_training.rst), [release](runs/release_1_5.rst)). eco/eco2, its make rules, configuration and
views are at release 1.5's commit, 8ffbc83; release 1.6 folds the change into the sources.

**Release 1.5 is signed off at 950 MHz.** A clean checkout of commit 96f78b8 with an empty build folder:

    make eco2 SIGNOFF_ARGS=--record
    SIGNOFF PASS delta_prefetcher_eco2: 30 passed; not applicable: antenna, levels, faults, record
    figures: power_mw=38.035 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401 synth_cells=46971
    signoff run signoff/delta_prefetcher_eco2.toml --release       (same build, at commit 8ffbc83)
    SIGNOFF PASS delta_prefetcher_eco2: 31 passed; not applicable: antenna, levels, faults

Sign-off's frozen check reads cells_added, cells_removed, cells_moved and cells_resized at 0, 34 nets rerouted and no
change on V5 to M9. The new paths meet setup and hold at SS and FF with at least +56.9 ps and +30.9 ps. Sign-off takes
at most twelve runs from design.json, which the locked runs fill, so ECO 2's thirteenth run (`training`) is an extra
bench: sign-off counts it for coverage and mutants, and `make eco2-training` gives it to sign-off alone for the bench
and the gate-level runs on both netlists, which pass (and once at 1.176 ns). signoff/pending is empty.

## Release 1.4: spare cells in the base

Release 1.4 makes the block ready for a fix in metal only (design review AB1). Its RTL, outline, pins, grade and
limits are release 1.3's. A layout script places 109 spare clusters after the incremental global placement, where
the logic stands (specification, Spare cells): each holds two scan flops of the design's kind, two inverters, two
NAND2 and two NOR2, an AOI21, an OAI21, an XOR2, an AO22 as the 2:1 mux, a BUFx4f and both tie cells, all RVT and
named `spare_*`. The gates are tied low, open and dont_touch; the flops are on clk from the tree, on the scan
enable tree and in the chains, with their data input tied. Every logic cell has each kind of spare within 17.3 um
(at most 20 um), the spares are 1.96% of the standard-cell area, and the west half is planned at 63.5% and placed
at 63.8% with them (at most 65%). `make check-spares` reports the spares by kind and region and fails on a layout
with one cluster taken out ([run r23](runs/r23_release_1_4_spares.rst)).

**Release 1.4 is signed off at 950 MHz** from run r23's build ([record](runs/r23_release_1_4_spares.rst),
[release](runs/release_1_4.rst)). signoff/pending is empty. A clean checkout of commit d181c3c with an empty build
folder:

    make signoff SIGNOFF_ARGS=--record
    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    figures: power_mw=38.034 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401 synth_cells=47020
    signoff run signoff/delta_prefetcher.toml --release       (same build, at commit 4657956, views rebuilt)
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check failed only on the four timing models, which were release 1.3's; the abstract and the pin order
came out byte for byte as committed. Every own check passes on the build, and the twelve locked runs pass once at
1.176 ns on the 1.176 ns vectors, on the RTL and on both netlists (release record).

Margins against release 1.3, path by path in the run record:

| Figure | Release 1.3 (run r22) | Release 1.4 (run r23) |
|---|---|---|
| Setup, func SS | +35.3 ps, the register bank's event counter carry | +36.7 ps, filter bank 1's read data back to its write mask (estimate) |
| Hold, func FF | +10.8 ps | +8.4 ps, a spare flop's scan link |
| Table loop out of the macros (S3) | +52.2 ps | +41.2 ps (estimate) |
| Table loop into the macros (S4) | +127.9 ps | +147.5 ps (estimate) |
| Worst into the delta-table macros | +63.9 ps | +61.0 ps, the S2 address path (estimate) |
| Latest aged clock arrival | 320.5 ps | 319.7 ps |
| Static IR drop, VDD and VSS | 0.94% and 0.78% | 0.94% and 0.79% |
| Power on the workload | 37.75 mW | 38.03 mW |
| West half, planned and placed | 62.5% and 63.0% | 63.5% and 63.8% |
| Repair cells by name | 15,207 | 14,970 |

## Release 1.3: the 950 MHz grade on the same outline, pins and tests

Release 1.3 runs clk at 950 MHz (1.052 ns) on the same long-life grade, and the same layout serves the 850 MHz bin.
Release 1.2 timed at the new period misses by 43.5 ps in 175 endpoints over fifteen path classes. Its RTL,
synthesized and laid out again at 1.052 ns, meets every check of sign-off, so release 1.3 keeps release 1.2's RTL
unchanged ([diagnosis and first layout, run r20](runs/r20_faster_grade.rst)). A split of the table loop across its
register was laid out and dropped ([run r21](runs/r21_table_loop_split.rst)). The outline and every pin are release
1.0's.

**Release 1.3 is signed off at 950 MHz** from run r22's build ([record](runs/r22_release_1_3_signoff.rst),
[release](runs/release_1_3.rst)). Against run r20 it reads the locked `source_enables` vectors written for 1.052 ns
(tests/cases/clk_1052ps; the 1.176 ns vectors stay the 850 MHz bin's), scales the macros' checks by 1.509 at SS,
the harsher of every traced netlist, and blocks router vias onto the macros, without which the filter's west bank
was left with 40 shorts at its pins. signoff/pending is empty. A clean checkout of commit c8c9334 with an empty
build folder:

    make signoff SIGNOFF_ARGS=--record
    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    figures: power_mw=37.752 period_ns=1.052 setup_slack_ns=0.035295 hold_slack_ns=0.010753 synth_cells=47020
    signoff run signoff/delta_prefetcher.toml --release       (same build, at commit a3c6350, views rebuilt)
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check failed only because the committed views were run r20's; the views rebuilt from this layout were
committed with the recorded figures (a3c6350). Every own check passes on the build. A second clean checkout, of
commit a3c6350, with an empty build folder gave the same final layout byte for byte and, with `make signoff`,
SIGNOFF PASS with 30 checks, the six views equal to the committed ones and every recorded figure within its bound,
and `signoff run signoff/delta_prefetcher.toml --release` on that build gave SIGNOFF PASS with 30 checks as well.
The twelve locked runs also pass once at 1.176 ns on the 1.176 ns vectors, on the RTL and on both netlists of this
build (release record).

Margins against run r20, the first layout at 1.052 ns:

| Figure | Run r20 | Release 1.3 (run r22) |
|---|---|---|
| Setup, func SS, sign-off's extraction | +36.9 ps, the table loop out of DT2 macro 0 (estimate) | +35.3 ps, the register bank's event counter carry |
| Hold, func FF | +9.2 ps | +10.8 ps |
| Table loop out of the macros (S3) | +36.9 ps (estimate) | +52.2 ps (estimate) |
| Table loop into the macros (S4) | +104.5 ps (estimate) | +127.9 ps (estimate) |
| Worst into the delta-table macros | +74.8 ps, the update write (estimate) | +63.9 ps, the S2 address path (estimate) |
| Macro checks at SS | 1.400 | 1.509 |
| Latest aged clock arrival | 311.1 ps | 320.5 ps |
| Static IR drop, VDD and VSS | 0.94% and 0.78% | 0.94% and 0.78% |
| Power on the workload | 37.51 mW | 37.75 mW |
| Repair cells by name | 14,806 | 15,207 |

The checks at 1.509 take 5.5 ps from every setup into a macro; the S2 address path into the macros' address pays
it and becomes the worst into them. The block's worst path moves to a counter carry that touches no macro, on a
synthesis and placement that differ in detail (run r22's record).

## Targets at 950 MHz

The targets below are release 1.6's (run r25: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
e642e23, released at 3d6e4f8); release 1.4's and 1.3's are in their records and release 1.2's, at 850 MHz, in its
section. Figures that rest on the
SRAM macros' typical-only timing views (every path through a macro, the table loop, power and IR drop) are
estimates.

| Target | Specification | Measured (release 1.6, run r25) |
|---|---|---|
| Clock | clk at 950 MHz (1.052 ns), and the 850 MHz bin (1.176 ns) on the same layout | signed off at 1.052 ns; at 1.176 ns every timing bound is looser and hold does not depend on the period, and the thirteen tests pass there on the 1.176 ns vectors (RTL and both netlists) |
| Training throughput at degree 1 | one event per 2 cycles, no drops | 2.00 cycles per event, 0 drops, 4,200 events |
| First-request latency | at most 8 cycles | 7 |
| Chained table reads | at most 2 cycles apart | 2 |
| History entries per core | 12 to 24 | 12 |
| Power on the workload, TT, functional mode, at clk's period | at most 47.0 mW, the macros' fixed budgets included | 38.08 mW (estimate through the macros) |
| Spare cells | clusters of the plan's mix, every logic cell within 20 um of each kind, about 1 to 2% of the standard-cell area | 111 clusters, 1,665 cells, 215.2 um2 (2.00%); every kind within 17.8 um |
| Placed instances, without taps and fill | planned 62,769 (measured in run r12) | 65,743: 46,317 synthesized cells, 10 macros, 2,072 clock-tree buffers, 2,119 in the scan-enable tree, 13,058 from slew and timing repair, 502 hold buffers, 1,665 spare cells |
| Utilization | 52% at the floorplan | 51.96% at the floorplan, 59.33% placed after repair |
| Region utilization | at most 65% planned and placed in each region, spares counted | west half 63.6% planned and 61.3% placed; centre 53.0% and 56.5%; east 61.5% and 58.0% |
| Pins | release 1.0's abstract | all 225 signal pins on release 1.0's layer, edge and rectangle |
| Outline (die area) | at most 28,367 um2, fixed at RTL freeze | 205.2 x 138.24 um, 28,366.8 um2 |
| Setup and hold, every mode and corner | met | worst setup +51.3 ps (func SS, sign-off's extraction, the throttle's pending flag to its degree), worst hold +10.0 ps (func FF, `reg_wdata[1]` into the register port); met in func and shift at SS, TT and FF |
| Macro timing at SS | scaled by the kit's own cells, no kinder than the netlist handed off | 1.559 late, 1.509 on checks, the harsher of every traced netlist; the release netlist traces 1.538 and 1.509; table loop +68.0 ps out of the macros and +115.8 ps into them; worst into the delta-table macros +76.3 ps (DT2's update write), into any macro +63.5 ps (the clk reset synchronizer into a filter write mask) |
| Insertion delay, aged, to every flop and macro | at most 350 ps | 264.5 to 318.6 ps |
| Clock-pin transition at SS | at most 60 ps | 47.8 ps; 60 ps in every timing model |
| Clock trunks on M6 and M7 | at least 90% | 96.26%, no net both trunk and leaf |
| SLVT share | at most 25% | 0% |
| Static IR drop | at most 2% per rail, from the M9 straps | 0.94% VDD, 0.78% VSS with every M9 strap fed along its length (estimate) |
| Bench at the signed-off period | every test passes, each judged at the release | 13 tests in 12 runs at 1.052 ns (`source_enables` and `training` in one run on the vectors for 1.052 ns), and 24 of 24 gate-level runs on both netlists; all 13 also pass at 1.176 ns on the 1.176 ns vectors |
| Mutants caught | sign-off's pass mark (not a requirement of the block): 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at 1.052 ns |
| RTL coverage | sign-off's pass mark: 90% of lines and branches | 100% of lines, 99.2% of branches at 1.052 ns |

The hand-off for slice integration is `make handoff`: the final database (ODB and DEF), GDS, the LEF abstract,
Liberty models of both modes at SS and FF, the routed netlist and its SPEF (extracted as sign-off extracts it),
standalone SDCs for both modes, the pin order, and the reports on clock trunks and aged timing, in build/handoff.
The abstract, the four models and the pin order are also committed in [views/](views), and sign-off compares them
with the ones it rebuilds. The [integration notes](doc/integration.rst) give the outline, pins, supply, clock
requirements and port budgets. [runs/](runs/index.rst) has the record of every run.

## Release 1.2: the source switches in the sources, and the macros' clocks gated

Release 1.2 takes the block again from its sources. ECO 1's source switches are part of the RTL, model, bench and
vectors (design review Y4), and each SRAM macro clock pin is clocked through a gate on the macro's access request,
so that it toggles only in the cycles that read, write or clear it (specification, section Power). The macros'
views charge every clock edge, enabled or not, and their free-running clocks were 27.4 of the 52.16 mW that run
r18, the folded sources' first layout, drew on the workload; with the gates the block draws 35.17 mW against the
goal of 47.0 mW. Outline, pins (release 1.0's abstract) and every other target are as before. Its figures come from
run r19, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 753cd2a with an empty build folder
([record](runs/r19_macro_clock_gates.rst), [release](runs/release_1_2.rst)):

    make signoff SIGNOFF_ARGS=--record
    SIGNOFF PASS delta_prefetcher: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  goals        7 of 7 items passed
    figures: power_mw=35.172 setup_slack_ns=0.080494 hold_slack_ns=0.00814
    signoff run signoff/delta_prefetcher.toml --release     (same build, at commit 233456d)
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

Where the power goes, by class, on the workload at the typical corner (`make power-breakdown`, runs r18 and r19;
every figure through the macros is an estimate, since their views are typical-only):

| Class | Run r18 (mW) | Release 1.2, run r19 (mW) |
|---|---|---|
| Macros' views (clock edges and accesses) | 27.54, clocks free-running | 10.18, clocks gated |
| Macros' fixed budgets (specification) | 12.20 | 12.20 |
| Macros' leakage | 1.29 | 1.29 |
| Repair buffers | 2.64 | 2.81 |
| Clock tree, above and below the gates | 2.65 | 2.82 |
| Combinational logic and synthesis buffers | 2.45 | 2.46 |
| Register data | 1.48 | 1.48 |
| Register clock pins, free-running (1,297 flops) and gated (13,074) | 1.70 | 1.70 |
| Clock gates, hold buffers, scan-enable tree | 0.18 | 0.19 |
| Cell leakage, RVT and LVT | 0.03 | 0.02 |
| Total | 52.16 | 35.17 |

Against release 1.0.1 (run r17), the reference for this respin, release 1.2 gives away 5.7 ps of setup (+80.5
against +86.2 ps, now at the training queue's count into the history's select), 2.6 ps of hold (+8.1 against
+10.7 ps, a history keep word's scan link at FF), 12.8 ps of insertion-delay margin (latest aged arrival 327.8
against 315.0 ps) and 11.6 ps of the table loop out of the macros (+86.5 against +98.1 ps; into them +101.5 against
+125.5 ps, at a write-data pin). The IR drop halves with the power (0.87% against 1.61% on VDD). The run record
reads each path.

Release 1.2's targets at 850 MHz, from run r19 (`make signoff SIGNOFF_ARGS=--record` at commit 753cd2a); release
1.0.1's are in its record.

| Target | Specification | Measured (run r19, release 1.2) |
|---|---|---|
| Training throughput at degree 1 | one event per 2 cycles, no drops | 2.00 cycles per event, 0 drops, 4,200 events |
| First-request latency | at most 8 cycles | 7 |
| Chained table reads | at most 2 cycles apart | 2 |
| History entries per core | 12 to 24 | 12 |
| Power on the workload, TT, functional mode | at most 47.0 mW, the macros' fixed budgets included | 35.17 mW (estimate through the macros; run r18 without the macro gates: 52.16 mW) |
| Placed instances, without taps and fill | planned 62,769 (measured in run r12) | 63,408: 45,895 synthesized cells, 10 macros, 2,101 clock-tree buffers, 2,049 in the scan-enable tree, 12,755 from slew and timing repair, 598 hold buffers |
| Utilization | 52% at the floorplan | 51.88% at the floorplan, 58.65% placed after repair |
| Region utilization | at most 65% planned and placed in each region | west half 62.6% planned and 60.8% placed; centre 51.5% and 55.0%; east 61.1% and 57.5% |
| Pins | release 1.0's abstract | all 225 signal pins on release 1.0's layer, edge and rectangle |
| Outline (die area) | at most 28,367 um2, fixed at RTL freeze | 205.2 x 138.24 um, 28,366.8 um2 |
| Setup and hold, every mode and corner | met | worst setup +80.5 ps (func SS, sign-off's extraction; +66.8 ps in the closing ECO's session), worst hold +8.1 ps (func FF); met in func and shift at SS, TT and FF (estimate through the macros) |
| Macro timing at SS | scaled by the kit's own cells | 1.559 late, 1.40 on checks; table loop +86.5 ps out of the macros and +101.5 ps into them (hand-off's session; estimate); each macro gate's enable +123.1 ps or more |
| Insertion delay, aged, to every flop and macro | at most 350 ps | 266.5 to 327.8 ps |
| Clock-pin transition at SS | at most 60 ps | 52.5 ps; 60 ps in every timing model |
| Clock trunks on M6 and M7 | at least 90% | 95.77%, no net both trunk and leaf |
| SLVT share | at most 25% | 0% |
| Static IR drop | at most 2% per rail, from the M9 straps | 0.87% VDD, 0.72% VSS with every M9 strap fed along its length (estimate) |
| Mutants caught | sign-off's pass mark (not a requirement of the block): 26 of 30, 14 of 20 | 30 of 30, 20 of 20 |
| RTL coverage | sign-off's pass mark: 90% of lines and branches | 100% of lines, 99.2% of branches |

## Release 1.1: ECO 1, a switch for each prediction source

CONTROL bits [7:4] switch each prediction source off at the longest-match select, so that a table that trains
badly can be passed over in the field (interface document, section Registers). They reset to 1, and the block then
behaves as release 1.0.1. The change is an ECO on release 1.0.1's final database: the frozen RTL, bench and model
stay as released, the changes to them are patches in eco/eco1 at commit 0a48a4b, and the layout change is a script on
that database, which finds the scan chains, clock leaf and free sites by query, with its own sign-off
configuration. Its figures come from run r17's ECO, `make eco1 SIGNOFF_ARGS=--record` on a clean checkout of commit
b068fd2 with an empty build folder, and the release bars on the same build at commit 4781833
([record](runs/r15_eco1_source_switches.rst)):

    make eco1 SIGNOFF_ARGS=--record
    SIGNOFF PASS delta_prefetcher_eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff run signoff/delta_prefetcher_eco1.toml --release
    SIGNOFF PASS delta_prefetcher_eco1: 31 passed; not applicable: antenna, levels, faults

| ECO figure | Target | Run r17 |
|---|---|---|
| Cells added | at most 70 (twice the estimate of 35) | 58: 4 flops, 31 cells of logic, 3 tie cells, 15 slew buffers and 5 repeaters |
| Start cells moved | 0 | 0 |
| Cells removed, resized | replaced cells removed | 7 removed, none resized, none left without a load |
| Scan chains 0 to 14 | balanced within one flop | 953 to 954 flops; the four new flops in four chains |
| Worst setup and hold | met | setup +75.7 ps (func SS), hold +9.2 ps (func FF, the scan link into a new flop; release 1.0.1: +10.7), sign-off's extraction |
| Table loop at SS | met | +75.7 ps out of the macros (release 1.0.1: +98.1, the switch's gate on DT3's path), +125.5 ps into them, unchanged; sign-off's extraction, estimate on the macros' typical views |
| Equivalence with the patched RTL | proved | sign-off's equiv passes; own run EQUIVALENT (scan_en at 0) |
| Directed runs against the patched model | pass | 16 of 16 bench items, mutants 100% and 100%, coverage 100% of lines and 99.2% of branches |

## Release 1.0.1: a layout that holds every region to its bound, with release 1.0's pins

Release 1.0.1 hands off a new layout of the same frozen RTL. Release 1.0's placed the west half at 66.0% against
the region bound of 65%; run r17's plan grows each region's synthesized area by the growth measured on release
1.0's database, moves the request queues into the centre and DT3's way compare into the band between the east
macro rows, and holds each module's cells in its region during global placement. Every pin keeps the layer, edge
and rectangle of release 1.0's abstract, which the slice has integrated. The views add what run r14 gave release
1.0.1 first: both clock pins at the 60 ps limit in every model and marked as clocks in the abstract, scan-shift
models at SS and FF, and parasitics extracted as sign-off extracts them. Its figures come from run r17,
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 793a9b2 with an empty build folder, and the
release bars on the same build at commit 063740f ([record](runs/r17_region_plan_and_pins.rst),
[release](runs/release_1_0_1.rst)):

    make signoff SIGNOFF_ARGS=--record
    SIGNOFF PASS delta_prefetcher: 29 passed; not applicable: frozen, antenna, levels, faults, record
    pass region west half: ... planned 62.6% (6780.8 um2 of synthesized cells, 8191.3 um2 grown by 1.208), placed 62.6% (8195.7 um2 of cells), bound 65%
    PASS abstract build/handoff/delta_prefetcher.lef against views/release-1.0/delta_prefetcher.lef: 225 signal pins, each with the same direction, layer, edge and rectangle
    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

Both releases also passed their release bars from one clean checkout and build: the checkout of release 1.1's run
(b068fd2 with an empty build folder, then pulled to 794324a, which changes only documents, comments and the
recorded figures) gave the ECO's release run above, and then `make signoff SIGNOFF_ARGS=--release` on the same
build gave SIGNOFF PASS with 30 checks for release 1.0.1, with every own check passing.

The new layout gives away 9.7 ps of setup in sign-off's extraction (+86.2 against +95.9 ps) and 3.5 ps in the
router's (+84.5 against +88.0 ps) at a path from a filter macro to the `FILTER_HITS` counter in the register bank,
which the plan keeps at the north-west corner with the register port; 1.1 ps of hold at the register port's
address inputs, which now reach their flops from pins 11 um away; and 3.7 ps of insertion-delay margin. The run
record reads each path against release 1.0's. Global routing ends with 15 gcell edges over their adjusted
capacity, all with free tracks (release 1.0: 2).

Release 1.0 (run r13) stays buildable from its own commit, 7efd407: a clean checkout of it with an empty build
folder and `make signoff` build its layout and hand-off, which give the slice the same pins. In run r17 a clean
checkout of 7efd407 built the layout through its closing ECO (`make eco`) to the same final database, byte for
byte, as run r15's build of release 1.0's layout; its whole sign-off was not run again. Its views gave the
clock pins about 97 ps, had no shift models, and came from the router's parasitics.

Release 1.0.1's RTL is commit dfb823f (12 history entries per core). Figures that rest on the SRAM macros'
typical-only timing views (every path through a macro, the table loop, power and IR drop) are estimates.

## What is closed and what is open

Closed: release 1.6, signed off at 950 MHz from run r25's build with signoff/pending empty and all thirteen tests
in design.json (design review AC1 to AC5, and Y3 with AC4): register TRAINING in the RTL, model, specification and interface document
with release 1.5's locked vectors written again byte for byte, the bench's runs of several tests each from its own
reset and its verdict only after every check passed, the bench's bad inputs, its reading against the vectors and
the specification apart from its writing, CI passing at the release commit, release 1.4's two weakest paths read
cell by cell against run r23, and the repair-cell trials and plan (run r26). Release 1.4, signed off at 950 MHz from
run r23's build with signoff/pending empty (sign-off's release bars
pass, and every own check passes): spare clusters placed by the logic (109 clusters, every kind within 17.3 um of
every logic cell, 1.96% of the standard-cell area), the spare flops on clk, the scan enable tree and the chains, the
spares in the region plan, the unloaded-cell check and the placed-instance count, the spare report with its test,
the equivalence of the placed netlist with the spares in it, and the review of release 1.3 for this work (design
review AB1 to AB6). Release 1.5, ECO 2 made in metal only on release 1.4's final database, signed off at 950 MHz
from a clean build of `make eco2` with signoff/pending empty: register TRAINING in the RTL and model patches, its run
`training` with vectors at both periods checked against ECO 2's model, the patch list in 16 spare gates and a spare
flop, the route of the 34 touched nets with every other net held, the ECO's views, its equivalence with the patched
RTL, and no cell added, removed, moved or resized with V5 to M9 unchanged. Release 1.3 and the releases before stay
as recorded. The rest is as for the releases before: the specification, the reference model and its vectors, the
whole RTL at full size with the source switches, the macros' clock gates and register TRAINING, the self-checking
testbench (thirteen tests in twelve runs, every cycle of the request port compared with the model, plus a four-state
run), constraints for both modes
with the macros scaled to each corner, synthesis, the floorplan and its region plan with measured growth, the power
grid, pins placed as in release 1.0's abstract, scan (16 chains, stitched again in clock-tree order), the clock tree
(16 regions that include the macros, hubs among their taps, each macro clock pin behind its own gate on its own
region's tree), routing, fill, GDS and a closing ECO that only acts on routed clock edges, the hand-off views of both
modes with the clock pins at their limit, and the whole sign-off run. The project's own checks pass on release 1.6's
layout for utilization, every region's planned and placed utilization, the spares, insertion delay, clock-pin
transition, trunk share (on the database before the ECO too), SLVT share, cells without a load, the floorplan and
scan targets, the views and the abstract's pins against release 1.0's, the vectors against their generator, the
clock ratio of the source-enable vectors, the derates and the built netlist's derate trace, and the scan shift
simulation through all 16 chains, and the bench's two-test runs and bad inputs.

Open: nothing that sign-off or the project's own checks hold for release 1.6. The repair-cell recovery of run r26 is
the next job's. Release 1.2 remains a signed-off release at 850 MHz; release 1.6's layout serves that bin as well (see
Clock in the targets and the known limits below).

Known limits of what was checked:

- The 850 MHz bin is not signed off on release 1.6's layout by a whole sign-off run at 1.176 ns. The thirteen
  tests pass there once, on the 1.176 ns vectors, on the RTL and both netlists (a scratch copy with design.json's
  clk at 1.176 ns); every timing bound at 1.176 ns is looser than at 1.052 ns, and hold does not depend on the
  period. Run r20's layout, the first at 1.052 ns, was also timed at 1.176 ns with release 1.2's limits (setup
  +160.9 ps, SIGNOFF PARTIAL); runs r22, r23 and r25 were not.
- The spares' reach depends on where repair puts its buffers after the clusters stand. Three covers at 14 um each
  left a few repair buffers 20.2 to 21.3 um from a spare (run r23), and the cover at 13 um leaves 2.2 um on release
  1.6's layout (17.8 um, a spare flop). The spares come to 2.00% of the standard-cell area, the top of the plan's
  1 to 2%. `make check-spares` on every sign-off build is what holds both.
- Chain control drifts west in the incremental spread after the region anchors are released: 36 of its 78 named
  registers stand in the west half on release 1.6's layout (8 on release 1.4's), which costs the table loop into the
  macros 32 ps of wire (+115.8 ps left). It passes every bound; a later layout can hold chain control in that pass.
- Release 1.5's `training` run is judged at a release only from release 1.6 on. Release 1.5's own release bars did
  not run it (sign-off's twelve runs were full), and `make eco2-training` at its commit gave it to a partial sign-off.
- Sign-off's mutants on release 1.6 drew none in TRAINING's own logic. Six faults put into copies of the RTL by hand
  (SKIP_HITS ignored, misses turned away instead, reset value 1, a 4-bit decode, TRAINING read as 0, the write taken
  from bit 1) each failed run 12; the script is not kept in the project.
- The bench's reading found weak points that stand (verification plan, Runs): a failure between two tests is named
  after the next test, the four-state simulator does not run processes in the time step of `$finish` (sign-off's
  simulator does), the directed tasks read the numbers next to TRAINING only while it is 0, and in the gate-level
  runs the second test of a run starts from what the first left.
- CI's spare gate at legalization leaves the placement repair's buffers (`load_slew*`) out from commit 3d6e4f8 on,
  because the clock tree stage places them again; on release 1.6's views commit 7eaf14c four of them stood 20.0 to
  20.5 um from a spare there and failed CI. CI thus no longer sees where those buffers stand at legalization; the
  final layout is judged with every cell by `make check-spares` within `make signoff`, and `make test-spares-placed`
  shows the gate still failing with a cluster taken out.
- At the commits that releases 1.4 and 1.5 build from, CI's placed-design gate fails: the spare cells' supply pins
  were connected only by later stages, so the gate saw 3,270 of them open after global placement. Commit 480de7a
  connects them where the spares are placed; its final layout is release 1.4's, byte for byte, and CI passes on it.
- The macros' check derate comes from the setup of the flops that capture their data, and it moves with their mix
  of Vt (1.400, 1.452 and 1.509 in three netlists of the same RTL). The rule takes the harsher of every trace and
  the release netlist is traced at every sign-off, so a later synthesis can raise it and call for a new layout.
- Repair cells are 23% of the placed instances (15,145 of 65,743 in release 1.6), half of them on the history's
  per-entry nets and table words (design review AA3, AC5). Run r26 tried four fixes at global route; the best, giving
  `scan_en` its shift budget in the layout flow's constraints, saves about 800 and is not released here.
- Release 1.2's power saving rests on the macros' views, which charge 1.345 pJ at an idle clock edge as at an
  access. A macro that stops its own clock when its chip enable is low would save less in silicon. The goal adds
  the specification's fixed macro budgets to the views' energy, so each macro's power counts both (design review
  G1). Power was read at the typical corner only, as the goal is.

- The SRAM macros have typical-only timing views and no layout in the kit. Every path through them is an estimate,
  scaled to the corners as the specification's budgets derive, and the GDS holds them as empty cells, so DRC and
  LVS do not see inside them.
- The macros' clocks come from their own regions' trees. The delta-table macros' clocks arrive 10.5 to 48.5 ps before
  the mean of the flops that capture their data at SS on release 1.6's layout (`make report-macro-clocks`), which the
  read half of the table loop uses and the write half can afford; the filter banks' read clocks arrive 4.9 ps and
  9.5 ps before theirs.
- The flow's router leaves one M4 spacing marker among cells that it does not count; sign-off's DRC finds none.
- The flow's own reports time the layout with the router's extraction, which reads 10% more capacitance than
  sign-off's and the hand-off's (run r14); the flow is therefore 2 to 8 ps pessimistic on setup at SS (runs r14
  and r17).
- The region plan's growth was measured on one layout, release 1.0's. The east held no logic there, so its logic
  takes the west half's factor, and the west half's plan equals its placed figure (62.6%), 2.4 points under the
  bound. The placed figure is checked on every build, which is what holds the bound.
- Release 1.1: ECO 1's scripts found free sites by distance from each cell's origin, without regard to pin access,
  and hung the new flops on the anchor register's clock leaf without checking that leaf's transition during the
  ECO; sign-off's DRC and the own clock-transition check read both afterwards.

## Using it

    make ci          # what CI runs (about 15 minutes): vectors against their generator, the source-enable vectors
                     # for 1.052 ns run at design.json's clock, the bench's two-test runs and bad inputs,
                     # derates, the four-state run, sign-off's lock,
                     # design, bench, mutants and coverage, synthesis and its derate trace, placement, the
                     # placed-design gate, the floorplan and unloaded-cell checks, equivalence, and sign-off's
                     # early checks
    make signoff     # the layout to GDS, the hand-off views, the whole sign-off run and the project's own checks
                     # (SIGNOFF_ARGS=--record writes runs/signoff.csv)
    make handoff     # database, GDS, LEF, Liberty per mode and corner, netlist, SPEF, standalone SDC, pin order and
                     # the trunk and aged-timing reports in build/handoff (-j4 is safe here); make release-views
                     # copies the rebuilt views to views/

`make signoff` builds the layout of the sources and signs it off. Run it without -j, because the flow's stages must
not run side by side. `make synth`, `floorplan`, `place`, `detail`, `cts`, `global-route`, `route`, `final` and
`gds` run the flow stage by stage, each from the saved database of the stage before, and redo a stage only when the
content of its inputs changes. `make equivalence-placed` proves the placed netlist equal to the RTL. `make
power-breakdown POWER_RUN=<sign-off folder>` splits a sign-off run's power on the workload by class and module.
`make timing-paths` groups the hand-off database's failing setup endpoints by path class (`PATHS_SLACK` lists those
under another bound), `make report-table-loop` gives the worst setup of the table loop's two stages and into the
macros, and `checks/repair_cells.py` counts a final netlist's repair cells by cause and net class. `make check-spares`
reports the spare cells by kind and region and the farthest logic cell from each kind. `make bench-check-runs` plays
the two-test run at both periods and `make test-bench-checks` the bench's bad inputs. `make pictures` draws the three pictures. The tools the project needs are the `signoff` command (the project's sign-off), the
OpenROAD flow scripts, OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl, and ImageMagick with the DejaVu fonts (for
the pictures), and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification (function, pipeline, floorplan, clocking, budgets), interface, verification plan, design review, integration notes |
| rtl/ | the RTL, one module per file |
| tb/ | the testbench, its two-test runs and bad inputs (bench.mk), and the macros' simulation models |
| model/ | the reference model, the scenarios and the vector generator |
| tests/cases/ | vectors and the bad inputs of the project's own checks |
| constraints/ | SDC for the func, shift and flow modes, and the derivation of the macros' corner scaling |
| flow/ | flow settings and the floorplan, pin, macro, power-grid, scan, placement, clock-tree, routing, closing-ECO, picture and hand-off scripts |
| checks/ | the project's own checks of what sign-off does not measure |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| views/ | the released abstract, timing models and pin order (release 1.6's), which sign-off compares with the ones rebuilt; views/release-1.0 release 1.0's abstract, which every layout's pins must match |
| runs/ | the table of runs and a record of each run that decided something; runs/paths the path comparison, runs/r26_repair_trials the repair-cell trials |
| tools/ | everything that names the team's tools |
