ECO 1: a switch for each prediction source
==========================================

CONTROL gains bits [7:4], one switch per prediction source, and each table's hit meets its switch in one gate ahead
of the longest-match select (specification, section Changes after release). The change was asked for after release,
so it is an ECO on release 1.0's final database. This run is ``make eco1`` from a clean checkout with an empty build
folder: it builds release 1.0's layout as ``make signoff`` does, makes the ECO on it, writes its views and signs it
off with its own configuration (``signoff/delta_prefetcher_eco1.toml``).

The patch's difference
----------------------

The RTL patch adds four flops to the register bank, their write and read-back, and an AND of each table's hit with
its switch in chain control. Synthesized alone, the register bank grows by 26 cells and chain control shrinks by 7,
because synthesis folds the four gates into the select. Synthesized whole, the patched RTL has 4 flops more and 31
cells fewer than release 1.0's netlist, but thousands of cells change their type, since a new synthesis does not
keep the old structure. The ECO therefore does not take the new netlist as it is.

How the ECO is made
-------------------

``make eco1-layout`` copies release 1.0's final database and netlist, then:

1. writes the patched netlist in the released scan form: every flop takes the master and chain place that its
   instance has in the released layout (traced through the released netlist's buffers and inverters), the clock
   gates' test enable goes to ``scan_en``, and each of the four new flops (SDFHx1) joins one of the shortest clk
   chains, just ahead of that chain's flop nearest to ``u_registers.throttle_enable``, which sits beside them. Chains
   9, 11, 10 and 13 take one each, ahead of flops 0.0, 1.7, 7.8 and 14.9 um from it (along x and y), so chains 0
   to 14 stay at 953 and 954 flops, twelve of them now at 954 against eight before.
2. keeps the released read mux of CONTROL, which the new synthesis had rebuilt for bits 7:4, and adds the switches'
   read-back to it as an OR of "read of CONTROL and switch" on each bit.
3. has the routed database take on that netlist with the router's own netlist update, which keeps every cell whose
   function still serves. Of 59,085 inputs of registers, macros and output ports, 25 get another signal; of 134,068
   cells 7 go and 38 come, 12 pins of cells that stay change nets, and 81 nets get other pins (the update's own
   report lines are in the tool notes, ``tools/README.rst``).
4. puts the new flops on ``throttle_enable``'s clock leaf (behind the configuration clock gate, in its own clock
   region) and scan-enable net, puts the hold buffers of each chain link that a new flop took over back onto it,
   removes the fill within 1.5 um of the new cells, legalizes the new cells with every other cell locked, buffers
   the new nets whose edge is over 90 ps on the placement estimate (9 BUFx4, four of them on the switches' outputs,
   which run about 80 um to the select).
5. buffers each new flop's scan input whose hold slack on the placement estimate (both corners, propagated clocks)
   is below the flow's hold margin of 10 ps, beside the flop and one round at a time, and stops if one still misses;
   then routes the changed nets again and fills the rows.

Figures against the start, from the cell lists and from sign-off's frozen check:

=============================  ============  ============================================================
Figure                         ECO 1         Note
=============================  ============  ============================================================
Cells added                    51            goal at most 70, twice the estimate of 35 written before the first
                                             run: 4 flops, 12 cells of write logic, 11 of read-back, 8 of the
                                             select, 3 tie cells, 9 slew buffers (BUFx4), 4 hold buffers
                                             (BUFx2) on the scan links into the new flops
Cells removed                  6             the released select terms that the new ones replace; none is left
                                             without a load
Cells resized                  0
Cells moved                    0             goal 0
Nets routed again              104           sign-off's count; 95 had no wire before the router's run
=============================  ============  ============================================================

The table loop
--------------

The loop has the least margin of the block, and every figure of it rests on the macros' typical-only views, so
they are estimates. Worst paths, setup at SS and hold at FF, with the hand-off extraction of each database
(``make eco1-timing``):

=======================================================  ============  ============  ==========================
Path (setup at SS, hold at FF)                           Release 1.0   ECO 1         Note
=======================================================  ============  ============  ==========================
Worst from a table macro, setup                          +124.2        +119.8        DT3 macro 1 to
                                                                                     ``predicted_delta[1]``
Worst into a table macro, setup                          +118.7        +118.7        DT2 ``pending_word`` to
                                                                                     DT2 macro 1, unchanged
Worst through an added cell, setup                                     +121.1        DT3 macro 1 to
                                                                                     ``predicted_delta[2]``
                                                                                     through the new AO331
Worst from a table macro, hold                           +126.2        +126.1
Worst into a table macro, hold                           +43.4         +43.4
=======================================================  ============  ============  ==========================

The loop's worst path keeps its +118.7 ps (into the macros, which the change does not touch). The worst path out
of the macros loses 4.4 ps on the same cells as in the release. The NOR2 that ends DT3's way compare
(``_054448_``) now also drives the new AO331 that meets DT3's hit with its switch, so its load goes from 1.9 to
3.8 fF and its edge from 34 to 49 ps: it arrives 8.4 ps later (970.0 against 961.6 ps), and the two AND2s behind it win
back 4.0 ps of that. The path through the new AO331 itself has +121.1 ps. The paths through the added cells are not
the block's worst, which stays at +96.5 ps setup (sign-off, below).

Sign-off and own checks
-----------------------

``make eco1 SIGNOFF_ARGS=--record`` on a clean checkout of commit a058f1c with an empty build folder took 52
minutes: release 1.0's synthesis and layout, the ECO, its hand-off views, its whole sign-off at eight threads and the
own checks. Sign-off's lines for the ECO's own targets and its last line::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 195 s
    PASS  slack        36 of 36 items passed, 283 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS delta_prefetcher_eco1: 30 passed; not applicable: antenna, levels, faults, record

==================================================  ===================================================================
Check on the ECO's database                         Run r15
==================================================  ===================================================================
Setup, worst (sign-off's extraction)                +96.5 ps func SS (release 1.0: +95.9); +309.0 ps shift SS
Hold, worst (sign-off's extraction)                 +11.8 ps at FF in both modes, as release 1.0
Frozen start (ports, pins, pin order, outline)      pass; 51 cells added, 6 removed, 0 resized, 0 moved, 104 nets
                                                    routed again
Equivalence with the patched RTL's synthesis        sign-off's equiv passes; the project's own run, scan_en at 0 and
                                                    scan_out off both sides: EQUIVALENT
Insertion delay, aged                               245.3 to 311.3 ps (at most 350)
Clock-pin transition at SS                          50.5 ps (at most 60)
Clock trunks on M6 and M7                           95.96%, no mixed net
Static IR drop                                      1.61% (sign-off's figure, as release 1.0)
DRC and LVS                                         0 DRC violations; LVS passes (wiring traced to the cells' pins)
Scan chains                                         16 chains, 14,371 flops, chains 0 to 14 at 953 to 954 flops; the
                                                    shift simulation passes through every chain
Bench on the patched RTL                            16 of 16 items; mutants 100% and 100%; 100% of lines and 99.2% of
                                                    branches; four-state run passes
Region utilization                                  **fails**: west half placed 66.0% (8,654.8 um2) against 65%,
                                                    planned 52.8%; centre 43.5%, east 54.6%
==================================================  ===================================================================

Every own check passes but the region check, so ``make eco1`` ends with the region check's error after running the
rest. The checks' own tests, on bad inputs, fail where they should. ``make eco1-timing`` then wrote the table-loop
reports above from the same build.

``make signoff`` on the same checkout and build then signed off release 1.0's layout, which ``make eco1`` had built
first, with release 1.0.1's views (sign-off's rebuilt check: 6 of 6, equal to those committed in ``views/``)::

    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks gave what run r14 gave: all pass but the region check (west half planned 52.7%, placed 66.0%).

What failed on the way
----------------------

- The raw patched netlist, given to the netlist update, swapped all 14,367 scan flops back to plain flops and took
  out the scan-enable tree, because synthesis has no scan. Hence step 1.
- With the scan form alone, the update rebuilt the read mux of bits 7:4 from the new synthesis (125 cells added and
  90 removed). Hence step 2. While the dead copy of the new mux stayed in the netlist, the update chose it over the
  released cells, so the script sweeps it out.
- The first sweep missed macro pins bound by concatenation and removed 389 live cells, after which the update
  removed 1,338. The sweep now reads every net of a concatenation.
- ``scan_out[14]`` was first taken as inverting, since the port's own inverter was left out of the count; the update
  then swapped that inverter for a delay buffer.
- The update drops the hold buffer of the chain link that the new flops take over; the layout step puts it back.
- Without slew buffers, sign-off's electrical check failed: 27 pins over the 110 ps limit at SS, worst 222 ps, on
  the switches' outputs (an SDFHx1 driving about 80 um) and on an INVxp33 whose net gained the four write-enable
  loads.
- Reading the start cell list with Tcl's list commands dropped the escapes of bracketed names, so every such cell
  looked new and one layout run moved thousands of clock and scan-enable pins. The list is now split on spaces, and
  the step stops when more than 80 cells look new.
- The first whole run of ``make eco1`` on a clean checkout (commit c2e0a29) put all four new flops into chain 9
  ahead of ``throttle_enable``. Sign-off passed (SIGNOFF PASS, 30 checks), but the floorplan check's scan target
  failed on the ECO's layout::

      FAIL  scan chains 0 to 14: balanced, 953 to 957 flops

  The specification holds chains 0 to 14 within one flop of each other, so the four flops now go into four chains
  (step 1), and the hold buffers of every link taken over go back onto it.
- The second whole run (commit 1ddce8d) had the chains balanced, but sign-off's slack check failed hold at FF in
  both modes, on two of the links into the new flops::

      u_throttle.g_core[0].g_source[3].g_outcome[2].value[15]$_SDFF_PP0_/QN -> u_registers.source_enable[1]/SI
        data arrival 179.2 ps, required 182.4 ps, slack -3.2 ps (VIOLATED)

  The new flops hang on the configuration gate's leaf (clock arrival 175 ps at FF), about 35 ps after the leaves of
  the throttle and history flops that now precede them (140 ps), and the links are a few microns long. Chain 9's
  link kept its released hold buffer; the others had none. The layout step now gives each new flop's scan input a
  buffer while its hold slack on the placement estimate is below the flow's margin of 10 ps (step 5). The same run
  failed the rebuilt check on the ECO's timing models, which changed with the layout and were then written again.
  This run is the third, on commit a058f1c.
- A parallel make of the whole target (``make -j2 eco1``) ran the flow's placement stages side by side and failed at
  the first one; ``make eco1`` runs without -j.

Made again on release 1.0.1's layout (run r17)
----------------------------------------------

Release 1.1 is ECO 1 on release 1.0.1's final database, the new layout of run r17, unchanged in function: the same
patches, goals (at most 70 cells added, none moved) and sign-off configuration, with the database of run r17 as its
frozen start. The layout step's scripts now find what they need on the start database: the chains that stay
balanced are those whose flops share the anchor register's clock root (traced from the start netlist), the new
flops go to the free sites nearest ``u_registers.throttle_enable``, whose clock leaf they share, and every buffer
to the free sites nearest its place, found by scanning the rows for sites that hold only fill. On release 1.0's
database the scripts gave 52 cells added against 51, with the same scan links and setup and hold within 0.2 ps.

The first whole run on the new layout failed sign-off's slew check (26 pins over 110 ps at SS, worst 176 ps): a
start driver's slew buffer stood among its far new loads, which left the long wire on the start driver's net (an
INVx1 at the north pins driving 64 um), and DT3's switch now runs about 170 um from the register bank to DT3's
select in the east band. The buffer now stands beside its driver, and each net driven by a new cell that still
reads above 90 ps on the placement estimate gets a repeater halfway to its far loads (five, in two rounds).

=============================  ============  ============================================================
Figure                         Run r17       Note
=============================  ============  ============================================================
Cells added                    58            goal at most 70: 4 flops, 31 cells of logic, 3 tie cells, 20
                                             slew buffers and repeaters (BUFx4); no hold buffer was needed
Cells removed                  7
Cells resized                  0
Cells moved                    0             goal 0
Scan chains 0 to 14            953 to 954    the four new flops in four chains
=============================  ============  ============================================================

The table loop, re-read before and after on the new database (``make eco1-timing``, the hand-off extraction):

=======================================================  ============  ============  ==========================
Path (setup at SS, hold at FF)                           Release       ECO 1         Note
                                                         1.0.1
=======================================================  ============  ============  ==========================
Worst from a table macro, setup                          +98.1         +75.7         DT3 macro 1 to
                                                                                     ``predicted_delta[0]``
                                                                                     through the new AO331
Worst into a table macro, setup                          +125.5        +125.5        ``select[30]`` to DT3
                                                                                     macro 0, unchanged
Worst from a table macro, hold                           +128.2        +128.1
Worst into a table macro, hold                           +43.7         +43.7
Worst through an added cell, hold                                      +15.0
=======================================================  ============  ============  ==========================

The switch costs DT3's path 22.4 ps, within the specification's estimate of one gate (20 to 30 ps), because on
this layout DT3's way compare and its AO331 stand in the east band and the path runs through the new gate; on
release 1.0's layout the worst path out of the macros did not.

``make eco1 SIGNOFF_ARGS=--record`` on a clean checkout of commit b068fd2 with an empty build folder took 36
minutes: release 1.0.1's synthesis and layout, the ECO, its hand-off views, its whole sign-off at eight threads and
the own checks. The recorded figures were committed (4781833), and the release bars ran on the same build::

    SIGNOFF PASS delta_prefetcher_eco1: 30 passed; not applicable: antenna, levels, faults, record
    signoff run signoff/delta_prefetcher_eco1.toml --release
    SIGNOFF PASS delta_prefetcher_eco1: 31 passed; not applicable: antenna, levels, faults

==================================================  ===================================================================
Check on the ECO's database                         Run r17
==================================================  ===================================================================
Setup, worst (sign-off's extraction)                +75.7 ps func SS (release 1.0.1: +86.2), DT3's table path through
                                                    the switch; +153.1 ps shift SS
Hold, worst (sign-off's extraction)                 +9.2 ps at FF in both modes (release 1.0.1: +10.7), the scan link
                                                    from ``u_throttle.epoch_timer[11]`` into ``source_enable[1]``, which
                                                    read 14.4 ps on the placement estimate and so took no buffer
Frozen start (ports, pins, pin order, outline)      pass; 58 cells added, 7 removed, 0 resized, 0 moved
Equivalence with the patched RTL's synthesis        sign-off's equiv passes; the project's own run, scan_en at 0:
                                                    EQUIVALENT
Insertion delay, aged                               262.9 to 315.1 ps (at most 350)
Clock-pin transition at SS                          51.4 ps (at most 60)
Clock trunks on M6 and M7                           96.60%, no mixed net
Static IR drop                                      1.61% VDD (sign-off's figure, as release 1.0.1)
DRC and LVS                                         0 DRC violations; LVS passes (wiring traced to the cells' pins)
Scan chains                                         16 chains, 14,371 flops, chains 0 to 14 at 953 to 954 flops; the
                                                    shift simulation passes through every chain
Bench on the patched RTL                            16 of 16 items; mutants 100% and 100%; 100% of lines and 99.2% of
                                                    branches; four-state run passes
Region utilization                                  west half 62.7% planned and placed, centre 51.7% and 48.7%, east
                                                    61.1% and 57.7%
Pins                                                the ECO's abstract keeps release 1.0's 225 pins
==================================================  ===================================================================

Every own check passes, and the checks' own tests fail on their bad inputs as they must.

Open
----

- The netlist update kept a released select cell (an OA331) with three inputs tied high by new tie cells, where an
  OA31 would do without them. It is proved equal and costs three cells.
