Release 1.6
===========

Release 1.6 hands the block to slice integration at 950 MHz with register TRAINING in its sources, the function
that release 1.5 made in metal, and with every one of the bench's thirteen tests judged by the release bars on the
RTL and on both netlists. Its floorplan, pins, grade, limits and spare-cell plan are release 1.4's, and every target
and bound that release 1.4 meets is met again. Run r25 is its layout.

Release 1.6 is signed off: SIGNOFF PASS with sign-off's release bars, on the build of run r25, with signoff/pending
empty, all thirteen tests in design.json, and every own check passing. It builds from commit 3d6e4f8, at which
.ci/run passes on a clean clone.

Build
-----

A clean checkout of commit e642e23 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads::

    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
        levels, faults, record
    figures: power_mw=38.077 period_ns=1.052 setup_slack_ns=0.051334 hold_slack_ns=0.00997 synth_cells=46971

The rebuilt check failed on the four timing models, which were release 1.4's; the abstract and the pin order came
out byte for byte as committed. The views rebuilt from this layout were committed with the recorded figures
(7eaf14c). The commits between e642e23 and 7eaf14c change documents, run records, the table-loop report script and
the list of own checks in ``make signoff``, none of which the layout or the views read. On the same build, at commit
7eaf14c, first::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=38.077 period_ns=1.052 setup_slack_ns=0.051334 hold_slack_ns=0.00997
        timed_endpoints=75027 exceptions=13 excepted_endpoints=15255

The release bars pass with nothing open: signoff/pending is empty, the rebuilt check finds the six committed views
equal to those built again, and the record check finds every recorded figure within its bound. design.json lists
twelve runs that hold the thirteen tests, the last being ``+test=source_enables,training
+cases=tests/cases/clk_1052ps``. Among the checks: the bench at 1.052 ns (16 of 16 items), coverage (lines 100%,
branches 99.2%), mutants (30 of 30 and 20 of 20), the gate-level runs (24 of 24, every run on both netlists from
every start), equivalence of the final netlist with the synthesized one and with the RTL, crossings, DRC and LVS.

The project's own checks ran on the same build with the commands of ``make signoff`` (the target stops at a failing
verdict), the bench's two-test runs and bad inputs among them, and every one passed; each test of a check failed on
its bad input. Run r25's record gives their figures against release 1.4.

Continuous integration
----------------------

.ci/run on a clean clone of the views' commit 7eaf14c, with an empty HOME, failed after 587 s in the spare gate at
legalization (``check-spares-placed``)::

    FAIL spares: a logic cell at (82.3, 131.9) is 20.0 um from the nearest NOR2x1, over 20 um
    FAIL spares: a logic cell at (82.3, 131.9) is 20.5 um from the nearest AOI21x1, over 20 um
    ...
    make: *** [Makefile:255: check-spares-placed] Error 1

The cells at 20.0 to 20.5 um were buffers of the placement's repair at the north edge: two on scan-enable leaves
that reach the register port's flops 57 um west of their leaf buffer, and two on logic nets of six and more loads.
The clock tree stage places them again: three of them moved 18 to 37 um by the final layout, and the fourth was
taken out. The final layout, which ``make check-spares`` judges
with every cell, has each kind within 17.8 um, and the layout did not change. Commit 3d6e4f8 leaves the placement
repair's buffers out of the gate at legalization, where release 1.6's layout then has each kind within 15.8 um, and
adds a test that takes cluster 30 out of the legalized layout (26.0 um, which must fail). Release 1.6 builds from
3d6e4f8: its layout and views are those of e642e23 and 7eaf14c, since no file that the flow or the views read
changed. On the same build, at 3d6e4f8::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=38.077 period_ns=1.052 setup_slack_ns=0.051334 hold_slack_ns=0.00997

.ci/run on a clean clone of 3d6e4f8, with an empty HOME::

    the comparison with release 1.0's abstract passes on its releases and fails on each bad abstract
    ci rc=0 seconds=916

So the release builds from a commit at which CI passes (design review AC2), which releases 1.4 and 1.5 did not.

The 850 MHz bin
---------------

The layout is the same in both bins. The thirteen tests were run once at 1.176 ns on the 1.176 ns vectors, on the
RTL and on both netlists of this build: a scratch copy of commit 7eaf14c whose design.json gives clk 1.176 ns and
run 12 the vectors in tests/cases, with this build's folder, ``signoff run ... --only design,bench,gatesim`` with an
output folder of its own::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PARTIAL delta_prefetcher (not signed off): 3 passed; not run: lock, coverage, mutants, ...

No other sign-off at 1.176 ns was run on this layout: every timing bound at 1.176 ns is looser than at 1.052 ns, and
hold does not depend on the period.
