Design review
=============

The architecture plan was reviewed once, before any design work, by reviewers who had taken no part in it and who
worked concrete failing cases through it. The plan and the limits were fixed as below. Each finding has a test or a
run that covers it. The last column says where that stands today; "open" means the test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - With pf_ready registered before use, a request in the output register with ready high in cycles 7 and 8
       transfers twice, or is lost if ready drops; the only safe registered variant halves the request rate.
     - high
     - ``pf_ready`` alone is used in its own cycle, for the output register's load enable and the queue pop.
     - Bench run ``backpressure`` (ready random and in bursts, every cycle compared with the model) and the
       port assertion that a held request does not change. Sign-off's slack check at SS on the routed layout,
       which includes the ``pf_ready`` paths at their 470 ps budget (run r07).
   * - R2
     - Two rules for kept table words contradicted each other; cores 0 and 1 streaming +1 on two pages gave
       confidence c+2 under one and c+1 under the other, so no model could be exact.
     - medium
     - One rule: every table write patches every kept word of the same table, macro and row.
     - Bench run ``sharing`` (two interleaved cores, +1 on one page and +1/+2 on another), compared with the model.
   * - R3
     - After a patch the recorded way can hold another key, so a write-only update trains or evicts the wrong
       entry; a stale victim can put one key in two ways, and an AND-OR select then returns a delta nobody stored.
     - medium
     - At the update the key is looked for in both ways of the kept word; otherwise the lower-rank way is
       replaced. The way compare is a priority select, lowest hitting way first.
     - Bench run ``sharing`` with three histories on one DT3 set and two on one DT2 word; the generator reports
       that a lookup saw two hitting ways in one table.
   * - R4
     - With the filter written before the request was queued, a candidate that found its queue full was never
       sent and later predictions of its line were dropped as duplicates.
     - medium
     - Insert in the filter only when the queue takes the request; otherwise drop and count.
     - Bench run ``backpressure`` at degree 4 with ``pf_ready`` low for 16 cycles, compared with the model.
   * - R5
     - A degree change during a chain collided with the next event on the single-port tables (effective degree 1
       admits B for edge 5 while A's chain also reads at edge 5).
     - medium
     - The effective degree is latched per event at admission and sets both its chain length and the next slot.
     - Bench run ``throttle`` (pressure drop and epoch end one cycle after an admission with an event queued);
       the one-access-a-cycle assertion in each SRAM wrapper.
   * - R6
     - A clk reset cut the register acknowledge to a pulse that cfg_clk may or may not see, so an access was done
       once or twice by phase; a cfg reset could start a new request while the old acknowledge was high.
     - medium
     - The handshake's own flops have no reset and clear by flushing; resets last four cycles of both clocks; an
       access performed before a clk reset finishes its handshake during it.
     - Bench run ``regport``: both resets in mid-handshake at many phase offsets, one acknowledge per access and a
       read-back of either the reset or the written value.
   * - R7
     - With only valid bits reset, the LRU victim, the first grant and the initial degree depended on power-up
       state, and the four-state run saw X on control outputs.
     - medium
     - Every control flop is reset to a value stated in the specification, which the model starts from.
     - Four-state run of the simulator (``tools/xcheck.sh``: reset, sweep, 17 new pages per core, two cores
       together), which passes; sign-off's gate-level simulation of every run on the synthesized and the final
       netlist from three random starts and from all ones, which passes (run r07).
   * - R8
     - The west third could not hold the history (about 98% of the region), and the plan's total area left
       0.043 um2 per logic cell.
     - high
     - History takes the west half; the outline was re-estimated bottom-up at about 13,700 um2.
     - The floorplan check reports the history cells outside the west half after placement (run r02: all inside
       with the anchor, the west half 69.1% full at 16 entries). Area per module against each region: the region
       check (``make check-regions``, hand-off review V2) holds every region to 65% planned and placed. Run r14:
       the west half is planned at 52.7% and placed at 66.0% after repair, so the item stays open in
       signoff/pending.
   * - R9
     - Only the pin-to-tap trunk was planned on M6 and M7, giving a trunk layer share of 17 to 22% against 90%.
     - high
     - Every clock net above the last buffer level is routed on M6 and M7. The trunk's non-default rule (double
       spacing) stays on the nets that the layout's scripts place, and is not given to the tree builder's own
       nets, which it pushed down to M4 and M5 (run r09).
     - Trunk-share script on the routed layout (``make check-clock-trunks``): 90.05% before the grid was made
       denser, 89.48% after it (runs r06, r07), 96.70% with the rule off the tree builder's nets (runs r09,
       r10), 96.49% on the final layout (run r12).
   * - R10
     - The limits did not hold the 4% aging: a path of 1,080 ps of cells passed at a 1.05 derate and failed by
       36 ps at 1.09. No goal held the insertion delay.
     - medium
     - The SDC carries late 1.09 on cells for clock and data and early 0.95; the project's own check holds them.
       The insertion cap stays with the project's own script, which counts macro clock pins too.
     - Derate check in CI, which fails on an SDC at 1.05 (``make check-derates``). Insertion-delay script on the
       routed layout, macros included: 213.9 to 323.8 ps aged after the ECO (run r07).
   * - R11
     - The latency and chain-interval goals read one run's figure, so a run that printed 9 passed.
     - low
     - The limits bound the maximum over all runs.
     - Every bench run that sees a measured request prints its worst case; ``signoff run --only bench,goals``.
   * - R12
     - A ceiling of 100,000 cells let synthesis reach three times the estimate.
     - medium
     - No change to the ceiling. The size is met through ``HISTORY_ENTRIES``, whose range an assertion holds, and
       the placed-instance count.
     - The range assertion stops elaboration for 11 and 25 and passes 12 and 24; placed instances are recorded
       in runs/ (run r04: 70,774 at 12 entries; run r12: 62,769 on the final layout, which became the planned size,
       see the layout review's L5).

Second review
-------------

A second reading of the plan and the requirements gave the cases below, without running anything. Each was
turned into a test and run on the design as it stood; the last column gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - #
     - Failing case
     - Design and rule
     - Covering test or run, outcome
   * - S1
     - An event's own update writes the row and macro that its own first lookup reads, while that lookup word is
       still in S3 and not yet a kept word. If the word is kept (or forwarded to the next event of the history)
       as read, the next update of that history works on a stale word: after offsets 0, 1, 2 and 4 of one page
       DT1[+1] would hold only +2, and in DT2 and DT3 the other way of the word would be overwritten.
     - Already in the specification (Kept words: a first lookup whose row the same event's update writes takes
       the written word too) and in the RTL: each table's keep stage takes the write of the same cycle in place
       of the word read from that macro, and the history's forward takes the keep stage's word. The model
       performs each update as a read, change and write in event order, so it does not share the rule's code.
     - Bench run ``own_update``: offsets 0, 1, 2, 4 for DT1 and a two-key row for DT2 and DT3, each from swept
       tables, with events 10 and 2 cycles apart, then a probe page whose prediction (delta and source) shows
       the lost write; model unit tests give the table words worked by hand. Passes on the design. With the
       same-cycle patch removed from DT1, from DT2 and DT3, or from DT3 alone, the run fails at the matching
       probe; the first two also fail with the 2-cycle spacing alone. Of the existing runs, ``workload`` and
       ``random`` fail without the DT1 patch, and ``random`` and ``sharing`` without the DT2 and DT3 patch.

Layout review
-------------

A reading of the landed layout of run r12 as a hand-off (constraints, flow, checks, run records and picture) gave the
cases below. Each was fixed at its cause and covered as shown; run r13 is the whole sign-off after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - L1
     - The macros' views are typical only (0.7 V, 25 C), and the constraints gave them 1.19 late at SS and 0.85 early
       at FF. The kit's own cells are about 1.4 times slower at SS and 0.75 times at FF, so a table macro's 218 ps
       clock-to-output read about 260 ps aged at SS where the kit's scaling gives about 335 ps, on the table loop.
     - high
     - Per-corner macro derates from the kit's own cells on the table loop (1.559 late at SS, 0.702 early at FF,
       1.40 on the checks at SS), derived in the specification's budgets and read from the corner that sign-off
       names. The loop closes at the new derates without a design change.
     - ``make check-derates`` (fails on a slow-corner derate left at 1.19); whole sign-off r13; run record r13
       with the loop's worst paths at SS before and after.
   * - L2
     - Each macro's clock pin hung on the least-cost tree net anywhere in the block. The east DT1 macro's leaf
       buffer was 160 um from its branch in the west, so its clock shared little with the flops at either end of
       the loop, and its edge needed an ECO repeater (63.4 ps at a limit of 60).
     - high
     - Clock regions that include the macros, each macro on the tree of its own region, chosen by timing every
       strong net of that tree.
     - ``make report-macro-clocks``: each macro's aged arrival against its launching and capturing flops at SS
       and FF (run r13).
   * - L3
     - The final trunk was made in the ECO by instance names (a second hub at the first one's place, taps 5 and 7
       moved to it); another placement numbers the taps differently, and the database before the ECO missed the
       60 ps clock limit.
     - medium
     - The clock-tree scripts build the final trunk: taps at their regions' registers, hubs among their taps, the
       root among the hubs. The ECO only sizes or repeats clock drivers that the routed wires show above 55 ps, found
       by tracing the clock.
     - ``make signoff`` runs the clock transition, insertion and trunk checks on the database before the ECO and on
       the final one (run r13: the ECO changed nothing).
   * - L4
     - ``scan_en`` was under case analysis in both modes, so its tree of about 1,900 cells was never timed against
       the shift clock.
     - medium
     - In the shift mode ``scan_en`` is a tester input with the 4 ns budget against both clocks; the functional
       mode keeps its case analysis.
     - Sign-off's shift-mode timing at every corner; the enable's worst paths and slew in run record r13.
   * - L5
     - The row for placed instances in the open items had nothing failing under it, and about 50,000 was a planning
       estimate.
     - medium
     - The planned size is corrected to the 62,769 placed instances measured at 12 entries in run r12, with its
       breakdown in the specification; the row is gone.
     - ``make placed-instances`` gives the count and its breakdown by origin in every run record.
   * - L6
     - Two own checks could not fail as used: utilization bound only at the floorplan, which was sized from the same
       netlist, and the trunk share called any net with a register or macro pin a leaf, pooling cfg_clk with clk.
       The specification allowed SLVT in repair and clock buffers while the flow loaded none.
     - medium
     - Placed utilization after repair beside the floorplan figure, at most 65%. Trunk nets classified by buffer
       level on clk alone, with any net that drives both a tree cell and a clock pin listed as a failure. The
       specification now says that no SLVT cell is used, as the flow does.
     - ``make test-utilization`` (a placed DEF at 67%) and ``make test-clock-trunks`` (a mixed net) fail as they
       should; both checks pass on run r13.
   * - L7
     - The top Makefile named the equivalence tool in its target names.
     - low
     - Tool-neutral targets (``equivalence``, ``equivalence-layout``, ``equivalence-placed``); the tool's commands
       stay in ``tools/``.
     - A search of the repository outside ``tools/`` finds no tool name.

Hand-off review
---------------

A reading of release 1.0 (run r13) as a slice integrator reads a hand-off, by its files alone, gave the cases below.
The layout, the RTL and the testbench stay as released. Each fix is in the hand-off scripts, the own checks or the
documents, and run r14 rebuilt the hand-off from release 1.0's database.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - V1
     - The released models gave ``clk`` and ``cfg_clk`` a max_transition of about 97 ps (97.46 and 93.17 ps in the
       slow model) where the specification holds clock nets to 60 ps, the abstract marked both clock pins
       ``USE SIGNAL``, and the models were written from the functional constraints, where ``scan_en`` is held by
       case analysis, so the tester's budget could not be timed in the slice. A slice that drives ``clk`` with an
       85 ps edge passed its own timing against the model. The view check failed only on a model without arcs.
     - high
     - The model script reads the clock-path transition limit from the constraints and gives it to every clock pin.
       The abstract marks the constraints' clock sources as clock pins. A shift-mode model per corner is built from
       the shift constraints and released beside the functional ones. The view check holds each model's clock pins
       to 60 ps and requires, for every input that the mode's constraints time, an arc against each clock that
       captures from it.
     - ``make check-handoff-views`` on run r14's views; ``make test-handoff-views`` fails on a model with a
       97.46 ps clock-pin transition and on a shift model without ``scan_en``'s arcs.
   * - V2
     - The floorplan check printed the west half's utilization and compared it with nothing, so design review R8's
       region bound was never held, while the README said nothing was open.
     - medium
     - A region check holds the west half, the centre and the east to 65%, both as planned from a synthesis that
       keeps the modules (flops at scan size, macros where they stand) and as placed after every repair. The
       specification states the regions, the bound and its reason.
     - ``make check-regions`` on release 1.0's database (run r14): west half 52.7% planned and 66.0% placed, above
       the bound, listed in signoff/pending; centre 51.4% and 43.5%, east 53.8% and 54.6%.
       ``make test-regions`` fails on a planned and on a placed excess. Run r15: ECO 1's database, which moves no
       cell, 52.8% planned and 66.0% placed in the west half. Run r16, an experiment on new layouts that no
       release uses: with the centre's cells held in the centre band during global placement and the request
       queues planned into the centre, the west half is 62.6% placed.
   * - V3
     - The specification gave the block the whole 2% IR drop per rail, while the integration notes told the slice
       to share the 2% with it.
     - medium
     - The specification's budgets state that the 2% is measured from the block's M9 straps, each held at its
       rail's voltage along its length as sign-off feeds them, and that the slice's drop down to the straps is
       the slice's own. The integration notes say the same and give the feed that the figures assume.
     - Documents; the IR figures of run r13 (1.61% VDD, 1.32% VSS) quoted with their feed.
   * - V4
     - The README's slacks (+95.9 ps setup, +11.8 ps hold, sign-off's extraction) and the integration notes'
       (+88.0 ps, +12.5 ps, the router's extraction of the same database) disagreed, and the models were built
       from the router's parasitics.
     - medium
     - The two extractions differ in their engine and in the via resistance (run record r14). The hand-off now
       extracts the final DEF as sign-off does, with the kit's rules and the kit's resistance on every via cut,
       and its SPEF, timing reports and models come from that extraction. Every quoted slack names its
       extraction, and the README's targets give the worse one.
     - Run r14: the hand-off SPEF equals sign-off's but for its date line, and the hand-off timing gives sign-off's
       +95.9 ps and +11.8 ps.

Left to the design
------------------

The review did not reach the following. Each is settled in the specification and covered as shown.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Decision
     - Covering test or run
   * - Exact overflow point
     - The input register and 8 queue entries hold events; a push at the edge where the head leaves succeeds.
     - Bench run ``overflow``.
   * - LRU for 12 to 24 entries
     - Ranks as a permutation per core, victim rank N - 1, invalid entries first.
     - Model comparison in every run; the range assertion.
   * - Feedback counter saturation
     - 16-bit counters saturate and are cleared at each epoch end.
     - Bench run ``throttle``.
   * - Filter partial-tag aliasing
     - Accepted because two aliasing lines differ in at least one of bits 45 to 39, so they lie far apart, and the
       lost prefetch costs only performance.
     - Bench run ``filter``.
   * - Register writes during the sweep
     - Performed as at any other time.
     - Bench run ``reset_clk``.
   * - Scan-chain hold and return from shift to functional mode without a reset
     - Chains are stitched again after the clock tree in tree order, so neighbours share a leaf; hold is
       repaired in both modes.
     - Scan shift simulation through all 16 chains on the routed netlist (``make check-scan-shift``); sign-off's
       hold in the shift mode at every corner (runs r06, r07).

Review of release 1.0's layout for a new one
--------------------------------------------

Release 1.0's layout was read together with the region experiment of run r16 before a new layout was made. The
cases below are the ones that a new layout must answer.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - W1
     - The region table left no margin in the west half. The plan counted synthesized area only, and the west half
       grew by 13.3 points after that (run r14: 52.7% planned, 66.0% final). A placement that follows the table
       exactly (run r16, layout B) reached 65.0%.
     - high
     - Each region's plan grows its synthesized area by the growth measured on release 1.0's final database (1.208
       west, 1.176 centre). The request queues follow the chain into the centre, DT3's way compare moves into the
       band between the east macro rows, and the prediction core's own logic is planned beside the history read,
       where the placement puts it. Each module's named cells are held in their region during the main global
       placement.
     - Run r17: planned 62.6%, 51.4% and 61.1% (west, centre, east), placed 62.6%, 48.7% and 57.7%; ``make check-regions`` in
       ``make signoff``, and on the globally placed design in CI.
   * - W2
     - Every layout of run r16 moved pins (the test pins on the south edge, and in C the register-port pins and
       ``cfg_clk``), although the slice has integrated release 1.0's abstract.
     - high
     - The flow places every pin from ``flow/pin_places.csv``, written from release 1.0's abstract by
       ``flow/pin_places.py``. The view check compares each pin's direction, layer, edge and rectangle with release
       1.0's abstract.
     - ``make check-release-pins`` in ``make signoff`` (run r17: 225 pins equal); ``make test-handoff-abstract``
       fails on a pin moved along its edge and on one on another layer; ``make check-pin-places`` holds the list to
       its generator.
   * - W3
     - Layout C met the bound but gave away margin with no cause read: setup at func SS from +95.9 to +62.0 ps
       (inside the throttle, ``pending_outcome`` to ``degree``), and the latest aged clock arrival from 311.3 to
       341.8 ps, at a history flop.
     - medium
     - Both read on C, rebuilt from its patch (run record r17). The throttle path launches from a register four
       buffer levels below its tap and is captured through the degree registers' clock gate, which arrives about
       35 ps earlier, and in some layouts the degree registers are pulled 25 um west of their logic by the training
       queue's admit muxes. C's latest sink is a history keep word 40 um from its entry's clock gate, behind three
       tree levels. The new layout keeps DT3's compare in the east band, so the keep words are not drawn to the
       middle. Holding the degree registers and placing every clock gate at the centre of its registers were tried
       and dropped (they cost 12 to 32 ps of setup elsewhere).
     - Run r17: setup +86.2 ps at func SS in sign-off's extraction (release 1.0: +95.9 ps), its worst path from a filter macro to the register bank's ``FILTER_HITS`` counter, and the throttle's path at +93.3 ps in the router's extraction; latest aged clock arrival 262.9 to 315.0 ps; ``make check-insertion-delay``.
   * - W4
     - 11,752 of 62,278 placed instances (19%) came from slew and timing repair, the largest share of the west
       half's growth, and no run had read which nets they serve.
     - medium
     - Read on the new layout (run record r17): of 848.6 um2 of repair cells in the west half,
       204.1 um2 buffer the nets that write the tables' kept words into all 48 history entries, and most of
       the rest serve other nets with 17 or more loads in the history. Their loads span the west half by design, so
       synthesis could only build the same trees earlier, and run r11 showed that buffering before placement keeps
       22% more area. Nothing was changed.
     - Run r17's repair breakdown; the region check holds the result.

Review of the region plan
-------------------------

The region plan of run r17 was reviewed once more before the layout was released, from the requirements, the
specification and the plan alone, by working failing cases through it. Each case is answered below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1
     - The planned figures could not be reproduced from the table: the west half gives 60.9% and the centre 55.7%
       if the filter macros are counted whole in the centre and not at all in the west.
     - low
     - The table now gives each region's area and the macro area standing in it (227.1 um2 of the filter macros in
       the west half, 334.7 um2 in the centre), states that straddling cells count by their part in each band and
       that fill does not count, and gives the total of the synthesis that keeps the modules.
     - ``make check-regions`` prints every term; the specification's table matches run r17's lines.
   * - P2
     - The east's own added cells (61.0 um2) looked too small against the 318 um2 of cells placed there. If DT1's
       compare followed its pins east as well, the east would reach 65.7%.
     - high
     - The 318 um2 placed in the east are mostly DT3's compare, which the plan grows to 589.4 um2, so the plan
       over-predicts the east. DT1's compare is placed with the longest match (mean x 73.5 um in run r17).
     - Run r17: east 57.7% placed against 61.1% planned; the region check on every build.
   * - P3
     - Cells drift across band edges: if 26% of the throttle settles west of the middle, or the prediction core's
       own logic stays in the centre, the west half or the centre passes 65%.
     - high
     - The placed figure, not the plan, is the bound's test, and it is checked on every build. The record lists
       each module's area by band.
     - Run r17: the throttle's named cells stay 82% in the centre; placed figures as in W1; the region check after
       global placement (CI) and on the final database (``make signoff``).
   * - P4
     - The specification said only DT3's hit and delta cross back west, but the word it chose must reach the 48
       history entries, and the update's write data must reach the east macros in S2.
     - medium
     - The specification now names the chosen word that crosses back. Those paths are timed with the rest.
     - Sign-off's slack at every corner in run r17; the worst paths of the record include the history's
       select into DT3's pending word.
   * - P5
     - The S4 chained lookup's address logic and its wire length were not stated; macro clocks up to 40 ps early
       take margin from S2 and S4.
     - medium
     - Timed as placed; the macros' clock arrivals are reported.
     - Sign-off's slack at SS (run r17); ``make report-macro-clocks``.
   * - P6
     - The S2 address path's figure (about 1000 ps) is from run r04, and its wires reach 175 to 220 um.
     - medium
     - Timed as placed.
     - Sign-off's slack at func SS (run r17), the worst paths in the record.
   * - P7
     - DT1's pins face the centre across 50 um of the east band, so its compare might drift east.
     - low
     - DT1's compare is planned with the longest match, and its place is read.
     - Run r17's module table by band.
   * - P8
     - The latest clock sinks could be in the east, or behind history clock gates whose keep words lie in bit
       slices 100 um wide; the 76 ps edge quoted at the east hub breaks the 60 ps clock limit if current.
     - high
     - The insertion delay is checked at every flop and macro clock pin, aged, and the clock-pin transition at
       every sink. The 76 ps edge is the first layout's, before the root moved (specification, clock tree).
     - ``make check-insertion-delay`` and ``make check-clock-transition`` in run r17 (262.9 to 315.0 ps).
   * - P9
     - The request queues in the centre put ``pf_ready`` 100 to 140 um from the output register's load enable and
       pop, within its 640 ps, and the 51 output bits cross the densest band.
     - medium
     - The output register is placed with the queues in the centre and drives the request pins across the west
       half. The budgets of ``pf_ready`` and of the request outputs are in the SDC and timed with the rest.
     - Sign-off's slack at SS on the port paths (run r17: ``pf_ready`` +160.2 ps, the request outputs +217.0 ps at func SS in the router's extraction).
   * - P10
     - The placed column seemed to come from release 1.0's floorplan and could not verify the new plan.
     - low
     - The column is run r17's, the new layout, and says so.
     - Run r17's region lines.
   * - P11
     - The check's rules were unstated: straddling cells, fill, and the difference between the outline's area
       (8,937 um2) and the plan's (9,288.1 um2).
     - low
     - Stated in the specification's floorplan section (see P1).
     - ``make test-regions`` fails on a planned and on a placed excess.

Releases 1.0.1 and 1.1, read for the next respin
------------------------------------------------

Releases 1.0.1 and 1.1 were read once more for the respin that takes the block again from its sources. Each case is
answered below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - Y1
     - Nothing said where the block's power goes: the README, the runs and the recorded figures gave only the total
       on the workload, 52.27 mW at the typical corner, and no run had read the clock, sequential, combinational
       and leakage shares, the power by module, or how many of the flops the workload clocks every cycle.
     - high
     - The specification's Power section gives the power by class and by module on the first layout of the
       folded sources, the 1,297 free-running flops by group with the reason that each is not gated, and a
       recovery plan by class that adds up to the goal with margin.
     - ``make power-breakdown`` on sign-off's per-instance table, before the change (run r18) and after it
       (run r19), in run r19's record.
   * - Y2
     - ECO 1's switch gate sat on DT3's read path in the table loop: out of the macros the loop fell from +98.1 to
       +75.7 ps (run r17), because the ECO could only add a gate after the released compare.
     - medium
     - With the switches in the RTL, synthesis takes each enable in with the compare and the select.
     - Run r18's table loop in the hand-off's timing session: +110.9 ps out of the macros, +107.9 ps into them.
       Run r19's figures are in its record.
   * - Y3
     - The bench prints BENCH PASS after a failed check of the register port's directed tasks. The verdict is
       still a failure, because the BENCH FAIL line is printed and read.
     - low
     - None while the bench was locked as release 1.1's. Mended in release 1.6 (AC4).
     - The README's known limits up to release 1.5; ``make test-bench-checks`` from release 1.6.
   * - Y4
     - After ECO 1 the main line held two forms of one function, the frozen RTL and patches applied to a copy, and
       every later change would have carried the patches again.
     - medium
     - The patches went into rtl/, model/, tb/ and the vectors, and the ECO's patches, scripts and configuration
       left the main line. Releases 1.0, 1.0.1 and 1.1 build from their own commits, which the README names.
     - Sign-off's lock check against release 1.1's locked bench and vectors (run r18 onwards); the README's
       release table.

Review of the power plan
------------------------

The power plan (specification, section Power) adds a clock gate to each macro clock pin, a change to clock gating.
It was reviewed once, from the requirements and the specification alone, by trying to break it, while the first
layouts of run r19 were built. Each case is answered below; the figures are those of run r19's final layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - G1
     - The saving is the macros' views': they charge 1.345 pJ at an idle clock edge as at an access, a 64 x 21
       macro the same as a 256 x 64, so holding the gates' enables high with the same accesses would read about
       17 mW more. A real macro whose chip enable stops its own clock draws little at an idle edge. The goal adds
       the specification's fixed budgets to the views' energy, so a macro's power counts both.
     - high
     - The goal stands as the limits define it, on sign-off's figure, and the design meets it there. The
       specification's Power section, the run record and the README say that the saving rests on the views and
       is an estimate, and that a macro which gates its own clock would save less in silicon. The fixed budgets
       and the views are the kit's and the limits', and are not changed.
     - Runs r18 (gates absent, the same accesses: 52.16 mW) and r19 (35.17 mW), both with ``make power-breakdown``;
       the README's known limits.
   * - G2
     - The enable must arrive a gate and a leaf delay earlier than the macro's chip enable did, and the first
       lookup's requests come through the S2 path, the worst after placement. The filter's write request is the
       compare of the filter's own read data in the same cycle.
     - high
     - The enable is the chip enable itself, so nothing is added ahead of the gate. Setup into each gate is read
       at SS with the hand-off's extraction.
     - Sign-off's setup in func mode at SS, which checks the gates' enables (run r19: every path met); run r19's
       record lists each gate: +123.1 ps at worst (DT3 macro 0, from the history's select), the filter's write
       gates +290.2 ps or more.
   * - G3
     - The gate's delay might not be taken back: a macro whose branch already hangs on its region's earliest
       net would arrive a gate delay late, past the insertion cap or into the table loop's margin.
     - medium
     - The leaf buffer goes after the gate, so the gate drives one buffer beside it, and each macro pin's branch
       net and extra stages are chosen on the pin's arrival, as before. The first layout, with the gate driving
       the way to the pin, missed the cap and was not kept.
     - ``make check-insertion-delay`` (266.5 to 327.8 ps); ``make report-macro-clocks`` (macros at 272.2 to
       295.2 ps, 10 to 47 ps before their capture flops); the table loop in the hand-off's timing report (+86.5 ps
       out of the macros, run r19).
   * - G4
     - A gate enable that misses an access loses it with no timing report to show it: the sweep's clears after a
       clk reset, an update to one kept macro, or a select after a CONTROL write.
     - medium
     - The gate's enable and the macro's chip enable are one net in the wrapper, so they cannot differ, and the
       enable does not depend on CONTROL[7:4].
     - Bench runs ``reset_clk``, ``own_update`` and ``source_enables`` on RTL and, in sign-off's gatesim, on both
       netlists; in run r19's activity each macro clock pin toggles in the same share of cycles as its chip
       enable is high.
   * - G5
     - The tree scripts treated every gate alike: a macro's gate would get a tree of its own and be balanced to
       the registers, and the macros' hanging step would find no macro pin.
     - medium
     - The scripts take a macro's gate for the macro: it leaves clk with the macro pins, counts with the macro's
       weight, hangs through the macro's branch, and gets no tree of its own. The specification's clock-tree
       table has the row.
     - The clock-tree log's macro lines in run r19; the insertion-delay and clock-transition checks.
   * - G6
     - In shift mode the macros are clocked at every edge and written by whatever the shifting flops ask, and a
       change of ``scan_en`` while the clock runs could cut a pulse.
     - low
     - As before the gates: the macros were clocked at every edge and hold no scan state. The gate latches its
       test enable with its enable, so no short pulse comes from it. The specification's Modes section says that
       the functional mode starts with a clk reset, whose sweep clears the tables.
     - ``make check-scan-shift`` through all 16 chains (run r19); sign-off's timing in the shift mode.
   * - G7
     - A filter register file's two ports are now on two gated clocks: a read at the edge after an insert to the
       same row has a cycle less their skew, and the views have no check between the pins.
     - low
     - Same-edge reads and writes of one row never happen (an assertion in the wrapper). The two ports' clocks
       are read by the macro clock report.
     - ``make report-macro-clocks``: 0.5 and 0.7 ps between each file's ports at SS (run r19); bench run
       ``filter`` (filter hits across events).
   * - G8
     - The net from a gate to its leaf drives a buffer, so the trunk rule would route it on M6 and M7, a via
       stack over 1 to 2 um.
     - low
     - The trunk check counts it with the trunk nets; it is a few microns among 23,374 um of trunk wire.
     - ``make check-clock-trunks``: 95.77% on M6 and M7 and no mixed net (run r19).
   * - G9
     - Parts of the specification did not cover the gates: the clock-tree table, the insertion budget, the modes,
       and the Power section's statements on estimates and on what the figure counts.
     - low
     - Updated. The Sizes table stays run r12's measurement, with a note on what has been added since.
     - The specification.

Release 1.2, read for the faster grade
--------------------------------------

Release 1.2 was read once more for a 950 MHz grade on the same outline and pins, with clk at 1.052 ns and the port
budgets unchanged in ns. Each case is answered below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - Z1
     - At 1.052 ns every path of release 1.2 loses 124 ps: the worst (+80.5 ps at 1.176 ns, the training queue's
       count into the history select) would read about -43.5 ps, and the table loop's two stages were thought to
       be about 60 ps short together, so that no retiming between them alone would meet it. Port paths lose the
       same 124 ps.
     - high
     - Synthesis and the layout aimed at the new period (run r20) meet every class without a change to the RTL.
       The loop's two stages were 27.6 ps short together in release 1.2's netlist, not 60: its second stage held
       +9.9 ps, and the +101.5 ps figure was the update write's. The loop's work was then split across its
       register in run r21, so that each table registers its own answer, and dropped: the worst path stayed at
       +35.9 ps elsewhere and the outline's utilization rose to 52.11%.
     - Sign-off's timing at 1.052 ns on release 1.2's database: -43.5 ps, 175 endpoints in fifteen classes (run
       r20's record). Run r20: +36.9 ps setup, loop +36.9 and +104.5 ps. Run r21: +35.9 ps setup (register bank
       counters), loop +97.4 and +107.5 ps. The release's whole sign-off.
   * - Z2
     - Repair cells are a fifth of the block and no record split them by cause or by the nets they serve, while
       each one on a failing path is delay at the faster clock.
     - medium
     - ``checks/repair_cells.py`` counts them by cause and net class. Slew repair after placement and setup
       repair at global route make up 91 to 93% of them, and 6,571 of release 1.2's 14,868 serve nets into or
       out of the 48 history entries, broadcast buses that are inherent to a flop history of that size. At the faster clock the count stays about
       the same (14,868 in release 1.2, 14,806 in run r20), so no RTL change was made for them.
     - The repair cells by cause and net class in run r20's record (release 1.2 and run r20) and in the release
       record.
   * - Z3
     - The insertion margin was 22 ps, and one netlist change moved a region's mean register latency by 51 ps.
       Useful skew for the faster clock would spend the same margin.
     - medium
     - No skew is given on purpose, and the region trees are built for each new netlist.
     - ``make check-insertion-delay``: 272.3 to 311.1 ps in run r20, and the release's figure in its record;
       the per-region mean register latencies from the clock-tree log in the release record.
   * - Z4
     - The integration notes still gave two figures from release 1.0.1, the model writer's own clock limits and
       the model session's early arrival.
     - low
     - The notes are rebuilt from release 1.3's views and hand-off reports.
     - The integration notes of release 1.3.
   * - Z5
     - The saving of release 1.2 rests on the macros' views (G1), and at 950 MHz the dynamic share rises by about
       12%.
     - low
     - The goal of 47.0 mW stays and is read at the faster clock.
     - Sign-off's power on the workload at 1.052 ns by class: 37.51 mW in run r20, and the release's in its
       record.

Review of the table loop for the faster grade
---------------------------------------------

A split of the table loop across its register, in which each table registers its own answer and the longest match
moves into the candidate cycle, is a change to the table loop. It was reviewed once, from the requirements, the
specification and the plan alone, by trying to break it, while the first layout of the change (run r21) was built.
Each case is answered below with the figures of run r21 at SS with sign-off's extraction. The split was then
dropped, because it left the block's worst path where it was and took the fixed outline over 52% utilization (run
r21's record), so release 1.3 keeps release 1.2's loop.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - L1
     - Both crossings of the loop fall in the candidate cycle (DT1's and DT3's answers to the longest match in
       the centre, and back east to eight macros), and the plan's slacks came from the synthesized netlist, which
       sees neither crossing.
     - high
     - The split was adopted only after the routed database was timed. The longest match was not moved into the
       east band, since both stages meet with margin.
     - Run r21: +97.4 ps from the macros to the answer registers, +107.5 ps from the loop's registers to the
       macros' addresses and +109.4 ps to their gates' enables (run r20, the old split: +36.9 and +104.5 ps).
   * - L2
     - The specification's budget put the S2 first-lookup address at about 1000 ps, which does not fit in 1.052
       ns, and the plan leaves S2 as it was.
     - high
     - The budget is derived again at 1052 ps (about 880 ps). The path meets without a change.
     - S2 address path class in run r21: +92.6 ps (run r20: +67.7 ps).
   * - L3
     - A table that was not read could register a hit from its macro's held output and a stale key, and the
       offset table's answer could stay set into a chained lookup.
     - medium
     - Already so in the RTL: each table's registered hit is ANDed with its own registered read request, and the
       offset table's answer is set only for a new page's first lookup.
     - Bench runs ``workload``, ``random``, ``sharing`` and ``source_enables`` (chains after new pages, with
       every request compared with the model); no directed run was added, since the bench and its runs are
       locked.
   * - L4
     - A copy of the source enables built behind the configuration registers' clock gate would load only at a
       CONTROL write and keep a source on after it is switched off.
     - medium
     - The copy in chain control loads at every edge, free-running.
     - Bench run ``source_enables`` (CONTROL writes at admission edges -1 to +9) at 1.176 ns, and with vectors
       that the model writes for 1.052 ns in a scratch run (release record).
   * - L5
     - The macros' gate enables, DT1's chip select and the filter's read address now wait for the longest match.
     - medium
     - None needed.
     - Run r21: +109.4 ps into the delta-table gates' enables, +107.5 ps into the macros' pins, +81.7 ps into the
       filter's read address.
   * - L6
     - The kept word's path west from the lookup cycle is not in the plan, and registering it later would give a
       stale word to an event two cycles behind.
     - medium
     - The keep stage is unchanged: the lookup cycle registers the patched word beside each table, as before.
     - Run r21: +97.4 ps from the macros into the keep stage and +91.0 ps from it into the kept words; bench
       runs ``own_update`` and ``workload`` (kept words written by another history, updates on the row of the
       same event's first lookup).
   * - L7
     - New control registers might have no reset value, and the wrapper's one-access assertion would fire in
       scan shift.
     - medium
     - The answer hits, the lookup select and the offset answer are reset with the chain state. The assertion is
       in the RTL only and is not in the netlist that the scan simulation runs.
     - ``make xcheck`` (the four-state run), ``make check-scan-shift`` through all 16 chains, bench run
       ``reset_clk``.
   * - L8
     - Hold on the registered select into the macros' addresses, a short path.
     - low
     - None needed.
     - Sign-off's hold at FF: +9.1 ps at worst in run r21; +137.1 ps at SS from the loop's registers into the
       macros.
   * - L9
     - The specification's Pipeline, Source enables, Budgets, Floorplan and reset sections described the old
       split or the old clock.
     - medium
     - Updated for the split while it stood, and back to release 1.2's split when it was dropped.
     - The specification.
   * - L10
     - The east region's bound has no figure for the added logic.
     - low
     - None needed.
     - ``make check-regions`` on run r21 and on the release (release record).
   * - L11
     - The offset table's answer register may stay in the west half, far from DT1's macros.
     - low
     - None needed; its page check is computed though it is always true there, since a delta is learnt at the
       offset that it leads from.
     - Run r21's timing: every class at +35.9 ps or more.
   * - L12 to L18
     - Checked and found sound: the page check's arithmetic, the registered select's safety against the slot
       timer, latency and chain interval, power, scan, insertion delay, and the 850 MHz bin.
     - none
     - None.
     - Bench figures (first request in cycle 7, chain interval 2, no drops), sign-off's power (release record),
       the twelve runs at 1.176 ns.

Release 1.3, read for its sign-off
----------------------------------

Release 1.3 at 1.052 ns (run r20) met every timing, layout and decks check and was not signed off on one locked
bench run. It was read once more for its sign-off. Each case is answered below; run r22 is the release build that
answers them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - AA1
     - The locked ``source_enables`` vectors time their register accesses for clk at 1.176 ns. At 1.052 ns the
       STATUS read listed for cycle 40 reaches the clk side a cycle later and samples mem_pressure at 2, where the
       vectors expect 3, so the run, coverage, mutants and both gate-level runs could not pass at the signed-off
       period.
     - high
     - The locked vectors for 1.052 ns (tests/cases/clk_1052ps, the reference model's output at that period) are
       what design.json's ``source_enables`` run reads; the other eleven runs keep their vectors. The case check
       writes both folders again from the model, each at its period, and refuses an altered byte (``make
       check-cases``, ``make test-check-cases``); the clock-ratio check runs the bench at 1.052 ns on the new
       folder and still shows the 1.176 ns vectors failing there.
     - Run r22's whole sign-off at 1.052 ns: bench 16 of 16, lines 100%, branches 99.2%, mutants 30 of 30 and 20
       of 20, gate-level 24 of 24 from every start; signoff/pending empty. The twelve runs at 1.176 ns on the
       1.176 ns vectors, on the RTL and both netlists of the release build, are in the release record.
   * - AA2
     - The macros' corner scaling was traced on release 1.0's netlist only (1.559 late, 0.702 early, 1.400 on
       checks). Release 1.3's netlist traces 1.452 on checks, so the committed checks were kinder than the netlist
       handed off.
     - medium
     - Each factor is the harsher of every committed trace for the check that it serves (specification,
       Budgets). Run r20's netlist gave 1.452; the netlist synthesized with 1.452 traced 1.509 (more LVT
       capturing flops), so it was committed as well, and the SDCs carry 1.559, 0.702 and 1.509. The derate check
       refuses release 1.0's 1.400 on the checks at SS, and every sign-off traces the built netlist and fails
       where it is harsher than the committed derates (``make check-derate-trace``).
     - ``make check-derates`` with its bad-input SDCs; ``make check-derate-trace`` on run r22's netlist (1.542,
       0.707, 1.400) and its test on release 1.0's list alone; setup into the macros and both stages of the table
       loop in run r22's record.
   * - AA3
     - Repair cells stay at about 23% of the placed instances, most of them setup buffers and slew repair on nets
       into and out of the 48 history entries, which broadcast about 300 bits across the west half.
     - low
     - None for release 1.3. It stays the first candidate for an area and power recovery.
     - Repair cells by cause in run r22's record.

Release 1.3, read for the next job, and the plan for spare cells and ECO 2
------------------------------------------------------------------------------

Release 1.3 (run r22) was read for what a production block still lacks, and the plan for the next two releases
(spare cells in the base as release 1.4, then ECO 2 in metal only as release 1.5) was worked through for failing
cases. Run r23 is release 1.4's layout and run r24 is ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - AB1
     - The base holds no spare cells. A one-gate fix found after the masks are made needs a new base and every
       mask again, for a block placed 48 times on the die.
     - high
     - Release 1.4 adds spare clusters by a layout script at the same RTL, outline, pins and grade (specification,
       Spare cells); ECO 2 makes a real functional change in metal only on its final database.
     - ``make check-spares`` on run r23 (109 clusters, every kind within 17.3 um of every logic cell), and its
       test with one cluster taken out; ECO 2's sign-off with [frozen] base_layers and V5 to M9 held (run r24).
   * - AB2
     - Spare flops of the design's scan kind with every input tied break the scan flow whichever way their clock
       goes: a tied clock stops the restitch, a clock with scan enable tied shifts a constant down the chain, and
       a flop kept off the chains fails "every scan flop in a chain, once".
     - high
     - The spare flops are clocked by clk from the tree, have scan enable on the nearest leaf of the ``scan_en``
       tree and their functional input tied, and are dealt into the clk chains so that they stay balanced; the
       clock tree step restitches them in tree order with the rest.
     - The floorplan check on run r23 (15 clk chains of 968 to 969 flops, every scan flop once), the scan-shift
       simulation through every chain, and sign-off's hold with the spare flops' scan links.
   * - AB3
     - A flop stitched into a chain by ECO 2 cannot be closed in metal: one more link fails the chain balance,
       and its scan link would need hold buffers, which a metal-only change cannot add.
     - high
     - ECO 2 uses a spare flop that is already on its chain and hold-repaired in the base, and changes only its
       functional input and the loads of its output.
     - ECO 2's scan-shift and floorplan checks with the flop count unchanged; hold at SS and FF on ECO 2's new
       paths (run r24).
   * - AB4
     - The router holds no layer on a routed database, so an ECO routed in place changes M6 and M7 however small
       the patch, and the final database has lost the V4 blockage over the macros.
     - high
     - In a scratch session read from the DEF every untouched net is held as special wiring, the V4 blockage is
       applied, only the touched nets are routed on M2 to M5, and their wiring is spliced into the patched DEF,
       which fails on any untouched net or on a touched net above M5.
     - [frozen] layers V5 to M9 and base_layers in ECO 2's sign-off, and its routing and DRC (run r24); the
       splice refused an altered untouched net and a touched net on M6 when tried.
   * - AB5
     - ECO 2's new run writes registers at exact admission edges while events stream, so its vectors depend on
       the clock ratio, and vectors in a folder of their own would escape the case check.
     - medium
     - The run's vectors are committed at 1.176 ns and 1.052 ns in eco/eco2/cases, the sign-off configuration
       reads the 1.052 ns set, and ``make eco2-check-cases`` writes both again from ECO 2's model with the
       locked runs and compares them both ways.
     - ``make eco2-check-cases`` and its test with one byte altered; the run at 1.052 ns on the RTL and both
       netlists, and once at 1.176 ns (run r24).
   * - AB6
     - Release 1.3's placed logic leaves empty rows in the south-west corner and along the south edge, while the
       west half reads 63.0% placed. Clusters spread over every row site would stand where no fix needs them and
       crowd the dense middle.
     - medium
     - The clusters follow the logic: a greedy cover of the bins that hold logic, the block's pins and the rows
       round the macros, within 13 um, with the spares counted in the region plan.
     - Run r23: the farthest logic cell 17.3 um from any kind, spares 1.96% of the standard-cell area, west half
       planned 63.5% and placed 63.8%.

Releases 1.4 and 1.5, read for the next respin
----------------------------------------------

Release 1.4 (run r23) and release 1.5 (ECO 2 in metal only, run r24) were read for what the respin that takes the
block again from its sources must carry. Run r25 is that respin, release 1.6, and run r26 holds the repair-cell
trials on its build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - AC1
     - ECO 2's run ``training`` is not judged by a release. Sign-off's bench takes at most twelve runs, the twelve
       locked tests fill them, and an extra bench is left out at ``--release``, so a later change that breaks
       SKIP_HITS on a netlist (a resynthesis that drops the gate on ``input_valid``) passes the release bars.
     - high
     - TRAINING is folded into the RTL, model, specification and interface document, with release 1.5's vectors
       locked and written again byte for byte by the generator. A bench run may play several tests, each from its
       own reset, so the thirteen tests fit in twelve runs; the last run plays ``source_enables`` and then
       ``training`` on the 1.052 ns vectors.
     - Release 1.6's ``--release`` with all thirteen tests in design.json, on the RTL and both netlists (run r25);
       ``make test-bench-checks``: the two-test run fails on an altered expected value in either test.
   * - AC2
     - At the commits that releases 1.4 and 1.5 build from, CI's placed-design gate fails on the spares' supply pins,
       which only later stages connected; 480de7a mends it with the same final layout, but a hand-off whose own
       commit fails its CI cannot be rebuilt and checked as shipped.
     - medium
     - A release builds from a commit at which .ci/run passed on a clean clone, and the README's release table says
       for every release whether CI passes at its commit.
     - .ci/run on a clean clone of release 1.6's commit, named in its release record. At the views' commit
       7eaf14c it failed in the spare gate at legalization on four buffers of the placement's repair, which the
       clock tree stage places again; 3d6e4f8 leaves them out of that gate, with a test, and the release builds
       from it.
   * - AC3
     - Release 1.4 gave away 11 ps on the table loop out of the macros and on the worst path into a macro, put down
       to placement noise without a reading of the paths' cells and wires.
     - low
     - Both paths are read cell by cell and wire by wire against run r23 (``report-table-loop`` writes each group's
       worst path in full, ``runs/paths/compare_paths.py`` sets two layouts side by side), with the cause of each
       difference named.
     - Run r25's record: no difference comes from a spare's or a new cell's place, since the spares are placed after
       global placement and the wires of both paths are within 2 ps of run r23's.
   * - AC4
     - The bench prints ``BENCH PASS`` after a failed check of the register port's directed tasks (finding Y3).
     - low
     - The verdict is printed from a ``final`` block, only when every test of the run completed and no check failed.
     - ``make test-bench-checks``: a copy of the bench with a wrong expected CONTROL value in ``cfg_reset_trials``
       prints ``BENCH FAIL`` and no ``BENCH PASS``.
   * - AC5
     - 14,970 of 65,322 placed instances are repair cells in release 1.4 (finding AA3), and no recovery has been
       tried.
     - medium
     - Recovery trials at their cause on release 1.6's build, judged at global route; released in the job after the
       respin.
     - Run r26: repair cells by cause and net class, and four trials with area, regions, setup, hold, insertion and
       a power estimate against three placement draws of release 1.6.
