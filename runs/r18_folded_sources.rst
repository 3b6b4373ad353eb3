ECO 1 in the sources, and where the power goes (run r18)
========================================================

Release 1.1 made the source switches as an ECO on release 1.0.1's routed database, with the frozen RTL, model and
bench patched in a copy. This run takes the patches into rtl/, model/ and tb/, writes every run's vectors again with
the model, and lays the block out from its sources once, as the power baseline for release 1.2. The layout was
built with ``make eco`` from the working tree of commit e6ba2b3 in an empty build folder, and read with sign-off's
power, IR, slack and clock checks (``signoff run ... --only power,ir,slack,clocks``, an ``--out`` of its own) and
with the hand-off's timing session (``make handoff-reports``).

The sources
-----------

The patches applied cleanly. The model then wrote the twelve locked runs' vectors (workload, latency, overflow,
backpressure, sharing, throttle, reset_clk, regport, filter, random, own_update and source_enables) byte for byte as
they stand in the lock, and sign-off's lock check passes. The bench, now release 1.1's, runs twelve runs:

::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    coverage lines 100 % (at least 90), 530 of 530 covered
    coverage branches 99.234 % (at least 90), 259 of 261 covered; not rtl/throttle.sv:128 (cond_then), rtl/throttle.sv:258 (else)
    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Figures
-------

=====================================  ==================================  =========================================
Figure                                 Release 1.0.1 (run r17; 1.1 in ())  Run r18
=====================================  ==================================  =========================================
Power on the workload, TT              52.27 mW (release 1.1)              52.16 mW
Setup, func SS, sign-off's extraction  +86.2 ps (+75.7)                    +87.3 ps, throttle ``pending[1]`` to
                                                                           ``degree[1][0]``
Hold, func FF                          +10.7 ps (+9.2)                     +11.0 ps, a history keep word's scan link
IR drop, VDD and VSS                   1.61% and 1.32%                     1.61% and 1.33%
Table loop out of the macros, SS       +98.1 ps (+75.7)                    +110.9 ps into ``predicted_delta[0]``
Table loop into the macros, SS         +125.5 ps (+125.5)                  +107.9 ps (DT3 write data), +117.2 ps on
                                                                           an address
Global-route overflow                  15 edges, free tracks               17 edges, free tracks
=====================================  ==================================  =========================================

Release 1.0.1's and 1.1's table-loop figures came from the ECO's own session with sign-off's extraction; run r18's
come from the hand-off's session, which extracts as sign-off does. They are estimates, as is every figure through
the macros.

The power matches release 1.1's within 0.11 mW. The two are different layouts of the same function (a new
synthesis and placement against an ECO on release 1.0.1's), and the classes move both ways: repair buffers 2.64
against 2.71 mW, register data 1.48 against 1.73 mW, free-running register clock pins 1.22 against 1.05 mW.

The table loop (design review Y2) no longer carries the ECO's gate after the compare: synthesis takes each source
enable in with the select, and the loop out of the macros is +110.9 ps, 12.8 ps above release 1.0.1's, which had
no enables. Into the macros the worst endpoint is now a DT3 write-data pin (+107.9 ps), not part of the loop; the
worst address is +117.2 ps.

Where the power goes
--------------------

``make power-breakdown POWER_RUN=<this run's sign-off folder>`` splits sign-off's per-instance table
(``power/instances.tsv``) by class and module. A register's clock-pin share is what it draws with the workload's
clock and its data pins and outputs still (``runs/power/flop_clock_power.tcl``). Its output, as generated:

::

    macros, clocks free-running              10     27.54   52.8%
    macro budgets (fixed)                           12.20   23.4%
    repair buffers                        11487      2.64    5.1%
    clock tree                              380      2.22    4.3%
    combinational logic                   26125      2.08    4.0%
    register data                                    1.48    2.8%
    register clock pins, free              1297      1.22    2.3%
    register clock pins, gated            13074      0.48    0.9%
    clock tree below a gate                1530      0.43    0.8%
    synthesis buffers and inverters        5587      0.37    0.7%
    clock gates                             233      0.09    0.2%
    hold buffers                            485      0.09    0.2%
    scan-enable tree                       2011      0.00    0.0%
    leakage, LVT                                     0.02    0.0%
    leakage, RVT                                     0.01    0.0%
    leakage, macro                                   1.29    2.5%
    Total                                           52.16  100.0%

    Module                         Clk pins  Reg data     Logic     Clock    Macros   Leakage     Total      Free     Gated
    u_core.u_tables.u_dt3              0.22      0.07      0.53      0.00     16.10      0.00     16.93       128       272
    u_filter                           0.06      0.02      0.15      0.00     11.43      0.00     11.66        59         0
    u_core.u_tables.u_dt2              0.17      0.05      0.30      0.00      8.05      0.00      8.57       120       136
    u_core.u_tables.u_dt1              0.05      0.03      0.19      0.00      5.45      0.00      5.72        41        21
    u_core.u_history.g_entry[*]        0.23      1.07      2.63      0.07      0.00      0.01      4.02         0      9504
    clock tree                         0.00      0.00      0.00      2.65      0.00      0.01      2.66         0         0
    u_core.u_history                   0.23      0.01      0.48      0.00      0.00      0.00      0.72       241         0
    u_issue                            0.13      0.08      0.15      0.01      0.00      0.00      0.37       121       768
    u_core.u_chain                     0.07      0.02      0.27      0.00      0.00      0.00      0.37        78         0
    u_core                             0.14      0.08      0.12      0.00      0.00      0.00      0.34       141         0
    u_registers                        0.20      0.00      0.06      0.00      0.00      0.00      0.26       195        21
    u_training                         0.06      0.04      0.11      0.00      0.00      0.00      0.21        57       392
    u_throttle                         0.10      0.01      0.04      0.00      0.00      0.00      0.16        29      1384
    output ports                       0.00      0.00      0.07      0.00      0.00      0.00      0.07         0         0
    u_core.u_offset.g_group[*]         0.00      0.00      0.05      0.00      0.00      0.00      0.06         0       576
    (five modules under 0.02 mW each: u_core.u_tables, u_register_port, u_sweep and the two reset synchronizers)

The macros' views charge 1.345 pJ at each edge of a clock pin whether the macro is enabled or not, 2.29 mW a pin at
850 MHz, and every macro clock pin ran free: 12 pins, 27.4 mW. Reads and writes add under 0.1 mW. The standard cells
draw 11.1 mW in all, and their leakage at the typical corner is 0.03 mW. The module rows give the logic of unnamed
cells to the module whose registers, macros or ports their outputs reach most; the clock tree above the gates is a
row of its own.

The script was seen to fail on a bad input: a registers' table without the clock-only figures of some flops stops
it (``<flop>: no clock-only figure``), and so does a table whose classes do not add up to sign-off's total.

Not run
-------

The whole sign-off, the project's own layout checks and the hand-off views were not run on this layout; run r19
takes the design on. The register clock-pin split rests on the kit's state-dependent tables at the duty that the
workload gave each data pin, and is an estimate of how a gated clock would share out.
