Run r26: repair cells of release 1.6, and four trials to recover them
=====================================================================

Release 1.6 places 65,743 instances without taps and fill, and 15,145 of them are cells that the router's repair
steps added (design review AC5). We measured where they come from on the release's own sources and tried four
fixes, each as a layout taken through global route. Nothing here is released. The release's sources are unchanged,
and every trial is a patch on them in ``runs/r26_repair_trials``, with the scripts that measured them.

Our baseline is a build of the release 1.6 sources (commit 3120378, the RTL and flow of release 1.6's commit).
Its ``5_1_grt.odb`` is byte for byte the one of run r25's clean build (sha1 ``d02a3bc1...``), so every baseline
figure below is also release 1.6's. All figures are at global route (``5_1_grt``) unless a line says otherwise.
``measure.sh`` writes the reports of one layout and ``figures.py`` reads every figure below from them, naming the
report behind each.

Where the repair cells are
--------------------------

``checks/repair_cells.py`` on the netlist of ``5_1_grt.odb``::

    15145 repair cells in 68335 instances
    slew and capacitance: 5123
    setup, buffering: 8869
    setup, rebuilt logic: 465
    hold: 502

The bound behind each cause can be read from the two repair steps. The placement repair reports
``Found 3338 slew violations`` and ``Found 10 capacitance violations``, and the constraints set no fanout limit, so
the slew and capacitance cells serve the 110 ps data transition at SS. The setup cells come from the repair after the
clock tree, which starts from::

    [INFO RSZ-0094] Found 1922 endpoints with setup violations.
        0 | ... | -574.864 |  -106856.3 |   1922 | u_core.u_tables.u_dt3.g_macro\[1\].u_sram.u_macro/addr_in[1]

Sizing alone takes that to -219.8 ps on 113 endpoints, and the buffering pass then adds 8,595 buffers.

We grouped the repair cells by the net that each one repairs: its first driver that is not a repair cell, what that
driver carries, and the sinks at the end of the buffered tree (``repair_roots.py`` and ``class_summary.py``). Span is the driver and sinks' half perimeter, and wire is the summed half perimeter of the
tree's nets.

=========================================================  =====  =====  =====  =======  ====  =========  =======  =======
Class (baseline)                                           Cells  Slew   Setup  Rebuilt  Hold  Sinks/net  Span um  Wire um
=========================================================  =====  =====  =====  =======  ====  =========  =======  =======
History: select[e] to the read mux                         1746   822    726    198      0     25.9       53.3     89.2
History: commit enables (keep_index decode)                1423   841    580    2        0     52.3       53.2     109.2
History: table write and keep words to the entries         1502   798    695    9        0     49.3       110.5    131.5
History: entry outputs to the read mux and patch compares  2078   146    1806   26       100   3.5        14.7     16.8
History: training tag, S2 line and LRU ranks               855    294    521    4        36    12.5       28.3     35.9
Scan-enable tree                                           1591   756    835    0        0     29.0       28.7     40.7
Throttle and registers                                     2112   305    1787   19       1     6.7        15.4     18.1
Tables, chain, filter and issue                            3178   1080   1795   203      100   7.9        41.3     61.2
Input ports and other                                      474    81     124    4        265
=========================================================  =====  =====  =====  =======  ====  =========  =======  =======

The history's classes hold 7,604 of the 14,959 cells outside the port buffers. Before any repair, 1,605 of the 3,531
nets that break the slew limit on the placed design are history nets. The training tag that the plan names as the
first risk is a small part of it. The head-or-bypass select of the training queue drives the tag into the 48
comparators on 52 repaired nets with 22 sinks each and a span of 74 um, and carries 174 repair cells. The S2 line
that writes the tag and offset back to the entries carries 248.

The large classes come from how the history is placed. Every entry's 202 cells spread over the whole west half
(standard deviation 22 to 35 um in x and 22 to 31 um in y, from x = 9 um to x = 133 um). All 12 entries of a core
share one centre, and the four cores overlap: their centres are (61.8, 78.5), (62.7, 84.8), (58.5, 60.8) and
(56.5, 48.0) um. The placer lines up each bit instead. For one bit, such as ``kept_dt3_word[31]``, the 12 copies of
a core lie within 1 to 3 um of each other, and the four cores' clusters of that bit are 10 to 40 um apart. So a net
of one entry (select[e] with 116 sinks, or a commit enable with 64) crosses the history, while a bit's broadcast
from the tables in the centre still has to reach four clusters. The worst path before repair runs through exactly
that: ``u_core.u_history.select`` to DT3 macro 1's address, -514.1 ps through 24 cells on the placed design with
ideal clocks.

The RTL does not keep to the plan's "input-register copies placed near each core's history". The S1 compare takes
``admit_line[21:6]`` from one head-or-bypass select of the input register and the FIFO head, both placed at the west
edge (x = 3 to 17 um), and the write-back tag comes from the one ``s2_line`` register. The history also has 12
entries a core (``HISTORY_ENTRIES = 12``), so 48 comparators rather than 64.

Trials
------

Each trial changes one thing with a stated cause, and is judged against the baseline and two more draws of the
unchanged sources with another global placement seed (``GLOBAL_PLACEMENT_ARGS="-random_seed 2"`` and ``3``). Those
draws give 15,073 to 15,209 repair cells, 10,988 to 11,056 um2 of standard cells and 633,187 to 655,209 um of routed
wire, so a difference within about 150 cells or 70 um2 says nothing.

**core_bands** (region plan). Cause: each entry spread over the whole history. Change: ``region_anchor.tcl`` draws
each core's entries into a quarter of the west half's height, in the north-to-south order of the first placement.
Expected: shorter select and commit nets. Result: those two classes lost 365 cells, but the table words, which must
now reach four bands over the full height, gained 551 (span 110 to 150 um). The entries stayed spread along x. In
all 15,445 repair cells, and the west half placed at 66.4%, over its 65% bound. Rejected.

**tag_copies** (the plan's input-register copies). Cause: one tag broadcast into 48 comparators. Change: the
training queue keeps a copy of the input register's tag, the head's tag and the empty flag for each core, and the
history registers the write-back tag from each core's copy (196 flops). The bench passed on this RTL::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 34 s

Result: the tag class fell from 855 to 694, and the total to 14,710. The flops cost more than the buffers they save:
87 um2 more standard-cell area than the baseline (20 um2 above the highest draw), 0.8 mW more cell power in the
estimate (0.6 mW above the highest draw), and the west half planned at 64.3% and placed at 64.5%. Not worth it at 12
entries a core.

**scan_enable_budget** (what the repair is given). Cause: the flow's SDC times ``scan_en`` at the functional clock
with no input delay, while sign-off's modes hold it at 0 in ``func`` and give it 6,000 ps in ``shift`` (100 MHz less
the tester's 4,000 ps). Change: ``set_max_delay 6000 -from [get_ports scan_en]`` in the flow's SDC, with the reason
written beside it. Expected: fewer setup buffers on the scan-enable tree. Result: that class moved only from 1,591 to
1,503, so the tree's setup buffers do not come from its own budget. The tool adds them with 300 to 550 ps of slack
left, and we did not find why. The whole layout changed instead. The first placement's wire fell from 263,936 to
255,780 um and the main placement's from 388,864 to 356,190 um (seeds move it by 0.6%), the repair after the clock
tree started from 1,023 failing endpoints instead of 1,922, and the result was 14,295 repair cells, 64,836 instances,
10,939 um2 and 586,823 um of wire. A second draw gave 14,346, 64,945, 10,957 um2 and 590,068 um. Our reading is
that the placer weights nets by timing even with timing-driven placement off (its log says so), and the scan-enable
net, one net to 14,800 pins at the first placement, counted as critical. The latest scan-enable arrival at a flop or
clock gate is now 971.6 ps, against the 6,000 ps that sign-off's shift mode allows. Recommended.

**synthesis_buffers** (synthesis buffering with placement in view). Cause: the placer's own note,
``733 buffers were chosen before the cells had places ... remove_buffers before placement gives shorter wires``.
Change: ``first_placement.tcl`` removes the 693 synthesis buffers that are not on a port's net before the first
placement (taking all of them also took the scan ports). Result: 15,213 repair cells, 504 fewer instances than the
baseline, but 118 um2 more area, since the placement repair met 140 capacitance violations instead of 10 and used
larger buffers. Within the noise on repair cells and worse on area. Rejected.

Figures
-------

Repair cells by cause:

==========================  ======  =====  =====  =======  ====  =====  =======  ===========
Layout                      Total   Slew   Setup  Rebuilt  Hold  Ports  History  Scan enable
==========================  ======  =====  =====  =======  ====  =====  =======  ===========
Release 1.4 (r23)         14,970  4,951  8,853  558      428   180    7,430    1,570
Baseline (release 1.6)      15,145  5,123  8,869  465      502   186    7,604    1,591
Baseline, seed 2            15,073  5,100  8,738  549      503   183    7,426    1,566
Baseline, seed 3            15,209  5,180  8,712  597      549   171    7,415    1,555
core_bands                  15,445  5,033  9,076  701      450   185    7,754    1,605
tag_copies                  14,710  4,901  8,402  797      432   178    7,106    1,536
scan_enable_budget          14,295  4,867  8,213  570      449   196    6,922    1,503
scan_enable_budget, seed 2  14,346  4,687  8,502  527      441   189    6,836    1,562
synthesis_buffers           15,213  5,225  8,759  573      477   179    7,695    1,560
==========================  ======  =====  =====  =======  ====  =====  =======  ===========

Layout, timing and power (regions are placed percentages against the 65% bound, with the west half's planned figure
first; setup and hold are the flow's own final rows at global route; insertion delay is the aged check on
placement parasitics; power is our TT estimate, explained below):

==========================  =========  ========  ============  ======  ====  ===  =====  ======  =========  =====  ======
Layout                      Instances  Area um2  West          Centre  East  WNS  Hold   Wire    Insertion  Cells  Repair
                                                                                  ps     um      ps         mW     mW
==========================  =========  ========  ============  ======  ====  ===  =====  ======  =========  =====  ======
Release 1.4 (r23)         65,322     10,994.1  63.5 / 63.8   50.4    57.9  +24  +10.6  649710  397.4      17.17  4.93
Baseline (release 1.6)      65,743     10,987.7  63.6 / 61.3   56.5    58.0  +35  +10.3  655209  400.8      17.25  5.06
Baseline, seed 2            65,399     11,055.5  63.5 / 61.5   57.3    58.0  +42  +10.2  648799  408.5      17.37  5.15
Baseline, seed 3            65,648     11,020.4  63.5 / 61.3   57.0    58.0  +33  +10.4  633187  422.1      17.43  5.13
core_bands                  65,739     11,002.6  63.6 / 66.4   44.1    57.8  +42  +11.5  649267  382.1      17.41  5.26
tag_copies                  65,548     11,075.1  64.3 / 64.5   49.9    58.0  +42  +10.9  615501  411.4      18.04  4.93
scan_enable_budget          64,836     10,939.2  63.6 / 63.0   51.1    58.1  +32  +11.2  586823  374.9      17.17  4.82
scan_enable_budget, seed 2  64,945     10,956.6  63.6 / 63.1   50.9    58.2  +46  +11.2  590068  393.4      17.25  4.82
synthesis_buffers           65,239     11,105.7  63.5 / 64.1   51.6    58.1  +42  +11.4  626609  414.2      17.14  5.07
==========================  =========  ========  ============  ======  ====  ===  =====  ======  =========  =====  ======

TNS is 0 on every layout. The insertion figures read high because they use placement parasitics: the routed release
1.6 (run r25) gives 318.6 ps on the same check with its extraction, against 400.8 ps here. The power
estimate reads each ``5_1_grt.odb`` at TT with placement parasitics, sets the workload's activity from release 1.4's
sign-off run on the ports and the 14,589 register outputs, and lets the timer carry it through the logic. Cells are
registers, logic and clock tree without the macros, whose figure follows the propagated activity on their pins and
swings by 0.7 mW between draws. Repair is the share of the cells drawn by repair cells. The estimate is for
comparing layouts only: sign-off's power of release 1.4 was 38.03 mW, where this estimate gives 28.31 mW.

What failed or went unchecked
-----------------------------

- The plan's line on training fan-out counts 64 tag compares (16 entries a core). The design has 12 entries a core
  and 48 comparators.
- Every figure is at global route. No trial was detail routed or run through sign-off, its own checks, scan-chain
  balance, the spare report, equivalence or the CI gates. The tag_copies RTL passed the bench only. The
  scan_enable_budget change touches only the flow's SDC, and sign-off's own modes are as before, but its layout is
  new everywhere and needs all of these.
- Why the repair after the clock tree puts 750 to 835 setup-named buffers (678 of them BUFx3) on the scan-enable tree
  with hundreds of picoseconds of slack is not known. The relaxed budget did not remove them.
- The mechanism that we give for scan_enable_budget rests on two draws and the placer's log, not on a trace of the
  placer's net weights.
- The first attempt of synthesis_buffers removed every buffer and stopped in the scan stitch with ``invalid command
  name "NULL"`` on ``scan_in[0]``. The trial that is reported keeps the buffers on port nets.
- The class split is by the repaired net's first driver and the registers behind it, so a net that mixes two
  functions is counted once, under its driver.
- Power is an estimate with propagated activity, not sign-off's per-pin annotation.

How to run a trial
------------------

From a clone of the release sources with ``build`` linked to a cache folder of its own (``git apply
runs/r26_repair_trials/NAME.patch`` first, for a trial)::

    make synth-modules global-route NUM_CORES=4 TOOL_THREADS=4 ECO_THREADS=4 SIGNOFF_THREADS=4 \
      CHECK_THREADS=4 HANDOFF_THREADS=4
    runs/r26_repair_trials/measure.sh NAME $PWD/build/flow build/synth/modules/delta_prefetcher.modules.txt

``measure.sh`` takes the layout tool from ``OPENROAD_EXE``, the Liberty lists from ``$ANALYSIS/ss_libs.txt`` and
``tt_libs.txt`` (one line each: the kit's RVT and LVT files of that corner and the three macros' files) and the activity from a sign-off run's power check (``ACTIVITY``). A draw with another seed adds
``GLOBAL_PLACEMENT_ARGS="-random_seed 2"`` in front of ``make``. The tag_copies RTL was checked with ``signoff run
signoff/delta_prefetcher.toml --only design,bench --out build/trial_bench -j 4`` (with the bench of commit 3120378).
The reports themselves are not kept in the project.
