Release 1.6: register TRAINING in the sources, all thirteen tests at the release (run r25)
=========================================================================================

Release 1.5 made register TRAINING in metal on release 1.4's base, and its run ``training`` was judged only by a
partial sign-off, since sign-off's bench takes twelve runs and the twelve locked tests filled them (design review
AC1). This run takes the block again from its sources with TRAINING folded in, the bench playing thirteen tests in
twelve runs, and release 1.4's floorplan, pins, region plan and spare clusters.

What changed
------------

==============================================  =============================================================
Change                                          Commits
==============================================  =============================================================
TRAINING in the RTL and the model, release      433361d: release 1.5's RTL and model patches as they stood;
1.5's ``training`` vectors at both periods      the generator writes the locked vectors again byte for byte
TRAINING in the specification and the           3120378, with ECO 2's patches, rules, configuration and views
interface document                              out of the main line
A bench run may play several tests; BENCH       3d0241b (and b678c44 for the runner); the last run plays
PASS only when every check passed; TRAINING     ``source_enables`` and then ``training`` on the 1.052 ns
in the directed tasks                           vectors
Table-loop paths in full, and a side-by-side    e642e23, aab7399
reading of two layouts' paths
==============================================  =============================================================

The layout scripts are release 1.4's. Synthesis gives 46,971 cells (47,020 in run r23): the TRAINING flop, its
decode and the gate on ``input_valid`` are a few cells, and the rest of the difference is the mapping of a netlist
that changed.

Build
-----

A clean checkout of commit e642e23 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads::

    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
        levels, faults, record
    figures: ... synth_cells=46971 die_area_um2=28367 core_area_um2=26902 cell_area_um2=10988
        wire_length_um=5.1102e+05 power_mw=38.077 period_ns=1.052 setup_slack_ns=0.051334 hold_slack_ns=0.00997
        timed_endpoints=75027 exceptions=13 excepted_endpoints=15255

The rebuilt check failed on the four timing models, which were release 1.4's. The abstract and the pin order came
out byte for byte as release 1.4's, whose pins are release 1.0's (the view check compares all 225). The final DEF is
byte for byte the one of the working build made from commit 3120378's sources, so the layout figures below hold for
both. Sign-off's bench, coverage, mutants and gate-level runs play all thirteen tests, ``training`` in run 12 after
``source_enables``::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed          (every run on both netlists from every start)
    coverage: lines 100%, 536 of 536; branches 99.245%, 263 of 265
    mutants: 30 of 30 caught, and 20 of 20 in control logic

The project's own checks ran on the same build with the commands of ``make signoff`` (the target stops at a failed
verdict), and every one passed. Each test of a check failed on its bad input, the bench's among them.

=========================================  ============================================  ============================
Check                                      Run r25 (release 1.6)                         Run r23 (release 1.4)
=========================================  ============================================  ============================
Spares                                     111 clusters, 1,665 cells, 215.2 um2, 2.00%   109 clusters, 1,635 cells,
                                           of the other standard cells; farthest logic   211.4 um2, 1.96%; 17.3 um
                                           cell 17.8 um from a spare flop, 16.0 to 17.3
                                           um from the other kinds
Utilization                                51.96% at the floorplan, 59.33% placed        51.95%, 59.36%
Regions, planned and placed                west 63.6% and 61.3%, centre 53.0% and        63.5/63.8, 52.7/50.4,
                                           56.5%, east 61.5% and 58.0% (at most 65%)     61.5/57.9
Insertion delay, aged                      264.5 to 318.6 ps (at most 350 ps)            269.0 to 319.7 ps
Clock-pin transition at SS                 47.8 ps (at most 60 ps)                       47.9 ps
Clock trunk share on M6 and M7             96.26%, no mixed net                          96.15%
Scan shift through 16 chains               14,594 flops, 1,097 shifts                    14,589, 1,097
Chains 0 to 14                             968 to 969 flops                              968 to 969
Cells without a load                       none, 1,665 spares not counted                none, 1,635
Placed instances without taps and fill     65,743, of them 1,665 spares                  65,322, 1,635
Repair cells by name                       15,145 (run r26's count)                      14,970
=========================================  ============================================  ============================

Margins against release 1.4
---------------------------

Sign-off's extraction, and ``make report-table-loop`` in the hand-off's session at SS; paths through the macros are
estimates:

==============================  ===============  ===============  ====================================================
Figure                          Run r23          Run r25          Worst path in run r25
==============================  ===============  ===============  ====================================================
Setup, func SS                  +36.7 ps         +51.3 ps         throttle: core 2's pending flag to its degree
Hold, func FF                   +8.4 ps          +10.0 ps         ``reg_wdata[1]`` to the register port's held data
Table loop out of the macros    +41.2 ps         +68.0 ps         DT2 macro 0's read data bit 31 to chain control's
(S3)                                                              predicted delta, 13 cells
Table loop into the macros      +147.5 ps        +115.8 ps        chain control's base offset to DT3 macro 1's
(S4)                                                              address, 28 cells
Into the delta tables, any      +61.0 ps         +76.3 ps         DT2's pending key to DT2 macro 0's write data
start
Into any macro                  +36.7 ps         +63.5 ps         the clk reset synchronizer to filter bank 1's write
                                                                  mask, 20 cells
Latest aged clock arrival       319.7 ps         318.6 ps
Static IR drop, VDD and VSS     0.94%, 0.79%     0.94%, 0.78%
Power on the workload           38.03 mW         38.08 mW
Regions, west placed            63.8%            61.3%
Spare reach, farthest           17.3 um          17.8 um          a spare flop
Repair cells                    14,970           15,145           within the 150 cells that placement draws differ by
                                                                  (run r26)
==============================  ===============  ===============  ====================================================

Every margin is met again. S4 is the one that gave ground, and the next section gives why.

The two paths of release 1.4, read cell by cell
-----------------------------------------------

``make report-table-loop`` writes each group's worst path in full (``table_loop_paths.txt``), and with
``PATH_PAIRS=runs/paths/r23_r25_pairs.txt`` it also times the worst paths of both runs by their start, a pin they
pass and their end in either layout. ``runs/paths/compare_paths.py`` sets one path of two reports side by side. Run
r23's layout was read from its clean build of commit 4657956 with the same script. The sums below are in ps.

======================================  ========  ========  ========  ========  ========  ========  ========  ========
Path, read in run r23 / run r25         Launch    Cells     Wires     Capture   CRPR      Setup     Slack     Cells
======================================  ========  ========  ========  ========  ========  ========  ========  ========
S3 worst of r23 (DT3 macro 0 bit 57     273.4     934.6     11.8      244.8     23.6      24.3      +41.2     13
to ``predicted_delta[2]``), r23
the same path in r25                    265.6     808.3     12.7      239.4     8.6       23.2      +155.3    13
S3 worst of r25 (DT2 macro 0 bit 31     278.8     830.7     13.1      244.6     23.6      21.1      +141.4    11
to ``predicted_delta[5]``), r23
the same path in r25                    277.7     891.7     13.4      243.9     8.6       18.7      +68.0     12
Into a macro, worst of r23 (filter      287.0     857.5     19.6      236.2     22.9      75.4      +36.7     13
bank 1 read bit 63 to its write mask)
the same path in r25                    275.2     840.6     21.9      246.2     22.5      75.4      +72.6     13
Into a macro, worst of r25 (clk reset   271.3     803.2     42.5      236.2     9.1       75.4      +69.8     20
synchronizer to bank 1's write mask)
the same path in r25                    301.0     788.6     43.3      246.2     8.6       75.4      +63.5     19
S4 worst of r25 (base offset to DT3     309.8     667.8     18.6      230.8     17.2      75.4      +193.3    21
macro 1's address), r23
the same path in r25                    298.0     711.6     50.5      226.0     8.6       75.4      +115.8    27
======================================  ========  ========  ========  ========  ========  ========  ========  ========

Launch and capture are the clock arrivals at the start and end pins, CRPR the common-path credit, and setup the
flop's setup or the macro's check. The causes of the differences:

- S3: the wires are within 1 ps in every case, so no cell moved far on either path. The cells differ because
  synthesis mapped the longest-match logic anew and the repair sized it differently (run r23's worst path has 12
  gates after the macro, 9 of them RVT, and the same path in run r25 has 12 other gates, 10 of them LVT, 126 ps
  less; run r25's worst takes one gate more in the OR tree than in run r23 and keeps its AO332 and AO331 cells at
  RVT and larger loads, 61 ps more). The common-path credit fell from 23.6 to 8.6 ps on both, because
  chain control's predicted-delta registers now hang under clock hub 2 (regions 9 and 10) while the table macros'
  clocks come from hub 3; in run r23 both sides shared clock tap 15. The registers stand 20 to 60 um further west
  than in run r23 (x = 67 to 112 um against 129 to 133 um).
- Into a macro: run r23's worst path gained 36 ps, from an earlier launch of the filter's read clock (12 ps), 17 ps
  less in its cells and a capture 10 ps later. Run r25's worst starts at the clk reset synchronizer, whose clock
  arrives 30 ps later than in run r23, because the clock tree builder gave region 0 (960 sinks) five buffer levels
  under its tap where run r23's had three (981 sinks); the path's cells and wires are within 15 ps of run r23's.
- S4: run r25's worst path carries 32 ps more wire and 6 more cells, a chain of 8 inverters from chain control's
  address logic at (112, 60) um to DT3 macro 1 at (186, 94) um, where run r23's stood at (127, 81) um. Chain control
  stands further west as a whole: 36 of its 78 named registers are in the west half, against 8 in run r23. The
  anchors hold it in the centre during the main global placement, and the incremental spread after their release
  lets it drift towards the history, which feeds it.

None of these differences comes from a spare's place or from the TRAINING cells. The spares are placed after the
incremental spread (``region_release.tcl`` sources ``spare_cells.tcl`` last), and chain control's address logic
already stood at (112, 59) um at the end of global placement, before any spare existed; the TRAINING flop and its
gates are in the register bank and the training queue's input register at the west edge, on none of these paths. So
nothing was changed for them. The drift of chain control is a placement effect of the new netlist. It costs S4 32
ps and leaves it at +115.8 ps, and a later layout can hold chain control in the incremental pass if S4 is needed.

Not run here: a whole sign-off at 1.176 ns (the thirteen tests at 1.176 ns are in the release record). The four
trials of the repair-cell plan on this build are run r26.
