Delta prefetcher integration notes
==================================

The delta prefetcher is a hard block of the L2 slice, one instance per slice, placed beside the tag pipeline. It is
one flat ASAP7 layout of 205.2 x 138.24 um with ten SRAM macros inside. It runs on ``clk`` at 850 MHz and on
``cfg_clk`` at 200 MHz, and its supply comes in on a mesh of M8 and M9 straps. The ports and their behaviour are
specified in the interface document (Delta prefetcher interface), and the function, clocks and floorplan in the
specification (Delta prefetcher specification).

Every figure on this page was read from the views and reports that ``make handoff`` wrote from the final database of
run r13, which its closing ECO wrote. They move with each new layout, so the slice should read them again from
the reports of the run it integrates. The SRAM macros have typical-only timing views, so every figure that rests on a
path through a macro is marked as an estimate.

Views
-----

``make handoff`` copies the final database into ``build/handoff/`` and writes the other views from it. With
``-j4`` it takes about 12 minutes, most of it in twelve timing sessions (two modes at three corners, each with the
committed and with the hand-off constraints).

==============================  ===============================================================================
File                            Contents
==============================  ===============================================================================
``delta_prefetcher.odb``        the final database of the closing ECO, which only the layout tool reads
``delta_prefetcher.def``        the same layout as DEF
``delta_prefetcher.gds``        the final layout, with the SRAMs as empty cells (see Checks)
``delta_prefetcher.lef``        abstract: outline, signal pins, the VDD and VSS straps as pins, and an
                                obstruction over the whole block on every layer from M1 to M9
``delta_prefetcher_slow.lib``   timing model at SS, 0.63 V, 100 C
``delta_prefetcher_fast.lib``   timing model at FF, 0.77 V, 0 C
``delta_prefetcher.v``          routed netlist, without fill and tap cells
``delta_prefetcher.spef``       parasitics of the routed block, one extraction for every corner
``delta_prefetcher_func.sdc``   functional constraints, standing alone (see Constraints)
``delta_prefetcher_shift.sdc``  scan shift constraints, standing alone
``delta_prefetcher_pins.csv``   pin order: name, direction, edge, layer and position along the edge
``reports/``                    clock trunks, aged timing, the constraint comparison and the view check
==============================  ===============================================================================

The abstract, the two timing models and the pin order are the block's released views. Their copies in ``views/`` are
the ones that the slice takes, and sign-off compares each of them with the view just built from the current layout,
so a layout that changes a view fails sign-off until ``make release-views`` copies the new views in. Each file names
``make handoff`` in its first line. In the pin order that line starts with ``#``, which the slice's CSV reader must
skip.

Two builds from one database give the same four files byte for byte (two build folders, two and four threads). The
layout tool heads its LEF and Liberty files with its own name and build number, which would have changed the views
with every release of the tool, so the hand-off scripts replace that line with their own. There is no typical model,
because the layout flow defines only the slow and fast corners, but the reports time the typical corner as well.

Outline and pins
----------------

The outline is a 3:2 rectangle of 205.2 x 138.24 um (LEF ``SIZE``), wider east to west. The block is placed
unrotated, with its west edge facing the tag pipeline. Signal pins are 24 nm wide and 84 nm deep, on M4 on the west
edge and on M5 on the north and south edges, and stand 0.096 um apart within a group. Positions are measured along
the edge from its south end (west edge) or its west end (north and south edges), as in the pin order.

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
continuing its own M9 straps onto the block's at exactly these positions. Sign-off analyses the block's static drop
with every M9 strap fed along its length, so that figure holds only if the slice feeds every strap in that way. The
slice's own drop down to the straps adds to the block's, and the two must share the 2% per rail of the specification
(section Budgets).

Clocks
------

Both clocks enter as pins, and the block builds its own trees. In run r13 the ``clk`` pin's net runs into the core to
a root buffer (BUFx24) placed among four hub buffers (BUFx24), and each hub drives the taps of four of the sixteen
clock regions. Each
tap feeds its region's leaf trees, its clock gates and the macros of its region (specification, section Clock
tree). The nets above the last buffer level are routed on M6 and M7. ``cfg_clk`` drives one buffer and a small tree
behind it. Buffer names change from one layout to the next, so the reports find the tree by cell function, not by
name.

The slice's clock must provide:

- ``clk`` at 850 MHz (1176 ps) and ``cfg_clk`` at 200 MHz, asynchronous to each other, and both at 100 MHz from
  the same pins in scan shift.
- A transition of at most 60 ps at each clock pin at SS, the limit that the block holds on its own clock nets. The
  constraints assume a BUFx8 (``BUFx8_ASAP7_75t_R``) driving each clock pin. The pins load the slice's clock with
  10.63 fF (``clk``) and 13.09 fF (``cfg_clk``) in the slow model.
- A ``clk`` edge that reaches the pin early by the block's insertion delay, so that the block's registers and the tag
  pipeline's flops are clocked together. The slice's tree builder should treat the pin as a sink with the latency of
  the models' clock-tree arcs, midway between their minimum and maximum: 245.7 ps at SS and 149.9 ps at FF for a
  40 ps edge at the pin, before any derate.

The models' clock-tree arcs count from an ideal edge at the pin and carry no derate (see Timing models):

=======  ========  ===========================  ===========================
Corner   Clock     Earliest, 0 / 40 ps (ps)     Latest, 0 / 40 ps (ps)
=======  ========  ===========================  ===========================
slow     clk       200.4 / 211.1                269.7 / 280.4
slow     cfg_clk   63.6 / 77.0                  68.7 / 82.0
fast     clk       123.7 / 130.4                163.0 / 169.5
fast     cfg_clk   39.7 / 47.4                  43.0 / 50.5
=======  ========  ===========================  ===========================

The aged-timing report gives the insertion delay behind the BUFx8 that the constraints put on the pin, late at SS
(aged, as for setup) and early at FF (without aging, as for hold):

=========================  ======  =========================  =========================
Sinks of ``clk``           Count   SS late, min to max (ps)   FF early, min to max (ps)
=========================  ======  =========================  =========================
flops                      14303   251.5 to 311.3             123.5 to 152.6
clock gates                233     126.8 to 230.2             66.2 to 112.0
delta-table macros         8       245.3 to 286.4             128.3 to 151.5
filter macros, two pins    4       271.4 to 273.2             142.0 to 143.5
=========================  ======  =========================  =========================

The latest aged arrival at SS, 311.3 ps, is within the specification's 350 ps from the ``clk`` pin. The mean flop
arrival is 288.0 ps late and 234.8 ps early at SS. An excerpt of the trunk report of run r13 (``make handoff``,
``reports/clock_trunks.rpt``)::

   Clock trunks of clk: nets above the last buffer level
   2314 clk nets, 966 of them above the last buffer level; 14548 register, clock-gate and macro clock pins
   Trunk wire 23724.9 um, 95.96% on M6 and M7

   Level   Nets    Wire um    M6+M7
   0          1       65.0    99.9%
   1          1      122.4    99.8%
   2          4      255.5    97.9%
   3         16      602.4    80.2%
   4        166     1006.9    71.5%
   5        275     2767.3    91.9%
   6        299     7906.2    97.8%
   7        200    10877.8    98.7%
   8          4      121.4    98.3%

   Level Net                                      M1       M2       M3       M4       M5       M6       M7  Total um   M6+M7
   0     clk                                     0.0      0.0      0.0      0.1      0.0     60.2      4.7      65.0   99.9%
   1     clock_root_out                          0.0      0.1      0.0      0.1      0.1     80.9     41.2     122.4   99.8%

   Transition at every clock-net load pin at SS, worst first (16697 pins, worst 50.5 ps)
       50.5 ps  clk     clkbuf_leaf_6__015066_/A (BUFx12f_ASAP7_75t_L)

Port budgets
------------

Port timing counts from the mean clock arrival at the block's registers, not from the clock pin. The constraints set
that reference with the register whose arrival is nearest the mean at the corner being timed. The budgets are the
interface document's (section Ports):

=====================================  ===========  ================  =================  ============  =========
Ports                                  Clock        Input delay, max  Output delay, max  Setup slack   Hold
                                                                                         at SS (ps)    slack at
                                                                                                       FF (ps)
=====================================  ===========  ================  =================  ============  =========
``trn_*``, ``fb_*``, ``pf_ready``      ``clk``      470 ps                               127.6         18.2
``mem_pressure``                       ``clk``      640 ps                               243.0         22.4
``pf_*`` outputs                       ``clk``                        530 ps             251.4         68.6
``reg_*`` inputs                       ``cfg_clk``  2500 ps                              2212.5        29.6
``reg_*`` outputs                      ``cfg_clk``                    2500 ps            2213.5        60.1
=====================================  ===========  ================  =================  ============  =========

Every minimum delay is 0. In scan shift every tester port, ``scan_en`` included, has 4 ns each way at 100 MHz, and
the scan ports get their clock's functional budgets in the functional mode. The reset pins are asynchronous, and the
wire from each to the first flop of its synchronizer is held to one ``clk`` period.

As an example, take a training input at SS. The mean register arrival there is 261.4 ps after the edge at the input
of the pin's driver, so the input must be stable at its pin 731.4 ps after that edge (261.4 + 470). The setup slack of
127.6 ps means that the block would still meet timing with a budget of 597.6 ps, so the slice may use up to 127.6 ps
more of the cycle on its side of this interface. For hold, the input must not change until the mean arrival has
passed, 153.6 ps after the edge at FF, and 18.2 ps of hold slack remain there. ``pf_ready`` is the one input that goes
through logic (the output register's load enable and the pop of the granted queue) rather than straight to a
register. At TT its path to the output register is the block's worst setup path.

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
Corner       ``clk`` reference register (run r13)                            Arrival
===========  ==============================================================  ==========
slow         ``u_core.u_history.g_entry[35].u_entry.kept_dt2_word[47]``      261.4 ps
typical      ``u_core.u_history.g_entry[19].u_entry.kept_dt2_word[3]``       192.2 ps
fast         ``u_core.u_offset.g_group[0].group_confidence[7][1]``           153.6 ps
===========  ==============================================================  ==========

The slice must set ``SIGNOFF_ROLE`` to ``slow``, ``typical`` or ``fast`` before it reads a hand-off SDC, because the
same variable also selects the macros' corner scaling (see Timing models). Without it the SDC takes the slow corner's
references and the harsher macro scaling of slow and fast on each side. A single register nearest the mean at all
three corners moved the port slacks at SS by up to 2.3 ps on an earlier layout, so each corner keeps its own.

``make check-handoff-sdc`` times the block with each hand-off SDC in a fresh session and compares the worst setup and
hold slacks with those of the committed SDC, overall and for every port group, at SS, TT and FF in both modes. It
fails on a difference above 1 ps, and on any hand-off SDC that reads another file or calls on sign-off's procedures.
``make test-handoff-sdc`` shows it failing on a hand-off SDC that sources sign-off's procedures and on one with 5 ps
more setup uncertainty. Run r13 (``reports/sdc_comparison.rpt``)::

   delta_prefetcher_func.sdc: reads no other file and calls on no sign-off procedure
   delta_prefetcher_shift.sdc: reads no other file and calls on no sign-off procedure

   func_slow: committed committed_func_slow.slacks, hand-off handoff_func_slow.slacks
     Check  Committed   Hand-off     Diff  Paths
     setup     87.968     87.968    0.000  all
     hold      39.979     39.979    0.000  all
     setup    127.626    127.626    0.000  input clk fb_* pf_ready trn_*

   PASS hand-off constraints: 120 slacks in 6 sessions agree within 1 ps, at most 0.000 ps apart

Timing models
-------------

Each model is written in a session of its own with only its corner loaded, from a copy of the functional constraints
without their ``set_driving_cell`` lines, because the model writer would otherwise count the clock pin's driver into
every arc. The session names its corner in ``SIGNOFF_ROLE``, so the macros get the scaling of that corner.

The setup and hold arcs include the block's derates (1.09 late on cells for 5% OCV and 4% aging, 1.05 late on nets,
0.95 early) and the macros' corner scaling on top of them, as the functional constraints set it. The macros' typical
views are scaled at SS by 1.559 late and 0.850 early on delays and 1.400 on checks, and at FF by 1.190 late and
0.702 early with checks unscaled (the specification's budgets derive these ratios from the kit's own cells). The
clock-tree arcs carry no derate. Their earliest clk arc at SS, 200.4 ps, is about the early-derated 190.3 ps that the
model's session reports, divided by 0.95. A parent that derates the model's cell therefore applies that derate to
these arcs as it does to its own cells.

The models leave out:

- path exceptions with ``-through`` or ``-to``, which the model writer drops. The crossing bounds between ``clk`` and
  ``cfg_clk`` start and end inside the block, so no port arc loses one, but a model can be tighter than the block.
- the block's own clock driver. The arcs count from an ideal edge at the pin, where the sign-off figures above count
  from the input of a BUFx8.

Every figure of a model that includes a macro, such as the minimum period of ``clk`` (1092.8 ps in the slow model and
664.1 ps in the fast one), is an estimate. The port arcs do not pass through a macro, because every port starts or
ends at a register.

Aged timing
-----------

``reports/aged_timing.rpt`` times the final database in each mode at SS, TT and FF with the committed SDC, one
session a corner. Each section gives the derates as they were set, the worst setup and hold path of every path group
with the clock expanded, the table loop's worst paths from and to the eight delta-table macros, every port group
against its budget, and the insertion delay to flops, clock gates and each macro. Run r13:

=======  ======  ============  =====================================  ============  ===================================
Mode     Corner  Worst setup   Path                                   Worst hold    Path
                 (ps)                                                 (ps)
=======  ======  ============  =====================================  ============  ===================================
func     SS      88.0          throttle, pending count to degree      40.0          training queue to the S2 line
func     TT      293.1         ``pf_ready`` to the output register    25.1          DT3 kept rank to kept word
func     FF      367.2         ``mem_pressure`` to its register       12.5          DT2 key to a throttle margin
shift    SS      302.4         crossing bound, register port          40.0          as in func
shift    TT      595.0         crossing bound, register port          25.1          as in func
shift    FF      754.4         crossing bound, register port          12.5          as in func
=======  ======  ============  =====================================  ============  ===================================

None of these worst paths passes through a macro. The table loop at SS, all of it an estimate::

   Aged timing: mode func, corner SS (slow, 0.63 V, 100 C)
   Derates as the constraints set them at this corner
     set_timing_derate -late -cell_delay 1.559 {fakeram7_64x21/fakeram7_64x21 fakeram_256x64/fakeram_256x64 ...}
     set_timing_derate -late -cell_check 1.4 {fakeram7_64x21/fakeram7_64x21 fakeram_256x64/fakeram_256x64 ...}

   Table loop: paths from and to the 8 delta-table macros
   Setup, from the macros, worst endpoints
   u_core.u_chain.predicted_delta[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1378.3 1257.5  120.8 (MET)
   Setup, to the macros, worst endpoints
   u_core.u_tables.u_dt3.g_macro[1].u_sram.u_macro/wd_in[55] (fakeram_256x64) 1327.8 1221.9  105.9 (MET)

On the worst path from the macros, the DT3 macro's clock-to-output reads 339.9 ps at SS, against its typical 218 ps.

Checks
------

``make check-handoff-views`` opens each view once in a fresh session after ``make handoff``. Run r13
(``reports/views.rpt``):

==========================  ===================================================================================
View                        Result
==========================  ===================================================================================
Database                    read by the layout tool: block ``delta_prefetcher``, die 205.2 x 138.24 um as in
                            the abstract, 134,068 instances with taps and fill
GDS                         read by KLayout: one top cell, ``delta_prefetcher``, 205.2 x 138.24 um, and the
                            three macro cells empty
LEF abstract                read by OpenROAD with the technology LEF: class BLOCK, 225 signal pins equal to the
                            pin order in name, direction, edge, layer and position, and the VDD and VSS pins
Timing models               both read by OpenROAD: one cell each, with the abstract's 225 pins and directions,
                            418 timing arc sets
Netlist, SPEF and SDCs      netlist linked with the kit's SS libraries and the macros' views (62,278
                            instances, the abstract's 225 ports). The SPEF annotates every driver that has a load;
                            the 646 it leaves out are outputs of full adders that drive nothing. Each
                            hand-off SDC was read from the hand-off folder at SS, giving a worst setup of
                            88.0 ps (func) and 302.4 ps (shift)
==========================  ===================================================================================

``make test-handoff-views`` shows the check failing on a timing model that lacks most of the block's pins. The DEF
was read by every timing session of the reports.

Not checked here:

- DRC and LVS of the macros. The kit gives the SRAMs a LEF and a Liberty view but no layout, so the GDS holds the ten
  macro instances as empty cells, and a DRC or LVS run on the slice sees them empty, as the block's own runs do.
- the timing models inside a parent design, against flat timing of the block in the slice.
- the hand-off SDCs in any timer other than OpenROAD's.
- the block's static drop with the slice's real feed points.
