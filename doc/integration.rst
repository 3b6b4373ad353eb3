Delta prefetcher integration notes
==================================

The delta prefetcher is a hard block of the L2 slice, one instance per slice, placed beside the tag pipeline. It is
one flat ASAP7 layout of 205.2 x 138.24 um with ten SRAM macros inside. It runs on ``clk`` at 950 MHz (1.052 ns),
and the same layout serves the 850 MHz bin (1.176 ns). ``cfg_clk`` runs at 200 MHz, and the supply comes in on a
mesh of M8 and M9 straps. The ports and their behaviour are specified in the interface document (Delta prefetcher
interface), and the function, clocks and floorplan in the specification (Delta prefetcher specification).

This page describes release 1.3, which hands off a new layout, that of run r20, built from commit f192b48. Release
1.3 keeps release 1.2's RTL unchanged and takes it through synthesis and layout again with ``clk`` at 1.052 ns. Its
placement, clock tree and routing are new, and with them every timing figure, the clock reports, the power and the
timing models' arcs. The release build (a clean checkout of f192b48 with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record``) gave the same final database as run r20 byte for byte. The outline and the port budgets are
those of release 1.0, and the constraints differ from release 1.2's only in the ``clk`` period and the one-period
bounds that follow it. Every signal pin keeps the layer, edge, rectangle and order of release 1.0's abstract, so a
slice that has integrated any earlier release keeps its pin connections. The abstract and the pin order are byte for
byte those of releases 1.0.1, 1.1 and 1.2. The view check compares the abstract pin by pin with release 1.0's, which
is kept in ``views/release-1.0/`` (see Checks).

Release 1.0.1 handed off run r17's layout of release 1.0's RTL, release 1.1 added the source switches to that layout
as an ECO, and release 1.2 took the block again from its sources at 850 MHz, with the switches in the RTL and a
clock gate on each SRAM macro (see Releases).

Every figure on this page was read from the views and reports that ``make handoff`` wrote in release 1.3's build
from its final database (the layout of run r20, which its closing ECO wrote), with the hand-off's own extraction,
unless it names another run or sign-off. The power and IR-drop figures are sign-off's, from its own extraction of
the same layout in the same build. Figures of release 1.2 (run r19, at 1.176 ns) appear only as comparisons and are
marked so. The figures move with each new layout, so the slice should read them again from the reports of the run it
integrates. The SRAM macros have typical-only timing views, so every figure that rests on a path through a macro is
marked as an estimate. At 1.052 ns this includes the block's worst setup path at SS (see Aged timing).

Every layout and timing check of sign-off passes at 1.052 ns. One locked testbench run fails at that period because
its vectors time register accesses for 1.176 ns, which changes none of the views (Verification plan, section The
source-enable runs).

Views
-----

``make handoff`` copies the final database into ``build/handoff/`` and writes the other views from it. With
``-j4`` it took about 12 minutes in run r14, most of it in twelve timing sessions (two modes at three corners, each
with the committed and with the hand-off constraints). It was not timed again for release 1.3, whose build ran the
hand-off alongside sign-off and the project's own checks.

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
reader must skip. For release 1.3 the four timing models are new, and the abstract and the pin order are unchanged.

In run r14, two builds from one database gave the same files byte for byte (two build folders, two and four
threads). The layout tool heads its LEF and Liberty files with its own name and build number, which would have
changed the views with every release of the tool, so the hand-off scripts replace that line with their own. There is
no typical model, because the layout flow defines only the slow and fast corners, but the reports time the typical
corner as well. The models' arcs do not depend on the clock period, so the same four serve both bins of ``clk``.

Outline and pins
----------------

The outline and the pins below are those of release 1.0's abstract, which run r20's layout keeps. The outline is a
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

The specification's IR-drop limit of 2% per rail (section Budgets) belongs to the block alone. It is measured from
the M9 straps, with every strap held at its rail's voltage along its whole length, which is how sign-off feeds the
block. Sign-off of release 1.3's build (run r20's layout) gives 0.94% (6.57 mV) on VDD and 0.78% (5.49 mV) on VSS
with that feed, both at ``u_core.u_tables.u_dt1.g_macro[1]`` (estimates, since the macros' power is typical only,
see Power). Release 1.2 gave 0.87% and 0.72% at 1.176 ns. The slice's drop down to the straps is not shared with the
block and comes out of the slice's own budget. The slice's grid must therefore hold every M9 strap of both nets at
the rail's voltage along its length, to within the slice's own allowance, which means a connection along each strap
rather than at its ends or at a few points. Fed only at points, the block's own share of the drop would rise above
the figures above, and the 2% would no longer hold.

Power
-----

For the slice's power and IR budgets, sign-off of release 1.3's build gives the block 37.515 mW on the workload
(specification, section Power), at the typical corner in the functional mode with ``clk`` at 1.052 ns, against the
specification's goal of at most 47.0 mW. Release 1.2 gave 35.17 mW at 1.176 ns. The figure is an estimate, because
it runs through the macros, which have typical-only views. It includes the macros' fixed budgets (1.6 mW for each
256 x 64 macro, 1.0 mW for each register file and 0.3 mW for each 64 x 21 macro, 12.2 mW in all), which sign-off
also takes as the macros' power in the IR analysis. The parts below are summed from sign-off's power of each
instance:

==================================  =========
Part, run r20                       Power mW
==================================  =========
Macros' fixed budgets               12.200
Macros' views, dynamic              11.376
Macros' views, leakage              1.289
Standard cells                      12.650
Total                               37.515
==================================  =========

The block's leakage at the typical corner is 1.32 mW, of which 1.29 mW is the macros' and 0.03 mW the cells'. The
macros' dynamic power rests on their clock gates, since each macro's clock pin toggles only in the cycles in which
the macro is accessed (see Clocks). By class (``make power-breakdown``), the macros' gated clocks take 11.38 mW,
repair buffers 3.17 mW and the clock tree 2.37 mW above the gates and 0.60 mW below them. Sign-off times power at
the signed-off period only. For the 850 MHz bin, sign-off's power group alone, run on the same layout in a scratch
copy with release 1.2's limits and constraints (clk at 1.176 ns), gives 34.998 mW on the workload; that is a
partial run, not a sign-off of the bin (release record of release 1.3).

Clocks
------

Both clocks enter as pins, and the block builds its own trees. In release 1.3's layout (run r20) the ``clk`` pin's
net runs 84.5 um into the core, 99.9% of it on M6 and M7, to a root buffer (BUFx24) placed among four hub buffers
(BUFx24), and each hub drives the taps of four of the sixteen clock regions. Each tap feeds its region's leaf trees,
its clock gates and the macros of its region (specification, section Clock tree). Each SRAM macro clock pin is
clocked through its own clock gate (ICG), enabled by the macro's access request. The gate stands behind a branch
buffer and is followed by a leaf buffer that drives the macro's pin (on some macros behind stage buffers,
``clock_macro_stage_*`` in the trunk report). The filter register files have a gate for each port (``rclk`` and
``wclk``), so twelve of the block's 245 clock gates are the macros'. The nets above the last buffer level are routed
on M6 and M7, which carry 96.39% of their wire in run r20. Eight buffers at their largest size have a twin
(``clock_twin_1`` to ``clock_twin_8``, BUFx24) beside the far half of their loads. ``cfg_clk`` drives one buffer
(BUFx16f in run r20) and a small tree behind it. Buffer names change from one layout to the next, so the reports
find the tree by cell function, not by name.

The slice's clock must provide:

- ``clk`` at 950 MHz (1052 ps), or at 850 MHz (1176 ps) in the slower bin, and ``cfg_clk`` at 200 MHz,
  asynchronous to each other, and both at 100 MHz from the same pins in scan shift.
- A transition of at most 60 ps at each clock pin at SS, the limit that the block holds on its own clock nets (the
  clock-transition check of release 1.3's build gives 47.1 ps at worst on them). The constraints assume a BUFx8
  (``BUFx8_ASAP7_75t_R``) driving each clock pin. The pins load the slice's clock with 13.60 fF (``clk``) and
  3.99 fF (``cfg_clk``) in the slow model of run r20.
- A ``clk`` edge that reaches the pin early by the block's insertion delay, so that the block's registers and the tag
  pipeline's flops are clocked together. The slice's tree builder should treat the pin as a sink with the latency of
  the models' clock-tree arcs, midway between their minimum and maximum: 250.81 ps at SS and 154.50 ps at FF for a
  40 ps edge at the pin, before any derate (run r20).

The models' clock-tree arcs count from an ideal edge at the pin and carry no derate (see Timing models). The rising
arcs of run r20's models, for an edge of 0 and of 40 ps at the pin:

=======  ========  ===========================  ===========================
Corner   Clock     Earliest, 0 / 40 ps (ps)     Latest, 0 / 40 ps (ps)
=======  ========  ===========================  ===========================
slow     clk       213.75 / 223.92              267.55 / 277.70
slow     cfg_clk   44.93 / 55.69                49.31 / 60.00
fast     clk       132.31 / 138.12              165.16 / 170.88
fast     cfg_clk   28.39 / 35.29                31.39 / 38.28
=======  ========  ===========================  ===========================

The aged-timing report of run r20 gives the insertion delay behind the BUFx8 that the constraints put on the pin,
late at SS (aged, as for setup) and early at FF (without aging, as for hold). The macros' rows are their clock pins,
behind their gates:

=========================  ======  =========================  =========================
Sinks of ``clk``           Count   SS late, min to max (ps)   FF early, min to max (ps)
=========================  ======  =========================  =========================
flops                      14307   272.3 to 311.2             131.8 to 155.2
clock gates                245     141.3 to 228.6             71.9 to 119.0
delta-table macros         8       276.0 to 289.9             137.5 to 149.6
filter macros, two pins    4       282.6 to 286.6             139.7 to 141.7
=========================  ======  =========================  =========================

The latest aged arrival at SS, 311.2 ps (311.1 ps in the insertion-delay check of release 1.3's build, on the
closing ECO's extraction, whose earliest is 272.3 ps), is within the specification's 350 ps from the ``clk`` pin.
Release 1.2's was 327.4 ps. The mean flop arrival is 292.1 ps late and 239.2 ps early at SS. The macro clock report
of release 1.3's build (``make report-macro-clocks``, on the closing ECO's extraction) puts the macros' clocks at
274.4 to 288.9 ps at SS, 5.8 to 18.3 ps before the mean arrival at the flops that capture their read data, and the
two ports of the filter register files 1.6 and 0.1 ps apart. An excerpt of the trunk report of run r20
(``make handoff``, ``reports/clock_trunks.rpt``)::

   Clock trunks of clk: nets above the last buffer level
   2311 clk nets, 1003 of them above the last buffer level; 14564 register, clock-gate and macro clock pins
   Trunk wire 25501.7 um, 96.39% on M6 and M7

   Level   Nets    Wire um    M6+M7
   0          1       84.5    99.9%
   1          1      159.4    99.4%
   2          4      212.3    98.8%
   3         16      691.3    73.1%
   4        198      856.7    71.8%
   5        277     4536.0    96.3%
   6        299    10819.7    98.1%
   7        188     7751.0    98.7%
   8         19      390.8    95.8%

   Transition at every clock-net load pin at SS, worst first (16698 pins, worst 47.5 ps)
       47.5 ps  clk     clkbuf_leaf_5__015071_/A (BUFx12f_ASAP7_75t_L)

Port budgets
------------

Port timing counts from the mean clock arrival at the block's registers, not from the clock pin. The constraints set
that reference with the register whose arrival is nearest the mean at the corner being timed. The budgets are the
interface document's (section Ports) and stay in ns at either ``clk`` frequency. The block's own share of a ``clk``
port path is the period less the budget, so at 1.052 ns it is 124 ps smaller than at 1.176 ns. The register port's
budgets are half the ``cfg_clk`` period, which has not changed. Slacks of run r20, with the hand-off SPEF:

===================================  ===========  ==========  ===========  ===========  ============  =========
Ports                                Clock        Input       Output       Block's      Setup slack   Hold
                                                  delay,      delay,       share at     at SS (ps)    slack at
                                                  max         max          1.052 ns                   FF (ps)
===================================  ===========  ==========  ===========  ===========  ============  =========
``trn_*``, ``fb_*``, ``pf_ready``    ``clk``      470 ps                   582 ps       82.4          21.1
``mem_pressure``                     ``clk``      640 ps                   412 ps       116.4         31.5
``pf_*`` outputs                     ``clk``                  530 ps       522 ps       130.8         74.9
``reg_*`` inputs                     ``cfg_clk``  2500 ps                  2500 ps      2320.6        9.2
``reg_*`` outputs                    ``cfg_clk``              2500 ps      2500 ps      2270.1        54.0
===================================  ===========  ==========  ===========  ===========  ============  =========

At 1.176 ns the same budgets leave the block 706, 536 and 646 ps on the three ``clk`` groups, and every ``clk``
setup slack above grows by 124 ps, while hold does not depend on the period. Every minimum delay is 0. In scan shift
every tester port, ``scan_en`` included, has 4 ns each way at 100 MHz, and the scan ports get their clock's
functional budgets in the functional mode. The reset pins are asynchronous, and the wire from each to the first flop
of its synchronizer is held to one ``clk`` period. In run r20 the least port hold slack at FF is that of the
``reg_*`` inputs, 9.2 ps (``reg_addr[4]`` into the register port's address register), which is also the block's
worst hold slack, and then that of the ``scan_in[14:0]`` inputs in the functional mode, 15.5 ps. The worst hold path
inside the block has 11.3 ps at FF (see Aged timing).

As an example, take a training input at SS in run r20. The mean register arrival there is 265.6 ps after the edge at
the input of the pin's driver, so the input must be stable at its pin 735.6 ps after that edge (265.6 + 470). The
group's setup slack of 82.4 ps means that the block would still meet timing with a budget of 552.4 ps, so the slice
may use up to 82.4 ps more of the cycle on its side of this interface (release 1.2 left 117.0 ps at 1.176 ns). That
slack is ``pf_ready``'s. The training inputs alone have 301.4 ps (``trn_core[1]`` into the training queue's input
register, in a session of run r20's hand-off views at SS). For hold, the input must not change until the mean
arrival has passed, 159.1 ps after the edge at FF, and 21.1 ps of hold slack remain there, the group's least, on
``trn_line[44]``. ``pf_ready`` is the one input that goes through logic (the output register's load enable and the
pop of the granted queue) rather than straight to a register. Its worst path at SS in run r20 ends at the request
issue's turn register (``u_issue.turn[1]``), and its 82.4 ps is the least setup slack of any ``clk`` port.

Resets
------

``rst_n`` (for ``clk``) and ``cfg_rst_n`` (for ``cfg_clk``) are active low and asynchronous at the pin. Each goes
through a two-flop synchronizer in its own domain. The specification (section Resets) requires that:

- each clock runs while its reset is low,
- every reset lasts at least four cycles of both clocks, so both clocks run during either reset. The register
  port's handshake flops have no reset and clear by flushing in that time.

If ``rst_n`` rises in ``clk`` cycle m, cycle m + 2 is the first cycle out of reset. After a ``clk`` reset the block
sweeps its tables for 256 cycles. Training events that arrive during the sweep are dropped and counted in
``TRAIN_DROPS``, and events during the reset itself are ignored (interface document, section Training and feedback).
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
Corner       ``clk`` reference register (run r20)                            Arrival
===========  ==============================================================  ==========
slow         ``u_core.u_history.g_entry[12].u_entry.tag[14]``                265.6 ps
typical      ``u_core.u_history.g_entry[32].u_entry.kept_dt3_word[24]``      197.2 ps
fast         ``u_core.u_history.g_entry[42].u_entry.kept_dt1_word[7]``       159.1 ps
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
one with 5 ps more setup uncertainty. Run r20 (``reports/sdc_comparison.rpt``)::

   delta_prefetcher_func.sdc: reads no other file and calls on no sign-off procedure
   delta_prefetcher_shift.sdc: reads no other file and calls on no sign-off procedure

   func_slow: committed committed_func_slow.slacks, hand-off handoff_func_slow.slacks
     Check  Committed   Hand-off     Diff  Paths
     setup     36.926     36.926    0.000  all
     hold      34.495     34.495    0.000  all
     setup     82.394     82.394    0.000  input clk fb_* pf_ready trn_*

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
give each clock pin a limit taken from the first cell behind it. Each model session of release 1.3's build logs both
values, and at SS they are 88.95 ps for ``clk`` and 107.99 ps for ``cfg_clk`` as written, against 60.00 ps from the
constraints (87.77 and 107.69 ps at FF). In the slow models the tables indexed by each clock pin's transition end at
the same values (88.951 and 107.99 ps). With those limits, a slice that drove ``clk`` with an 85 ps edge would pass
its own timing and break the block's limit at the root. The slice's clock drivers must therefore deliver 60 ps or less at both
pins, at every corner.

The setup and hold arcs include the block's derates (1.09 late on cells for 5% OCV and 4% aging, 1.05 late on nets,
0.95 early) and the macros' corner scaling on top of them, as the functional constraints set it. The macros' typical
views are scaled at SS by 1.559 late and 0.850 early on delays and 1.400 on checks, and at FF by 1.190 late and
0.702 early with checks unscaled (the specification's budgets derive these ratios from the kit's own cells). The
clock-tree arcs carry no derate. The model session at SS reports the earliest early-derated ``clk`` arrival as
203.1 ps (at ``u_issue.pf_line[18]``), and the slow model's earliest ``clk`` arc is 213.75 ps, that arrival divided
by 0.95. At FF the session reports 125.7 ps and the arc is 132.31 ps. A parent that derates the model's cell
therefore applies that derate to these arcs as it does to its own cells.

The models leave out:

- path exceptions with ``-through`` or ``-to``, which the model writer drops. The crossing bounds between ``clk`` and
  ``cfg_clk`` start and end inside the block, so no port arc loses one, but a model can be tighter than the block.
- the block's own clock driver. The arcs count from an ideal edge at the pin, where the sign-off figures above count
  from the input of a BUFx8.

Every figure of a model that includes a macro, such as the minimum period of ``clk`` (1015.2 ps in the slow model
and 622.9 ps in the fast one, run r20), is an estimate. The port arcs do not pass through a macro, because every
port starts or ends at a register.

Aged timing
-----------

``reports/aged_timing.rpt`` times the final database in each mode at SS, TT and FF with the committed SDC, one
session a corner. Each section gives the derates as they were set, the worst setup and hold path of every path group
with the clock expanded, the table loop's worst paths from and to the eight delta-table macros, every port group
against its budget, and the insertion delay to flops, clock gates and each macro. Run r20, with the hand-off SPEF,
which is sign-off's extraction (the router's own extraction of the same layout gives +36.0 ps setup in the closing
ECO's session):

=======  ======  ============  =======================================  ============  =================================
Mode     Corner  Worst setup   Path                                     Worst hold    Path
                 (ps)                                                   (ps)
=======  ======  ============  =======================================  ============  =================================
func     SS      36.9          table loop, DT2 macro 0 to the chain's   34.5          ``reg_addr`` to the register port
                 (estimate)    predicted delta
func     TT      203.3         ``mem_pressure`` to its register         16.8          ``reg_addr`` to the register port
func     FF      244.9         ``mem_pressure`` to its register         9.2           ``reg_addr`` to the register port
shift    SS      116.0         crossing bound, register port            34.5          as in func
shift    TT      414.0         crossing bound, register port            16.8          as in func
shift    FF      572.9         crossing bound, register port            9.2           as in func
=======  ======  ============  =======================================  ============  =================================

The report gives the worst setup slack at func SS as 36.926018 ps, which sign-off's own run of the same database
gives as +36.9 ps (release 1.2 had +80.5 ps at 1.176 ns). The path runs from DT2 macro 0's read data
(``rd_out[31]``) to the chain's predicted delta (``u_core.u_chain.predicted_delta[5]``), so the block's worst setup
slack at SS is an estimate. No other path in the table passes through a macro. The worst hold path at every corner
runs from the ``reg_addr`` inputs to the register port's address register, at 9.2 ps at FF, which sign-off also
gives (+9.2 ps). The worst hold path inside the block at FF is a history keep word's scan link into another entry
(``kept_dt1_word[17]`` of entry 19 to ``kept_dt1_word[18]`` of entry 6), at 11.3 ps. The table loop at SS, all of it
an estimate, from the hand-off session::

   Aged timing: mode func, corner SS (slow, 0.63 V, 100 C)
   Derates as the constraints set them at this corner
     set_timing_derate -late -cell_delay 1.559 {fakeram7_64x21/fakeram7_64x21 fakeram_256x64/fakeram_256x64 fakeregfile_128x64/fakeregfile_128x64}
     set_timing_derate -late -cell_check 1.4 {fakeram7_64x21/fakeram7_64x21 fakeram_256x64/fakeram_256x64 fakeregfile_128x64/fakeregfile_128x64}

   Table loop: paths from and to the 8 delta-table macros
   Setup, from the macros, worst endpoints
   u_core.u_chain.predicted_delta[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1241.7 1204.8   36.9 (MET)
   Setup, to the macros, worst endpoints
   u_core.u_tables.u_dt2.g_macro[1].u_sram.u_macro/wd_in[10] (fakeram_256x64) 1182.7 1107.9   74.8 (MET)

The worst path from the macros starts at DT2 macro 0, whose clock reaches its pin through its gate at 276.0 ps, and
its clock-to-output reads 339.9 ps at SS in run r20, against its typical 218 ps. Into the macros the worst endpoint
is a DT2 write-data pin (``wd_in[10]`` of DT2 macro 1, from ``u_core.u_tables.u_dt2.pending_word[43]``), and the
worst address pin is DT2 macro 0's ``addr_in[1]`` at 77.6 ps. Hold into the macros is least at FF, 40.7 ps at DT2
macro 1's ``addr_in[3]``. These figures are estimates too.

Checks
------

``make check-handoff-views`` opens each view once in a fresh session after ``make handoff``. Run r20
(``reports/views.rpt``):

==========================  ===================================================================================
View                        Result
==========================  ===================================================================================
Database                    read by the layout tool: block ``delta_prefetcher``, die 205.2 x 138.24 um as in
                            the abstract, 134,365 instances with taps and fill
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
Netlist, SPEF and SDCs      netlist linked with the kit's SS libraries and the macros' views (63,818
                            instances, the abstract's 225 ports). The SPEF annotates every driver that has a load,
                            and the 649 drivers it leaves out have no load. Each hand-off SDC was read from the
                            hand-off folder at SS, giving a worst setup of 36.9 ps (func) and 116.0 ps (shift)
                            with the hand-off SPEF
==========================  ===================================================================================

The comparison with release 1.0's abstract, run r20::

   PASS abstract build/handoff/delta_prefetcher.lef against views/release-1.0/delta_prefetcher.lef: 225 signal pins, each with the same direction, layer, edge and rectangle

``make test-handoff-views`` shows the check failing on a timing model that lacks most of the block's pins, on a
model whose ``clk`` pin allows 97.46 ps, and on a shift model without ``scan_en``'s arcs (tests/cases). It also
shows the comparison with release 1.0's abstract passing on that abstract and on the one in ``views/``, and failing
on an abstract with one pin moved along its edge, on one with a pin on another layer, and on a file that is not
there. The DEF was read by every timing session of the reports.

Not checked here:

- DRC and LVS of the macros. The kit gives the SRAMs a LEF and a Liberty view but no layout, so the GDS holds the ten
  macro instances as empty cells, and a DRC or LVS run on the slice sees them empty, as the block's own runs do.
- the timing models inside a parent design, against flat timing of the block in the slice.
- the hand-off SDCs in any timer other than OpenROAD's.
- the block's static drop with the slice's real feed points.
- a whole sign-off run at 1.176 ns. For the 850 MHz bin, sign-off's timing, power and IR groups alone passed on the
  same layout in a scratch copy with release 1.2's limits and constraints: setup +160.9 ps, hold +9.2 ps,
  34.998 mW (release record of release 1.3).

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
with the same layout. The views in ``views/`` are written from run r20's layout of those sources (commit f192b48),
which this page describes.
