Release 1.0.1
=============

Release 1.0.1 hands the block to slice integration from the layout of run r17, with the hand-off review's fixes
of run r14 (design review, hand-off section): timing models whose clock pins carry the 60 ps limit, clock pins
marked as clocks in the abstract, scan-shift models at SS and FF, and the SPEF, models and hand-off timing from the
extraction that sign-off times. The RTL and the testbench are release 1.0's.

The layout is new. Release 1.0's placed the west half at 66.0% against the region bound of 65%; run r17's plan
grows each region's synthesized area by its measured growth, holds each module's cells in its region during global
placement, and places every pin where release 1.0's abstract has it. Every region is within the bound (west 62.6%,
centre 48.7%, east 57.7% placed), and signoff/pending is empty.

Run r17 built it from a clean checkout of commit 793a9b2 with an empty build folder. ``make signoff
SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 29 checks passed and the figures recorded, and every own check
passed. The recorded figures were committed (063740f), and on the same build, at that commit::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The release's report gives the verdict PASS with the release bars applied and nothing left out. On the checkout and
build of release 1.1's run (b068fd2 from an empty build folder, pulled to 794324a, which changes only documents,
comments and recorded figures), ``make signoff SIGNOFF_ARGS=--release`` gave the same SIGNOFF PASS with 30 checks,
and every own check passed, so releases 1.0.1 and 1.1 pass their release bars from one checkout. ``make handoff
test-handoff-views test-handoff-sdc`` on the same layout wrote the views and reports that the integration notes
quote, and passed the view and constraint checks.

Views of release 1.0.1, in ``views/``:

==================================  ==========================================================================
File                                Change from release 1.0
==================================  ==========================================================================
delta_prefetcher.lef                ``clk`` and ``cfg_clk`` marked ``USE CLOCK``; every pin's layer, edge and
                                    rectangle as in release 1.0 (``views/release-1.0/``)
delta_prefetcher_slow.lib, _fast    clock pins at 60 ps; arcs of run r17's layout from the hand-off extraction
delta_prefetcher_shift_slow.lib,    new: scan shift, with ``scan_en``'s arcs to both clocks
delta_prefetcher_shift_fast.lib
delta_prefetcher_pins.csv           unchanged
==================================  ==========================================================================

Release 1.0 stays buildable from its own commit, 7efd407: a clean checkout of that commit with an empty build
folder and ``make signoff`` rebuilds its layout and hand-off. In run r17 such a checkout built the layout through its
closing ECO (``make eco``) to the same final database, byte for byte, as run r15's build of release 1.0's layout.
Its whole sign-off was not run again.
