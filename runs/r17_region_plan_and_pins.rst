Region plan with growth, and a layout that keeps release 1.0's pins (release 1.0.1)
====================================================================================

Release 1.0's layout placed the west half at 66.0% after repair against the region bound of 65%, planned at 52.7%
(run r14). Its plan counted synthesized area alone, and its placement let the centre's logic drift west of the
middle. Run r16 found layouts that meet the bound, but they moved pins that the slice had already integrated and
gave away margin on setup and on insertion delay with no cause read. This run makes the plan predict the placed
design, keeps every pin where release 1.0 put it, and builds the layout that releases 1.0.1 and 1.1 hand off.

The layout was built by ``make signoff`` from clean checkouts with empty build folders: first of commit 95b46ee,
then of commit 793a9b2, which adds the models rebuilt from that layout. The flow runs at its fixed thread counts
(8 for the layout, 4 for the closing ECO) and gives the same databases from both, byte for byte from global
placement on. The layout variants below were built the same way from the working tree, each in a folder of its
own, and read on the closing ECO's report (the router's extraction) and on the region check.

Growth
------

The region check now also reports, with ``--synth``, what a layout does to the synthesized cells that stand in
each region: the area of all cells standing there over the synthesized area of the synthesized cells standing
there. On release 1.0's final database (run r15's build of commit a058f1c, the layout of runs r13 and r14):

::

    growth region west half: 8650.1 um2 of cells over 7159.9 um2 synthesized = 1.208
    growth region centre: 2007.9 um2 of cells over 1707.3 um2 synthesized = 1.176
    growth region east: 66.1 um2 of cells over 5.1 um2 synthesized = 13.061

The west half held 7,159.9 um2 of synthesized cells where the plan counted 6,857.6, so about 300 um2 of the
centre's logic stood west of the middle. The east held no logic to measure, so its logic takes the west's factor and
its 61.0 um2 of taps, end cells, macro clock stages and buffers at the macros' pins are added as measured.

The plan
--------

The specification's region table moves three things. The request queues and output register follow the chain that
fills them into the centre (run r16, layouts A and C). DT3's way compare goes to the band between the east macro
rows, which release 1.0 left empty and where both rows' pin channels open, so that only the chosen word, hit and
delta cross back west instead of four 64-bit read words. The prediction core's own logic (its stage registers, the
key hashing and the table addresses, 348.6 um2) is planned in the west half, since every layout placed it beside
the history read (stage registers at a mean x of 40 to 60 um). The register bank stays west with the register
port.

=============  ==========================  ============  ============  ==================
Region         Release 1.0 planned/placed  Synthesized   Planned       Placed (this run)
=============  ==========================  ============  ============  ==================
West half      52.7% / 66.0%               6,780.8 um2   62.6%         62.6% (8,195.7)
Centre         51.4% / 43.5%               2,069.9 um2   51.4%         48.7% (2,287.0)
East           53.8% / 54.6%               437.4 um2     61.1%         57.7% (320.9)
=============  ==========================  ============  ============  ==================

Global routing ended with 15 gcell edges over their adjusted capacity (20 after the first pass), all with free
tracks, against release 1.0's 2 (9), and detailed routing with no violation that the router counts.

The plan meets its placed figure in the west half and over-predicts the centre and the east, so the bound holds
with 2.4 points to spare where it is tightest. Before the layout was released, the plan was worked through once
more for failing cases from the requirements and the specification alone (design review, P1 to P11); the
specification's table now gives each region's area and macros, and names the word that crosses back from DT3.

Pins and placement
------------------

``flow/pin_places.py`` writes each signal pin's layer, edge and rectangle from release 1.0's abstract, and
``pins.tcl`` places all 225 from that list. With every pin placed, the flow skips its first global placement, so
``first_placement.tcl`` makes it before the scan chains are stitched. ``region_anchor.tcl`` then draws the named
cells of each module into its region's band, in proportion to their first place, and holds them for the main global
placement: the history, offset table, training queue, register bank and register port into the west half, the
tables, chain, stage registers, filter, throttle, sweep and request queues into the centre, and DT3's cells into
the east band. All are freed for the incremental pass. The built abstract equals release 1.0's in every pin:

::

    PASS abstract build/handoff/delta_prefetcher.lef against views/release-1.0/delta_prefetcher.lef: 225 signal pins, each with the same direction, layer, edge and rectangle

Named cells by band in this layout (um2; the unnamed logic, repair and clock cells, 5,495 um2, follow their
connections):

==================================  ========  =======  ======  ===========
Cells                               West      Centre   East    Mean x, um
==================================  ========  =======  ======  ===========
History                             3,437.4   172.0    0       56.5
Offset table, training, registers   476.4     1.8      0
Stage registers, tables' own        37.8      18.2     0       60.1, 41.0
DT1 and DT2 compares                55.5      61.3     0.4     73.5, 101.8
DT3 compare                         34.8      8.5      103.3   143.3
Throttle                            93.7      425.0    0       111.2
Request queues                      0         328.4    0       128.4
Chain, filter, sweep                2.2       51.5     0
==================================  ========  =======  ======  ===========

What was tried
--------------

============================================================  ==================  ======  ======  ==========  ====
Layout (router's extraction, closing ECO)                     Placed W / C / E    Setup   Hold    Insertion   Kept
============================================================  ==================  ======  ======  ==========  ====
This run: every module held, stage registers in the centre    62.6 / 48.7 / 57.7  +83.9   +10.7   315.0 ps    yes
Register bank held in the centre                              62.1 / 49.6 / 57.6  +70.8   +8.8    not read    no
Stage registers held in the west half                         63.0 / 47.9 / 57.7  +59.3   +10.5   not read    no
The same, degree registers held through the spread            62.9 / 47.7 / 57.6  +51.6   +10.5   327.5 ps    no
History, DT3 and request queues held only                     64.0 / 44.2 / 57.7  +71.7   +12.7   324.5 ps    no
This run, clock gates at their registers' centre              62.1 / 48.4 / 57.7  +72.0   +9.3    310.8 ps    no
Run r16's C, rebuilt from its patch                           62.6 / 51.0 / 56.9  +45.5   +10.2   341.8 ps    no
============================================================  ==================  ======  ======  ==========  ====

The flow runs from the floorplan to the routed and filled database in about a minute at eight threads, so every
variant was read through detailed routing, on the region check at global placement and on the final database,
the global router's overflow and the closing ECO's timing; the placed picture was drawn for this run's layout
only. None ended global routing with an edge short of tracks.

Holding the stage registers in the west half, or the register bank in the centre, cost 13 to 25 ps of setup, and
holding only the history, DT3 and the request queues left the west half at 64.0%. The last two variants answer
run r16's open paths.

Layout C's worst path runs inside the throttle, from ``u_throttle.pending_outcome[0]`` to
``u_throttle.degree[2][1]`` (+50.2 ps in the router's extraction). The data path is the margin arithmetic, about 25
cells in one cluster at x 117 to 123 um, but it launches from a register four buffer levels below tap 13 (274.3 ps)
and is captured through the degree registers' clock gate, one level below the tap (238.0 ps with the early derate),
and the degree registers stand 30 um west of their logic at (90.5, 109.9), pulled there by their loads, the
training queue's admit muxes at the west edge and the register bank. Holding the degree registers with their logic
through the spread (fourth row) raised that path by 7 ps but left the path into the ``FILTER_HITS`` counter the
worst. In this run the path is at +93.3 ps, below the worst.

Layout C's latest clock sink is ``u_core.u_history.g_entry[46].u_entry.kept_dt3_word[60]`` at 341.4 ps. The
entry's DT3 clock gate stands with the entry's control at (68.1, 46.7), while the keep words lie in bit slices
toward the table that writes them, here at (107.9, 73.7), east of the middle where C drew DT3's compare, so the
gated tree needs three levels. In this run DT3's compare is in the east band and its keep words stay in the
history. The latest sink is ``u_core.u_history.g_entry[24].u_entry.kept_dt2_word[4]`` at 315.0 ps, the same
pattern 47 um from its gate. Moving every clock gate to the centre of its registers before the clock regions are
cut (last row, ``runs/r17/clock_gate_places.patch``) brought the latest sink to 310.8 ps, but the shorter gated
branches then capture the throttle's registers earlier and the setup fell by 12 ps, so it was dropped.

Repair cells in the west half
-----------------------------

Slew and timing repair placed 12,986 cells (1,174.1 um2), 848.6 um2 of them in the west half. Each was traced back
through the repair tree to the cell whose net it serves and grouped by that net's loads:

==================================================  =========  =====  =====
Nets served                                         West, um2  All    Nets
==================================================  =========  =====  =====
48 or more loads, writing the kept table words      204.1      238.1  349
into every history entry
48 or more loads, other (LRU ranks 73.7, deltas     160.3      192.9  208
18.1, tags 10.5, others)
17 to 47 loads                                      215.1      278.1  1,057
5 to 16 loads                                       108.1      164.6  1,806
1 to 4 loads, mostly timing (flop outputs to far    161.0      300.4  2,409
logic)
==================================================  =========  =====  =====

The largest share buffers the 349 nets that write the kept table words, each with one or two loads in every
history entry, spread over the whole west half by design, and the next the LRU ranks, which also reach every
entry. Their buffers meet the 110 ps transition limit; synthesis could
only build the same trees before placement, which run r11 showed keeps 22% more buffer area, and a placement cannot
bring 48 entries closer together. Nothing was changed for them, and the region check holds the result.

Sign-off
--------

``make signoff`` of commit 793a9b2, from a clean checkout with an empty build folder, with ``--record``::

    SIGNOFF PASS delta_prefetcher: 29 passed; not applicable: frozen, antenna, levels, faults, record

and on the same build, with the recorded figures committed (063740f)::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

==============================  ====================  ====================
Figure                          Release 1.0           This run
==============================  ====================  ====================
Setup, func SS (sign-off)       +95.9 ps              +86.2 ps
Setup, func SS (router's)       +88.0 ps              +84.5 ps
Setup, closing ECO's session    +83.2 ps              +83.9 ps
Hold, func FF (sign-off)        +11.8 ps              +10.7 ps
Insertion delay, aged           245.3 to 311.3 ps     262.9 to 315.0 ps
Wire length                     474.5 mm              470.7 mm
Cell area                       10,648.5 um2          10,728.0 um2
Placed cells (sign-off)         62,278                62,602
IR drop                         1.61% VDD             1.61% VDD, 1.32% VSS
==============================  ====================  ====================

The router's row times the router's own extraction in the hand-off's session, one corner at a time, as the
release 1.0 figure of +88.0 ps was made (run r14); the closing ECO's session times the same extraction with the
flow's constraints and both corners loaded. Where each margin went is read path by path below.

Every own check passed on the same build, on the closing ECO's database and, for the clock checks, on the
database before it:

::

    PASS utilization: 51.85% at the floorplan (at most 52%), 58.37% placed, after repair (at most 65%)
    PASS insertion delay: 262.9 to 315.0 ps, at most 350 ps
    PASS clock trunk share: 96.60% of 24464.3 um on M6 and M7, at least 90%, and no mixed net
    PASS clock transition: 51.4 ps at most, limit 60 ps
    PASS SLVT share: 0.00%, at most 25%
    PASS unloaded cells: every cell drives a load or a port
    PASS scan shift: 16 chains, 14367 flops, 1082 shifts
    PASS pin places: flow/pin_places.csv is what flow/pin_places.py writes from views/release-1.0/delta_prefetcher.lef

The floorplan and scan targets were met, and each own check failed on its bad input as it must.

Margins against release 1.0, path by path
-----------------------------------------

Read after the run on this run's final database and on release 1.0's (run r15's build of its layout, which the
rebuild of commit 7efd407 in this run matched byte for byte), with ``runs/r17/read_paths.tcl`` in the hand-off's
timing session and ``runs/r17/read_eco_paths.tcl`` as the closing ECO's run script, for the endpoints that
``runs/r17/read_endpoints.txt`` lists. Each script says how it is started. Slacks in ps, func mode.

===========================================================  =============  ============
Path and extraction                                          Release 1.0    This run
===========================================================  =============  ============
Filter macro to ``FILTER_HITS`` bit 12, SS, sign-off's       +125.5         +86.2
Throttle ``pending[0]`` to ``degree[3][2]``, SS, sign-off's  +95.9          +110.0
Filter macro to ``FILTER_HITS`` bit 12, SS, router's         +120.9         +84.5
Throttle ``pending[0]`` to ``degree[3][2]``, SS, router's    +88.0          +103.9
The same two, closing ECO's session                          +120.8, +83.2  +84.4, +99.8
``reg_addr[6]`` to the register port, FF, sign-off's (hold)  +56.5          +10.7
===========================================================  =============  ============

Setup. The worst path now starts at the read data of filter macro 1 (south edge, x 114 um, where both layouts
keep it) and ends at bit 12 of the ``FILTER_HITS`` counter (``u_registers.event_count[1][12]``). The region plan
holds the register bank in the west half with the register port, and the counter stands at (15.0, 104.8) um
where release 1.0 placed it at (98.4, 108.0), about 80 um farther from the macro. Of the 39.4 ps lost on this path,
32.0 ps is data delay after the macro (624.1 against 656.1 ps, 15 cells against 18, five repeaters on the way
west and north), 6.8 ps is clock reconvergence credit (15.3 against 8.5 ps: the counter's clock now parts from the
macro's higher in the tree) and 5.9 ps a later launch at the macro (273.3 against 279.2 ps), against 1.6 ps of later
capture and 3.6 ps of smaller setup time that come back. Release 1.0's worst path, the throttle's margin
arithmetic, gains 14.1 ps in this layout. The counter was left where the plan puts it: holding the register bank in the
centre moved the worst path back into the throttle at +70.8 ps (router's extraction, second row of the variants).

The two extractions. The router's extraction reads the short nets of a logic chain about 2 to 4% higher in
capacitance than sign-off's (2.90 against 2.83 fF at the throttle path's first gate) and the long, repeated nets
about the same or lower (8.48 against 8.68 fF at ``load_slew5072``). Release 1.0's worst path is 26 cells on short
nets, whose data arrives 7.2 ps later in the router's extraction (+88.0 against +95.9 ps); this run's worst path is
the macro's read and five repeaters, 1.7 ps later (+84.5 against +86.2 ps). So the two extractions part by 8 ps
on release 1.0 and by 2 ps here, and against release 1.0 this layout gives away 9.7 ps in sign-off's extraction
and 3.5 ps in the router's.

The closing ECO's session reads release 1.0's throttle path 4.8 ps lower than the hand-off's session on the same
parasitics (+83.2 against +88.0 ps). The whole difference sits in one cell, ``_050330_`` (AO33x2, input A1
rising): 42.96 ps there against 39.12 ps in the hand-off's session, with the same input transition (18.4 ps) and
the same load (1.42 fF). The library gives that arc seven timing groups, six of them for a state of the other
inputs, and the two sessions' timers take different delays from them; which group each took was not read. The same
cell makes the 4.1 ps between the sessions on this run's throttle path (44.15 against 40.33 ps), while on this
run's worst path the two agree within 0.1 ps.

Hold. The worst hold path at FF runs from the ``reg_addr`` inputs into the register port's address register
(``reg_addr[6]`` to ``u_register_port.request_address[6]``): the input's budget counts from the clock arrival at
the register port's first address flop, and the capturing flop's leaf is 6.7 ps later. Release 1.0 placed the
register port's address flops about 69 um east of their pins, at (93.4, 130.1) um, so the input passed two repair
buffers on its way (76.8 ps from the pin to the flop, +56.5 ps of hold); this layout holds the register port in the
west half beside its pins at (35.8, 131.5) um, and the same input reaches the flop through its input buffer and one
gate in 28.9 ps (+10.7 ps). The worst hold path of ``clk`` is a scan link between history entries at +11.4 ps,
like release 1.0's +11.8 ps. Both are above the hold repair's 10 ps target, and the 1.1 ps given away is the
register port now standing at its pins.

Insertion delay. The latest aged clock arrival, 315.0 ps against 311.3, is a history keep word 47 um from its
entry's clock gate, read in full above.
