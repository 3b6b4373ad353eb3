Release 1.2
===========

Release 1.2 hands the block to slice integration from the layout of run r19. It takes the block again from its
sources: the source switches that release 1.1 added as an ECO are in the RTL, model, bench and vectors (run r18),
and each SRAM macro clock pin is clocked through a gate on the macro's access request, which brings the block's
power on the workload from 52.16 to 35.17 mW against the goal of 47.0 mW (run r19). The outline and every pin are
release 1.0's, and signoff/pending is empty.

Run r19 built it from a clean checkout of commit 753cd2a with an empty build folder. ``make signoff
SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 29 checks passed, the power goal among the seven goals, and every
own check passed. Its final database is byte for byte the working build's that the run record reads. The recorded
figures were committed (233456d), and on the same build, at that commit::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The views rebuilt from that layout are committed in ``views/``; sign-off's rebuilt check compared them with the
build's in both runs. The release's report gives the verdict PASS with the release bars applied, the power goal
among the seven goals, and the 20 recorded figures matching::

    goals power_mw: 35.172 (at most 47)
    goals bench_max_first_request_latency_cycles: 7 (at most 8)
    goals bench_max_chain_interval_cycles: 2 (at most 2)
    goals bench_workload_drops: 0 (at most 0)

==================================  ==========================================================================
File                                Change from release 1.1
==================================  ==========================================================================
delta_prefetcher.lef                unchanged: every pin's layer, edge and rectangle as in release 1.0
delta_prefetcher_slow.lib, _fast    arcs of run r19's layout, from the hand-off's extraction
delta_prefetcher_shift_slow.lib,    arcs of run r19's layout
delta_prefetcher_shift_fast.lib
delta_prefetcher_pins.csv           unchanged
==================================  ==========================================================================

Earlier releases build from their own commits, each from a clean checkout with an empty build folder: release 1.0
from 7efd407 with ``make signoff``, release 1.0.1 from 0a48a4b with ``make signoff``, and release 1.1 from
0a48a4b with ``make eco1``. Their whole sign-off was not run again in this release.
