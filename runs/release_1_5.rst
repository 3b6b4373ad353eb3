Release 1.5
===========

Release 1.5 is ECO 2: register TRAINING (0x0A), whose bit SKIP_HITS keeps prefetch hits from training the block
(Interface changes in ECO 2), made in metal only on release 1.4's final database. Cells, outline, pins, pin order and
every layer from V5 to M9 are release 1.4's; the masks of M1 to M5 and V1 to V4 change. Run r24 is its layout.

Release 1.5 is signed off: SIGNOFF PASS with sign-off's release bars on a clean build of ``make eco2``, with
signoff/pending empty and every own check passing.

Build
-----

A clean checkout of commit 96f78b8 with an empty build folder, ``make eco2 SIGNOFF_ARGS=--record`` on 8 threads::

    SIGNOFF PASS delta_prefetcher_eco2: 30 passed; not applicable: antenna, levels, faults, record
    figures: power_mw=38.035 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401 synth_cells=46971

The views built from the ECO's layout equalled those committed in views/eco2 (written by ``make eco2-handoff`` from
the same patch on a byte-identical base), so the rebuilt check passed in the first run. The recorded figures were
committed (8ffbc83), and on the same build, at commit 8ffbc83::

    signoff run signoff/delta_prefetcher_eco2.toml --release
    SIGNOFF PASS delta_prefetcher_eco2: 31 passed; not applicable: antenna, levels, faults
    figures: ... power_mw=38.035 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401
        timed_endpoints=75012 exceptions=13 max_delays_ns=1.052

The release bars pass with nothing open: signoff/pending is empty, the frozen check holds the layout to release
1.4's final database (no cell added, removed, moved or resized; V5 to M9, ports, pins, pin order and outline
unchanged), the rebuilt check finds the six views in views/eco2 equal to those built again, the goals include
cells_added, cells_removed, cells_moved and cells_resized at 0, and the record check finds every recorded figure
within its bound. The project's own checks ran within ``make eco2`` on the same build and each passed (run r24's
record). The training run, which sign-off's release bars do not run, passed on the RTL and both netlists in ``make
eco2-training`` on this build, and once at 1.176 ns on the 1.176 ns vectors on a working build whose ECO layout is
this one's, byte for byte.

Margins against release 1.4
---------------------------

The ECO moves no cell, so every path of release 1.4 keeps its cells and, but for the 34 rerouted nets and their
neighbours' coupling, its wires. The block's figures:

=================================  ======================  ======================
Figure                             Release 1.4 (run r23)   Release 1.5 (run r24)
=================================  ======================  ======================
Setup, func SS                     +36.7 ps                +36.7 ps
Hold, func FF                      +8.4 ps                 +8.4 ps
Setup, shift SS                    +127.5 ps               +56.9 ps, the TRAINING read-back
Power on the workload              38.034 mW               38.035 mW
Static IR drop, VDD and VSS        0.94%, 0.79%            0.94%, 0.79%
Wire                               508,019 um              508,319 um
Cells added, removed, moved,       -                       0, 0, 0, 0
resized
Nets rerouted                      -                       34, on M2 to M5
=================================  ======================  ======================

Run r24's record gives the patch cell by cell, the nets rerouted and the setup and hold of every new path at SS and
FF.
