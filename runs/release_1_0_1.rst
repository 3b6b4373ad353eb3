Release 1.0.1 (waiting)
=======================

Release 1.0.1 would hand off release 1.0's layout again with the hand-off review's fixes (design review, hand-off
section): timing models whose clock pins carry the 60 ps limit, clock pins marked as clocks in the abstract,
scan-shift models at SS and FF, and the SPEF, models and hand-off timing from the extraction that sign-off times.
The layout, the RTL and the testbench are release 1.0's.

Run r14 built it from a clean checkout of commit 153615c with an empty build folder. ``make signoff`` gave SIGNOFF
PASS with 30 checks passed, and ``make handoff test-handoff-views test-handoff-sdc`` on the same build wrote views
byte for byte equal to those committed in ``views/`` and passed the view and constraint checks.

The release waits. The region check, new in this release, finds the west half placed at 66.0% against the region
bound of 65% (planned at 52.7%), and the row stands in signoff/pending. The layout does not change in this release,
so ``signoff run --release`` was not run. The floorplan would need about 135 um2 of cells moved from the west half
into the centre, which is placed at 43.5% (run record r14).

Views of release 1.0.1, in ``views/``:

==================================  ==========================================================================
File                                Change from release 1.0
==================================  ==========================================================================
delta_prefetcher.lef                ``clk`` and ``cfg_clk`` marked ``USE CLOCK``
delta_prefetcher_slow.lib, _fast    clock pins at 60 ps; arcs from the hand-off extraction
delta_prefetcher_shift_slow.lib,    new: scan shift, with ``scan_en``'s arcs to both clocks
delta_prefetcher_shift_fast.lib
delta_prefetcher_pins.csv           unchanged
==================================  ==========================================================================
