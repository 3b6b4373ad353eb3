Hand-off views, parasitics and region utilization of release 1.0's layout
=========================================================================

A reading of release 1.0 as a slice integrator reads it found four faults in what the slice receives (design
review, hand-off section V1 to V4). The layout, the RTL and the testbench stay as released. This run rebuilds the
hand-off from release 1.0's final database with the fixed scripts and adds the region check. Its figures come
from ``make signoff`` and ``make handoff`` on a clean checkout with an empty build folder (see the end).

Clock pins and scan shift in the views (V1)
-------------------------------------------

The model writer gives a clock pin the transition limit of the first cell behind it. The model script now reads
the clock-path limit from the constraints (``set_max_transition -clock_path 60``) and gives it to every clock pin:

::

    clock pin clk: max_transition 96.61 ps as written, 60.00 ps from the constraints
    clock pin cfg_clk: max_transition 92.02 ps as written, 60.00 ps from the constraints

The abstract marks the pins that the constraints' clocks start from as ``USE CLOCK``. Scan shift has models of its
own at SS and FF, written from the shift constraints, in which ``scan_en`` has setup and hold arcs to both clocks.
The view check lists, in a timing session of the netlist with each mode's hand-off SDC, every input that the mode
times and the clocks that capture from it, and requires a matching arc in every model of that mode:

::

    PASS abstract: clock pins cfg_clk clk
    PASS timing model delta_prefetcher_slow.lib (func): library delta_prefetcher_slow, cell delta_prefetcher, 225 pins as in the abstract, 418 timing arc sets, an arc on each of the 106 inputs read in func mode, clock pins cfg_clk 60.00000 ps, clk 60.00000 ps
    PASS timing model delta_prefetcher_fast.lib (func): library delta_prefetcher_fast, cell delta_prefetcher, 225 pins as in the abstract, 418 timing arc sets, an arc on each of the 106 inputs read in func mode, clock pins cfg_clk 60.00000 ps, clk 60.00000 ps
    PASS timing model delta_prefetcher_shift_slow.lib (shift): library delta_prefetcher_shift_slow, cell delta_prefetcher, 225 pins as in the abstract, 422 timing arc sets, an arc on each of the 107 inputs read in shift mode, clock pins cfg_clk 60.00000 ps, clk 60.00000 ps
    PASS timing model delta_prefetcher_shift_fast.lib (shift): library delta_prefetcher_shift_fast, cell delta_prefetcher, 225 pins as in the abstract, 422 timing arc sets, an arc on each of the 107 inputs read in shift mode, clock pins cfg_clk 60.00000 ps, clk 60.00000 ps

``make test-handoff-views`` sees the check fail on the three bad models in tests/cases:

::

    FAIL timing model handoff_model_missing_pins.lib: 223 pins of the abstract missing, first {trn_line[45]} {trn_line[44]} {trn_line[43]} {trn_line[42]} {trn_line[41]}
    FAIL timing model handoff_model_clock_97ps.lib: clock pin clk allows a 97.46474 ps transition, above 60.0 ps
    FAIL timing model handoff_model_shift_no_scan_en.lib: 2 arcs missing for inputs read in shift mode, first {scan_en from cfg_clk} {scan_en from clk}

Region utilization (V2)
-----------------------

The new region check bands the core as the specification now states the regions and holds each to 65%, planned
and placed. The planned area comes from a synthesis that keeps the modules (``make synth-modules``, 55,309 cells and
13,031.8 um2 before scan against the flat netlist's 46,612 cells and 12,675.6 um2), with every flop at its scan
twin's size:

::

    FAIL region west half: x 0.00 to 100.44 um of the core, 13450.9 um2, macros 227.1 um2; planned 52.7% (6857.6 um2 of synthesized cells), placed 66.0% (8650.1 um2 of cells), bound 65%
    pass region centre: x 100.44 to 140.64 um of the core, 5383.6 um2, macros 334.7 um2; planned 51.4% (2430.6 um2 of synthesized cells), placed 43.5% (2007.9 um2 of cells), bound 65%
    pass region east: x 140.64 to 200.88 um of the core, 8067.3 um2, macros 4336.9 um2; planned 53.8% (0.0 um2 of synthesized cells), placed 54.6% (66.1 um2 of cells), bound 65%

The plan holds, but the west half is placed 1.0 point over the bound. It fills in steps through the flow:

=================================  ==========  ==========
West half                          Cells um2   Placed
=================================  ==========  ==========
Global placement (3_3_place_gp)    7,338.7     56.2%
Detailed placement after repair    7,762.6     59.4%
Final database                     8,650.1     66.0%
=================================  ==========  ==========

So 888 um2 come after placement, from the clock and scan-enable trees, the repair after the tree and after global
routing, and the hold buffers. The centre's logic is planned at 2,430.6 um2 and placed at 2,007.9 um2, so part of
it (the chain and the way compares) stands west of the middle, near the history. To hold the bound, about 135 um2
of cells must leave the west half for the centre, which is at 43.5%: for example a partial placement blockage over
the west half during the repairs after the tree, or the request queues planned into the centre. Either takes a new
layout, which this release does not make, so the item stands in signoff/pending and the release waits.

The IR-drop budget (V3)
-----------------------

Documents only. The specification's budgets state that the 2% per rail is the block's own, measured from its M9
straps with each strap held at its rail's voltage along its length, as sign-off feeds them. The integration notes
say the same, with the feed behind run r13's 1.61% and 1.32%.

Parasitics and slack figures (V4)
---------------------------------

The integration notes gave +88.0 ps setup and +12.5 ps hold from the router's own extraction (the flow's
``6_final.spef``), and the README +95.9 ps and +11.8 ps from sign-off's. Timing the same database with the same
session, libraries and SDC, and only the SPEF changed:

=============================================================  ===========  ==========  ==========
Parasitics                                                     Total C      Setup, SS   Hold, FF
=============================================================  ===========  ==========  ==========
Router's extraction (flow, ``6_final.spef``)                   82.19 pF     +88.0 ps    +12.5 ps
Kit's rules, no via resistance                                 74.41 pF     +101.5 ps
Kit's rules, the kit's via resistance (sign-off's)             74.41 pF     +95.9 ps    +11.8 ps
=============================================================  ===========  ==========  ==========

The router's extractor reads about 10% more capacitance over the 63,128 nets. On the kit's rules the via
resistance costs the worst setup path 5.6 ps, and the router's extraction sits 13.5 ps below the kit's rules without
it and 7.9 ps below sign-off's. Whether the router's engine gives the vias a resistance was not read. On the worst path
(``u_throttle.g_core[3].pending[0]`` to ``u_throttle.degree[3][2]``) the data arrives 7.2 ps later and the capture
clock 0.7 ps earlier with the router's parasitics. A few of its lines, router's extraction first:

::

         Fanout  Cap   Slew  Delay   Time
         3    4.9   37.5   55.1 1061.9 ^ _075980_/Y (XOR2x2_ASAP7_75t_L)
         3    4.7   36.0   54.1 1056.2 ^ _075980_/Y (XOR2x2_ASAP7_75t_L)
        21   12.6   19.5   28.2  291.8 ^ clkbuf_leaf_6__015152_/Y (BUFx12f_ASAP7_75t_L)
        21   12.1   18.9   28.0  292.7 ^ clkbuf_leaf_6__015152_/Y (BUFx12f_ASAP7_75t_L)
                            1268.4   data arrival time
                            1261.2   data arrival time

The hand-off now extracts the final DEF as sign-off does, with the kit's rules and each cut layer given the kit's
via resistance (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3). That SPEF equals sign-off's
``parasitics/SS.spef`` byte for byte but for its date line, and the hand-off's timing sessions, its models and
its SPEF all come from it. The flow keeps the router's extraction for its own reports. Every slack in the
documents now names its extraction, and the README's targets give the worse of the two (setup +88.0 ps from the
router's extraction, hold +11.8 ps from sign-off's).

Run
---

``make signoff`` on a clean checkout of commit 153615c with an empty build folder, at eight threads, took 68 minutes
with the flow, the hand-off views, the whole sign-off and the own checks. Sign-off's last lines:

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        36 of 36 items passed, 593 s
    PASS  drc          3 of 3 items passed, 2340 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off figures equal run r13's, so runs/signoff.csv was not recorded again. Every own check passed but the
region check, which stands in signoff/pending: utilization, insertion delay (245.3 to 311.3 ps), clock transition
(50.5 ps), trunk share (95.96%), SLVT share, placed instances, cells without a load, the floorplan and scan targets
and the scan shift simulation through all 16 chains. ``make handoff test-handoff-views test-handoff-sdc`` on the
same build rebuilt the views byte for byte as committed in ``views/`` and passed its checks.

Not run: the release bars (``signoff run --release``), because the region check fails and the release waits.
