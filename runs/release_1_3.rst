Release 1.3
===========

Release 1.3 hands the block to slice integration at 950 MHz, clk at 1.052 ns on the same corner, derates and
uncertainty as before, and the same layout serves the 850 MHz bin. Its RTL is release 1.2's, unchanged: synthesis
and the layout aimed at the new period meet it (run r20), and a split of the table loop across its register was
laid out and dropped (run r21). The outline and every pin are release 1.0's.

Release 1.3 is not signed off with SIGNOFF PASS. One locked bench run, ``source_enables``, times its register
accesses for clk at 1.176 ns and fails at 1.052 ns on a STATUS read that lands a cycle later than its vectors list.
It stands in ``signoff/pending`` with the three checks that need every run to pass (coverage, mutants and the
gate-level runs), so sign-off's verdict is SIGNOFF OPEN, and its release bars, which allow nothing open, fail.
Every other check passes, among them every timing, layout and decks check and the power goal.

Build
-----

A clean checkout of commit f192b48 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record``::

    SIGNOFF FAIL delta_prefetcher (not signed off): 24 passed; failed: rebuilt; open: bench, coverage, mutants,
        gatesim; not applicable: frozen, antenna, levels, faults, record
    figures: power_mw=37.515 period_ns=1.052 setup_slack_ns=0.036926 hold_slack_ns=0.009232 synth_cells=47018

The rebuilt check failed because the committed views were release 1.2's, timed at 1.176 ns. Its final database is
run r20's byte for byte (the DEF's content without its header line), so run r20's record reads this layout. The
views rebuilt from it were committed with the recorded figures (0582e39), and on the same build at that commit::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF FAIL delta_prefetcher (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, levels, faults

The release bars allow nothing open, so the pending items fail there. Without them, on the same build and commit,
sign-off gives its best verdict for this release::

    signoff run signoff/delta_prefetcher.toml
    SIGNOFF OPEN delta_prefetcher (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not
        applicable: frozen, antenna, levels, faults

In both runs the rebuilt check passes on the committed views and the record check finds the 20 recorded figures
within their bounds.

The build was repeated on a replaced machine with the same tool versions: a clean checkout of commit ece834c with an
empty build folder, ``make signoff`` on 8 threads, 63 minutes from synthesis to the last own check::

    SIGNOFF OPEN delta_prefetcher (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not
        applicable: frozen, antenna, levels, faults

The rebuilt check found the six committed views equal to those built again, the record check found the 20 recorded
figures within their bounds (setup +36.9 ps, hold +9.2 ps, 37.515 mW as before), and every own check below passed
with the same figures.

Every own check passed on the release build (``make signoff``'s own checks, run after sign-off's verdict stopped
the target):

========================================  ========================================================
Check                                     Release 1.3
========================================  ========================================================
Utilization                               51.97% at the floorplan (at most 52%), 58.59% placed
Regions, planned and placed               west half 62.5% and 60.4%, centre 51.8% and 55.7%,
                                          east 61.1% and 57.5% (at most 65%)
Insertion delay, aged                     272.3 to 311.1 ps (at most 350 ps)
Clock-pin transition at SS                47.1 ps (at most 60 ps)
Clock trunk share on M6 and M7            96.39%, no mixed net
SLVT share                                0%
Scan shift through 16 chains              14,371 flops, 1,082 shifts
Cells without a load                      none
Floorplan and scan targets                pass
Four-state run                            pass
Clock ratio (``make check-clock-ratio``)  source_enables passes on vectors written for 1.052 ns;
                                          the locked vectors fail at 1.052 ns, as listed
Abstract and pin order                    225 signal pins on release 1.0's layer, edge and rectangle
========================================  ========================================================

The macros' clocks arrive at 274.4 to 288.9 ps at SS, 5.8 to 18.3 ps before the mean of the flops that capture
their data (``make report-macro-clocks``). The clock-tree log gives each region's mean register latency on
placement estimates: 299.2 to 326.6 ps, median 310.4 ps. No skew is given on purpose.

Power
-----

Sign-off's power on the workload at TT and 1.052 ns is 37.51 mW against the goal of 47.0 mW. By class (``make
power-breakdown``):

=================================  ==========  ====================
Class                              mW          Release 1.2 (1.176)
=================================  ==========  ====================
Macros' fixed budgets              12.20       12.20
Macros' dynamic power, gated       11.38       10.18
Repair buffers                     3.17        2.81
Clock tree above the gates         2.37        2.28
Combinational logic                2.35        2.08
Register data                      1.66        1.48
Register clock pins, free          1.36        1.22
Macros' leakage                    1.29        1.29
Clock tree below the gates         0.60        0.54
Register clock pins, gated         0.53        0.48
Synthesis buffers and inverters    0.41        0.38
Clock gates and hold buffers       0.18        0.19
Cell leakage                       0.03        0.02
Total                              37.51       35.17
=================================  ==========  ====================

The 850 MHz bin
---------------

The layout is the same in both bins. The twelve locked runs were run once with design.json's clk at 1.176 ns, in a
scratch copy of the project on this layout's netlists (run r20's build, byte for byte this one's): sign-off's bench
passes 16 of 16 items, with lines 100% and branches 99.2% covered, mutants 30 of 30 and 20 of 20 caught, and the
gate-level runs 24 of 24 on both netlists from every start.

The same layout was also timed for the 850 MHz bin: a scratch copy of commit ece834c took release 1.2's limits,
design.json and the three SDCs (clk at 1.176 ns, every ``set_max_delay`` at 1.176 ns, nothing else changed), and
sign-off's timing, power and IR groups ran on the replaced machine's build above (``signoff run ... --only
timing,power,ir`` with an output folder of its own)::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    figures: power_mw=34.998 period_ns=1.176 setup_slack_ns=0.16093 hold_slack_ns=0.009232 timed_endpoints=74356
        exceptions=13 excepted_endpoints=15028 max_delays_ns=1.176
    SIGNOFF PARTIAL delta_prefetcher (not signed off): 10 passed; not run: lock, design, bench, ...

All ten groups of the run (parasitics, electrical, slack, corners, power, ir, exceptions, clocks, constrained, sdc)
passed. Setup at SS reads +160.9 ps, the 1.052 ns figure plus the 124 ps of the longer cycle, and hold +9.2 ps as
at 1.052 ns; the drop on VDD is 0.87%. At 850 MHz release 1.3 takes 34.998 mW on the workload, against release
1.2's 35.17 mW. This is a partial run with a scratch copy of the limits, not a sign-off of the 850 MHz bin: release
1.2 remains that bin's signed-off release.

Views
-----

==================================  ==========================================================================
File                                Change from release 1.2
==================================  ==========================================================================
delta_prefetcher.lef                unchanged: every pin's layer, edge and rectangle as in release 1.0
delta_prefetcher_slow.lib, _fast    arcs of release 1.3's layout, from the hand-off's extraction, with the
                                    constraints at 1.052 ns
delta_prefetcher_shift_slow.lib,    arcs of release 1.3's layout
delta_prefetcher_shift_fast.lib
delta_prefetcher_pins.csv           unchanged
==================================  ==========================================================================

Earlier releases build from their own commits, each from a clean checkout with an empty build folder: release 1.0
from 7efd407 with ``make signoff``, release 1.0.1 from 0a48a4b with ``make signoff``, release 1.1 from 0a48a4b with
``make eco1``, and release 1.2 from 753cd2a with ``make signoff``. Release 1.2 is signed off at 850 MHz (SIGNOFF
PASS, 30 checks with its release bars). Their whole sign-off was not run again in this release.
