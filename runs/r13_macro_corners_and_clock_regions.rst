Macro corners, clock regions with the macros, and scan enable timed
===================================================================

A reading of run r12 as a hand-off found the faults L1 to L7 of the design review's layout section. This run is
the first whole sign-off after their fixes, made by ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
with an empty build folder. The RTL is unchanged since its freeze at commit dfb823f.

Macro timing at the corners (L1)
--------------------------------

The SRAM macros have typical-only views, and the constraints used to give them 1.19 late at SS and 0.85 early at
FF. We now scale them per corner by the kit's own cells on the table loop (the derivation is in the
specification's budgets): 1.559 late and 1.40 on the setup and hold checks at SS, 0.702 early at FF. A DT3 macro's
clock-to-output at SS goes from 259 ps to 340 ps. Timed on the r12 layout with its own parasitics, that took the
table loop's worst read path (DT2 macro 0 ``rd_out[18]`` to ``u_chain.predicted_delta[0]``) from +132.0 ps to
+51.5 ps, and the block's worst setup slack from +65.0 ps to +51.5 ps, so the loop still met timing. No change to
Vt, sizing or the pipeline was needed. On this run's layout the loop reads as follows at SS (slow role, extracted
parasitics, the five worst paths of each kind):

==========================================  =============================  =============================
Paths at SS                                 r12 layout, new derates (ps)   r13 layout, new derates (ps)
==========================================  =============================  =============================
From the macros (read data to the chain)    +51.5                          +120.8 to +138.9
To the macros (address and enables)         +105.5                         +109.3 to +127.8
From the chain registers to the macros      +147.7                         +127.8 to +137.6
==========================================  =============================  =============================

The worst read path is now DT3 macro 1 ``rd_out[56]`` to ``u_chain.predicted_delta[1]``, and the worst address
path starts at ``u_history.select[33]`` and ends at DT2 macro 0 ``addr_in[6]``. The read side gained from the
macros' clocks, which now arrive a little before the flops that capture their data (next section). All of these
figures rest on the macros' typical-only views and are estimates.

Two weak points of the derivation stand. The setup ratio rests on the DFFHQN flops' mid-table setup values of only
3 to 7 ps, while the layout uses their SDFH scan twins. The list of the loop's cells is a committed input that the
derivation script wrote by timing the synthesized netlist; the derate check holds the SDCs to it in CI, but does not
trace the netlist again (about three minutes), so the list must be traced again after a change of synthesis.

Macro clocking and the trunk (L2, L3)
-------------------------------------

The clock-tree scripts now build the whole tree (specification, section Clock tree): 16 regions that include the
macros, a tap at the centre of each region's registers, four hubs among their taps, and the root among the hubs.
At the pin, the root had to drive up to 150 um of M6 to the east hub and left a 76 ps edge there on placement
estimates, so it moved in. The regions with macros hold few registers and build shallow trees, and three regions
that clocked more than 15 ps early got one stage at their taps. Each macro then tried every strong net of its own
region's tree:

::

    u_core.u_tables.u_dt2.g_macro\[0\].u_sram.u_macro/clk: 5 nets of its region tried, arrivals 207 229 264 344 344
    u_core.u_tables.u_dt2.g_macro\[0\].u_sram.u_macro/clk clocked at 287.8 from clknet_0_clock_region_15

The first version of the choice took the net nearest to the median latency either way, and put two macros of
region 15 at 344 and 361 ps on estimates, 349.5 ps aged once routed, at the insertion cap. The choice now takes
the nearest net below the median and adds stages where the macro is still early. The closing ECO found no clock
net above 55 ps on the routed wires and changed nothing, so the database before it meets the clock limits by
itself.

Each macro's aged clock arrival against the flops that launch its inputs and capture its outputs
(``make report-macro-clocks``, in ps; the difference is the macro's arrival minus the group's mean):

==========================  =======  ================  =================  =======  ================  =================
Macro                       SS       SS, launch diff   SS, capture diff   FF       FF, launch diff   FF, capture diff
==========================  =======  ================  =================  =======  ================  =================
DT1 macro 0                 264.9    -20.2             -38.2              162.7    -1.4              -10.7
DT1 macro 1                 247.9    -37.2             -55.2              153.2    -10.9             -20.2
DT2 macro 0                 266.7    -19.7             -32.3              160.4    -4.9              -14.8
DT2 macro 1                 245.3    -41.1             -53.6              151.0    -14.3             -24.1
DT3 macro 0                 275.2    -12.4             -28.9              168.9    +2.8              -9.0
DT3 macro 1                 286.4    -1.2              -17.6              178.0    +11.9             +0.3
DT3 macro 2                 266.0    -21.6             -38.0              163.6    -2.5              -14.2
DT3 macro 3                 261.0    -26.6             -43.0              163.2    -2.9              -14.6
Filter bank 0               273.2    -16.2             -12.0              169.2    +5.7              +6.3
Filter bank 1               271.5    -17.9             -13.7              167.8    +4.3              +4.9
==========================  =======  ================  =================  =======  ================  =================

The FF columns carry the constraints' late derates too, so they are not hold-side figures. Every macro is clocked
from its own region, but not exactly with its flops: at SS the macros arrive 1 to 41 ps before the mean of the
flops that launch into them and 12 to 55 ps before the flops that capture their data. The estimates that the
choice works on read the macros' branches slower than the routed wires do. That skew favours the read half of the
loop, which the new derates made the tighter one, and the write half keeps over 100 ps at SS.

Scan enable timed (L4)
----------------------

In the shift mode ``scan_en`` is now a tester input with the 4 ns budget against both clocks. Every one of the
14,367 scan-flop and 233 clock-gate test pins is timed for setup and hold (none was before). On this layout, with
extracted parasitics:

::

    SS: scan flop SE pins 14367, setup worst 5228.8 ps, hold worst 104.8 ps
    SS: clock gate SE pins 233, setup worst 5078.7 ps, hold worst 286.5 ps
    SS: scan_en tree: 1936 buffers and inverters, worst slew 66.3 ps at u_core.u_history.g_entry[38].u_entry.kept_dt3_word[43]$_DFF_P_/SE
    FF: scan flop SE pins 14367, hold worst 39.3 ps; clock gate SE pins 233, hold worst 145.2 ps
    worst setup: scan_en -> u_register_port.reg_rdata[29]/SE (cfg_clk), 5228.82 ps
                 scan_en -> u_issue.g_queue[2].g_entry[2].u_gate.u_icg/SE (clk), 5078.73 ps
    worst hold:  scan_en -> u_issue.g_queue[0].g_entry[0].stored[41]/SE (clk), 104.83 ps at SS

Size (L5) and the own checks (L6)
---------------------------------

The layout places 62,278 instances without taps and fill, within the corrected planned size of 62,769 (run r12):
46,039 synthesized cells (of 46,602 standard cells from synthesis, which the new constraints made 129 fewer),
10 macros, 2,085 clock-tree buffers, 1,936 in the scan-enable tree, 11,752 from slew and timing repair and 456
hold buffers. Utilization is 51.85% at the floorplan and 58.07% placed, after repair. The trunk-share check now
classifies the clk nets by buffer level: 964 trunk nets and no net that drives both a tree cell and a clock pin.

Global route ended with 2 gcell edges over their adjusted capacity by one track each (9 after its first pass, 11
in run r12), all with free tracks, so nothing overflowed the real capacity. The router left one M4 spacing marker among cells, which it does not count, and
sign-off's DRC found none.

Sign-off
--------

The whole sign-off ran at eight threads in 29 minutes, inside ``make signoff`` (44 minutes with the flow, the
hand-off views and the own checks), on a clean checkout of commit 5bcda42:

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  ir           2 of 2 items passed, 1736 s
    SIGNOFF PASS delta_prefetcher: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures went into runs/signoff.csv with ``--record``. The excepted endpoints rose from 396 to 14,996. In the shift
mode ``scan_en`` now has a reference on each clock, and the hold false path from cfg_clk to clk (shift constraints,
crossings) covers 14,600 test pins for the reference of the other clock. Each test pin keeps its hold check against
the reference of its own clock, as the scan-enable figures above show.

==============================================  ===================  ===================
Figure                                          r12                  r13
==============================================  ===================  ===================
Macro derates at SS (late, checks)              1.19, 1.00           1.559, 1.40
Placed instances, without taps and fill         62,769               62,278
Standard-cell area (um2)                        10,688               10,648
Utilization, floorplan and placed               51.88%, 58.22%       51.85%, 58.07%
Wire length (um)                                480,464              474,478
Worst setup slack, func SS (ps)                 +69.5                +95.9
Worst hold slack, func FF (ps)                  +5.6                 +11.8
Static IR drop, VDD / VSS                       1.61% / 1.32%        1.61% / 1.32%
DRC markers                                     0                    0
Power on the workload (mW)                      51.97                52.20
Insertion delay, aged SS (ps)                   246.1 to 301.9       245.3 to 311.3
Clock-pin transition at SS (ps)                 54.0 (after ECO)     50.5 (ECO changed nothing)
Clock trunk share on M6 and M7                  96.49%               95.96%
Clock drivers changed by the ECO                2 and a second hub   0
==============================================  ===================  ===================

The r12 column times the macros at the old derates. The project's other checks pass on the same database:
SLVT 0%, no unloaded cell, the floorplan and scan targets, the scan shift through all 16 chains, the four-state
run, and the clock checks on the database before the ECO. Each own check still fails on its bad input. The
figures that involve the macros (the loop, the macro clock report, power and IR drop) rest on typical-only views
and are estimates.
