Release 1.3 built again for its sign-off (run r22)
==================================================

Run r20 laid release 1.2's RTL out at 1.052 ns and met every timing, layout and decks check, but release 1.3 was
not signed off: the locked ``source_enables`` vectors timed their register accesses for 1.176 ns. This run takes
the lock's vectors for 1.052 ns, makes the macros' corner scaling no kinder than the netlist that is handed off,
and builds release 1.3 again from a clean checkout. The RTL is still release 1.2's, unchanged.

What changed
------------

============================================  =============================================================
Change                                        Commits
============================================  =============================================================
``source_enables`` reads the lock's vectors   14f429c: design.json's run reads tests/cases/clk_1052ps; the case
for 1.052 ns                                  check writes both folders again from the model, each at its
                                              period, and refuses an altered byte
Pending rows leave                            0c7b0bb: sign-off's function groups at 1.052 ns pass on 0d7c9e2
                                              (bench 16 of 16, lines 100%, branches 99.2%, mutants 30 of 30
                                              and 20 of 20)
Macro derates, the harsher of every trace     0d7c9e2 (checks at SS 1.452), c8c9334 (1.509), with the built
                                              netlist traced at every sign-off
No router via onto a macro                    35a23f5: V4 blocked over every macro's outline
Derate trace test, a bad input that is bad    0b99653
============================================  =============================================================

The first layout, and the via onto the filter's pins
----------------------------------------------------

The first layout with the checks at 1.452 (a clean checkout of 0c7b0bb, ``make signoff SIGNOFF_ARGS=--record``)
stopped at the final report: the detailed router left 205 markers after four rounds (5,443, 1,120, 410, 158, 141
by round, against run r20's 5,753, 1,197, 393, 136, 108 and then 0), 201 of them on M4 at x = 104.10 to 104.15 um,
the east edge of the filter's west bank (its pins face east, across the pin channel). Extraction refused the layout
for its 40 shorts::

    Violations left: 77 Metal Spacing on M4, 58 Lef58SpacingEndOfLine on M4, 40 Short on M4, ...
      18 at ( 104.10 11.72 ) - ( 104.15 12.98 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 40 faults of the layout; no parasitics are kept.

Every marker pairs a signal net of that bank's pins with VDD, VSS or the macro itself. The macro's M4 supply
stripes run to 0.048 um of its edge, beside the pins (a pin is 0.024 um deep), and its M4 obstruction to 0.1 um.
The DEF of the routed database holds 58 signal vias from M5 onto M4 inside that bank's outline, on the M5 track
0.028 um inside the edge, whose M4 enclosure reaches 0.084 um in, onto the stripes; run r20's DEF holds none, in
either bank. For ``rdata_out[3]``, run r20 drops its via at x = 104.220 um, outside the macro, and this layout at
104.172 um. The bank's logic lies west of it in both layouts (224 of its pins' loads against 188 in run r20), so
those nets cross over the macro on M5 and M6 and climb at the pin; the global router's tightest area moved there
(101.5 to 103.7 um, 93% of what the detailed router can fill). Rerouting the 57 nets alone on the routed database
gave the same markers, so the cause is the access, not the order.

The pre-global-route script now blocks V4 over every macro's outline, after the power grid has laid its vias onto
the macros' supply pins; the closing ECO, which sources the same script, gets the same blockage, and the final
report deletes it with the flow's other routing obstructions. On the same database the router then finished with
937, 188, 27, 16 and 0 markers and the one that run r20 also leaves among the DT1 pair's supplies, which it does not
count and sign-off's DRC does not find. Sign-off's slack, electrical, corners and parasitics groups passed on its
closing ECO (setup +36.5 ps, hold +9.2 ps).

The macros' corner scaling
--------------------------

The netlist of that first layout, synthesized with the checks at 1.452, traced 1.532 late, 0.710 early and 1.509 on
the checks at SS: 24 of the 80 flops that capture the macros' data were LVT, whose setup scales by 2.10 to SS against
the RVT flop's 1.35, where run r20's netlist had 16 and release 1.0's 8. Its list was committed beside the other two
(constraints/table_loop_cells_r22.txt), and the harsher-of rule gives 1.559, 0.702 and 1.509 (specification,
Budgets). Synthesis with 1.509 traces 1.542, 0.707 and 1.400 (72 RVT flops), none of them harsher, which ``make
check-derate-trace`` confirms on the release build. The layout with 1.452 was not taken further.

Build
-----

A clean checkout of commit c8c9334 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads,
45 minutes from synthesis to sign-off's verdict::

    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
        levels, faults, record
    figures: ... synth_cells=47020 die_area_um2=28367 core_area_um2=26902 cell_area_um2=10817
        wire_length_um=5.0887e+05 power_mw=37.752 period_ns=1.052 setup_slack_ns=0.035295 hold_slack_ns=0.010753 ...

The rebuilt check failed because the committed views were run r20's; the six views rebuilt from this layout
replaced them with the recorded figures (a3c6350; the abstract and the pin order are unchanged, byte for byte).
Every other check passed, among them the bench at 1.052 ns (16 of 16 items, ``source_enables`` on its 1.052 ns
vectors), coverage (lines 100%, 530 of 530; branches 99.2%, 259 of 261), mutants (30 of 30 and 20 of 20) and the
gate-level runs (24 of 24 on both netlists from every start). signoff/pending is empty.

The project's own checks ran after the verdict stopped the target, with the commands of ``make signoff``, and
passed but one: the derate trace test saw no failure, because its bad input (release 1.0's list alone, 1.400 on the
checks) was not bad for this netlist, which traces 1.400 too. The test now takes a hand-written list kinder than
any trace (0b99653) and fails on this netlist in six factors, as it must.

=========================================  ===========================================  ==========================
Check                                      Run r22                                      Run r20
=========================================  ===========================================  ==========================
Utilization                                51.95% at the floorplan, 58.70% placed       51.97%, 58.59%
Regions, planned and placed                west 62.5% and 63.0%, centre 51.7% and       62.5/60.4, 51.8/55.7,
                                           49.6%, east 61.2% and 57.6% (at most 65%)    61.1/57.5
Insertion delay, aged                      269.7 to 320.5 ps (at most 350 ps)           272.3 to 311.1 ps
Clock-pin transition at SS                 47.7 ps (at most 60 ps)                      47.1 ps
Clock trunk share on M6 and M7             96.04%, no mixed net                         96.39%
SLVT share                                 0%                                           0%
Scan shift through 16 chains               14,371 flops, 1,082 shifts                   the same
Cells without a load                       none                                         none
Floorplan and scan targets                 pass                                         pass
Four-state run                             pass                                         pass
Clock ratio                                ``source_enables`` passes at 1.052 ns on     on vectors written in the
                                           tests/cases/clk_1052ps; the 1.176 ns         build
                                           vectors fail there, as expected
Derate trace                               1.542 / 0.707 / 1.400, none harsher than     not run
                                           1.559 / 0.702 / 1.509
Abstract and pin order                     225 signal pins on release 1.0's layer,      the same
                                           edge and rectangle
Placed instances without taps and fill     64,047                                       63,818
=========================================  ===========================================  ==========================

Timing
------

``make report-table-loop`` (the hand-off's session at SS with its extraction; on run r20's build it gives that
record's figures again) reads the loop and the macros:

===============================  ========  ========  ===============================================================
Setup at SS, func                Run r20   Run r22   Worst path in run r22
===============================  ========  ========  ===============================================================
Out of the macros (S3)           +36.9     +52.2     DT3 macro 2 ``rd_out[21]`` to ``u_chain.predicted_delta[6]``,
                                                     14 cells
Into the macros (S4)             +104.5    +127.9    ``u_chain.base_offset[0]`` to DT2 macro 0 ``addr_in[2]``, 21
                                                     cells
Into the delta tables, any       +74.8     +63.9     ``u_history.select[32]`` to DT2 macro 0 ``addr_in[4]`` (the S2
start                                                address path), 24 cells
Into any macro                   +47.9     +47.9     ``u_filter.lookup_line[0]`` to filter bank 1 ``wmask_in[0]`` (run
                                                     r20: bank 0's read into its own ``wmask_in[0]``)
===============================  ========  ========  ===============================================================

The checks at 1.509 instead of 1.400 take 5.5 ps from every setup into a delta-table macro (its 50 ps setup times
0.109) and from every setup into a filter bank alike. The S2 address path, which ends at the macros' address and was
+67.7 ps in run r20, reads +63.9 ps and is now the worst into the tables; the update write, the worst into them in
run r20 (+74.8 ps), reads +74.5 ps. Both loop stages gained on the new synthesis: the first stage from the macros
passes 14 cells against 15, and the second starts from ``base_offset`` rather than ``predicted_delta``. The block's
worst path is no longer in the loop but in the register bank's event counter carry (+35.3 ps, run r20 +51.3 ps), a
path that touches no macro, so the derate is not what moved it: it is the same RTL placed again.

``make timing-paths PATHS_SLACK=150`` gives every class under +150 ps:

==========================================  ==========  ======  ========================================
Class                                       Endpoints   Worst   Worst path
==========================================  ==========  ======  ========================================
Register bank counters                      12          +35.3   ``event_count[4][0]`` carry
Other (filter lookup into its write mask)   38          +47.9   ``lookup_line[0]`` to bank 1 ``wmask_in``
Table loop out of the macros                9           +52.2
Throttle                                    162         +56.5   ``pending[1]`` to ``degree[3][2]``
Training queue into the history select      49          +62.1
Filter read into the counters               59          +63.4
S2 address path                             165         +63.9
pf_ready into the request issue             63          +67.8
Configuration into the throttle             6           +71.5
Update write into the kept words            465         +73.6
Update write into the macros                154         +74.5
Keep stage into the kept words              203         +81.8   every other class holds more
==========================================  ==========  ======  ========================================

Hold at FF is +10.8 ps (a history keep word's scan link into the next entry), against +9.2 ps in run r20.

Repair cells
------------

``checks/repair_cells.py`` on the final netlist, by the name that each repair gives its cells:

==================================  ========  ========
Cause                               Run r20   Run r22
==================================  ========  ========
Slew and capacitance (placement)    5,054     4,980
Setup, buffering                    8,782     9,023
Setup, rebuilt logic                391       519
Hold                                395       500
Port buffers                        184       185
Total                               14,806    15,207
==================================  ========  ========

The net classes that name the history entries hold 6,097 of them (6,158 in run r20 by the same count, which sums
every class naming ``u_core.u_history.g_entry``; run r20's record gave 6,357 by a count that this one does not
reproduce). The repair cells stay at about 24% of the placed instances (design review AA3).

The macros' clocks
------------------

``make report-macro-clocks`` at SS: the eight delta-table macros' clocks arrive at 269.7 to 289.9 ps, 1.5 to 18.9
ps before the mean of the flops that capture their data, and the filter banks' read clocks at 292.5 and 295.7 ps,
1.2 ps before and 2.0 ps after theirs.
