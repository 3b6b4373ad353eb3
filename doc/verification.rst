Verification plan
=================

The reference model in ``model/`` is a cycle-exact Python model of the clk domain, written from the specification.
A generator runs it on the scenarios of each test and writes the test's vectors to ``tests/cases/``. The
self-checking testbench in ``tb/`` plays those vectors into the RTL and compares every cycle of the request port
and every register read with them. The register port's handshake and the cfg domain are checked by directed
tasks of the bench itself, since they cross an asynchronous boundary.

Vectors
-------

Every file starts with a comment line naming its generator. Fields are separated by spaces. Numbers are
hexadecimal without a prefix unless noted.

``NAME.stim`` has one line per clk cycle, from cycle 0:

``rst_n trn_valid trn_core trn_line trn_prefetch_hit fb_valid fb_core fb_source fb_outcome fb_count pf_ready mem_pressure``

The bench drives each line's values in its cycle (after the rising edge that opens it).

``NAME.exp`` has one line per clk cycle, the value of the request port in that cycle:

``pf_valid pf_line pf_core pf_source latency_from interval_from``

``pf_line``, ``pf_core`` and ``pf_source`` are compared only when ``pf_valid`` is 1. ``latency_from`` is, in
decimal, the cycle in which the request's event was presented, given only on the first cycle of a first request
that the specification's latency rule measures, else ``-``. ``interval_from`` is, in decimal, the first cycle of the
previous request of the same chain, given only on the first cycle of a request whose interval is measured, else
``-``. The bench computes both figures from the cycles in which it sees the RTL's requests.

``NAME.reg`` lists register accesses, one a line:

``cycle op number data``

``cycle`` is decimal. ``op`` is ``W`` (``data`` is written), ``R`` (``data`` is the expected read value) or ``C``
(``number`` is 0, and ``cfg_rst_n`` is held low for ``data`` cfg_clk cycles with no access). The bench raises
``reg_req`` at the first cfg_clk edge after clk cycle ``cycle`` starts, and the access must finish within 64 clk
cycles. The generator places each access in a window of 64 cycles in which its outcome does not depend on the exact
cycle at which the clk side performs it: no epoch end, no admitted event and no counter change for a read, and
nothing that uses the register for a write. The model applies a write at the window's first cycle. The timed
accesses of ``source_enables`` are the exception (see The source-enable runs).

The stimulus holds both resets low for the first 24 clk cycles (more than four cfg_clk cycles).

Runs
----

Each run is one ``+test=NAME`` of the bench. The bench has twelve runs. Together they take under 40 seconds. ECO 2
adds a thirteenth, ``training``, which sign-off plays apart (see ECO 2).

========================  ===============================================================================
Run                       What it shows
========================  ===============================================================================
workload                  one event every 2 cycles at degree 1 for 4,096 events or more, no drops; prints
                          ``FIGURE workload_events``, ``FIGURE workload_cycles_per_event``,
                          ``FIGURE workload_drops``; its activity gives the power figure
latency                   idle events: first request in cycle 7, chains every 2 cycles, a new page on
                          each of the 64 offset-table entries before it is trained, deltas of +63 and -63,
                          page boundaries, new pages through the offset table
overflow                  bursts of one event a cycle at degree 4; the exact overflow point and drop count
backpressure              ``pf_ready`` random and in bursts; degree 4 with ``pf_ready`` low for 16 cycles
sharing                   three cores whose streams share the DT1 entry and the DT2 and DT3 words of their
                          keys, and one key held in two ways of a set; then four pages a core more than it
                          has history entries, with five keys competing for the four ways of a DT2 set and
                          events on one page two cycles apart at degree 1
throttle                  feedback of every outcome, each comparison of the degree rule just met and just
                          missed, every feedback counter loaded at an epoch end, ``mem_pressure`` and degree
                          changes one cycle after an admission
reset_clk                 clk reset in mid-traffic and in mid-access; an event in the first cycle out of reset
                          and after the sweep; LRU ranks and offset table after two more resets, one after
                          uses of the upper half of the history entries and one after the lower half, seen
                          through the victims of eight pages a core more than it has entries
regport                   every register; cfg reset and clk reset in mid-handshake at many phase offsets;
                          an access in the first cfg cycle after the cfg reset ends
filter                    duplicate lines within a chain, across events and across cores; filter aliasing
random                    a random mix of all inputs
own_update                from swept tables, an event whose update writes the row and macro of its own
                          first lookup, and the next event of its history training the kept word: offsets
                          0, 1, 2, 4 (DT1), and update and lookup keys sharing one DT2 and one DT3 word;
                          events 10 and 2 cycles apart (kept and forwarded words); a probe page then shows
                          a lost write in its predicted delta or source
source_enables            the source enables (CONTROL bits [7:4]): five parts played one after another,
                          each after its own clk reset (see The source-enable runs)
========================  ===============================================================================

Every run that sees a measured first request or chain step prints ``FIGURE first_request_latency_cycles`` and
``FIGURE chain_interval_cycles`` with its worst case.

A four-state run of the simulator, outside the sign-off bench, resets the block, waits for the sweep and sends 17
new pages per core with two cores requesting together, and fails if any control output (``pf_valid``, ``reg_ack``
and the request fields while ``pf_valid`` is high) is unknown after reset.

The bench has one known defect. After a failed check in the register port's directed tasks it prints
``BENCH PASS`` after its ``BENCH FAIL`` line. The ``BENCH FAIL`` line still fails the run. The bench is locked as
release 1.1's, so the defect is not mended.

The source-enable runs
~~~~~~~~~~~~~~~~~~~~~~

The generator (``model/gen_cases.py``) writes five runs for the source enables into ``tests/cases``, and concatenates
them, each after a clk reset of its own, into ``source_enables``. The sign-off bench holds twelve runs at most, so the
five are played as that one run.

========================  ===============================================================================
Part                      What it shows
========================  ===============================================================================
source_off                each source switched off and on again in mid-traffic by a timed write, with its
                          read-back; a probe page that chains through all four sources gives the next
                          shorter table's delta and source while one is off, and no request with the
                          offset table off
sources_all_off           1,200 events at one every 2 cycles with every source off: every event admitted,
                          no request, the counters and feedback as the model gives them; overflow bursts
                          drop at the same points; a walk taught while all are off is predicted by all
                          four sources once they are on
source_on_again           each table learns a walk while off and is switched on at the edge of its own next
                          select, which then returns what it learnt
control_write_timing      a write at each edge from one before to nine after an admission, on a new and a
                          known page, gives 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4 requests (selects in cycles
                          a+1, a+3, a+5 and a+7); the write in the admission's own cycle and writes during
                          a chain, which act on the chain's later lookups; degree-1 pages across the write
control_reset             clk reset alone puts bits [7:4] back to 1, cfg reset alone keeps them, each with a
                          register access and a training event in the first cycle after the reset
========================  ===============================================================================

These parts need a CONTROL write at a known clk edge in mid-traffic. For them the generator works out the edge from
the bench's clocks and the handshake as the specification gives it (two cfg flops, two synchronizer flops, the
access at the next clk edge), and lists an access only where its request lies at least 150 ps from every clk edge.
Each part first reads STATUS around three cycles of distinct ``mem_pressure`` values, which returns pressure 3
(0x31, with the sweep still busy) only if the access lands at the predicted edge, so a change of the handshake fails
there first.

The other runs' CONTROL accesses keep every source on, since a write of 0 switches every source off: workload,
own_update, throttle and random write 0xF0 or 0xF1 where release 1.0's vectors wrote 0 or 1, and the reads of
CONTROL in latency, reset_clk, regport and workload expect bits [7:4]. Their stimulus and expected requests are
those of release 1.0, byte for byte. The bench's CONTROL reset value is 0x000000F1, and regport also writes and
reads back each enable bit alone and checks that CONTROL survives its 24 cfg resets.

Seventeen faults put into copies of the RTL each failed ``source_enables`` (among them an enable read a cycle late,
enables latched at the first lookup, chained lookups that ignore them, a switched-off table that ends the chain, the
bits in reverse order, no training while off, and a cfg reset that sets them). Five wrong models used to write the
new vectors each failed three or four of the five parts, and release 1.0's RTL failed every part. These trials were
run in release 1.1's ECO work, on the RTL as patched there, and were not repeated on the main line. Sign-off's
mutants on release 1.1's ECO configuration caught 100% and 100%, with 100% of lines and 99.2% of branches covered.
On the sources with the enables folded in, and with the macros' clock gates, sign-off's mutants catch 30 of 30 and
20 of 20, and the runs cover 100% of lines and 99.2% of branches (runs r18 and r19).

The generator works out those edges for the bench's clk period, so ``source_enables`` has a set of vectors for each
period. The set in tests/cases is written for 1.176 ns, the 850 MHz bin, and tests/cases/clk_1052ps for 1.052 ns,
the period that release 1.3 signs off; design.json's ``source_enables`` run reads the second. On the 1.176 ns set at
1.052 ns the first STATUS read lands a cycle later than listed and reads pressure 2 (0x21), so that run fails there,
as designed for a changed handshake. The eleven other runs' vectors come out byte for byte the same for either
period, and pass at both. ``make check-cases`` writes every folder again from the model, each at its own period, and
compares them byte for byte both ways (``make test-check-cases`` alters one byte, which it must refuse). ``make
check-clock-ratio`` runs the bench at design.json's period on the vectors written for it, and ``make
test-check-clock-ratio`` runs the 1.176 ns set at that period, which must fail. Sign-off's bench, coverage, mutants
and gate-level runs pass at 1.052 ns (run r22), and the twelve runs pass once at 1.176 ns on the 1.176 ns set, on
the RTL and both netlists (release record of release 1.3).

The macros' clock gates take their enables from the macros' chip enables, one net each, so every run checks that
no access is lost: a macro whose clock stayed off while it was asked to read would return stale words, which the
model comparison sees, and the sweep's clears after each clk reset of ``reset_clk`` and ``source_enables`` go through
the same gates. Sign-off's gate-level runs repeat every run on the synthesized and the final netlist.

Layout checks
-------------

Sign-off measures timing, power, the grid, DRC, LVS and the function on netlists. The project's own scripts in
checks/ measure the rest on the final layout (``make checks``). Each has a bad input on which it must fail (``make
test-checks``), kept in tests/cases/ except for the spare report's, which is made from the layout itself.

========================  ==============================================  =========================================
Script                    Target                                          Bad input
========================  ==============================================  =========================================
utilization.py            at most 52% at the floorplan and 65% as         an outline filled to 54.52%, a placed
                          placed after repair                             core at 67%
insertion_delay.tcl       at most 350 ps aged at SS to every flop and     a tree too deep (796 ps)
                          macro clock pin
clock_transition.tcl      at most 60 ps at SS on every clock pin          an overloaded leaf (510.7 ps)
clock_trunk_share.py      at least 90% of the clk trunk wire on M6 and    a trunk on low layers (24.46%), a trunk
                          M7, and no mixed net                            net that also clocks a flop
slvt_share.py             at most 25% of cells                            half the cells SLVT
placed_instances.py       the count, against the plan's estimate          a DEF cut off inside its components
unloaded_cells.py         no cell whose outputs reach no load or port,    a buffer that drives nothing, two gates
                          spare cells excepted                            with look-alike spare names
scan_shift.py             every chain shifts a pattern through            a chain cut after one flop
check_floorplan.py        pins, macros, regions and scan chains           routing up to M9, macros turned or
                          as the specification places them                blocked, a pin off its edge group
spare_report.py           every cluster of the plan's mix, tied and       the final layout with cluster 93 taken
                          open, each kind within 20 um of every logic     out
                          cell, spares 1 to 2% of the cell area
========================  ==============================================  =========================================

CI runs the unloaded-cell check and the floorplan check on the placed design as well, and the spare report on the
legalized placement (see Spare cells).

Two checks hold the constraints to the specification's budgets. ``checks/check_derates.py`` runs each SDC under
every corner role and compares its derates with the budgets and with the macros' corner scaling derived from every
committed trace of the table loop (``make check-derates``, which must refuse a late cell derate of 1.05, a slow
macro derate of 1.19, release 1.0's 1.400 on the slow macro checks and a cell that the kit lacks).
``checks/derate_trace.py`` traces the built synthesized netlist in the same way and fails where any factor comes out
harsher than the committed one (``make check-derate-trace``; ``make test-derate-trace`` gives it a list far kinder
than any trace, which it must refuse).

Utilization is the area of the standard cells, taps included, and of the macros over the core area, which is the
box of the rows. Fill and decap cells are not counted. ``make check-utilization`` reads the floorplan DEF and the
final DEF and prints one line for each. The outline was sized from the netlist to 52%, so the floorplan figure
only confirms the outline. The placed figure, after repair and the clock tree, is held to 65%, the bound that the
design review of the plan set for each region so that the router keeps room. A placed DEF with an unplaced cell
fails.

The trunk-share script traces clk alone from its pin. A net that drives a clock buffer, inverter or clock gate is a
trunk net, and a net that drives only register or macro clock pins is a leaf. A net that drives both is mixed. It
counts as trunk wire, since it lies above the last buffer level, and the check fails on it, because the registers
or macros that it clocks sit at a trunk level instead of on a leaf. The script lists each mixed net with its driver
and loads, and prints the trunk and leaf wire on each layer from M1 to M7. cfg_clk's share is printed for
information only.

``make report-macro-clocks`` prints a table for the run records at SS and at FF, on the routed netlist and SPEF or
on a DEF given as ``CLOCK_DEF``. For each macro it gives the aged clock arrival at its clock pin and the minimum,
mean and maximum arrival at the flops that launch its inputs and at those that capture its outputs, and the
macro's arrival minus each mean. It has no bound, but it fails when it cannot read the design or finds no macro,
as on the deep clock tree case, which has none (``make test-macro-clocks``). Both corners take the derates of the
functional constraints.

Spare cells
~~~~~~~~~~~

The base holds 109 clusters of spare cells for a fix in metal only (specification, section Spare cells). ``make
check-spares`` runs ``checks/spare_report.py`` on the final DEF. It finds the spares by name (``spare_c<N>_<part>``),
counts them by cluster, kind and region, and fails on a cluster without the plan's mix, on a spare gate whose inputs
are not on a tie cell or whose output is not open, on a spare flop with an open pin, with its data input off the tie
or with its clock, scan enable or scan input on one, on a logic cell farther than 20 um (Manhattan, centre to centre)
from the nearest spare of any kind, and on spares outside 1 to 2% of the other standard cells' area. It prints the
farthest logic cell from each kind, so the margin under 20 um can be read on every layout. On run r23's final layout
it passes with 109 clusters, every kind within 17.3 um and 1.96% of the area (run r23's record).

``make test-spares`` takes cluster 93 out of the final layout with OpenROAD (``checks/remove_cells.tcl``, which writes
the copy to ``build/checks``) and runs the report on the copy, which must fail. Cluster 93 stands in the centre near
the north edge, and no other cluster reaches the logic there within 20 um. On run r23's build the copy failed on a
logic cell at (140.1, 135.9), 31.5 to 34.7 um from its nearest spare of each kind.

CI runs the report on the legalized placement (``make check-spares-placed`` on ``3_place``), before the clock tree and
repair add their cells, so the area share is printed there but not judged. At global placement some cells still stand
between the rows (the macros' clock gates in the pin channels, for one), up to 50 um from any row where a spare can
go, so the spread is judged after legalization. Run r23 had every kind within 16.1 um there (run r23's record).

On a layout after a metal fix the report is given the fix's patch list (``--used``). The spares that the list names
are counted by kind and left out of the tie-and-open check, and the reach of the spares left is printed but not
judged, because the fix uses some of them up.

The unloaded-cell check fails on any cell whose outputs reach no load or port, and a spare gate's output is open by
design. The check therefore excepts cells whose names match ``spare_*``, by name alone, and prints how many it
excepted, 1,635 on run r23's layout (run r23's record). Its bad input ``tests/cases/unloaded_spare.def`` holds a spare
NAND2 and two look-alikes, ``nand_spare_c01`` and ``u_registers_spare_c02_nor``, all tied low with open outputs. The
spare must pass and both look-alikes must fail, so a name that merely contains ``spare_`` does not escape the check.

Equivalence
-----------

Sign-off proves the final netlist equal to the synthesized one and to the RTL. In CI, ``make equivalence-placed``
proves the synthesized netlist equal to the RTL and then the placed netlist equal to the synthesized one, register by
register, with ``scan_en`` held at 0 and the ``scan_out`` ports left out. Layout only resizes, buffers, swaps in scan
flops and stitches the chains, and keeps register names, so the paired proof takes seconds.

The spare flops have no partner in the synthesized netlist, and the paired proof refuses the flops whose scan inputs
they drive. With ``scan_en`` at 0 no scan input is read, so the compared copy of the layout netlist has every scan
input tied low (``tools/tie_scan_inputs.py``, which fails on a netlist with no scan input). The spare flops and the
scan links' own buffers then drive nothing, and the proof drops them. The scan paths that this leaves out are checked
by the scan shift simulation through every chain (``scan_shift.py``) and by sign-off's hold on the scan links.

ECO 2
-----

ECO 2 adds the TRAINING register in metal only on release 1.4's final database (Interface changes in ECO 2). The
frozen RTL, model, bench and vectors stay as released, and ECO 2's changes are patches and vectors of its own in
``eco/eco2``, applied to a copy of the sources in ``build/eco2/src``. The model's change, the run's vectors and what
they show are given in Verification of ECO 2. The checks that run on the ECO are:

==============================  =====================================================================================
Target                          What it checks
==============================  =====================================================================================
``eco2-check-cases``            the patched model writes every locked run and ``training`` again, each folder at its
                                own ``clk`` period, and the files must equal ``tests/cases`` and ``eco/eco2/cases``
                                taken together, byte for byte both ways. The model's unit tests then run on the copy.
                                ``eco2-test-check-cases`` sets ``pf_valid`` in one idle cycle of the 1.052 ns
                                ``training.exp``, which must be refused
``eco2-function``               sign-off's lock, design, bench, coverage and mutants on the patched copy, through
                                ECO 2's sign-off configuration, with ``training`` as an extra bench
``eco2-training``               ``training`` alone in sign-off's bench and gate-level runs, on the RTL and on both
                                netlists
``eco2-equivalence``            the ECO's final netlist equal to the patched RTL, with ``scan_en`` at 0, ``scan_out``
                                left out and the scan inputs tied low, as for the placed netlist
``eco2-signoff``                the whole sign-off of the ECO's layout with ECO 2's configuration, the [frozen] check
                                and its goals included
``eco2-checks``                 utilization, regions, unloaded cells, scan shift, SLVT share and the floorplan on the
                                ECO's layout, the spare report with the patch list, ``eco2-check-cases`` and its
                                test, ``eco2-equivalence`` and ``eco2-training``
==============================  =====================================================================================

Sign-off takes at most twelve runs from design.json, and the locked runs fill them. ECO 2's configuration therefore
plays ``training`` as an extra bench, the same top and the same locked testbench with ``+test=training
+cases=eco/eco2/cases/clk_1052ps``. Sign-off leaves an extra bench out of its gate-level runs and out of a release
run, so ``make eco2-training`` writes a scratch configuration whose design file has ``training`` as its only run,
without the extra bench, and gives it to sign-off for its design, bench and gate-level checks
(``build/signoff/eco2-training``). The locked runs go through ECO 2's sign-off as before, on the patched RTL and both
netlists.

The [frozen] check of ECO 2's sign-off compares the ECO's layout with release 1.4's final DEF. It keeps the base
layers (the same cells in the same places, fill included), the ports, the pins, the pin order and the outline, and
holds the wires and vias of V5, M6, V6, M7, V7, M8, V8 and M9 as they were, so only M1 to M5 and V1 to V4 may change.
The clock trunks on M6 and M7 and the supply on M8 and M9 therefore stay as released. Four goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, because the ECO may only rewire spares that stand in
the base. The rebuilt check compares the views in ``views/eco2`` with the ECO's hand-off views, and the abstract and
the pin order among them are release 1.4's. The ECO's results are given in its run record (run r24).
