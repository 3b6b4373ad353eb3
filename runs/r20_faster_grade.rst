Release 1.2 at 950 MHz, and its sources laid out at the new period (run r20)
=============================================================================

The 950 MHz grade runs clk at 1.052 ns on the same corner, derates and uncertainty as the 850 MHz grade. The port
budgets stay in ns, so every path inside the block loses 124 ps and every port path loses the same share. This
record times release 1.2 at the new period, groups what fails, and then lays the same sources out again with
synthesis and the layout aimed at 1.052 ns.

Release 1.2 timed at 1.052 ns
-----------------------------

Sign-off's timing (``signoff run --only parasitics,slack,electrical,clocks`` with an ``--out`` of its own, on release
1.2's final database from its release build, with the limits and SDCs at 1.052 ns):

::

    fail setup/func/SS: -0.043506 ns (at least 0), u_training.count[2]$_SDFF_PP0_/QN to
         u_core.u_history.select[7]$_DFF_P_/D; 175 of 29770 endpoints miss, by 2.644 ns in all

Hold, the electrical limits and the clock checks still pass. ``make timing-paths`` (the hand-off's session at SS
with sign-off's extraction, ``checks/path_classes.py`` on its list) puts the 175 endpoints into classes. Times are
in ps.

==========================================  =========  ======  =======  ========================================
Class                                       Endpoints  Worst   TNS      Worst path
==========================================  =========  ======  =======  ========================================
Training queue into the history select      36         -43.5   -1017.4  ``count[2]`` to ``select[7]``
Filter read into the counters               15         -40.8   -326.3   filter bank 0 to ``event_count[2][31]``
Throttle                                    28         -39.0   -469.9   ``pending_outcome[1]`` to ``degree[1][2]``
Table loop out of the macros                7          -37.5   -170.4   DT3 macro 0 to ``predicted_delta[0]``
S2 address path                             9          -26.2   -129.9   ``select[6]`` to DT3 ``pending_same_row``
Register bank counters                      10         -26.1   -77.4    ``event_count[0]`` carry
Update write into the macros                15         -22.5   -114.4   DT2 ``pending_key[5]`` to ``wd_in[54]``
History select into the replacement state   3          -21.4   -27.8    ``select[19]`` to ``entry_rank[29]``
Offset table update                         18         -20.0   -142.0   ``s3_last_offset`` to group confidence
Request issue (the pop)                     4          -17.2   -39.8    ``popped`` to ``pf_line``
Keep stage into the kept words              6          -13.6   -41.3    ``keep_index`` to a history entry's gate
Training queue                              1          -8.2    -8.2
pf_ready into the request issue             17         -7.0    -59.9    ``pf_ready`` to ``pf_line[27]``
Reset into the filter macros                4          -4.5    -17.9
Macro gate enables                          2          -0.9    -1.3     ``select[2]`` to DT3 macro 0's gate
==========================================  =========  ======  =======  ========================================

No crossing, reset bound or shift-mode path fails. In the table loop's worst path, the DT3 macro's read data
passes XNOR2x2, AO221x1, OR5x1, OR3x1, INVx1 and AO21x2 (the way hit), NOR2xp67 and AND2x2 (the first hit), three
AO221x1 in a chain (the delta mux), a BUFx6f, the AO332x2 of the source select and two inverters.

The first cells of each class's worst path, as ``checks/path_classes.py --show 8`` lists them:

::

    training queue into the history select: -43.5 ps, u_training.count[2]/QN to u_core.u_history.select[7]/D, 22 cells
        SDFHx1  NAND2x1  OR2x6  INVx5  OA22x2  INVx6  INVx6  INVx5 ...
    filter read into the counters: -40.8 ps, u_filter.g_bank[0].u_bank.u_macro/rdata_out[29] to u_registers.event_count[2][31]/D, 19 cells
        fakeregfile_128x64  XNOR2x2  AND4x1  AND5x1  AND3x2  AO21x1  BUFx6f  OAI22x1 ...
    throttle: -39.0 ps, u_throttle.pending_outcome[1]/QN to u_throttle.degree[1][2]/D, 23 cells
        SDFHx2  INVx5  OR2x2  OR2x2  FAx1  BUFx2  FAx1  OR2x2 ...
    table loop out of the macros: -37.5 ps, u_core.u_tables.u_dt3.g_macro[0].u_sram.u_macro/rd_out[50] to u_core.u_chain.predicted_delta[0]/D, 17 cells
        fakeram_256x64  XNOR2x2  AO221x1  OR5x1  OR3x1  INVx1  AO21x2  NOR2xp67 ...
    S2 address path: -26.2 ps, u_core.u_history.select[6]/QN to u_core.u_tables.u_dt3.pending_same_row/D, 21 cells
        SDFHx2  BUFx6f  INVx6  INVx6  BUFx12f  BUFx3  OA222x2  AND4x1 ...
    register bank counters: -26.1 ps, u_registers.event_count[0][1]/QN to u_registers.event_count[0][26]/D, 21 cells
        SDFHx1  OR2x2  OR3x1  OR2x2  OR3x1  OR2x2  OR3x1  OR2x2 ...
    update write into the macros: -22.5 ps, u_core.u_tables.u_dt2.pending_key[5]/QN to u_core.u_tables.u_dt2.g_macro[1].u_sram.u_macro/wd_in[54], 20 cells
        SDFHx1  INVx4  INVx2  AO32x1  AO33x2  AND5x2  AND3x4  INVx6 ...
    history select into the replacement state: -21.4 ps, u_core.u_history.select[19]/QN to u_core.u_history.entry_rank[29][1]/D, 19 cells
        SDFHx2  BUFx6f  BUFx6f  BUFx3  BUFx3  OA332x1  AND4x2  AND4x2 ...
    offset table update: -20.0 ps, u_core.s3_last_offset[1]/QN to u_core.u_offset.g_group[4].group_confidence[2][0]/D, 22 cells
        SDFHx1  BUFx6f  INVx2  OR3x1  BUFx6f  BUFx6f  OR2x6  OA332x1 ...
    request issue: -17.2 ps, u_issue.popped[2]/QN to u_issue.pf_line[16]/D, 22 cells
        SDFHx3  INVx5  INVx4  OAI22x1  AO32x1  AO221x1  NOR2x1  AO32x1 ...
    keep stage into the kept words: -13.6 ps, u_core.u_tables.keep_index[5]/QN to u_core.u_history.g_entry[33].u_entry.u_dt2_gate.u_icg/ENA, 19 cells
        SDFHx1  BUFx3  OR2x6  INVx4  AND3x2  BUFx4f  INVx2  OR2x2 ...
    training queue: -8.2 ps, u_training.count[2]/QN to u_training.slot_timer[2]/D, 23 cells
        SDFHx1  NAND2x1  OR2x6  INVx4  AO32x2  INVx2  INVx3  INVx4 ...
    pf_ready into the request issue: -7.0 ps, pf_ready to u_issue.pf_line[27]/D, 13 cells
        BUFx4  BUFx6f  INVx3  INVx6  INVx6  AOI21x1  INVx3  INVx2 ...
    reset into the filter macros: -4.5 ps, u_clk_reset.u_sync.data_out/QN to u_filter.g_bank[0].u_bank.u_macro/wmask_in[32], 19 cells
        SDFHx2  INVx5  INVx6  INVx6  INVx4  OR2x2  INVx4  INVx4 ...
    macro gate enables: -0.9 ps, u_core.u_history.select[2]/QN to u_core.u_tables.u_dt3.g_macro[0].u_sram.u_clock_gate.u_icg/ENA, 24 cells
        SDFHx2  BUFx3  INVx4  INVx8  OA332x1  AND4x1  AND5x1  NAND2x1 ...

Both estimates of the design review were checked. The worst path reads -43.5 ps, as estimated. The table loop does
not read -60 ps over its two cycles: its second stage, from chain control through the page check, the key select and
the hash to the macros' addresses, reads +9.9 ps at 1.052 ns (DT3 macro 0's ``addr_in[7]``), and with the first
stage's -37.5 ps the loop is 27.6 ps short over two cycles. The estimate took release 1.2's worst path into the
macros (+101.5 ps at 1.176 ns) for the loop's second stage, but that path is the update write, which is not on the
loop. The loop is still short over two cycles, so no retiming between its stages alone would meet it in this
netlist.

Release 1.2's synthesized netlist, timed in the same session with ideal clocks and no wires, meets 1.052 ns at every
endpoint except 128 whose paths cross two nets that synthesis leaves to the layout to buffer: a filter register
file's hit into the 32 write-mask pins of its own macro (33 loads, 160 fF), and the clk reset into those pins. There
the unbuffered nets read -1.7 and -0.6 ns, and in the routed database +47.9 and -4.5 ps. So the netlist meets 1.052 ns
only before the wires, the clock tree and the repair are counted. Synthesis aimed it at 87% of 1.176 ns with its own
estimate of the wires, and stops improving a path once it meets that aim, which leaves every class above without
the margin that the layout then takes. The fix for every class is the same at its cause: synthesis and the layout
aimed at the new period.

Repair cells
------------

``checks/repair_cells.py`` counts the final netlist's repair cells by the name that each repair gives them, and
gives each the module at the end of the nets it serves (for a net driven by synthesis's unnamed gates, the module of
most registers in its fan-out cone).

==================================  ===========  ========  ==================================================
Cause                               Release 1.2  Run r20   Largest net classes (release 1.2)
==================================  ===========  ========  ==================================================
Slew and capacitance (placement)    5,054        5,054     2,236 on logic into the 48 history entries
Setup, buffering                    8,508        8,782     3,680 on nets into or out of the history entries,
                                                           1,106 in the throttle's counters
Setup, rebuilt logic                528          391       187 into the history entries
Hold                                598          395       104 into the training queue, 103 from history entries
Port buffers                        180          184
Total                               14,868       14,806
==================================  ===========  ========  ==================================================

Capacitance repair found 2 nets and fanout none, so the placement repair is slew repair. The history is the largest
class by far, with 6,571 of release 1.2's repair cells (6,357 in run r20) on nets into or out of its 48 entries.
Each entry takes the load word, the table writes (for the kept-word compare) and the commits, about 300 bits
broadcast to 48 places across the west half, and those trees are inherent to a flop history of that size. Of the
release's failing paths, the S2 address path carries 11 repair cells in 21 and the keep stage 12 in 19, while the
loop's worst path carries 3.

Budgets at 1052 ps
------------------

=====================  ==================================================================================
Item                   Budget at SS
=====================  ==================================================================================
Cycle                  1052 ps less 35 ps of setup uncertainty, about 900 ps for logic and wires, or about
                       18 gate delays
Table loop             the macros' clock-to-output of 340 ps (1.559 times 218) leaves about 600 ps in S3 for
                       the way compare, the enables and the longest match; S4 has the cycle less the macros'
                       setup of 70 ps
S2 address path        about 880 ps from the history select to the east macros' addresses
pf_ready               470 ps of input budget and 35 ps of uncertainty leave about 515 ps for the load enable of
                       the output register and the pop
Insertion delay        unchanged: at most 350 ps aged to every clock pin
=====================  ==================================================================================

The same sources at 1.052 ns (run r20)
--------------------------------------

``make eco`` with the limits and SDCs at 1.052 ns and no other change: synthesis aims at 87% of the new period, and
the layout's repairs aim at it too. Sign-off's timing, clocks and electrical checks, and then the whole sign-off run,
on the closing ECO's database:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=37.515 period_ns=1.052 setup_slack_ns=0.036926 hold_slack_ns=0.009232

==============================================  ======================  ======================
Figure                                          Release 1.2 at 1.052    Run r20
==============================================  ======================  ======================
Setup, func SS                                  -43.5 ps                +36.9 ps
Hold, func FF                                   +8.1 ps                 +9.2 ps
Table loop out of the macros (S3)               -37.5 ps                +36.9 ps
Table loop into the macros (S4, chained)        +9.9 ps                 +104.5 ps
Latest aged clock arrival                       327.8 ps                311.1 ps (272.3 earliest)
Clock-pin transition at SS                      52.5 ps                 47.1 ps
Clock trunk share on M6 and M7                  95.77%                  96.39%
Power on the workload                           35.17 mW at 1.176 ns    37.51 mW at 1.052 ns
Placed instances without taps and fill          63,408                  63,818
Synthesized cells                               46,741                  47,018
==============================================  ======================  ======================

Synthesis at the new period takes the loop from -27.6 ps to +141.4 ps over its two cycles. In the first stage the
way compare and the select come out shallower: an inverter, two OR4, NOR2, AND3, AOI21 and AND2 for the way hit and
the first hit, then AO332, two AO331 and AO21 into the register, 13 cells between macro and register against 15.
Every class from the table above now has at least +47 ps, except the loop's first stage at +36.9 ps:

==========================================  ======  ==========================================
Class (run r20)                             Worst   Worst path
==========================================  ======  ==========================================
Table loop out of the macros                +36.9   DT2 macro 0 rd_out[31] to ``predicted_delta[5]``
Throttle                                    +47.1   ``pending_outcome[0]`` to ``degree[2][0]``
Filter read into its own write              +47.9   filter bank 0 to its ``wmask_in[0]``
Register bank counters                      +51.3   ``event_count[3]`` carry
Filter read into the counters               +59.6
Request issue (the pop)                     +61.6
Training queue into the history select      +62.8
S2 address path                             +67.7
Update write into the macros                +74.8
pf_ready into the request issue             +82.4   ``pf_ready`` to ``u_issue.turn[1]``
Macro gate enables                          +91.0
==========================================  ======  ==========================================

The power by class at 1.052 ns (``make power-breakdown``): the macros' gated clocks 11.38 mW (10.18 at 1.176 ns),
repair buffers 3.17, clock tree 2.37 above the gates and 0.60 below them, combinational logic 2.35, register data
1.66, register clock pins 1.36 free and 0.53 gated, with the macros' fixed budgets of 12.20 mW and 1.29 mW of macro
leakage. The total rises 6.7% with the clock, less than the dynamic share's 11.8%, because the macros' budgets are
fixed.

Every layout check of sign-off passes on run r20 (placement, grid, routing, DRC, LVS, IR, power, corners, SDC,
exceptions, crossings, equivalence and the RTL match). It fails on the views, which were built at 1.176 ns, on the
record, whose figures are release 1.2's, and on one locked bench run: ``source_enables`` fails at 1.052 ns on a
register read, and coverage, mutants and the gate-level runs measure nothing while a run fails.

The source_enables run
----------------------

The run's STATUS read listed for cycle 40 reaches the clk side one cycle later at 1.052 ns than at 1.176 ns and reads
``mem_pressure`` as 2 in cycle 50, where the vectors expect 3 from cycle 49. The locked vectors time their register
accesses for clk at 1.176 ns, since the run writes CONTROL at exact edges around admissions. The reference model
was run with the bench's clock at 1.052 ns into a scratch folder: the same run then passes on the same RTL, and the
other eleven locked runs' vectors come out byte for byte the same at either period, which is why they pass. The
design does not depend on the clock ratio, the run's vectors do. They are locked, so the run stays failing at the
signed-off period and stands in ``signoff/pending`` with the three checks that need every run to pass. With
design.json's clk at 1.176 ns (a scratch copy, sign-off's lock, design, bench, coverage, mutants and gate-level
checks on run r20's netlists) every one passes: bench 16 of 16 items, lines 100% and branches 99.2%, mutants 30 of
30 and 20 of 20, and the gate-level runs 24 of 24.

The plan
--------

The block meets 1.052 ns without a change to its RTL, and the loop's first stage is the worst path at +36.9 ps,
while the second holds +104.5 ps. Useful skew between the stages would have to come from the chain's registers
clocked later, against 39 ps left under the insertion cap, or from the macros clocked earlier, which the update
write and the S2 address path into the macros (+74.8 and +67.7 ps) would pay for. The next run moved work across the
loop's register instead: each table registered its own answer beside its macros, and the longest match across the
tables moved into the candidate cycle (run r21, dropped). Release 1.3 is this run's RTL and layout.
