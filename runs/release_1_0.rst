Release 1.0
===========

Release 1.0 hands the block to slice integration from the layout of run r13. That run's build, from a clean checkout
of commit 5bcda42 with an empty build folder, went through ``make signoff SIGNOFF_ARGS=--record`` and then through
the release bars on the same build, at eight threads in 32 minutes:

::

    signoff run signoff/delta_prefetcher.toml --release -j 8
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 857 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS delta_prefetcher: 30 passed; not applicable: frozen, antenna, levels, faults

The four checks not applicable are the same as in every earlier run: nothing is frozen, ASAP7 has no antenna rules,
no macro is a hardened block, and no project fault is listed. signoff/pending is empty. ``make handoff`` on the same
build wrote every view and both reports in 12 minutes at four jobs. Its views are byte for byte the ones committed in
``views/``, which sign-off's rebuilt check also compared, and its constraint check found the standalone SDCs within
0.000 ps of the committed ones in 120 slacks. The later commits of the release change only documents, pictures and
the recorded figures, so the build reads the same files.

Hand-off list (``build/handoff/``):

==============================  ==========================================================================
File                            Contents
==============================  ==========================================================================
delta_prefetcher.odb, .def      the final database of the closing ECO
delta_prefetcher.gds            layout, with the SRAM macros as empty cells
delta_prefetcher.lef            abstract (committed as ``views/delta_prefetcher.lef``)
delta_prefetcher_slow.lib       timing model at SS (committed in ``views/``)
delta_prefetcher_fast.lib       timing model at FF (committed in ``views/``)
delta_prefetcher.v, .spef       routed netlist and its parasitics
delta_prefetcher_func.sdc       functional constraints, reading no other file
delta_prefetcher_shift.sdc      scan shift constraints, reading no other file
delta_prefetcher_pins.csv       pin order (committed in ``views/``)
reports/clock_trunks.rpt        every clk net above the last buffer level, its wire per layer, clock-pin
                                transitions at SS
reports/aged_timing.rpt         each mode at SS, TT and FF: worst paths with derates, the table loop, port
                                groups, insertion delay
reports/sdc_comparison.rpt      the standalone constraints against the committed ones
reports/views.rpt               each view opened once
==============================  ==========================================================================

What was not checked: DRC and LVS inside the SRAM macros, which have no layout in the kit; the timing models inside
a parent design; the standalone constraints in a timer other than OpenROAD's. Every figure that rests on the macros'
typical-only views (paths through them, power and IR drop) is an estimate.
