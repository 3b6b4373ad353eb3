A clock gate on each macro clock pin (run r19, release 1.2)
===========================================================

Run r18 put 27.4 of the block's 52.16 mW on the macros' clock pins: their views charge each edge whether the macro
is accessed or not, and all twelve pins ran free. This run gives each pin a gate on the macro's access request
(specification, sections Clock gating and Power) and lays the block out again. It is release 1.2's layout.

The layout was first built with ``make eco`` from the working tree in a build folder of its own, three times as the
clock-tree scripts changed (below), and read with sign-off's power, IR, slack and clock checks (an ``--out`` of their
own), the project's clock, region and instance checks, and the hand-off's timing session. Release 1.2's build is
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 753cd2a with an empty build folder; it gave
the same final database as the working build, and the release record gives its verdicts.

The change
----------

Each macro wrapper clocks its macro through a clock gate (the kit's ICG cell behind the project's wrapper) whose
enable is the macro's chip enable, the same net that drives the macro's ``ce_in``, so the gate opens in exactly
the cycles in which the macro reads, writes or clears. A filter register file has a gate for each port: the read
port on the read enable, the write port on an insert or a clear. The test enable is ``scan_en``, as on every
other gate. Nothing else in the RTL changed, and the function checks give the same figures as run r18: bench 16 of
16 items, lines 100% and branches 99.2% (259 of 261), mutants 30 of 30 and 20 of 20.

The clock-tree scripts take a macro's gate for the macro. The gate's clock pin leaves clk with the macro pins,
counts in its region with its macro's weight, hangs on the region's tree through the branch buffer that the macro
had, and drives a leaf buffer beside it, which drives the macro's pin. The tree builder builds nothing below these
gates. A branch now also counts 20 ps against a net for each register clock gate that the net feeds.

Three layouts
-------------

The first layout put the leaf buffer ahead of the gate, as the macro had it, so the gate drove the way to the
macro's pin. Its GCLK nets had 88 to 113 ps edges, and the macros' clocks arrived 100 to 150 ps after the median
register latency (410 to 474 ps on placement estimates against 318 ps), past the 350 ps insertion cap: a gate
at that load is slow. The leaf went after the gate.

The second layout moved each gate beside its macro's clock pin before the tree was cut. Where the pin faces a
neighbouring macro or a blocked row, legalizing then sent the gate up to 20 um away, and the router's repair put a
small data buffer (BUFx2) on five of the gates' outputs. The table loop out of the macros fell to +72.4 ps, through
DT2 macro 0, whose clock passed such a buffer and three extra stages (311.9 ps at the pin). Placement already puts
each gate at its macro's pin, or at the nearest free row for the DT3 pins that face another macro, so the third
layout leaves the gates where placement put them. It is the release's layout. A fourth variant, which cut the clock
regions on the macros' pins instead of their gates', gave the same macro clocks and 10 ps less setup in the
router's extraction (+56.4 against +66.8 ps), and was dropped.

Power
-----

Sign-off's power on the workload, typical corner, functional mode, over the whole run:

::

    figures: power_mw=35.172 period_ns=1.176 setup_slack_ns=0.080494 hold_slack_ns=0.00814

``make power-breakdown``, as generated, before (run r18) and after:

=================================  ========  ========  =============================================================
Class                              Run r18   Run r19   Cause
=================================  ========  ========  =============================================================
Macros' dynamic power              27.54     10.18     each clock pin toggles only in accessed cycles
Macros' fixed budgets              12.20     12.20
Macros' leakage                    1.29      1.29
Repair buffers                     2.64      2.81      another placement (12,307 against 11,487 cells)
Clock tree above the gates         2.22      2.28      the new regions' trees: 2,101 clock buffers (1,910)
Combinational logic                2.08      2.08
Register data                      1.48      1.48
Register clock pins, free          1.22      1.22
Register clock pins, gated         0.48      0.48
Clock tree below the gates         0.43      0.54      the macros' leaf buffers now stand below a gate
Synthesis buffers and inverters    0.37      0.38
Clock gates                        0.09      0.10      245 gates, 12 of them the macros'
Hold buffers                       0.09      0.09      598 cells (485)
Cell leakage                       0.03      0.02
Total                              52.16     35.17     -16.99 mW; the goal is at most 47.0
=================================  ========  ========  =============================================================

By module, as generated (registers counted free-running and behind a gate):

::

    Module                         Clk pins  Reg data     Logic     Clock    Macros   Leakage     Total      Free     Gated
    u_core.u_tables.u_dt3              0.22      0.07      0.52      0.01     11.03      0.00     11.83       128       272
    u_core.u_tables.u_dt2              0.17      0.05      0.34      0.00      5.98      0.00      6.54       120       136
    u_filter                           0.06      0.02      0.14      0.00      4.03      0.00      4.25        59         0
    u_core.u_history.g_entry[*]        0.23      1.07      2.74      0.07      0.00      0.01      4.12         0      9504
    u_core.u_tables.u_dt1              0.05      0.03      0.20      0.00      2.63      0.00      2.91        41        21
    clock tree                         0.00      0.00      0.00      2.82      0.00      0.01      2.83         0         0
    u_core.u_history                   0.23      0.01      0.50      0.00      0.00      0.00      0.74       241         0
    u_issue                            0.13      0.08      0.16      0.01      0.00      0.00      0.38       121       768
    u_core                             0.14      0.09      0.14      0.00      0.00      0.00      0.37       141         0
    u_core.u_chain                     0.07      0.02      0.27      0.00      0.00      0.00      0.36        78         0
    u_registers                        0.20      0.00      0.07      0.00      0.00      0.00      0.27       195        21
    u_training                         0.06      0.04      0.14      0.00      0.00      0.00      0.24        57       392
    u_throttle                         0.10      0.01      0.04      0.00      0.00      0.00      0.16        29      1384
    output ports                       0.00      0.00      0.07      0.00      0.00      0.00      0.07         0         0
    u_core.u_offset.g_group[*]         0.00      0.00      0.06      0.00      0.00      0.00      0.06         0       576
    u_core.u_tables                    0.01      0.01      0.00      0.00      0.00      0.00      0.02        12         0
    u_register_port                    0.01      0.00      0.00      0.00      0.00      0.00      0.02        62         0
    u_sweep                            0.01      0.00      0.00      0.00      0.00      0.00      0.01         9         0
    u_clk_reset                        0.00      0.00      0.00      0.00      0.00      0.00      0.00         2         0
    u_cfg_reset                        0.00      0.00      0.00      0.00      0.00      0.00      0.00         2         0

Each macro's clock pin now toggles in the share of cycles that its enable is high, as the workload gives it:
0.24 and 0.53 for the two DT1 macros, 0.72 and 0.38 for DT2, 0.69 and three times 0.36 for DT3, and 0.18 to 0.20
for each filter port. The macros' dynamic power fell by 17.36 mW; the cells around them added 0.37 mW. By module
the macros' share is now DT3 11.03 mW, DT2 5.98, the filter 4.03 and DT1 2.63 (run r18: 16.10, 8.05, 11.43 and
5.45).

Every figure through the macros is an estimate. The saving rests on the macros' views, which charge 1.345 pJ at an
idle edge as at an access; a macro whose own chip enable already stops its internal clock would save less in
silicon (design review G1).

Margins against release 1.0.1
-----------------------------

=====================================================  ====================  ===================================
Figure                                                 Release 1.0.1         Run r19
=====================================================  ====================  ===================================
Setup, func SS, sign-off's extraction                  +86.2 ps              +80.5 ps
Hold, func FF                                          +10.7 ps              +8.1 ps
Latest aged clock arrival                              315.0 ps              327.8 ps (266.5 earliest)
Table loop out of the macros, SS (hand-off session)    +98.1 ps (ECO's)      +86.5 ps (r18: +110.9)
Table loop into the macros, SS (hand-off session)      +125.5 ps (ECO's)     +101.5 ps, a write (r18: +107.9)
Static IR drop, VDD and VSS                            1.61% and 1.32%       0.87% and 0.72%
Clock-pin transition at SS                             51.4 ps               52.5 ps
Clock trunk share on M6 and M7                         96.60%                95.77%, no mixed net
Global-route overflow                                  15 edges, free        4 edges, free tracks
Placed instances without taps and fill                 62,612                63,408 (plan 62,769)
=====================================================  ====================  ===================================

Setup gives away 5.7 ps. The worst path is now ``u_training.count[2]`` to ``u_core.u_history.select[7]`` (the
training queue's count into the history's one-hot select), at +80.5 ps; release 1.0.1's was the path from a filter
macro to the ``FILTER_HITS`` counter, and run r18's the throttle's margin arithmetic at +87.3 ps. The netlist
change moved placement and the clock regions (region 0's centre moved 10 um west and its mean register latency rose
from 286 to 337 ps), and the training count now launches late in its region. Hold gives away 2.6 ps on the same
kind of path as before, a history keep word's scan link into the next entry at FF (``kept_dt1_word[4]`` of entry 35
to ``kept_dt1_word[3]`` of entry 32). The latest clock arrival rises 12.8 ps with the median register latency,
which is 318 ps on placement estimates against run r18's 300 ps, from the new regions; it stays 22 ps under the
cap. The IR drop halves with the power.

The table loop out of the macros gives away 11.6 ps against release 1.0.1 and 24.4 ps against run r18: its worst
path now runs from DT3 macro 0 (clocked at 274.3 ps through its gate) into chain control's ``predicted_delta[0]``,
whose clock arrives 42 ps earlier in this layout's regions. Into the macros the worst endpoint is a DT2 write-data
pin from ``pending_key`` (+101.5 ps), not part of the loop; the worst address is DT1 macro 1's at +102.3 ps. Both
figures come from the hand-off's session, which extracts as sign-off does; release 1.0.1's came from the ECO's
session with sign-off's extraction.

The macros' clocks arrive at 272.2 to 295.2 ps at SS, 10 to 47 ps before the flops that capture their read data
(``make report-macro-clocks``). The two ports of each filter register file are 0.5 and 0.7 ps apart.

Setup into each macro's gate, at SS with the hand-off's extraction (the worst path into each enable,
``runs/r17/read_paths.tcl`` with ``runs/r19/gate_enables.txt``):

========================================  ==========  ==========
Gate                                        Setup SS     Hold FF
========================================  ==========  ==========
u_dt1.g_macro[0].u_sram.u_clock_gate          +158.8      +169.2
u_dt1.g_macro[1].u_sram.u_clock_gate          +130.8      +198.3
u_dt2.g_macro[0].u_sram.u_clock_gate          +140.7      +199.4
u_dt2.g_macro[1].u_sram.u_clock_gate          +212.0      +154.2
u_dt3.g_macro[0].u_sram.u_clock_gate          +123.1      +231.4
u_dt3.g_macro[1].u_sram.u_clock_gate          +129.6      +180.9
u_dt3.g_macro[2].u_sram.u_clock_gate          +133.6      +174.6
u_dt3.g_macro[3].u_sram.u_clock_gate          +123.6      +207.8
u_filter.g_bank[0].u_bank.u_read_gate         +439.6      +138.6
u_filter.g_bank[0].u_bank.u_write_gate        +300.1      +132.1
u_filter.g_bank[1].u_bank.u_read_gate         +470.0      +120.6
u_filter.g_bank[1].u_bank.u_write_gate        +290.2      +140.1
========================================  ==========  ==========

The worst is DT3 macro 0's, +123.1 ps from the history's one-hot select (the S2 path, which the enable shares with
the macro's address), and the filter's write gates take their enables from the filter's own read data with
+290.2 ps or more. Hold is +120.6 ps or more at FF.

Not run
-------

The register clock-pin split rests on the kit's state-dependent tables at the duty that the workload gave each data
pin. Power was read at the typical corner only, as the goal is.
