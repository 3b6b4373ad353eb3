Release 1.4
===========

Release 1.4 hands the block to slice integration at 950 MHz with spare clusters in its base, so that a fix found
after the masks are made can be made in metal only. Its RTL, outline, pins, grade and limits are release 1.3's, and
every target and bound that release 1.3 meets is met again. Run r23 is its layout.

Release 1.4 is signed off: SIGNOFF PASS with sign-off's release bars, on the build of run r23, with signoff/pending
empty and every own check passing.

Build
-----

A clean checkout of commit d181c3c with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads::

    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
        levels, faults, record
    figures: power_mw=38.034 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401 synth_cells=47020

The rebuilt check failed on the four timing models, which were release 1.3's; the abstract and the pin order came
out byte for byte as committed. The views rebuilt from this layout were committed with the recorded figures
(4657956), and on the same build, at commit 4657956::

    signoff run signoff/delta_prefetcher.toml --release
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... power_mw=38.034 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401
        timed_endpoints=75010 exceptions=13 max_delays_ns=1.052

The release bars pass with nothing open: signoff/pending is empty, the rebuilt check finds the six committed views
equal to those built again, and the record check finds every recorded figure within its bound. Among the checks:
the bench at 1.052 ns (16 of 16 items), coverage (lines 100%, branches 99.2%), mutants (30 of 30 and 20 of 20), the
gate-level runs (24 of 24 on both netlists from every start), equivalence of the final netlist with the synthesized
one and with the RTL, structure and crossings with the spares in the netlist, DRC and LVS.

The project's own checks ran on the same build with the commands of ``make signoff`` (the target stops at a failing
verdict), and every one passed; each test of a check failed on its bad input. Run r23's record gives their figures
against release 1.3.

The 850 MHz bin
---------------

The layout is the same in both bins. The twelve locked runs were run once at 1.176 ns on the 1.176 ns vectors, on
the RTL and on both netlists of this build: a scratch copy of commit 4657956 whose design.json gives clk 1.176 ns and
the ``source_enables`` run the vectors in tests/cases, with this build's folder, ``signoff run ... --only
bench,gatesim`` with an output folder of its own::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PARTIAL delta_prefetcher (not signed off): 2 passed; not run: lock, design, coverage, ...

No other sign-off at 1.176 ns was run on this layout: every timing bound at 1.176 ns is looser than at 1.052 ns, and
hold does not depend on the period.
