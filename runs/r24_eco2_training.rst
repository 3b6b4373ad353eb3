ECO 2 in metal only: register TRAINING (run r24)
=================================================

ECO 2 adds register TRAINING (0x0A), whose bit SKIP_HITS keeps prefetch hits from training the block (Interface
changes in ECO 2). It is made on release 1.4's final database (run r23) with the spares of the base only: no cell
is added, removed, moved or resized, and every wire and via from V5 up stays, so the masks that change are M1 to M5
and V1 to V4. Release 1.4's sources stay as released; ECO 2's RTL and model changes are patches in eco/eco2, with
the new run's vectors, the patch list and the sign-off configuration ``signoff/delta_prefetcher_eco2.toml``.

The patch
---------

The patch list (``eco/eco2/patch.txt``) was written by hand from the patched RTL. Each base net that it taps was
first checked by enumeration of its cone against its function, and the whole netlist is proved against the patched
RTL afterwards. The register bank already computes the access strobe (``perform``, net13149) and the compare of
address bits 7:4 with 0 (``_023102_``), so the decode of 0x0A takes four gates more. The strobe's other polarity
(``_023101_``) runs on M6, which a metal-only ECO may not touch, so the true one is used. SKIP_HITS lives in the spare
flop of cluster 24, which is on clk, the scan enable tree and a scan chain in the base; only its data input moves off
the tie, and its output gains four loads besides its scan link.

=================  =======  ==================  ====================================================
Spare              Cell     Place (um)          Function
=================  =======  ==================  ====================================================
spare_c24_nand0    NAND2x1  (36.882, 116.100)   not (perform and address bits 7:4 all low)
spare_c24_nand1    NAND2x1  (36.180, 115.830)   not (address bits 2 and 0 both low)
spare_c24_nor0     NOR2x1   (38.178, 115.560)   address bits 3 and 1 both high
spare_c24_nor1     NOR2x1   (37.206, 116.100)   perform, with bits 7:4, 2 and 0 low
spare_c27_nand0    NAND2x1  (39.744, 126.630)   not (perform and address 0x0A)
spare_c27_nor0     NOR2x1   (40.338, 126.630)   TRAINING write (adds request_write)
spare_c24_inv0     INVx2    (35.964, 115.830)   SKIP_HITS in true polarity
spare_c24_oai      OAI21x1  (36.558, 115.830)   not (out of reset and (write or SKIP_HITS))
spare_c24_aoi      AOI21x1  (37.260, 115.560)   next SKIP_HITS: 0 in reset, the write data, else kept
spare_c24_flop0    SDFHx1   (35.262, 115.290)   SKIP_HITS, its output inverted
spare_c27_nor1     NOR2x1   (40.932, 127.440)   read term: access of 0x0A with SKIP_HITS set
spare_c27_buf      BUFx4f   (42.336, 126.900)   drives the read term 65 um east to the read data
spare_c71_nor0     NOR2x1   (102.492, 129.600)  not (old read data bit 0 or the read term)
spare_c71_inv0     INVx2    (102.114, 129.870)  new data input of response_rdata[0]
spare_c18_buf      BUFx4f   (26.082, 100.710)   drives SKIP_HITS 58 um to the training input register
spare_c01_inv0     INVx2    (4.104, 63.450)     the old data input of input_valid, inverted
spare_c01_aoi      AOI21x1  (3.402, 63.180)     old input_valid data and not (prefetch hit and SKIP_HITS)
=================  =======  ==================  ====================================================

The prefetch hit is taken after the hold buffers of its own input register, so that the new path into
``input_valid`` starts with the hold margin that the base gave ``trn_prefetch_hit``. The first version drove the read
term 34 um from the NOR2 in cluster 27 to the buffer of cluster 47 and broke the slew limit at that buffer's input
(119.6 ps against 110 ps); the buffer of cluster 27 itself, beside the NOR2, now drives the long wire, and the ECO's
worst slew is 81 ps.

Route
-----

Of 64,874 nets, the 34 that the patch touches were routed on M2 to M5 in a session read from the patched DEF, with
every other net held as special wiring and V4 blocked over the ten macros: 16 new nets, 13 base nets with new loads
or a moved pin, and the tie nets of the five clusters used. Their wiring was spliced into the patched DEF, which
refuses any change to another net or a layer above M5::

    [INFO FLW-0542] 64840 nets held as special wiring, 34 to route: ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0544] 1 violations in the router's report, 0 on the routed nets

The one violation is release 1.4's own M4 spacing between the two DT1 macros, which sign-off's DRC does not count.

Build and sign-off
------------------

A clean checkout of commit 96f78b8 with an empty build folder, ``make eco2 SIGNOFF_ARGS=--record`` on 8 threads:
release 1.4's layout (the same final DEF as run r23's, byte for byte), the patch, the route and the splice, the
ECO's views and its whole sign-off::

    SIGNOFF PASS delta_prefetcher_eco2: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=46971 die_area_um2=28367 core_area_um2=26902 cell_area_um2=10994
        wire_length_um=5.0832e+05 power_mw=38.035 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401
        timed_endpoints=75012 exceptions=13 excepted_endpoints=15250 max_delays_ns=1.052

Sign-off's frozen check compares the layout with release 1.4's final DEF: cells_added, cells_removed,
cells_moved and cells_resized are 0, 34 nets were rerouted, and base_layers, ports, pins, pin order, outline and
every layer from V5 to M9 show 0 changes. Equivalence of the ECO's netlist with the patched RTL's synthesis and
with the patched RTL passed, as did the bench (16 of 16), coverage (lines 100%, branches 99.2%), mutants (30 of 30
and 20 of 20), the gate-level runs (24 of 24), DRC, LVS and routing (0 violations). The six views built from the
ECO's layout equal those committed in views/eco2.

The masks that change are M1 to M5 and V1 to V4. The ECO's wire is 508,319 um against the base's 508,019 um.

The thirteenth run
------------------

Sign-off takes at most twelve runs from design.json ("The bench has twelve runs at most"; a thirteenth gave
``fail bench/runs: 13 runs (at most 12)``), and the twelve locked runs fill them. The ``training`` run is therefore
an extra bench in ECO 2's configuration, which sign-off counts for coverage and mutants but runs neither on the
netlists nor at a release. ``make eco2-training`` gives it to sign-off as the only run of a scratch configuration,
for the bench and the gate-level runs::

    PASS  bench        5 of 5 items passed
    PASS  gatesim      2 of 2 items passed
        synth/test=training,cases=clk_1052ps: passes from seed1, seed2, seed3, ones
        final/test=training,cases=clk_1052ps: passes from seed1, seed2, seed3, ones

The same run at 1.176 ns, on the 1.176 ns vectors (eco/eco2/cases), with design.json's clk at 1.176 ns in the
scratch configuration, passed the bench and both gate-level runs as well. It ran once, on a working build whose ECO
layout is the release build's, byte for byte.

Timing of the new paths
-----------------------

``make eco2-paths`` times every path through the 16 nets that the patch made, in the hand-off's sessions on the
ECO's extraction:

============  ======================================================  ==========  ==========
Check         Path                                                    SS          FF
============  ======================================================  ==========  ==========
setup         the clk reset synchronizer to SKIP_HITS                 +237.2 ps   +629.6 ps
setup         ``request_address`` (cfg_clk) to response_rdata[0]      +56.9 ps    +564.8 ps
setup         ``trn_prefetch_hit`` to input_valid                     +278.2 ps   +414.3 ps
hold          SKIP_HITS to itself                                     +165.6 ps   +70.3 ps
hold          into response_rdata[0]                                  +143.9 ps   +56.0 ps
hold          ``trn_prefetch_hit`` to input_valid                     +71.8 ps    +30.9 ps
============  ======================================================  ==========  ==========

The address path into the read data is the qualified crossing from the cfg_clk side, held to its ``set_max_delay``;
the two gates at the data pin take it from +130.5 ps on release 1.4's layout to +56.9 ps, now the worst setup of the
shift mode at SS (release 1.4's was +127.5 ps, into bit 10 of the same register). The block's worst setup and hold are release 1.4's paths, unchanged (+36.7 ps and +8.4 ps).

Own checks
----------

``make eco2`` ran the project's own checks on the ECO's build after the verdict, and each passed:

=========================================  ============================================================
Check                                      Run r24
=========================================  ============================================================
Utilization                                51.95% at the floorplan, 59.36% placed, as release 1.4
Regions, planned and placed                west 63.6% and 63.8%, centre 52.8% and 50.4%, east 61.5%
                                           and 57.9% (the plan from the patched RTL's modules)
Cells without a load                       none
Scan shift through 16 chains               14,589 flops, 1,097 shifts, as release 1.4
Floorplan and scan targets                 pass; chains of 968 to 969 flops, as release 1.4
Spares                                     17 used (1 SDFHx1, 3 INVx2, 3 NAND2x1, 5 NOR2x1, 2 AOI21x1,
                                           1 OAI21x1, 2 BUFx4f); the rest tied and open. Near cluster
                                           24 the nearest free NAND2, NOR2, AOI21 and OAI21 are now
                                           20.7 to 22.4 um away (printed, judged only on a base)
Vectors against ECO 2's model              both periods byte for byte, the locked runs too; an altered
                                           byte of the 1.052 ns set refused
Equivalence with the patched RTL           EQUIVALENT (registers free, scan inputs tied low)
The training run, RTL and both netlists    bench and gate-level runs pass
=========================================  ============================================================

Not run: a whole sign-off of the ECO's layout at 1.176 ns; at that period only the training run was run, once, on
the RTL and both netlists.
