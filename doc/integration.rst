Delta prefetcher integration notes
==================================

The delta prefetcher is a hard block of the L2 slice, one instance per slice, placed beside the tag pipeline. It is
one flat ASAP7 layout of 205.2 x 138.24 um with ten SRAM macros inside. It runs on ``clk`` at 950 MHz (1.052 ns),
and the same layout serves the 850 MHz bin (1.176 ns). ``cfg_clk`` runs at 200 MHz, and the supply comes in on a
mesh of M8 and M9 straps. The ports and their behaviour are specified in the interface document (Delta prefetcher
interface), and the function, clocks and floorplan in the specification (Delta prefetcher specification).

This page describes release 1.6, which hands off the layout of run r25. Run r25 is the release build itself, a clean
checkout of commit e642e23 with an empty build folder (``make signoff SIGNOFF_ARGS=--record``), and its views were
committed at 7eaf14c. The release builds from commit 3d6e4f8, which changes only CI's spare gate at legalization and
passes .ci/run on a clean clone (release record of release 1.6). Release 1.6 carries register TRAINING in its sources (interface document, section Training from
prefetch hits). Release 1.5 made the same register in metal on release 1.4's base and builds from its own commit
8ffbc83. Release 1.6 keeps release 1.4's floorplan, region plan, pins, spare-cell plan, constraints, clock period and
limits, and takes the block again from its sources. Synthesis, placement, clock tree and routing are therefore new,
and with them every timing figure, the clock reports, the power and the timing models' arcs. The layout script that
places the spare clusters is release 1.4's, and in run r25 it places 111 of them (see Spare cells). The outline and
the port budgets are those of release 1.0. Every signal pin keeps the layer, edge, rectangle and order of release
1.0's abstract, so a slice that has integrated any earlier release keeps its pin connections. The abstract and the pin
order are byte for byte those of releases 1.0.1, 1.1, 1.2, 1.3 and 1.4. The view check compares the abstract pin by
pin with release 1.0's, which is kept in ``views/release-1.0/`` (see Checks).

Release 1.0.1 handed off run r17's layout of release 1.0's RTL, release 1.1 added the source switches to that layout
as an ECO, release 1.2 took the block again from its sources at 850 MHz, with the switches in the RTL and a clock
gate on each SRAM macro, release 1.3 laid the same RTL out again at 950 MHz, and release 1.4 added the spare clusters
to the base (see Releases).

Every figure on this page was read from run r25's build unless it names another run: the views that ``make signoff``
wrote there from the final database (the layout that its closing ECO wrote) with the hand-off's own extraction, the logs
of the model sessions, sign-off's report and the project's own checks. The power and IR-drop figures are sign-off's,
from its own extraction of the same layout in the same build. ``make signoff`` writes the views but not the hand-off's
reports, so the aged-timing report, the trunk report, the constraint comparison, the view check and the table loop
report were read from the working build of commit 3120378, where ``make handoff`` ran on the same layout. Its final
database, netlist and hand-off SPEF are byte for byte those of run r25's build (the SPEF but for its date line), as are
the six released views. The constraints and the scripts of these reports are the same at both commits, but for the table
loop report, which now also lists its worst paths in full. Figures of release 1.4 (run r23) appear only as comparisons
and are marked so, and the few that were not read again for run r25 say so. The figures move with each new layout, so
the slice should read them again from the reports of the run it integrates. The SRAM macros have typical-only timing
views, so every figure that rests on a path through a macro is marked as an estimate. In run r25 the block's worst setup
path at SS runs inside the throttle and passes no macro, so unlike in run r23 the block's worst setup slack is not an
estimate (see Aged timing).

Sign-off passes every check at 1.052 ns with its release bars (SIGNOFF PASS, 30 checks, nothing pending). This
includes every locked testbench run, coverage, the mutants and the gate-level runs, with all thirteen tests in twelve
runs. The last run plays ``source_enables`` and then ``training`` on the vectors written for 1.052 ns (Verification
plan, sections The source-enable runs and The training run).

Views
-----

``make handoff`` copies the final database into ``build/handoff/`` and writes the other views from it. With ``-j4`` it
took about 12 minutes in run r14, most of it in twelve timing sessions (two modes at three corners, each with the
committed and with the hand-off constraints). In run r25 the views were written within ``make signoff``, which
writes none of the hand-off's reports, and the target was not timed.

==============================  ===============================================================================
File                            Contents
==============================  ===============================================================================
``delta_prefetcher.odb``        the final database of the closing ECO, which only the layout tool reads
``delta_prefetcher.def``        the same layout as DEF
``delta_prefetcher.gds``        the final layout, with the SRAMs as empty cells (see Checks)
``delta_prefetcher.lef``        abstract: outline, signal pins with ``clk`` and ``cfg_clk`` marked as clock pins,
                                the VDD and VSS straps as pins, and an obstruction over the whole block on every
                                layer from M1 to M9
``delta_prefetcher_slow.lib``   functional timing model at SS, 0.63 V, 100 C
``delta_prefetcher_fast.lib``   functional timing model at FF, 0.77 V, 0 C
``..._shift_slow.lib``,         scan shift timing models at SS and FF (``delta_prefetcher_shift_slow.lib`` and
``..._shift_fast.lib``          ``delta_prefetcher_shift_fast.lib``)
``delta_prefetcher.v``          routed netlist, without fill and tap cells
``delta_prefetcher.spef``       parasitics of the routed block, extracted as sign-off extracts them (see below),
                                one extraction for every corner
``delta_prefetcher_func.sdc``   functional constraints, standing alone (see Constraints)
``delta_prefetcher_shift.sdc``  scan shift constraints, standing alone
``delta_prefetcher_pins.csv``   pin order: name, direction, edge, layer and position along the edge
``reports/``                    clock trunks, aged timing, the constraint comparison and the view check
==============================  ===============================================================================

The abstract, the four timing models and the pin order are the block's released views. Their copies in ``views/``
are the ones that the slice takes, and sign-off compares each of them with the view just built from the current
layout, so a layout that changes a view fails sign-off until ``make release-views`` copies the new views in. Each
file names ``make handoff`` in its first line. In the pin order that line starts with ``#``, which the slice's CSV
reader must skip. For run r25 the four timing models are new, and the abstract and the pin order are unchanged.

In run r14, two builds from one database gave the same files byte for byte (two build folders, two and four
threads). The layout tool heads its LEF and Liberty files with its own name and build number, which would have
changed the views with every release of the tool, so the hand-off scripts replace that line with their own. There is
no typical model, because the layout flow defines only the slow and fast corners, but the reports time the typical
corner as well. The models' arcs do not depend on the clock period, so the same four serve both bins of ``clk``.

Outline and pins
----------------

The outline and the pins below are those of release 1.0's abstract, which run r25's layout keeps. The outline is a
3:2 rectangle of 205.2 x 138.24 um (LEF ``SIZE``), wider east to west. The block is placed unrotated, with its west
edge facing the tag pipeline. Signal pins are 24 nm wide and 84 nm deep, on M4 on the west edge and on M5 on the
north and south edges, and stand 0.096 um apart within a group. Positions are measured along the edge from its south
end (west edge) or its west end (north and south edges), as in the pin order.

=====  =====  =====  ==================  ======================================================================
Edge   Pins   Layer  Span (um)           Order along the edge
=====  =====  =====  ==================  ======================================================================
West   113    M4     45.132 to 93.036    ``trn_line[45:0]``, ``rst_n``, ``trn_core``, ``trn_prefetch_hit``,
                                         ``trn_valid``, the ``fb_*`` group from 67.788, ``clk`` at 69.132,
                                         ``pf_line[45:0]``, ``pf_core``, ``pf_source``, ``pf_valid`` at
                                         92.940, ``pf_ready`` at 93.036
North  79     M5     23.628 to 44.844    ``reg_addr``, ``cfg_clk`` at 35.244, ``reg_write``, ``reg_wdata``,
                                         ``mem_pressure``, ``cfg_rst_n``, ``reg_req``, ``reg_ack``,
                                         ``reg_rdata``
South  33     M5     14.604 to 102.540   ``scan_en`` at 87.852, and the ``scan_in`` and ``scan_out`` bits
                                         near the ends of their chains
East   0
=====  =====  =====  ==================  ======================================================================

The pin order gives every pin, and the view check holds it to the abstract's pin shapes to half a nanometre.

Supply
------

``VDD`` and ``VSS`` are pins on the block's own top mesh (LEF ``PIN VDD`` and ``PIN VSS``). All straps are
1.6 um wide, each net has a strap every 10 um, and the two nets alternate 5 um apart.

=====  ========  =========  ===================================================  =====================
Net    Layer     Straps     Positions (um, from the block's lower left corner)   Extent (um)
=====  ========  =========  ===================================================  =====================
VDD    M9        20         x = 10.36 to 200.36, step 10 (left edges)            y = 2.151 to 136.089
VSS    M9        20         x = 5.36 to 195.36, step 10                          y = 2.151 to 136.089
VDD    M8        13         y = 10.36 to 130.36, step 10 (lower edges)           x = 2.16 to 203.1
VSS    M8        13         y = 5.36 to 125.36, step 10                          x = 2.16 to 203.04
=====  ========  =========  ===================================================  =====================

The abstract blocks M8 and M9 over the whole block, so the slice's mesh can't pass over it on those layers. The
slice must connect to every M9 strap of both nets, either from above with Pad-layer straps and V9 vias, or by
continuing its own M9 straps onto the block's at exactly these positions.

The specification's IR-drop limit of 2% per rail (section Budgets) belongs to the block alone. It is measured from the
M9 straps, with every strap held at its rail's voltage along its whole length, which is how sign-off feeds the block.
Sign-off of run r25's build gives 0.94% (6.58 mV) on VDD and 0.78% (5.49 mV) on VSS with that feed, both at
``u_core.u_tables.u_dt1.g_macro[1]`` (estimates, since the macros' power is typical only, see Power). Release 1.4 gave
0.94% and 0.79%. The slice's drop down to the straps is not shared with the block and comes out of the slice's own
budget. The slice's grid must therefore hold every M9 strap of both nets at the rail's voltage along its length, to
within the slice's own allowance, which means a connection along each strap rather than at its ends or at a few
points. Fed only at points, the block's own share of the drop would rise above the figures above, and the 2% would
no longer hold.

Power
-----

For the slice's power and IR budgets, sign-off of run r25's build gives the block 38.077 mW on the workload
(specification, section Power), at the typical corner in the functional mode with ``clk`` at 1.052 ns, against the
specification's goal of at most 47.0 mW. Release 1.4 gave 38.034 mW. The figure is an estimate, because it runs
through the macros, which have typical-only views. It includes the macros' fixed budgets (1.6 mW for each 256 x 64
macro, 1.0 mW for each register file and 0.3 mW for each 64 x 21 macro, 12.2 mW in all), which sign-off also takes
as the macros' power in the IR analysis. The parts below are summed from sign-off's power of each instance and
rounded each on its own:

==================================  =========
Part, run r25                       Power mW
==================================  =========
Macros' fixed budgets               12.200
Macros' views, dynamic              11.381
Macros' views, leakage              1.289
Standard cells                      13.208
Total                               38.077
==================================  =========

The block's leakage at the typical corner is 1.32 mW, of which 1.29 mW is the macros' and 0.03 mW the cells'. The
macros' dynamic power rests on their clock gates, since each macro's clock pin toggles only in the cycles in which
the macro is accessed (see Clocks). It is the same as in runs r22 and r23. The standard cells draw 0.04 mW more than
in run r23. Run r23's record put its rise of 0.28 mW over run r22 down to the 218 spare flops, clocked in every cycle,
and their share of the tree, and run r25 has 222 spare flops. The split of the standard cells' power by class (``make
power-breakdown``) was not run on run r25's build. On run r22's release run it gave repair buffers 3.33 mW and the
clock tree 2.40 mW above the gates and 0.59 mW below them. Sign-off times power at the signed-off period only, and the
power of run r25's layout at 1.176 ns was not read.

Clocks
------

Both clocks enter as pins, and the block builds its own trees. In run r25's layout the ``clk`` pin's net runs 82.8 um
into the core, 99.9% of it on M6 and M7, to a root buffer (BUFx24) placed among four hub buffers (BUFx24), and each hub
drives the taps of four of the sixteen clock regions. Each tap feeds its region's leaf trees, its clock gates and the
macros of its region (specification, section Clock tree). Each SRAM macro clock pin is clocked through its own clock
gate (ICG), enabled by the macro's access request. The gate stands behind a branch buffer and is followed by a leaf
buffer that drives the macro's pin (on some macros behind stage buffers, ``clock_macro_stage_*`` in the trunk report).
The filter register files have a gate for each port (``rclk`` and ``wclk``), so twelve of the block's 245 clock gates
are the macros'. The nets above the last buffer level are routed on M6 and M7, which carry 96.26% of their wire in run
r25. Four buffers at their largest size have a twin (``clock_twin_1`` to ``clock_twin_4``, BUFx24) beside the far half
of their loads. In run r25 the ``cfg_clk`` pin drives its four leaf buffers (BUFx12f) directly, where run r23 had one
BUFx16f in front of its leaves, so the pin carries about four times the load it did (see below). Buffer names change
from one layout to the next, so the reports find the tree by cell function, not by name. The spare flops are clocked
from the leaf trees like any other flop.

The slice's clock must provide:

- ``clk`` at 950 MHz (1052 ps), or at 850 MHz (1176 ps) in the slower bin, and ``cfg_clk`` at 200 MHz,
  asynchronous to each other, and both at 100 MHz from the same pins in scan shift.
- A transition of at most 60 ps at each clock pin at SS, the limit that the block holds on its own clock nets (the
  clock-transition check of run r25's build gives 47.8 ps at worst on them). The constraints assume a BUFx8
  (``BUFx8_ASAP7_75t_R``) driving each clock pin, which gives an edge of 37.1 ps at ``clk`` and 38.0 ps at
  ``cfg_clk`` at SS in the aged-timing report. The pins load the slice's clock with 12.97 fF (``clk``) and 14.61 fF
  (``cfg_clk``) in the slow model of run r25, against 14.49 fF and 3.83 fF in run r23.
- A ``clk`` edge that reaches the pin early by the block's insertion delay, so that the block's registers and the tag
  pipeline's flops are clocked together. The slice's tree builder should treat the pin as a sink with the latency of
  the models' clock-tree arcs, midway between their minimum and maximum: 254.02 ps at SS and 157.35 ps at FF for a
  40 ps edge at the pin, before any derate (run r25).

The models' clock-tree arcs count from an ideal edge at the pin and carry no derate (see Timing models). The rising
arcs of run r25's models, for an edge of 0 and of 40 ps at the pin:

=======  ========  ===========================  ===========================
Corner   Clock     Earliest, 0 / 40 ps (ps)     Latest, 0 / 40 ps (ps)
=======  ========  ===========================  ===========================
slow     clk       212.54 / 222.81              275.05 / 285.23
slow     cfg_clk   18.29 / 27.55                21.13 / 29.97
fast     clk       131.30 / 137.18              171.70 / 177.52
fast     cfg_clk   12.22 / 17.51                14.74 / 19.61
=======  ========  ===========================  ===========================

The aged-timing report of run r25 gives the insertion delay behind the BUFx8 that the constraints put on the pin,
late at SS (aged, as for setup) and early at FF (without aging, as for hold). The macros' rows are their clock pins,
behind their gates, and the flops include the 222 spare flops:

=========================  ======  =========================  =========================
Sinks of ``clk``           Count   SS late, min to max (ps)   FF early, min to max (ps)
=========================  ======  =========================  =========================
flops                      14530   271.7 to 318.5             130.6 to 161.1
clock gates                245     143.3 to 227.3             75.1 to 117.2
delta-table macros         8       265.6 to 293.1             137.3 to 146.6
filter macros, two pins    4       275.2 to 296.4             137.7 to 148.3
=========================  ======  =========================  =========================

The latest aged arrival at SS, 318.5 ps (318.6 ps in the insertion-delay check of run r25's build, whose earliest is
264.5 ps), is within the specification's 350 ps from the ``clk`` pin. Release 1.4's was 319.7 ps in the same check.
The mean flop arrival is 295.5 ps late and 241.4 ps early at SS. The macro clock report of run r25's build (``make
report-macro-clocks``, on the closing ECO's extraction) puts the delta-table macros' clocks at 264.5 to 292.6 ps at
SS, from 48.5 ps to 10.5 ps before the mean arrival at the flops that capture their read data. The filter register
files' read clocks arrive at 279.0 ps (bank 0) and 274.4 ps (bank 1), and their write clocks 0.5 ps later (bank 0)
and 22.1 ps later (bank 1). An excerpt of the trunk report (``make handoff``, ``reports/clock_trunks.rpt``, on run
r25's layout)::

   Clock trunks of clk: nets above the last buffer level
   2314 clk nets, 987 of them above the last buffer level; 14787 register, clock-gate and macro clock pins
   Trunk wire 26069.4 um, 96.26% on M6 and M7

   Level   Nets    Wire um    M6+M7
   0          1       82.8    99.9%
   1          1      140.1    99.8%
   2          4      323.7    97.3%
   3         16      630.4    72.7%
   4        179      938.6    69.0%
   5        264     3789.4    95.3%
   6        295    11315.5    98.5%
   7        189     8234.3    98.5%
   8         38      614.5    95.2%

   Transition at every clock-net load pin at SS, worst first (16923 pins, worst 48.4 ps)
       48.4 ps  clk     clkbuf_leaf_6__015038_/A (BUFx12f_ASAP7_75t_L)

Port budgets
------------

Port timing counts from the mean clock arrival at the block's registers, not from the clock pin. The constraints set
that reference with the register whose arrival is nearest the mean at the corner being timed. The budgets are the
interface document's (section Ports) and stay in ns at either ``clk`` frequency. The block's own share of a ``clk``
port path is the period less the budget, so at 1.052 ns it is 124 ps smaller than at 1.176 ns. The register port's
budgets are half the ``cfg_clk`` period, which has not changed. Slacks of run r25, with the hand-off SPEF:

===================================  ===========  ==========  ===========  ===========  ============  =========
Ports                                Clock        Input       Output       Block's      Setup slack   Hold
                                                  delay,      delay,       share at     at SS (ps)    slack at
                                                  max         max          1.052 ns                   FF (ps)
===================================  ===========  ==========  ===========  ===========  ============  =========
``trn_*``, ``fb_*``, ``pf_ready``    ``clk``      470 ps                   582 ps       85.9          25.8
``mem_pressure``                     ``clk``      640 ps                   412 ps       140.1         18.9
``pf_*`` outputs                     ``clk``                  530 ps       522 ps       175.0         74.3
``reg_*`` inputs                     ``cfg_clk``  2500 ps                  2500 ps      2325.6        10.0
``reg_*`` outputs                    ``cfg_clk``              2500 ps      2500 ps      2223.1        56.4
===================================  ===========  ==========  ===========  ===========  ============  =========

At 1.176 ns the same budgets leave the block 706, 536 and 646 ps on the three ``clk`` groups, and every ``clk``
setup slack above grows by 124 ps, while hold does not depend on the period. Every minimum delay is 0. In scan shift
every tester port, ``scan_en`` included, has 4 ns each way at 100 MHz, and the scan ports get their clock's
functional budgets in the functional mode. The reset pins are asynchronous, and the wire from each to the first flop
of its synchronizer is held to one ``clk`` period. In run r25 the least port hold slack at FF is that of the
``reg_*`` inputs, 10.0 ps (``reg_wdata[1]`` into the register port's held write data), and it is also the block's
worst hold slack (see Aged timing). The ``mem_pressure`` inputs follow with 18.9 ps.

As an example, take a training input at SS in run r25. The mean register arrival there is 268.5 ps after the edge at
the input of the pin's driver, so the input must be stable at its pin 738.5 ps after that edge (268.5 + 470). The
group's setup slack of 85.9 ps means that the block would still meet timing with a budget of 555.9 ps, so the slice
may use up to 85.9 ps more of the cycle on its side of this interface (release 1.4 left 83.1 ps). For hold, the input
must not change until the mean arrival has passed, 161.4 ps after the edge at FF, and 25.8 ps of hold slack remain
there, the group's least. The reports give each group's slack but not the pin that sets it, and neither pin was read
for run r25. ``pf_ready`` is the one input that goes through logic (the output register's load enable and the pop of
the granted queue) rather than straight to a register. In run r22 it set the group's setup slack (67.8 ps, at the
output register ``u_issue.pf_line[12]``), and its own path was not read again for runs r23 and r25.

Resets
------

``rst_n`` (for ``clk``) and ``cfg_rst_n`` (for ``cfg_clk``) are active low and asynchronous at the pin. Each goes
through a two-flop synchronizer in its own domain. The specification (section Resets) requires that:

- each clock runs while its reset is low,
- every reset lasts at least four cycles of both clocks, so both clocks run during either reset. The register
  port's handshake flops have no reset and clear by flushing in that time.

If ``rst_n`` rises in ``clk`` cycle m, cycle m + 2 is the first cycle out of reset. After a ``clk`` reset the block
sweeps its tables for 256 cycles. Which training events around a clk reset are ignored and which are dropped and
counted is given in the interface document, section Training and feedback.
A reset of one domain alone is allowed, and its effect on the register port is given in the specification (section
The register port's handshake).

Constraints
-----------

The committed SDCs take their port references from sign-off's arrival procedures (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``), which pick the reference register on the layout at hand. The hand-off SDCs are those same
files with the answers written in, so they read without any file outside ``build/handoff/``. Each session of the
committed SDC (one per mode and corner, as sign-off reads it, with the SPEF) records the register that
``at_mean_arrival`` chose, and the hand-off SDC chooses among them by the corner that ``SIGNOFF_ROLE`` names:

===========  ==============================================================  ==========
Corner       ``clk`` reference register (run r25)                            Arrival
===========  ==============================================================  ==========
slow         ``u_core.u_history.g_entry[39].u_entry.kept_dt2_word[41]``      268.5 ps
typical      ``u_core.u_history.g_entry[26].u_entry.kept_dt2_word[42]``      199.8 ps
fast         ``u_core.u_history.g_entry[47].u_entry.kept_dt1_word[2]``       161.4 ps
===========  ==============================================================  ==========

The slice must set ``SIGNOFF_ROLE`` to ``slow``, ``typical`` or ``fast`` before it reads a hand-off SDC, because the
same variable also selects the macros' corner scaling (see Timing models). Without it the SDC takes the slow
corner's references and the harsher macro scaling of slow and fast on each side. A single register nearest the mean
at all three corners moved the port slacks at SS by up to 2.3 ps on a layout before release 1.0, so each corner
keeps its own. The hand-off SDCs give ``clk`` its 1052 ps period, and a block that meets them meets the 850 MHz bin
as well.

``make check-handoff-sdc`` times the block with each hand-off SDC in a fresh session and compares the worst setup
and hold slacks with those of the committed SDC, overall and for every port group, at SS, TT and FF in both modes.
It fails on a difference above 1 ps, and on any hand-off SDC that reads another file or calls on sign-off's
procedures. ``make test-handoff-sdc`` shows it failing on a hand-off SDC that sources sign-off's procedures and on
one with 5 ps more setup uncertainty. Run r25 (``reports/sdc_comparison.rpt``)::

   delta_prefetcher_func.sdc: reads no other file and calls on no sign-off procedure
   delta_prefetcher_shift.sdc: reads no other file and calls on no sign-off procedure

   func_slow: committed committed_func_slow.slacks, hand-off handoff_func_slow.slacks
     Check  Committed   Hand-off     Diff  Paths
     setup     51.334     51.334    0.000  all
     hold      32.756     32.756    0.000  all
     setup     85.911     85.911    0.000  input clk fb_* pf_ready trn_*

   PASS hand-off constraints: 120 slacks in 6 sessions agree within 1 ps, at most 0.000 ps apart

Timing models
-------------

Each model is written in a session of its own with only its mode and corner loaded, from a copy of that mode's
constraints without their ``set_driving_cell`` lines, because the model writer would otherwise count the clock
pin's driver into every arc. The session names its corner in ``SIGNOFF_ROLE``, so the macros get the scaling of that
corner, and reads the hand-off SPEF.

The functional models hold ``scan_en`` at 0 by case analysis, as the functional constraints do, so ``scan_en`` has
no arc in them. The shift models are written from the shift constraints and carry the tester's budget: ``scan_en``
has setup and hold arcs to both ``clk`` and ``cfg_clk``, and every scan and functional port has its arcs against
its clock at the 100 MHz shift period. The slice times scan shift with the shift models and normal operation with
the functional ones.

Both clock pins carry a max_transition of 60 ps in every model, which is the constraints' clock-path limit
(``set_max_transition -clock_path``) and the specification's clock-net limit at SS. The model writer alone would
give each clock pin a limit taken from the first cell behind it. Each model session of run r25's build logs both
values, and at SS they are 89.62 ps for ``clk`` and 104.14 ps for ``cfg_clk`` as written, against 60.00 ps from the
constraints (88.45 and 103.33 ps at FF). In the slow models the tables indexed by the transition of ``cfg_clk`` end
at 104.14 ps, and those indexed by that of ``clk`` at 89.62 ps. With the written limits, a slice that drove ``clk``
with an 85 ps edge would pass its own timing and break the block's limit at the root. The slice's clock drivers must
therefore deliver 60 ps or less at both pins, at every corner.

The setup and hold arcs include the block's derates (1.09 late on cells for 5% OCV and 4% aging, 1.05 late on nets, 0.95
early) and the macros' corner scaling on top of them, as the functional constraints set it. The macros' typical views
are scaled at SS by 1.559 late and 0.850 early on delays and 1.509 on checks, and at FF by 1.190 late and 0.702 early
with checks unscaled, as in release 1.3. Each factor is the harshest of the three traced netlists' (specification,
section Budgets). The clock-tree arcs carry no derate. The model session at SS reports the earliest early-derated
``clk`` arrival as 201.9 ps (at ``u_core.u_history.g_entry[33].u_entry.kept_dt1_word[19]``), and the slow model's
earliest ``clk`` arc is 212.54 ps, that arrival divided by 0.95. At FF the session reports 124.7 ps and the arc is
131.30 ps. A parent that derates the model's cell therefore applies that derate to these arcs as it does to its own
cells.

The models leave out:

- path exceptions with ``-through`` or ``-to``, which the model writer drops. The crossing bounds between ``clk`` and
  ``cfg_clk`` start and end inside the block, so no port arc loses one, but a model can be tighter than the block.
- the block's own clock driver. The arcs count from an ideal edge at the pin, where the sign-off figures above count
  from the input of a BUFx8.

Every figure of a model that includes a macro, such as the minimum period of ``clk`` (1001.5 ps in the slow model
and 633.3 ps in the fast one, run r25), is an estimate. The port arcs do not pass through a macro, because every
port starts or ends at a register.

Aged timing
-----------

``reports/aged_timing.rpt`` times the final database in each mode at SS, TT and FF with the committed SDC, one
session a corner. Each section gives the derates as they were set, the worst setup and hold path of every path group
with the clock expanded, the table loop's worst paths from and to the eight delta-table macros, every port group
against its budget, and the insertion delay to flops, clock gates and each macro. Run r25, with the hand-off SPEF,
which is sign-off's extraction (the closing ECO's own extraction of the same layout gives +44.2 ps setup at SS in the
session of the macro clock report):

=======  ======  ===========  ====================================  ==========  ==================================
Mode     Corner  Worst setup  Path                                  Worst hold  Path
                 (ps)                                               (ps)
=======  ======  ===========  ====================================  ==========  ==================================
func     SS      51.3         core 2's pending flag to its degree   32.8        ``reg_wdata[1]`` to the register
                              in the throttle                                   port's held data
func     TT      215.7        ``mem_pressure`` to its register      16.2        ``reg_req`` to the register port
func     FF      258.0        ``mem_pressure`` to its register      10.0        ``reg_wdata[1]``, as at SS
shift    SS      123.3        crossing bound, register port         32.8        as in func
shift    TT      420.2        crossing bound, register port         16.2        as in func
shift    FF      580.7        crossing bound, register port         10.0        as in func
=======  ======  ===========  ====================================  ==========  ==================================

The report gives the worst setup slack at func SS as 51.333828 ps, which sign-off's own run of the same database
gives as +51.3 ps (release 1.4 had +36.7 ps). The path runs inside the throttle, from core 2's pending flag
(``u_throttle.g_core[2].pending[1]``) to a bit of its degree (``u_throttle.degree[2][1]``), and touches no macro, so
in run r25 the block's worst setup slack at SS is not an estimate. The worst hold path at SS (32.8 ps) is
``reg_wdata[1]`` into the register port's held write data (``u_register_port.request_wdata[1]``), and the worst in the
``clk`` group is a scan link (``u_issue.popped[1]`` to ``u_core.s2_line[40]``) at 36.5 ps. At TT ``reg_req`` into the
register port's request flag is the worst, at 16.2 ps. At FF the worst is ``reg_wdata[1]`` again, at 10.0 ps, which
sign-off also gives (+10.0 ps), and a spare flop's scan link into the next flop of its chain (``spare_c32_flop1`` to
``u_core.u_history.g_entry[3].u_entry.kept_dt1_word[14]``) follows at 10.2 ps. The table loop at SS, all of it an
estimate, from the hand-off session::

   Aged timing: mode func, corner SS (slow, 0.63 V, 100 C)
   Derates as the constraints set them at this corner
     set_timing_derate -late -cell_delay 1.559 {fakeram7_64x21/fakeram7_64x21 fakeram_256x64/fakeram_256x64 fakeregfile_128x64/fakeregfile_128x64}
     set_timing_derate -late -cell_check 1.509 {fakeram7_64x21/fakeram7_64x21 fakeram_256x64/fakeram_256x64 fakeregfile_128x64/fakeregfile_128x64}

   Table loop: paths from and to the 8 delta-table macros
   Setup, from the macros, worst endpoints
   u_core.u_chain.predicted_delta[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1250.8 1182.8   68.0 (MET)
   Setup, to the macros, worst endpoints
   u_core.u_tables.u_dt2.g_macro[0].u_sram.u_macro/wd_in[52] (fakeram_256x64) 1179.9 1103.5   76.3 (MET)

The worst path from the macros starts at DT2 macro 0 (``rd_out[31]``). That macro's clock reaches its pin through
its gate at 277.7 ps, and its clock-to-output reads 339.9 ps at SS, against its typical 218 ps. Into the delta-table
macros the worst endpoint is DT2 macro 0's write data (``wd_in[52]``, from ``u_core.u_tables.u_dt2.pending_key[10]``),
and the worst address pin is DT2 macro 0's ``addr_in[6]`` at 82.7 ps. Hold into the macros is least at FF, 48.5 ps
at DT2 macro 1's ``wd_in[62]``. These figures are estimates too.

``make report-table-loop`` times the loop's stages and every macro input in the hand-off's session at SS. Run r25:

==================================  ===========  ====================================================================
Paths                               Setup (ps)   Worst path
==================================  ===========  ====================================================================
out of the macros (S3)              68.0         DT2 macro 0 ``rd_out[31]`` to ``u_core.u_chain.predicted_delta[5]``
into the macros (S4)                115.8        ``u_core.u_chain.base_offset[0]`` to DT3 macro 1 ``addr_in[1]``
into the delta tables, any start    76.3         ``u_core.u_tables.u_dt2.pending_key[10]`` to DT2 macro 0
                                                 ``wd_in[52]``
into any macro                      63.5         the ``clk`` reset synchronizer (``u_clk_reset.u_sync.data_out``) to
                                                 filter bank 1 ``wmask_in[3]``
==================================  ===========  ====================================================================

All four rest on the macros' views and are estimates. The last is the least setup slack of any path through a macro
in run r25. The block's worst, +51.3 ps in the throttle, passes no macro. Against run r23, S4 lost 31.7 ps and the
other three gained 15.3 to 26.8 ps (run r25's record reads the paths of both layouts cell by cell).

Checks
------

``make check-handoff-views`` opens each view once in a fresh session after ``make handoff``. Run r25
(``reports/views.rpt``):

==========================  ===================================================================================
View                        Result
==========================  ===================================================================================
Database                    read by the layout tool: block ``delta_prefetcher``, die 205.2 x 138.24 um as in
                            the abstract, 135,958 instances with taps and fill
GDS                         read by KLayout: one top cell, ``delta_prefetcher``, 205.2 x 138.24 um, and the
                            three macro cells empty
LEF abstract                read by OpenROAD with the technology LEF: class BLOCK, 225 signal pins equal to the
                            pin order in name, direction, edge, layer and position, the VDD and VSS pins, and
                            ``clk`` and ``cfg_clk`` marked as clock pins. Every signal pin has the direction,
                            layer, edge and rectangle of release 1.0's abstract (``views/release-1.0/``)
Timing models               all four read by OpenROAD: one cell each, with the abstract's 225 pins and
                            directions and the same clock pins, each clock pin at 60 ps, and an arc for each of
                            the 106 inputs that the functional constraints time (107 in shift, with
                            ``scan_en``) against each clock that captures from it. There are 418 timing arc sets in
                            the functional models and 422 in the shift models
Netlist, SPEF and SDCs      netlist linked with the kit's SS libraries and the macros' views (65,743
                            instances, the abstract's 225 ports). The SPEF annotates every driver that has a load,
                            and the 1,984 drivers it leaves out have no load, most of them the spare gates' open
                            outputs. Each hand-off SDC was read from the hand-off folder at SS, giving a worst
                            setup of 51.3 ps (func) and 123.3 ps (shift) with the hand-off SPEF
==========================  ===================================================================================

The comparison with release 1.0's abstract, run r25::

   PASS abstract build/handoff/delta_prefetcher.lef against views/release-1.0/delta_prefetcher.lef: 225 signal pins, each with the same direction, layer, edge and rectangle

``make test-handoff-views`` shows the check failing on a timing model that lacks most of the block's pins, on a
model whose ``clk`` pin allows 97.46 ps, and on a shift model without ``scan_en``'s arcs (tests/cases). It also
shows the comparison with release 1.0's abstract passing on that abstract and on the one in ``views/``, and failing
on an abstract with one pin moved along its edge, on one with a pin on another layer, and on a file that is not
there. On run r25's build the abstract's cases ran (``make test-handoff-abstract``, within ``make signoff``) and gave
those outcomes, and the bad timing models were not run again. The DEF was read by every timing session of the
reports.

Not checked here:

- DRC and LVS of the macros. The kit gives the SRAMs a LEF and a Liberty view but no layout, so the GDS holds the ten
  macro instances as empty cells, and a DRC or LVS run on the slice sees them empty, as the block's own runs do.
- the timing models inside a parent design, against flat timing of the block in the slice.
- the hand-off SDCs in any timer other than OpenROAD's.
- the block's static drop with the slice's real feed points.
- a whole sign-off run at 1.176 ns. On run r25's layout only the thirteen tests were run at 1.176 ns, once, on the
  1.176 ns vectors, on the RTL and on both netlists, and they pass (release record of release 1.6). No timing, power
  or IR drop at 1.176 ns was read on this layout, because every timing bound at 1.176 ns is looser than at 1.052 ns
  and hold does not depend on the period.

Spare cells
-----------

From release 1.4 the base holds clusters of spare cells, so that a fix found after the masks are made can be made in
metal only. Every cluster holds the same 15 cells, all RVT and 1.94 um2 in all, named ``spare_c<N>_<part>`` with
the cluster's number (``spare_c24_nand0``, for example). The specification (section Spare cells) gives the use of
each:

==========  =====  ==========================================================
Cell        Count  Parts
==========  =====  ==========================================================
SDFHx1      2      ``flop0``, ``flop1``
INVx2       2      ``inv0``, ``inv1``
NAND2x1     2      ``nand0``, ``nand1``
NOR2x1      2      ``nor0``, ``nor1``
AOI21x1     1      ``aoi``
OAI21x1     1      ``oai``
XOR2x1      1      ``xor``
AO22x1      1      ``mux``, a 2:1 mux with one of the inverters on the select
BUFx4f      1      ``buf``
TIELOx1     1      ``tielo``, which drives the cluster's ``spare_c<N>_tie_low``
TIEHIx1     1      ``tiehi``
==========  =====  ==========================================================

Run r25's layout has 111 clusters, 1,665 spare cells and 215.2 um2, 2.00% of the other standard cells' area (run r23
had 109 clusters and 1.96%). They stand where the logic is, and they are numbered from west to east. The cells of a
cluster stand within about 6 um along the rows and 2.5 um across them. The table counts each cluster by its middle in
the final DEF:

============================================  ===============  ========  =============================================
Region                                        Clusters         Count     Middles (um from the south edge)
============================================  ===============  ========  =============================================
West half, up to x = 102.6 um                 c00 to c64       65        2.7 to 135.7, the whole height
Centre, up to the DT2 macros at x = 142.8 um  c65 to c97       33        2.8 to 134.9
East                                          c98 to c110      13        48.9 to 90.7, between the two macro rows
============================================  ===============  ========  =============================================

A metal-only fix is a list of pins to disconnect from one net and connect to another on release 1.6's final database, as
release 1.5's patch list was on release 1.4's. No cell is added, removed, moved or resized, and only M1 to M5 and V1 to
V4 change. Every wire and via from V5 up stays as released, which keeps the clock trunks on M6 and M7 and the supply on
M8 and M9. A spare gate has every input on its cluster's tie low and its output open. The fix moves the inputs that it
needs from the tie onto logic nets and connects the output, and any input left over stays on the tie, or goes to the
TIEHI where the gate needs a 1. The spare flops are already clocked by ``clk`` from the tree, have their scan enable on
the nearest leaf of the ``scan_en`` tree, and are stitched into the ``clk`` scan chains, where the base's hold repair
has closed their scan links. A fix takes a flop's data input off the tie and adds loads to its output (QN), whose net is
also the scan link to the next flop of its chain (``spare_c24_flop0__scan_out`` drives ``spare_c20_flop0`` in run r25,
for example). The chains, their balance and their hold repair stay as they are, which a new flop could not do, because
it would need a scan link and hold buffers that metal cannot add. The abstract obstructs every layer over the block, so
a fix inside it touches none of the slice's wires, and the outline, pins and supply stay as released.

``make check-spares`` reads the final DEF and reports the spares by kind and region, their area and the farthest
logic cell from each kind. It fails on a cluster without the mix, on a spare pin that is not tied or open as planned,
on a logic cell more than 20 um from any kind, and on spares outside 1 to 2% of the other standard cells' area. It
counts each cell where it stands, and the few clusters that straddle the line at 102.6 um or at 142.8 um add cells to
both regions. Run r25's final layout::

   111 clusters, 1665 spare cells free, 215.2 um2, 2.00% of 10772.5 um2 of other standard cells (64068 cells)
   kind        count  west half     centre       east  farthest um  at
   SDFHx1        222        134         62         26         17.8  (78.3, 131.6)
   INVx2         222        132         64         26         16.5  (78.3, 131.6)
   NAND2x1       222        133         63         26         16.8  (78.3, 131.6)
   NOR2x1        222        131         65         26         16.2  (78.3, 131.6)
   AOI21x1       111         65         32         14         16.3  (78.3, 131.6)
   OAI21x1       111         65         33         13         16.0  (176.7, 58.7)
   XOR2x1        111         65         32         14         16.2  (182.7, 60.9)
   AO22x1        111         65         33         13         16.5  (182.7, 60.9)
   BUFx4f        111         65         33         13         17.0  (182.7, 60.9)
   TIELOx1       111         65         32         14         16.2  (182.7, 60.9)
   TIEHIx1       111         65         32         14         17.3  (182.7, 60.9)
   pass spares: every cluster holds the mix, tied and open as planned, every kind within 20 um of every logic cell

The logic cell farthest from a spare flop stands near the north edge at (78.3, 131.6), 17.8 um from the nearest one,
and every other kind is within 17.3 um of every logic cell (run r23 had every kind within 17.3 um). With cluster c93
taken out (``make test-spares``) a logic cell near (140.5, 105.4) is 21.1 to 24.0 um from its nearest spare of each
kind, and the report fails. On a layout after a fix an ECO's own checks give the report the fix's patch list, so the
spares that the fix uses are counted apart and the reach of those left is printed but not judged.

Releases
--------

Releases 1.0 and 1.0.1 have no source switches. From release 1.1 on, CONTROL bits [7:4] switch each prediction
source on or off, in ``pf_source``'s order (4 offset table, 5 DT1, 6 DT2, 7 DT3). They reset to 1, so CONTROL reads
0x000000F1 after reset and the block behaves as releases 1.0 and 1.0.1 did. A source switched off is passed over by
the longest-match select from the first select after the write's clk edge, including the remaining lookups of a
chain in flight, and keeps training (interface document, section Registers). Software that sets only the throttle
bit must write bits [7:4] back as it read them, since a write of 0 to CONTROL switches every source off.

Release 1.1 added the switches as an ECO on release 1.0.1's layout and changed neither its outline nor its pins:
its abstract and pin order are byte for byte those of release 1.0.1. Its views are in ``views/eco1/`` at commit
0a48a4b, and ``make eco1`` at that commit builds them (into ``build/eco1/handoff``). A slice that takes release 1.1
takes those views.

From release 1.2 on, the source switches are in the RTL, and each SRAM macro's clock is gated on its access request.
Release 1.2 runs ``clk`` at 850 MHz, and its views are those of run r19's layout, built from commit 753cd2a.

Release 1.3 runs ``clk`` at 950 MHz on release 1.2's RTL, laid out again at 1.052 ns, and serves the 850 MHz bin
with the same layout. Its first layout, that of run r20 (commit f192b48), met every timing and layout check but was
not signed off, because the locked vectors of ``source_enables`` timed their register accesses for 1.176 ns. Locked
vectors for 1.052 ns now exist as well (``tests/cases/clk_1052ps``). Run r22 built the block again from a clean
checkout of commit c8c9334, with the macros' checks at SS scaled by 1.509 instead of 1.400 and with V4 blocked over
the macros, and its views were committed at a3c6350. Release 1.3 is signed off on run r22's layout at 1.052 ns with
sign-off's release bars.

Release 1.4 keeps release 1.3's RTL, constraints and pins, and adds the spare clusters to the base (see Spare cells).
Run r23 built it from a clean checkout of commit d181c3c, and its views were committed at 4657956. Release 1.4 is
signed off on run r23's layout at 1.052 ns with sign-off's release bars.

Release 1.6 carries register TRAINING (0x0A) in its sources. Release 1.5 made the same register in metal on release
1.4's base, with gates of the spare clusters, and builds from its own commit 8ffbc83, where its views are in
``views/eco2/`` (run r24). The register, the edge at which a write takes effect and the outcome for events in flight
are given in the interface document (section Training from prefetch hits). SKIP_HITS is 0 after a ``clk`` reset, and
at 0 the block behaves exactly as release 1.4, so software that never writes TRAINING sees release 1.4's behaviour.
The ports and pins are release 1.4's. Run r25 built release 1.6 from a clean checkout of commit e642e23, and its
views were committed at 7eaf14c. They are the views in ``views/`` and the ones that this page describes. Release 1.6
is signed off on run r25's layout at 1.052 ns with sign-off's release bars.
