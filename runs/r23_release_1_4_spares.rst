Release 1.4: spare clusters in the base (run r23)
=================================================

Release 1.3 had no spare cells, so a fix found after the masks are made would have needed a new base (design
review AB1). Release 1.4 keeps release 1.3's RTL, outline, pins, grade and limits, and adds spare clusters by a
layout script (specification, Spare cells). This run is the layout that does it, taken to sign-off from a clean
checkout.

What changed
------------

==============================================  =============================================================
Change                                          Commits
==============================================  =============================================================
Spare clusters after the incremental global     d181c3c: ``flow/scripts/spare_cells.tcl``, sourced by the
placement, spare flops on clk, the scan         placement's last hook
enable tree and the chains
Spare report, its test, spares in the region    d181c3c: ``make check-spares``, ``make test-spares``; the
plan, the unloaded-cell check and the           unloaded-cell check excepts ``spare_*`` by name, and its new
placed-instance breakdown                       test case shows look-alike names still failing
Equivalence of the placed netlist               038f03c: the compared copy has the scan inputs tied low, so
                                                the paired proof drops the spare flops
CI judges the spread after legalization         42df51f
==============================================  =============================================================

How far the clusters reach
--------------------------

The clusters are chosen by a greedy cover of bins that hold logic once the incremental global placement has
settled it. Four layouts were judged on the final database, each a full run of the flow with only the script
changed:

============================  ========  =========  ======================================================
Cover                         Clusters  Farthest   Where the farthest logic cell stood
============================  ========  =========  ======================================================
2 um bins, 14 um, cells only  78        32.2 um    a scan-in port buffer at the south edge (10.1, 2.6),
                                                   and repair buffers at the north DT3 pins
with the block's pins and     80        20.7 um    repair buffers in the east band at (150.6, 64.1)
the macros' pins
1 um bins, 14 um, rows        99        20.9 um    timing repair buffers strung along nets from the centre
within 8 um of every macro                         into the east band, at (140.9, 74.7)
1 um bins, 13 um (release)    109       17.3 um    a scan-path buffer near the west edge (9.3, 15.0)
============================  ========  =========  ======================================================

Each miss was a repair buffer that lands after placement where no logic stood before: at a port, at a macro pin,
or along a long net through empty rows. The pins and the rows round the macros are now counted as logic, and the
reach leaves 7 um for such buffers. At 13 um the spares come to 1.96% of the other standard cells, under the
specification's 2%. At global placement some cells (the macros' clock gates in the pin channels) still stand
between the rows, up to 50 um from any row where a spare can go, so CI judges the spread after legalization
(``3_place``, every kind within 16.1 um).

Build
-----

A clean checkout of commit d181c3c with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads::

    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
        levels, faults, record
    figures: ... synth_cells=47020 die_area_um2=28367 core_area_um2=26902 cell_area_um2=10994
        wire_length_um=5.0802e+05 power_mw=38.034 period_ns=1.052 setup_slack_ns=0.036684 hold_slack_ns=0.008401 ...

The rebuilt check failed on the four timing models, which were release 1.3's; the abstract and the pin order came
out byte for byte as committed. The views rebuilt from this layout and the recorded figures were committed
(4657956). The project's own checks then ran with the commands of ``make signoff``, since the target stops at a
failed verdict, and every one passed.

=========================================  ============================================  ============================
Check                                      Run r23 (release 1.4)                         Run r22 (release 1.3)
=========================================  ============================================  ============================
Spares                                     109 clusters, 1,635 cells, 211.4 um2, 1.96%   none
                                           of the other standard cells; every kind
                                           within 17.3 um of every logic cell; 64 of
                                           the clusters in the west half, 32 in the
                                           centre, 13 in the east
Spare report with cluster 93 taken out     fails, a logic cell 33 um from an XOR2        not run
Utilization                                51.95% at the floorplan, 59.36% placed        51.95%, 58.70%
Regions, planned and placed                west 63.5% and 63.8%, centre 52.7% and        62.5/63.0, 51.7/49.6,
                                           50.4%, east 61.5% and 57.9% (at most 65%)     61.2/57.6
Insertion delay, aged                      269.0 to 319.7 ps (at most 350 ps)            269.7 to 320.5 ps
Clock-pin transition at SS                 47.9 ps (at most 60 ps)                       47.7 ps
Clock trunk share on M6 and M7             96.15%, no mixed net                          96.04%
Scan shift through 16 chains               14,589 flops (218 spares), 1,097 shifts       14,371 flops, 1,082 shifts
Chains 0 to 14                             968 to 969 flops                              953 to 954
Cells without a load                       none, 1,635 spares not counted                none
Derate trace                               1.542 / 0.707 / 1.400, none harsher          the same
Placed instances without taps and fill     65,322, of them 1,635 spares                  64,047
Repair cells by name                       14,970                                        15,207
=========================================  ============================================  ============================

Margins against release 1.3
---------------------------

The same netlist, placed again with the spares among it, gives these margins (sign-off's extraction, and
``make report-table-loop`` in the hand-off's session at SS; paths through the macros are estimates):

==============================  ===============  ===============  ====================================================
Figure                          Run r22          Run r23          Worst path in run r23
==============================  ===============  ===============  ====================================================
Setup, func SS                  +35.3 ps         +36.7 ps         filter bank 1: its read data bit 63 back to
                                                                  its write mask (filter update), 14 cells
Hold, func FF                   +10.8 ps         +8.4 ps          a spare flop's scan output into the next flop of
                                                                  its chain (spare_c73_flop1 to a throttle counter)
Table loop out of the macros    +52.2 ps         +41.2 ps         DT3 macro 0's read data to chain control's
(S3)                                                              predicted delta, 14 cells
Table loop into the macros      +127.9 ps        +147.5 ps        chain control's base offset to DT3 macro 3's
(S4)                                                              address
Into the delta tables, any      +63.9 ps         +61.0 ps         the history select to DT3 macro 1's address (S2)
start
Into any macro                  +47.9 ps         +36.7 ps         the filter path above
Latest aged clock arrival       320.5 ps         319.7 ps
Static IR drop, VDD and VSS     0.94%, 0.78%     0.94%, 0.79%
Power on the workload           37.75 mW         38.03 mW         218 more free-running flops and their tree
Regions, west placed            63.0%            63.8%            132.2 um2 of spares in the west half
Repair cells                    15,207           14,970
==============================  ===============  ===============  ====================================================

The worst hold is now a spare flop's scan link: the spares sit where the logic is densest and their chain
neighbours are dealt by place, and the hold repair after the tree closed it with 8.4 ps left, as it does any scan
link. Filter bank 1's read-to-write-mask path and the S3 stage are placement noise of a layout whose rows now hold
1,635 more cells; both stay well above zero, and S4 gained 19.6 ps.

Found after the release: CI's placed-design gate, run on a clean clone, failed on 3,270 supply pins of the spare
cells, open after global placement because only later stages connected them (sign-off's LVS and grid checks, on the
final layout, passed). The spare script now connects them itself (480de7a); the final DEF of that commit is run
r23's, byte for byte.

Not run here: a whole sign-off at 1.176 ns (the twelve locked runs at 1.176 ns are in the release record).
