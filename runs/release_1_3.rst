Release 1.3
===========

Release 1.3 hands the block to slice integration at 950 MHz, clk at 1.052 ns on the same corner, derates and
uncertainty as before, and the same layout serves the 850 MHz bin. Its RTL is release 1.2's, unchanged: synthesis
and the layout aimed at the new period meet it (run r20), a split of the table loop across its register was laid
out and dropped (run r21), and run r22 built it again for its sign-off. The outline and every pin are release
1.0's.

Release 1.3 is signed off: SIGNOFF PASS with sign-off's release bars, on the build of run r22, with signoff/pending
empty and every own check passing.

Build
-----

A clean checkout of commit c8c9334 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads,
45 minutes from synthesis to sign-off's verdict::

    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
        levels, faults, record
    figures: power_mw=37.752 period_ns=1.052 setup_slack_ns=0.035295 hold_slack_ns=0.010753 synth_cells=47020

The rebuilt check failed because the committed views were run r20's. The views rebuilt from this layout were
committed with the recorded figures (a3c6350), and on the same build, at commit a3c6350::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=37.752 period_ns=1.052 setup_slack_ns=0.035295 hold_slack_ns=0.010753
        timed_endpoints=74356 exceptions=13 excepted_endpoints=15028 max_delays_ns=1.052

The release bars pass with nothing open: signoff/pending is empty, the rebuilt check finds the six committed views
equal to those built again, and the record check finds every recorded figure within its bound.

A second clean checkout, of commit a3c6350 itself, with an empty build folder, ``make signoff`` on 8 threads::

    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=37.752 period_ns=1.052 setup_slack_ns=0.035295 hold_slack_ns=0.010753 ...

Its final DEF is that of the first build byte for byte, the rebuilt check finds the six committed views equal
to those built again, and the target ran every own check after the verdict, each passing and each test failing on
its bad input (55 minutes in all). On that build, ``signoff run signoff/delta_prefetcher.toml --release``::

    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks ran on the same build with the commands of ``make signoff`` (its target stops at a failing
verdict), and all passed once the derate trace test had a bad input that is bad for this netlist (0b99653; run
r22's record):

========================================  ========================================================
Check                                     Release 1.3
========================================  ========================================================
Utilization                               51.95% at the floorplan (at most 52%), 58.70% placed
Regions, planned and placed               west half 62.5% and 63.0%, centre 51.7% and 49.6%,
                                          east 61.2% and 57.6% (at most 65%)
Insertion delay, aged                     269.7 to 320.5 ps (at most 350 ps)
Clock-pin transition at SS                47.7 ps (at most 60 ps)
Clock trunk share on M6 and M7            96.04%, no mixed net
SLVT share                                0%
Scan shift through 16 chains              14,371 flops, 1,082 shifts
Cells without a load                      none
Floorplan and scan targets                pass
Four-state run                            pass
Vectors against the generator             both folders, each at its period (CI)
Clock ratio (``make check-clock-ratio``)  source_enables passes at 1.052 ns on tests/cases/clk_1052ps;
                                          the 1.176 ns vectors fail at 1.052 ns, as expected
Derates and the derate trace              the SDCs hold 1.559 / 0.702 / 1.509; the release netlist
                                          traces 1.542 / 0.707 / 1.400, none harsher
Abstract and pin order                    225 signal pins on release 1.0's layer, edge and rectangle
========================================  ========================================================

Function at the signed-off period: bench 16 of 16 items with every locked run, ``source_enables`` on its vectors
for 1.052 ns; lines 100% (530 of 530) and branches 99.2% (259 of 261); mutants 30 of 30 and 20 of 20; gate-level
runs 24 of 24, each from three random starts and from all ones, on the synthesized and the final netlist.

Power
-----

Sign-off's power on the workload at TT and 1.052 ns is 37.75 mW against the goal of 47.0 mW. By class (``make
power-breakdown`` on the release run):

=================================  ==========  ==========
Class                              mW          Run r20
=================================  ==========  ==========
Macros' fixed budgets              12.20       12.20
Macros' dynamic power, gated       11.38       11.38
Repair buffers                     3.33        3.17
Clock tree above the gates         2.40        2.37
Combinational logic                2.36        2.35
Register data                      1.65        1.66
Register clock pins, free          1.36        1.36
Macros' leakage                    1.29        1.29
Clock tree below the gates         0.59        0.60
Register clock pins, gated         0.53        0.53
Synthesis buffers and inverters    0.41        0.41
Clock gates and hold buffers       0.21        0.18
Cell leakage                       0.03        0.03
Total                              37.75       37.51
=================================  ==========  ==========

The 0.24 mW over run r20 is in the repair buffers (401 more) and the hold buffers (105 more).

The 850 MHz bin
---------------

The layout is the same in both bins. The twelve locked runs were run once at 1.176 ns on the 1.176 ns vectors, on
the RTL and on both netlists of this build: a scratch copy of commit c8c9334 whose design.json gives clk 1.176 ns and
the ``source_enables`` run the vectors in tests/cases, with this build's folder, ``signoff run ... --only
bench,gatesim`` with an output folder of its own::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PARTIAL delta_prefetcher (not signed off): 2 passed; not run: lock, design, coverage, ...

No other sign-off at 1.176 ns was run on this layout: every timing bound at 1.176 ns is looser than at 1.052 ns, and
hold does not depend on the period. Release 1.2 remains a signed-off release at 850 MHz.

Run r20's layout, for the record
--------------------------------

Run r20's layout, the first of release 1.3, was built twice from clean checkouts (f192b48, and ece834c on a replaced
machine) and gave SIGNOFF OPEN: every timing, layout and decks check passed, and the locked ``source_enables``
vectors, timed for 1.176 ns, failed at 1.052 ns with the checks that need every run to pass. Its figures are in run
r20's record and in the commits of that time; the lock then gave vectors for 1.052 ns (design review AA1).

Run r20's layout at 850 MHz
---------------------------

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
File                                Change from run r20's views
==================================  ==========================================================================
delta_prefetcher.lef                unchanged: every pin's layer, edge and rectangle as in release 1.0
delta_prefetcher_slow.lib, _fast    arcs of run r22's layout, from the hand-off's extraction, with the
                                    constraints at 1.052 ns and the macros' checks at 1.509
delta_prefetcher_shift_slow.lib,    arcs of run r22's layout
delta_prefetcher_shift_fast.lib
delta_prefetcher_pins.csv           unchanged
==================================  ==========================================================================

Earlier releases build from their own commits, each from a clean checkout with an empty build folder: release 1.0
from 7efd407 with ``make signoff``, release 1.0.1 from 0a48a4b with ``make signoff``, release 1.1 from 0a48a4b with
``make eco1``, and release 1.2 from 753cd2a with ``make signoff``. Release 1.2 is signed off at 850 MHz (SIGNOFF
PASS, 30 checks with its release bars). Their whole sign-off was not run again in this release.
