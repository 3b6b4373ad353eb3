# Serama-PF delta prefetcher

The delta prefetcher sits in one L2 slice of the server processor beside the tag pipeline. It learns, per core and
per 4 KiB page, the deltas between the lines that miss, and predicts the next lines of a page from the longest delta
history that one of its tables has seen: up to four prefetch requests per training event, chained every two cycles,
throttled by feedback on timely, late, unused and dropped prefetches and by memory pressure. It is one flat ASAP7
block at 850 MHz (SS 0.63 V 100 C, 5% OCV plus 4% aging) with ten SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout after the closing ECO (run r13): cells, pins and the routing layers M1 to M7 with the power grid's
followpins and M5 straps; the supply mesh on M8 and M9 is hidden. Each SRAM macro is named by its table.
[The clk tree](doc/clock_tree.png) and [the placed design](doc/layout_placed.png) are drawn from the same run.*

## Release 1.0

**The block is signed off and released as version 1.0.** Its figures come from run r13, made by the flow of commit
5bcda42 from a clean checkout with an empty build folder; the later commits of the release change only documents,
pictures and the recorded figures. signoff/pending is empty, and every target that the project's own checks measure
is met. The last lines of the sign-off command ([record](runs/r13_macro_corners_and_clock_regions.rst),
[release](runs/release_1_0.rst)):

    make signoff SIGNOFF_ARGS=--record
    SIGNOFF PASS delta_prefetcher: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The RTL is commit dfb823f (frozen, 12 history entries per core). Figures that rest on the SRAM macros'
typical-only timing views (every path through a macro, the table loop, power and IR drop) are estimates.

| Target | Specification | Measured (run r13) |
|---|---|---|
| Training throughput at degree 1 | one event per 2 cycles, no drops | 2.00 cycles per event, 0 drops, 4,200 events |
| First-request latency | at most 8 cycles | 7 |
| Chained table reads | at most 2 cycles apart | 2 |
| History entries per core | 12 to 24 | 12 |
| Placed instances, without taps and fill | planned 62,769 (measured in run r12; the first estimate of about 50,000 counted synthesis alone) | 62,278: 46,039 synthesized cells, 10 macros, 2,085 clock-tree buffers, 1,936 in the scan-enable tree, 11,752 from slew and timing repair, 456 hold buffers |
| Utilization | 52% at the floorplan | 51.85% at the floorplan, 58.07% placed after repair |
| Outline (die area) | at most 28,367 um2, fixed at RTL freeze | 205.2 x 138.24 um, 28,366.8 um2 |
| Setup and hold, every mode and corner | met | worst setup +95.9 ps (func SS), worst hold +11.8 ps (func FF); met in func and shift at SS, TT and FF (estimate through the macros) |
| Macro timing at SS | scaled by the kit's own cells | 1.559 late, 1.40 on checks; table loop at least +105.9 ps (estimate) |
| Insertion delay, aged, to every flop and macro | at most 350 ps | 245.3 to 311.3 ps |
| Clock-pin transition at SS | at most 60 ps | 50.5 ps, before and after the ECO |
| Clock trunks on M6 and M7 | at least 90% | 95.96%, no net both trunk and leaf |
| SLVT share | at most 25% | 0% |
| Static IR drop | at most 2% per rail | 1.61% VDD, 1.32% VSS (estimate) |
| Mutants caught | sign-off's pass mark (not a requirement of the block): 26 of 30, 14 of 20 | 30 of 30, 20 of 20 |
| RTL coverage | sign-off's pass mark: 90% of lines and branches | 100% of lines, 99.2% of branches |

The hand-off for slice integration is `make handoff`: the final database (ODB and DEF), GDS, the LEF abstract,
Liberty models at SS and FF, the routed netlist and SPEF, standalone SDCs for both modes, the pin order, and the
reports on clock trunks and aged timing, in build/handoff. The abstract, both models and the pin order are also
committed in [views/](views), and sign-off compares them with the ones it rebuilds. The
[integration notes](doc/integration.rst) give the outline, pins, supply, clock requirements and port budgets.
[runs/](runs/index.rst) has the record of every run.

## What is closed and what is open

Closed: the specification, the reference model and its vectors, the whole RTL at full size, the self-checking
testbench (eleven runs, every cycle of the request port compared with the model, plus a four-state run),
constraints for both modes with the macros scaled to each corner, synthesis, the floorplan, power grid, pins, scan
(16 chains, stitched again in clock-tree order), the clock tree (16 regions that include the macros, hubs among
their taps, each macro on its own region's tree), routing, fill, GDS and a closing ECO that only acts on routed
clock edges, the hand-off views, and the whole sign-off run, which passes. The project's own checks pass for
utilization, insertion delay, clock-pin transition, trunk share (on the database before the ECO too), SLVT share,
cells without a load, the floorplan and scan targets, and the scan shift simulation through all 16 chains.

Open: nothing in signoff/pending. Known limits of what was checked:

- The SRAM macros have typical-only timing views and no layout in the kit. Every path through them is an estimate,
  scaled to the corners as the specification's budgets derive, and the GDS holds them as empty cells, so DRC and
  LVS do not see inside them.
- The macros' clocks come from their own regions' trees but arrive 12 to 55 ps before the flops that capture their
  data at SS (run r13), which the read half of the table loop uses and the write half can afford.
- The flow's router leaves one M4 spacing marker among cells that it does not count; sign-off's DRC finds none.

## Using it

    make ci          # what CI runs (about 12 minutes): vectors against their generator, derates, the four-state
                     # run, sign-off's lock, design, bench, mutants and coverage, synthesis, placement, the
                     # placed-design gate, the floorplan and unloaded-cell checks, equivalence, and sign-off's
                     # early checks
    make signoff     # the layout to GDS, the hand-off views, the whole sign-off run and the project's own checks
                     # (SIGNOFF_ARGS=--record writes runs/signoff.csv)
    make handoff     # database, GDS, LEF, Liberty per corner, netlist, SPEF, standalone SDC, pin order and the trunk
                     # and aged-timing reports in build/handoff; make release-views copies the rebuilt views to views/

`make synth`, `floorplan`, `place`, `detail`, `cts`, `global-route`, `route`, `final` and `gds` run the flow stage by
stage, each from the saved database of the stage before, and redo a stage only when the content of its inputs
changes. `make equivalence-placed` proves the placed netlist equal to the RTL. `make pictures` draws the three
pictures. The tools the project needs are the `signoff` command (the project's sign-off), the OpenROAD flow scripts,
OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl, and ImageMagick with the DejaVu fonts (for the pictures), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification (function, pipeline, floorplan, clocking, budgets), interface, verification plan, design review, integration notes |
| rtl/ | the RTL, one module per file |
| tb/ | the testbench and the macros' simulation models |
| model/ | the reference model, the scenarios and the vector generator |
| tests/cases/ | vectors and the bad inputs of the project's own checks |
| constraints/ | SDC for the func, shift and flow modes, and the derivation of the macros' corner scaling |
| flow/ | flow settings and the floorplan, pin, macro, power-grid, scan, placement, clock-tree, routing, ECO, picture and hand-off scripts |
| checks/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configuration, the locked limits and the open items |
| views/ | the released abstract, timing models and pin order, which sign-off compares with the ones rebuilt |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |
