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

The bench has thirteen tests in twelve runs, since sign-off takes at most twelve runs from design.json. A run names
one test or a comma-separated list (``+test=source_enables,training``). The bench plays the tests of a list in
order in one simulation, each from its own reset of both domains. Between tests it holds ``rst_n`` and ``cfg_rst_n``
low, with every input at its value after power-up, until a falling clk edge that lies a whole number of cfg_clk
periods after time 0, and the next test's cycle 0 opens at the rising edge after it. The timed accesses of
``source_enables`` and ``training`` therefore meet the clock phases for which they were generated. Each test is
checked against its own ``.stim``, ``.exp`` and ``.reg`` files, with every check of a run of its own, and
``BENCH FAIL`` names the test. A later test of a list also compares the first three lines of its ``.exp`` file,
which a test alone skips while its checks arm, so it is checked slightly more closely than alone. ``FIGURE first_request_latency_cycles`` and ``FIGURE chain_interval_cycles`` give the
worst case over the run's tests. ``BENCH PASS`` is printed from a ``final`` block, only when every test of the run
completed and no check failed. Together the runs take under 40 seconds (4.5 s of simulation in sign-off's bench).

====  ===========================================  ======================  =====================================
Run   Tests                                        Vectors                 Notes
====  ===========================================  ======================  =====================================
1     workload                                     tests/cases             prints the workload figures
2-7   latency, overflow, backpressure, sharing,    tests/cases             one test a run
      throttle, reset_clk
8     regport                                      tests/cases             then the bench's directed tasks
9-11  filter, random, own_update                   tests/cases             one test a run
12    source_enables, then training                tests/cases/clk_1052ps  each from its own reset
====  ===========================================  ======================  =====================================

At 1.176 ns the same twelve runs play the vectors in tests/cases.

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

Up to release 1.5 the bench printed ``BENCH PASS`` after a failed check in the register port's directed tasks,
because the simulator of sign-off's bench finishes the time step after ``$finish`` and the main block printed its
verdict without looking for a failure. From release 1.6 a failure sets a flag that the ``final`` block reads. The bench's own bad
inputs (``make test-bench-checks``, in ``tb/bench.mk``) are made at run time from the real files:

=============================  ==================================================================================
Bad input                      Expected outcome
=============================  ==================================================================================
run 12 with the first          the first request's source in a copy of the 1.052 ns ``source_enables.exp`` moved
test's value altered           to the next source: ``BENCH FAIL: source_enables: request line ...`` and no
                               ``BENCH PASS``
run 12 with the second         the same change in ``training.exp``: ``source_enables`` completes, then
test's value altered           ``BENCH FAIL: training: request line ...``, no ``BENCH PASS``
a failed directed task         a copy of the bench that expects CONTROL 0x60 after the cfg resets alone, one of
                               the last checks of ``cfg_reset_trials``: ``BENCH FAIL: regport: CONTROL after cfg
                               resets alone``, no ``BENCH PASS`` (the same copy of release 1.5's bench printed
                               ``BENCH PASS`` after its ``BENCH FAIL``)
=============================  ==================================================================================

Each target fails unless the run exits with status 1, prints the named line and prints no ``BENCH PASS``, and
checks that the altered copy differs from its source. ``make bench-check-runs`` plays run 12 at 1.052 ns and the
same pair on the 1.176 ns vectors, which must pass.

From release 1.6 the directed tasks also check TRAINING: its reset value, the read-back of all ones and of
0xFFFFFFFE, writes of all ones to 0x0B, 0x1A, 0x2A, 0x4A and 0x8A that leave it at 0, a clk reset that clears it and
24 cfg resets alone that keep it.

The change was read against the locked vectors and the specification apart from its writing, with probes made for
the reading: single and two-test runs traced in both orders at both periods gave the same stimulus, compares and
register access edges, apart from the three extra compared lines above, and every altered value in the second
test failed it by name. Weak points that the reading found and that stand:

- A failure between two tests, while both resets are held, is reported under the next test's name and the last
  cycle number of the test before. The run still fails.
- The four-state simulator runs no other process in the time step of ``$finish``, so there the ``final`` block does
  not see a failure raised in that same step. Sign-off's bench and ``run_bench.sh verilator`` are not affected.
- The directed tasks read the numbers next to TRAINING only while it is 0, so a read alias onto TRAINING would go
  unseen there. The ``training`` run reads 0x0B, 0x1A and 0x8A while SKIP_HITS is 1.
- In sign-off's gate-level runs only the first test of a run starts from the state that sign-off loads; the second
  starts from what the first left, through its own resets.
- ``latency_from`` gives a figure, not a check, as before. Sign-off's bound on the figure's maximum judges it.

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
and gate-level runs pass at 1.052 ns with all thirteen tests (run r25: lines 100%, branches 99.2%, mutants 30 of 30
and 20 of 20), and the twelve runs pass once at 1.176 ns on the 1.176 ns set, on the RTL and both netlists (release
record of release 1.6).

The macros' clock gates take their enables from the macros' chip enables, one net each, so every run checks that
no access is lost: a macro whose clock stayed off while it was asked to read would return stale words, which the
model comparison sees, and the sweep's clears after each clk reset of ``reset_clk`` and ``source_enables`` go through
the same gates. Sign-off's gate-level runs repeat every run on the synthesized and the final netlist.

The training run
~~~~~~~~~~~~~~~~

``training`` checks register TRAINING (interface, section Training from prefetch hits). It writes TRAINING at
chosen clk edges while events stream, in the way of the source-enable runs, so its vectors depend on the ratio of
the clocks: tests/cases holds the set for 1.176 ns and tests/cases/clk_1052ps the set for 1.052 ns, which
design.json's run reads. Both sets are release 1.5's, locked, and the generator writes them again byte for byte
(``make check-cases``).

==========================  ====================  ====================
Figure                      1.176 ns              1.052 ns
==========================  ====================  ====================
Cycles                      4,811                 4,797
Events presented            399                   401
Prefetch hits turned away   96                    95
Events admitted             265                   270
Training drops              36                    35
Requests                    271                   277
Register accesses           48 and a cfg reset    48 and a cfg reset
==========================  ====================  ====================

Of the 48 accesses, 16 writes and 15 reads are timed to an exact clk edge. The others lie in quiet windows, where
the generator also refuses a TRAINING write that changes SKIP_HITS while a prefetch hit is presented in the window.

Once the offset table has been taught, a new page of core 3 at offset 16 is predicted +5 and nothing after it, so a
probe page that is admitted gives exactly one request, on a line of its own, and a probe that is turned away gives
none. Between the timed accesses 8% of cycles carry an event, 40% of them prefetch hits: walks of cores 0 to 2, and
a probe for one event in five. Each timed write has probes presented in the cycles around its edge e, with prefetch
hits in cycles e - 1 and e wherever SKIP_HITS changes. A write that acted an edge early or late, a hit turned away
while SKIP_HITS is 0 or a miss turned away while it is 1 therefore adds or removes a request, and a turned-away event
that was dropped or counted changes a later read of ``TRAIN_DROPS`` or ``PREFETCH_HITS``.

==========================  ===============================================================================
Part                        What it shows
==========================  ===============================================================================
read-back                   reset value 0, all ones written reads 1, 0xFFFFFFFE written reads 0; timed reads
                            of 1 and 0 during traffic
set and cleared at edges    seven writes of TRAINING at probe edges, from 0 to 1, 1 to 0, 1 to 1 and 0 to 0,
                            at degree 1 to 4 (``mem_pressure`` 3 to 0); events in the input register and the
                            training queue at the write's edge, hits sampled at it and at the edge after
address decode              all ones written to 0x0B, 0x1A, 0x2A, 0x4A and 0x8A leave SKIP_HITS at 0, and
                            0x0B, 0x1A and 0x8A read 0 while it is 1
queue overflow              one event a cycle at degree 4 across a clear and a set: the hits turned away take
                            no room, and ``TRAIN_DROPS`` is read after each
clk reset                   in mid-traffic with SKIP_HITS at 1: TRAINING reads 0 in the first cycle out, and a
                            prefetch hit presented in that cycle is dropped in the sweep and counted
sweep                       SKIP_HITS set at a probe edge during the sweep, hits from that edge on neither
                            dropped nor counted, misses dropped and counted; four probes on either side of the
                            sweep's end; ``PREFETCH_HITS`` stays 0 up to the next clear
cfg reset                   alone, in mid-traffic: TRAINING reads 1 in the cycle that ``cfg_rst_n`` rises, a
                            prefetch hit in the first cycle out is turned away and the miss after it admitted
counters                    ``PREFETCH_HITS`` and ``TRAIN_DROPS`` read at exact edges during traffic, and every
                            counter, STATUS, DEGREE, TRAINING and a FEEDBACK counter at the end
==========================  ===============================================================================

Like the source-enable runs, the run first reads STATUS around three cycles of distinct ``mem_pressure`` values,
so a change of the register handshake fails there before any timed write. Ten of the model's unit tests cover
TRAINING, most of them hand-worked: the register's field and decode, a set and a clear at an edge with hits sampled
at it and after it, hits waiting in the queue at the write, a full queue with and without the hits, the sweep, the
clk reset, and the generator's refusal of a quiet write with a hit in its window.

Sign-off's mutants on release 1.6 drew none in TRAINING's own logic. Six faults were put by hand into copies of
release 1.6's RTL and run 12 played on each at 1.052 ns: SKIP_HITS ignored, misses turned away instead of hits, a
reset value of 1, a decode of address bits 3:0 alone, TRAINING read as 0, and the write taken from data bit 1. Each
failed the run, in ``training`` or, for the reset value, already in ``source_enables``. The script of these trials
is not kept in the project.

When the run was written for release 1.5, thirteen wrong models were replayed on its stimulus and accesses at both
periods, and each gave a different request or read value: TRAINING written an edge early and an edge late, hits
never turned away, misses turned away instead, the gate at admission instead of the input register, turned-away
hits counted as sweep drops or as prefetch hits, SKIP_HITS kept through a clk reset or cleared at a cfg reset, only
address bits 3:0 decoded, bits 31:1 kept, TRAINING read as 0, and no register at all. Release 1.4's RTL fails the
run at the read of TRAINING listed for cycle 282. The replay scripts of those trials are not kept in the project, and
the trials were not repeated on the sources of release 1.6, whose RTL and model changes are release 1.5's patches as
they stood.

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

The base holds about 110 clusters of spare cells for a fix in metal only (specification, section Spare cells). ``make
check-spares`` runs ``checks/spare_report.py`` on the final DEF. It finds the spares by name (``spare_c<N>_<part>``),
counts them by cluster, kind and region, and fails on a cluster without the plan's mix, on a spare gate whose inputs
are not on a tie cell or whose output is not open, on a spare flop with an open pin, with its data input off the tie
or with its clock, scan enable or scan input on one, on a logic cell farther than 20 um (Manhattan, centre to centre)
from the nearest spare of any kind, and on spares outside 1 to 2% of the other standard cells' area. It prints the
farthest logic cell from each kind, so the margin under 20 um can be read on every layout. On run r23's final layout
it passes with 109 clusters, every kind within 17.3 um and 1.96% of the area (run r23's record), and on run r25's with
111 clusters, every kind within 17.8 um and 2.00% (run r25's record).

``make test-spares`` takes cluster 93 out of the final layout with OpenROAD (``checks/remove_cells.tcl``, which writes
the copy to ``build/checks``) and runs the report on the copy, which must fail. Cluster 93 stands in the centre near
the north edge, and no other cluster reaches the logic there within 20 um. On run r25's build the copy failed on a
logic cell at (140.5, 105.4), 21.1 to 24.0 um from its nearest spare of each kind. On run r23's build it failed on a
logic cell at (140.1, 135.9), 31.5 to 34.7 um from its nearest spare of each kind.

CI runs the report on the legalized placement (``make check-spares-placed`` on ``3_place``), before the clock tree and
repair add their cells, so the area share is printed there but not judged. At global placement some cells still stand
between the rows (the macros' clock gates in the pin channels, for one), up to 50 um from any row where a spare can
go, so the spread is judged after legalization. Run r23 had every kind within 16.1 um there. There the buffers of the
placement's own repair (``load_slew*``) are left out of the reach, because the clock tree stage places them again.
At release 1.6's commit, before that, CI failed on four of them, 20.0 to 20.5 um from a spare at the north edge; three
moved 18 to 37 um by the final layout, and the fourth was taken out, and the final layout has every kind within 17.8
um. Without them release 1.6's legalized layout has every kind within 15.8 um. ``make test-spares-placed`` takes
cluster 30 out of the legalized layout, which must then fail (26.0 um on release 1.6's). The final layout is still
judged with every cell by ``make check-spares``.

On a layout after a metal fix the report is given the fix's patch list (``--used``). The spares that the list names
are counted by kind and left out of the tie-and-open check, and the reach of the spares left is printed but not
judged, because the fix uses some of them up.

The unloaded-cell check fails on any cell whose outputs reach no load or port, and a spare gate's output is open by
design. The check therefore excepts cells whose names match ``spare_*``, by name alone, and prints how many it
excepted, 1,635 on run r23's layout and 1,665 on run r25's. Its bad input ``tests/cases/unloaded_spare.def`` holds a spare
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
