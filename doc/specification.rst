Delta prefetcher specification
==============================

The delta prefetcher sits in one L2 slice beside the tag pipeline. It watches the slice's demand misses and
demand hits on prefetched lines, keeps a short delta history for every 4 KiB page that each core touches, and
predicts the next lines of that page from the longest delta history that one of its tables has seen before. It
sends up to four prefetch requests per training event to the slice's miss queue and lowers its degree when
feedback shows that prefetches arrive late or go unused, or when memory is under pressure.

The block is one flat ASAP7 design closed at 950 MHz at SS 0.63 V 100 C with a 4% aging derate on top of 5% OCV.
It holds ten SRAM macros. The slice comes in two speed bins on the same long-life grade, 950 MHz and 850 MHz, and
one layout serves both, since a block that closes at 1.052 ns also runs at 1.176 ns. The ports, registers and every
ordering rule seen at them are in the interface document (Delta prefetcher interface). This document gives the
function, the pipeline, the clocks and resets, the floorplan and the budgets.

Terms
-----

A *line* is a 46-bit physical line address (byte address bits 51 to 6). Its *page* is bits 45 to 6 and its
*offset* is bits 5 to 0, the line's place among the 64 lines of a 4 KiB page. A *delta* is the difference of two
offsets in one page, a signed 7-bit value from -63 to +63. A delta of zero is never stored and never predicted.

A *cycle* is one period of ``clk``. Cycle n runs from rising edge n to rising edge n+1. An input value driven in
cycle n is sampled at edge n+1. A register loaded at edge n+1 shows its new value in cycle n+1.

Sizes
-----

=====================  ==========================================================  =========
Item                   Value                                                       Parameter
=====================  ==========================================================  =========
Cores                  4                                                           fixed
History entries        12 per core, 48 in all (12 to 24 per core accepted)         ``HISTORY_ENTRIES``
Training queue         8 events, plus the input register                           fixed
Offset table           64 entries in flops                                         fixed
DT1                    128 entries, direct-mapped, 2 macros of 64 x 21             fixed
DT2                    256 sets x 4 ways, 2 macros of 256 x 64                     fixed
DT3                    256 sets x 8 ways, 4 macros of 256 x 64                     fixed
Filter                 256 rows x 2 line tags, 2 macros of 128 x 64 (1R1W)         fixed
Request queues         4 entries per core                                          fixed
Degree                 1 to 4 per core                                             fixed
=====================  ==========================================================  =========

``HISTORY_ENTRIES`` outside 12 to 24 stops elaboration with an assertion. It is set to 12, the accepted value that
comes nearest the first size estimate of about 50,000 placed instances (run r04): at 16 the block placed with
86,400 instances, at 12 with 70,800.

The planned size is the one measured at ``HISTORY_ENTRIES`` = 12 in run r12: 62,769 placed instances without taps
and fill. The first estimate of about 50,000 counted synthesis alone and left out the layout's own cells, which
the table lists. A layout that places more than about 66,000 (5% over) must say why in its run record.

==================================================  ===========  ===================================================
Part                                                Instances    Source
==================================================  ===========  ===================================================
Synthesized cells still placed                      46,358       of 46,731 standard cells from synthesis; scan
                                                                 stitching and repair remove or remap 373
SRAM macros                                         10
Clock trees of clk and cfg_clk                      2,060        buffers placed by the layout's scripts and the tree
                                                                 builder
Scan-enable tree                                    1,928        buffers from ``scan_en`` to 14,367 scan flops and
                                                                 233 clock gates
Slew and timing repair                              12,111       buffers and resized logic for the 110 ps slew limit
                                                                 at SS across the 200 um core, and for setup
Hold buffers                                        302
Total                                               62,769
==================================================  ===========  ===================================================

Synthesis reports 46,741 cells for that netlist, which are the 46,731 standard cells and the 10 macros. The
breakdown comes from ``checks/placed_instances.py`` with the synthesized netlist. Run r12's netlist has no source
enables (see Source enables). They add four scan flops to the register bank, their write and read-back logic, and
four AND gates in chain control. The macros' clock gates add 12 gates. Run r19, release 1.2's layout, places 63,408
instances without taps and fill, 1.0% over the plan, and release 1.3's layout, synthesized and repaired for 1.052 ns,
places 63,818 (run r20), 1.7% over it.

Normal operation
----------------

Every training event names a core and a line. The event's page selects one history entry of that core by a
16-bit partial page tag (page bits 15 to 0, which are line bits 21 to 6). What happens next depends on that entry.

New page (history miss)
~~~~~~~~~~~~~~~~~~~~~~~

The core's victim entry is taken: its lowest-numbered invalid entry, or else its least recently used one. It is
filled with the tag, the event's offset as the last offset, a delta count of 0, and no kept table words. The offset
table entry indexed by the event's offset gives the first prediction, if its confidence is not 0 and the offset
table is switched on (see Source enables).

Known page (history hit)
~~~~~~~~~~~~~~~~~~~~~~~~

The new delta is d0 = offset - last offset. If d0 is 0 (the same line again) the event is a *repeat*. It only marks
the entry as most recently used, and teaches and predicts nothing.

Otherwise the entry holds deltas (h3, h2, h1), h1 the newest, of which the first ``count`` are valid
(count 0 to 3). The event does, in this order:

1. **First lookup.** The entry's history becomes (h2, h1, d0) with count min(count + 1, 3). This new history is
   looked up in the delta tables that it is long enough for: DT1 with key (d0) when the new count is at least 1,
   DT2 with key (h1, d0) when it is at least 2, DT3 with key (h2, h1, d0) when it is 3. The lookup reads the
   tables as they stand *before* this event's own update below.
2. **Update.** The old history teaches the tables that it leads to d0: DT1 key (h1) if count >= 1, DT2 key (h2, h1)
   if count >= 2, DT3 key (h3, h2, h1) if count = 3. If count = 0 (the second distinct line of the page), the
   offset table entry indexed by the last offset learns d0 instead.
3. **Prediction.** The longest table that hit in the first lookup, among the tables switched on (see Source
   enables), gives the first predicted delta p1 and the source: 3 for DT3, 2 for DT2, 1 for DT1. No hit means no
   prediction.
4. **Chain.** Further predictions follow from the speculative history, see Chaining.

The history entry's last offset becomes the event's offset, its deltas shift and its count rises as in step 1,
and it becomes the core's most recently used entry. Every event of any kind, repeat or not, marks its entry most
recently used.

Chaining
~~~~~~~~

An event has an effective degree D from 1 to 4 (see Throttle). The first predicted delta gives candidate 1 at
offset o1 = offset + p1. For k = 2 to D, the history extended by p1 ... p(k-1) (newest last, at most three deltas
kept, count rising to at most 3) is looked up like a first lookup, in the tables *after* the event's update, and the
longest hit among the tables switched on gives pk and candidate k at ok = o(k-1) + pk. The chain stops at the first
step with no hit, and at the first candidate whose offset leaves 0 to 63, which is not sent. A new page's chain
starts from the offset table's delta p1 with a speculative history of (p1), count 1.

Each candidate is the line {page, ok}, with the event's core and the source of the table that predicted pk
(0 for the offset table).

Source enables
~~~~~~~~~~~~~~

CONTROL bits [7:4] switch each prediction source on or off on its own, in ``pf_source``'s order: bit 4 the offset
table, bit 5 DT1, bit 6 DT2 and bit 7 DT3. A table that trains badly on some workload can thus be passed over
without switching the prefetcher off. The bits reset to 1 with the rest of the configuration, so CONTROL resets to
0x000000F1, and after reset the block behaves exactly as release 1.0.

The longest-match select passes over a source that is off as if its table had no hit, in the first lookup and in
every chained lookup. The longest hit among the sources still on gives the predicted delta and the source. A table
that is off keeps training: its updates, its replacement, the kept words and the sweep go on unchanged, so it
predicts from what it has learnt, with no cold start, as soon as its bit is set again. With the offset table off, a
new page's chain has no first delta and gives no candidate. With every source off, no request is issued, while
every event is still admitted and trained. The throttle and the feedback counters do not depend on the enables.

Each select uses the enables as they stand in its own cycle, the cycle in which the tables answer: the cycle that
ends at S3's edge for the first lookup, and the answer cycle of each chained lookup (see Pipeline). A write to
CONTROL takes effect at the clk edge at which the clk side performs it. Every select after that edge uses the new
value, including the remaining lookups of a chain in flight, and no select before it does.

The four enable flops stand in the register bank beside the throttle bit, behind the configuration registers' clock
gate (see Clock gating). A clk reset sets them to 1; a cfg reset alone leaves them unchanged. Like every other flop
they are scan flops on the clk chains, stitched after placement with the rest (see Modes). In chain control each
enable meets its table's hit in one AND gate ahead of the priority select, so the select keeps its shape. The path
from an enable flop to the predicted hit, delta and source registers is a whole cycle through a few gates. On the
table loop the gate stands between a table's way compare and the select: one gate delay where synthesis does not
fold it into the select. In release 1.0.1's layout, which has no enables, the table loop's worst setup slack from
the macros is +98.1 ps at SS (run r17, sign-off's extraction).

Filter and issue
~~~~~~~~~~~~~~~~

Each candidate is looked up in the filter of recently issued lines. A candidate found there is dropped and
counted (``FILTER_HITS``). Otherwise, if its core's request queue holds fewer than 4 requests, it is pushed there
and inserted in the filter. If the queue is full it is dropped and counted (``QUEUE_DROPS``), and it is not
inserted. One request leaves the queues per cycle at most, by a round-robin arbiter, into the output register that
drives ``pf_valid``.

The tables
----------

Keys and rows
~~~~~~~~~~~~~

Deltas are held as 7-bit two's complement values. For a key, h1 is the newest delta.

==========  ==========================================  ==============================================
Table       Key                                         Row and macro
==========  ==========================================  ==============================================
DT1         k1 = h1 (7 bits)                            macro k1[0], row k1[6:1]
DT2         k2 = {h2, h1} (14 bits)                     set s2 = k2[7:0] ^ {2'b00, k2[13:8]}; both macros, row s2
DT3         k3 = {h3, h2, h1} (21 bits)                 set s3 = k3[7:0] ^ k3[15:8] ^ {3'b000, k3[20:16]}; all four macros, row s3
Offset      the first offset of a page (6 bits)         flop entry
==========  ==========================================  ==============================================

Entry formats
~~~~~~~~~~~~~

DT1 entry (21 bits, one a word): bit 20 valid, bits 19:13 candidate 0 delta, 12:10 candidate 0 confidence,
9:3 candidate 1 delta, 2:0 candidate 1 confidence. A candidate with confidence 0 is empty.

DT2 and DT3 entry (32 bits): bit 31 valid, bits 30:10 key (DT2 keys are zero-extended to 21 bits), 9:3 delta,
2:0 confidence. Macro m of a table holds ways 2m (word bits 31:0) and 2m + 1 (word bits 63:32) of every set at the
set's row. A way's *rank* is its confidence if valid, else 0.

Offset table entry: 7-bit delta and 2-bit confidence. Confidence 0 means invalid.

Lookup
~~~~~~

- DT1 hits when the entry is valid and a candidate is not empty. It predicts the candidate of higher confidence,
  candidate 0 on a tie.
- DT2 and DT3 hit when a valid way holds the key. The lowest-numbered hitting way predicts its delta. Two ways can
  hold one key, and the priority makes that harmless.
- The offset table predicts its delta when the confidence is not 0.

Each first lookup also records, for the history entry, a *kept macro* of DT2 and of DT3: the macro of the lowest
hitting way, else the macro of the lowest-numbered invalid way, else the macro of the lowest-numbered way of
lowest confidence. This choice is made from the words as read, before the event's own update.

Update
~~~~~~

The update writes one word in each table it trains. The word is the current content of the row (see Kept words).

- DT1: an invalid entry becomes valid with candidate 0 = (d0, 1) and candidate 1 = (0, 0). Otherwise a non-empty
  candidate equal to d0 (candidate 0 first) has its confidence raised by 1, saturating at 7. If neither equals d0,
  the candidate of lower confidence (candidate 1 on a tie) is replaced by (d0, 1).
- DT2 and DT3 write the word of the kept macro at the key's row. In that word, the valid way holding the key (way
  of bit 31:0 first) is updated: a delta equal to d0 raises the confidence by 1, saturating at 7; a different delta
  with confidence of at least 2 lowers it by 1; a different delta with confidence 1 is replaced by d0 with
  confidence 1. If neither way of the word holds the key, the way of lower rank (the low way on a tie) is replaced
  by {valid, key, d0, confidence 1}.
- Offset table: a valid entry whose delta equals d0 raises its confidence by 1, saturating at 3; a different delta
  with confidence of at least 2 lowers it by 1; otherwise the entry becomes (d0, 1).

Kept words
~~~~~~~~~~

The delta-table macros are single-ported and have no write mask, and the update must come one cycle after the
first lookup of the next history. So every history entry keeps the words that its last first lookup read: the DT1
entry, and for DT2 and DT3 the 64-bit word of the kept macro. The update is then a write of a kept word, changed,
with no read. Every table write (update or sweep) is compared with the table, macro and row of every kept word, and
a match replaces the kept word with the written one, whichever history wrote it. The event's own update is
written at S3, while its first lookup's word is not yet kept: a lookup whose table, macro and row the same event's
update writes takes the written word in place of the word it read, before it is kept or forwarded to the next event
of the history. As a result a kept word always equals the content of its row, and the update behaves exactly as
a read, change and write in event order. The model is written that way.

Offset table
~~~~~~~~~~~~

The offset table is read only for a new page and written only at a page's second distinct line, so one event never
does both.

Pipeline
--------

One admitted event is taken through these stages. An event presented in cycle 0 is registered at edge 1. The
edges given are those of an event that finds the block idle; an event admitted at edge a has every later edge
shifted by a - 2.

=====  ======  ===========================================================================================
Stage  Edge    Work
=====  ======  ===========================================================================================
S0     1       input register
S1     2       admission from the queue head or the input register, history tag compare of the event's core,
               hit or victim, effective degree latched
S2     3       history read, new delta, keys and rows, first lookup address to all delta-table macros,
               history write-back, offset table read or update
S3     4       way compare in all tables, longest match, first predicted delta and source, update write
S4     5       candidate 1 and its page check, filter read, chained lookup of step 2
S5     6       filter compare, then push into the core's queue and insert in the filter, or drop and count
S6     7       arbiter into the output register; ``pf_valid`` is high in cycle 7
=====  ======  ===========================================================================================

Candidate k of an event admitted at edge a is read from the filter at edge a + 3 + 2(k - 1) and pushed at edge
a + 4 + 2(k - 1). Its chained delta-table read is at edge a + 1 + 2(k - 1). The first request of an idle block is
therefore in cycle 7, within the limit of 8, and a chain reads the tables every 2 cycles, the limit. The
longest-match select of candidate k is made in cycle a + 1 + 2(k - 1), that is in cycles a + 1, a + 3, a + 5 and
a + 7, with the source enables of that cycle (see Source enables).

Admission
~~~~~~~~~

Admission is paced by a slot timer. When an event of effective degree D is admitted at edge a, no event is admitted
before edge a + 2D. Each table is then read at most D times and written once per event, on edges that never meet
those of the next event. At degree 1 the block takes one event every 2 cycles, which meets the throughput target.

In each cycle, with the clk domain out of reset and the sweep done:

1. If the slot is free and the queue is not empty, the queue head is admitted at the next edge.
2. If the slot is free and the queue is empty, an event in the input register is admitted at the next edge.
3. Otherwise an event in the input register is pushed into the queue at the next edge, if the queue holds fewer
   than 8 events or its head leaves at that edge.
4. Otherwise the event is dropped and ``TRAIN_DROPS`` counts it.

During the table sweep an event in the input register is dropped and counted. While the clk domain is in reset,
events are not registered at all.

The input register samples an event only if it is not a prefetch hit turned away. At each ``clk`` edge,
``input_valid`` takes ``trn_valid && !(trn_prefetch_hit && SKIP_HITS)``, with SKIP_HITS (register TRAINING) as it
stood before that edge. The rules above apply to the events that the input register holds. A hit turned away is
never in the input register, so it is neither admitted, queued nor dropped, and it counts in neither
``TRAIN_DROPS`` nor ``PREFETCH_HITS``. The write timing and the events in flight are given in the interface
document, section Training from prefetch hits.

Effective degree
~~~~~~~~~~~~~~~~

D = max(1, degree[core] - pressure), where degree[core] is the core's degree register and pressure is the value of
``mem_pressure`` registered at the previous edge, both as they stand in the admission cycle. D is latched with the
event, so a change of degree or pressure applies from the next admitted event.

Output
~~~~~~

In every cycle in which ``pf_valid`` is low or ``pf_ready`` is high, the output register loads the head of the first
non-empty request queue in round-robin order from the pointer, and that queue pops. The pointer then moves to the
core after the granted one. With all queues empty ``pf_valid`` falls. A request pushed at edge m can be loaded at
edge m + 1. A queue's fullness for a push is its count at the start of the cycle. A pop in the same cycle does not
make room.

``pf_ready`` is used in the cycle it arrives, for the load enable and the pop only. A request therefore transfers
exactly once, at the first edge at which ``pf_valid`` and ``pf_ready`` are both high, and one request can transfer in
every cycle. ``ISSUED`` counts transfers.

Filter
------

The filter holds 512 recently inserted lines as partial tags. For line L (46 bits):

- index i = L[7:0] ^ L[15:8] ^ L[23:16] ^ L[31:24] ^ L[39:32] ^ {2'b00, L[45:40]}
- macro i[0], row i[7:1]
- tag: {valid, L[38:8]} (32 bits); the row holds tag 0 in bits 31:0 and tag 1 in bits 63:32

A candidate hits when either valid tag of its row equals its own. On an insert the written tag is the first invalid
one (tag 0 first), or tag L[0] when both are valid. The write uses the bit mask so the other tag is untouched.

Two lines with one index and one tag alias: the second is dropped as a duplicate. This is accepted because two
aliasing lines differ in at least one of bits 45 to 39, so they lie far apart, and the lost prefetch costs only
performance.

The filter is read at S4 and written at S5, on separate ports. An insert is seen by every read from the next edge
on, and two candidates are always at least 2 cycles apart.

Throttle
--------

For every core c, source s (0 to 3) and outcome o (0 timely, 1 late, 2 evicted unused, 3 dropped by the miss queue)
a 16-bit saturating counter adds ``fb_count + 1`` for each feedback word. The feedback inputs are registered at the
edge that samples them and counted at the next edge.

An epoch timer counts cycles. At an edge whose cycle has timer >= ``EPOCH_LENGTH``, the epoch ends: the timer
returns to 0, and every counter is loaded with that cycle's increment (0 if none) instead of adding it. Otherwise
the timer adds 1. When ``CONTROL.throttle`` is 1, each core's degree is then set from the counters as they stood in
that cycle, summed over the four sources into T (timely), L (late), U (evicted unused) and Q (dropped):

=================================================  ======================  ===================================
Condition, tested in order                          New degree              Reason
=================================================  ======================  ===================================
2U > T + L, or 2Q > T + L + U                       max(1, degree - 1)      prefetches mostly unused, or the
                                                                            miss queue sheds them
4L > T and T + L >= 8                               min(4, degree + 1)      prefetches are used but late, so
                                                                            reach further ahead
otherwise                                           unchanged
=================================================  ======================  ===================================

This keeps late, evicted-unused and dropped prefetches apart, as "Fewer TLB misses can still mean more memory
traffic" (section "Reconcile the memory work for one unchanged task") argues: a late prefetch is useful work that
came too early in the queue and too late for the demand, while an unused one is pure traffic. The rule does not raise
the degree for timely prefetches alone, because more of them would add traffic without removing waiting.

A register write to ``DEGREE`` at the same edge as an epoch end wins over the throttle.

Clocks, resets and modes
------------------------

=========  ============  ======================================================================================
Clock      Frequency     Domain
=========  ============  ======================================================================================
clk        950 MHz       all prediction logic, every macro, the clk side of the register port (1.052 ns; the
                         850 MHz bin runs the same layout at 1.176 ns)
cfg_clk    200 MHz       the cfg side of the register port only; asynchronous to clk
=========  ============  ======================================================================================

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pin. Each is synchronized by two flops in its own
domain and then used as a synchronous reset, because ASAP7's scan flops have no reset pin. A clock must run while
its reset is low, and a reset must last at least four cycles of both clocks.

The clk domain is in reset in cycle n when its synchronizer's second flop held 0 at edge n. A flop with a reset
value takes it at edge n + 1 for every cycle n in reset. So if ``rst_n`` rises in cycle m, cycle m + 2 is the first
cycle out of reset.

A clk reset alone clears the input register, the training queue, the pipeline, the request queues and output
register, the history valid bits and LRU ranks, the offset-table confidences, every counter, the throttle's degrees
and epoch timer, and the configuration registers. After it, the sweep writes every delta-table and filter row
invalid, one row of every macro per cycle, rows 0 to 255 in 256 cycles (the smaller macros take row modulo their
depth). The sweep starts in the first cycle out of reset and ends at the edge after its row 255. Events that reach
the input register during the sweep are dropped and counted, and ``pf_valid`` stays low until requests exist.

Reset values
~~~~~~~~~~~~

==========================================  ==============================================================
State                                       Value at reset
==========================================  ==============================================================
input register valid, queue count           0
slot timer                                  0 (free)
pipeline stage valids, chain state          0
history valid                               0 for every entry
history LRU rank of entry i of a core       i (0 is most recent)
offset table confidence                     0
request queue counts, ``pf_valid``          0
round-robin pointer                         0 (core 0 first)
feedback counters, event counters           0
epoch timer                                 0
degree of every core                        2
``CONTROL``                                 0x000000F1 (throttle on, every source on)
``EPOCH_LENGTH``                            1023
``TRAINING`` (SKIP_HITS)                    0 (prefetch hits train); a cfg reset alone keeps it
registered ``mem_pressure``                 0
sweep                                       busy, row 0
==========================================  ==============================================================

Datapath flops (lines, deltas, tags, kept words, table words) are not reset. Nothing depends on them before a valid
bit or count that is reset says they are loaded.

The LRU rank is kept as a permutation of 0 to N - 1 per core. When entry e is used (hit, repeat or allocation),
every entry of the core with a rank lower than e's rank adds 1, and e's rank becomes 0. The victim, when no entry
is invalid, is the entry of rank N - 1.

The register port's handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access crosses by a four-phase handshake. The cfg side registers its inputs, holds address, write data
and write flag, and raises an internal request. Two flops synchronize the request into clk. The clk side performs
the access once, while the request is high, the acknowledge is low and the clk domain is out of reset, and raises its
acknowledge with the read data held. Two flops synchronize the acknowledge back, and the cfg side then raises
``reg_ack`` with ``reg_rdata``. When ``reg_req`` falls the cfg side lowers its request and ``reg_ack``, the clk side
lowers its acknowledge once it sees the request low, and the cfg side starts no new request until the synchronized
acknowledge is low.

The handshake's own flops (both synchronizers, the clk side's acknowledge and read data, the cfg side's held
address, data and write flag) have no reset. They clear by flushing while a reset holds the request low, which is
why a reset lasts four cycles of both clocks. Consequences:

- A clk reset never cuts an acknowledge short. An access already performed when a clk reset starts finishes its
  handshake during the reset, and a write it made is cleared with the rest of the configuration. An access not yet
  performed waits and is performed after the reset ends.
- A cfg reset alone clears the cfg side's request and ``reg_ack``. A request in flight still completes on the clk
  side, which drops its acknowledge when it sees the request low. The cfg side starts no new request until that
  acknowledge is low. A ``reg_req`` still high when the reset ends starts the access again, so one that had reached
  clk is performed twice.
- Register accesses are performed during the sweep like any other time.

Modes
~~~~~

========  ==================================================================================================
Mode      Use
========  ==================================================================================================
func      normal operation, ``scan_en`` at 0
shift     scan shift: ``scan_en`` at 1, both clocks at 100 MHz from their pins
========  ==================================================================================================

Every flop is a scan flop. There are 16 chains, one per bit of ``scan_in`` and ``scan_out``. Chain 15 holds the
cfg_clk flops alone, and chains 0 to 14 share the clk flops, balanced within one flop. No chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind a wrapper, with ``scan_en`` as the test enable, so every
gated flop shifts. The macros' gates have the same test enable, so in shift mode the macros are clocked at every
edge, as they were before they had gates, and their chip enables follow the shifting flops. The macros hold no scan
state, so what they read or write during shift is lost, and a return to the functional mode starts with a clk
reset, whose sweep clears the tables. The gate latches its test enable with its enable, so a change of ``scan_en``
gives no short pulse. In the RTL ``scan_out`` is tied low. The chains are stitched after placement.

Clock gating
~~~~~~~~~~~~

Registers that load rarely are clocked through a clock gate: each history entry, each training queue entry, each
request queue entry, the offset table in groups of eight entries, the feedback counters of each core, and the
configuration registers (the throttle bit, the four source enables and ``EPOCH_LENGTH``). Each gate's enable is the
load enable of its group; the configuration registers' gate also opens during a clk reset.

Each SRAM macro's clock pin, and each of the two clock pins of a filter register file, is clocked through a gate of
its own whose enable is the macro's access request in that cycle (a read, a write or a clear; the register file's
read port on its read enable and its write port on an insert or a clear). The gate stands in the macro's wrapper,
with ``scan_en`` as its test enable like every other gate, and the macro keeps its own chip enable. See Power.

Power
-----

The block's power is judged on the workload run (one event every 2 cycles at degree 1, 4,200 events) at the typical
corner in the functional mode, averaged over the whole run. The figure is sign-off's: what the cells' and the macros'
views give, plus each macro's fixed budget from the limits (1.6 mW for each 256 x 64 macro, 1.0 mW for each
register file and 0.3 mW for each 64 x 21 macro, 12.2 mW in all). The budgets are also the macros' power in the IR
analysis. A macro's share thus counts both its view's energy and its budget, and every figure through the macros is
an estimate, because their views are typical-only models. The goal is at most 47.0 mW, 10% under release 1.1's
52.27 mW (run r17's ECO). At 48 blocks a die the goal is 2.26 W.

Where it goes
~~~~~~~~~~~~~

Run r18, the first layout of the sources with the source enables, gives 52.16 mW. Sign-off's per-instance table
splits it as below (``runs/power/power_breakdown.py``; a register's clock pin is what it draws with its data and
outputs still, the rest is its data). The macros' views charge 1.345 pJ at each edge of each clock pin, enabled or
not, which is 2.29 mW a clock pin at 850 MHz. Twelve clock pins free-running make up 27.4 of the macros' 27.5 mW;
their reads and writes add under 0.1 mW. Leakage at the typical corner is small in every threshold voltage.

====================================  =========  =====================================================
Class                                 Power mW   Cells and notes
====================================  =========  =====================================================
Macros' views, clocks free-running    27.54      10 macros, 12 clock pins; accesses under 0.1
Macros' fixed budgets                 12.20      from the specification's limits
Macros' leakage                       1.29
Repair buffers                        2.64       11,487 from placement and timing repair
Clock tree above the gates            2.22       380 buffers and their wires
Combinational logic                   2.08       26,125 cells
Register data                         1.48       D, scan and output power of 14,371 flops
Register clock pins, free-running     1.22       1,297 flops
Register clock pins, behind a gate    0.48       13,074 flops
Clock tree below the gates            0.43       1,530 buffers and their wires
Synthesis buffers and inverters       0.37       5,587 cells
Clock gates                           0.09       233 gates
Hold buffers                          0.09       485 cells
Scan-enable tree                      0.00       2,011 buffers, still in the functional mode
Cell leakage                          0.03       LVT 0.02, RVT 0.01, no SLVT
Total                                 52.16
====================================  =========  =====================================================

By module, the delta tables and the filter hold the macros (DT3 16.9 mW, the filter 11.7, DT2 8.6, DT1 5.7), and
the history entries are the largest block of logic (4.0 mW, most of it their tag compares and kept-word writes).
The run record of run r18 gives the whole table by module and class.

Of the 14,371 flops, 1,297 are clocked at every cycle of the workload. They are not gated for one of these reasons:

====================================================  =====  =================================================
Group                                                 Flops  Why free-running
====================================================  =====  =================================================
pipeline registers: S2 and S3, chain control, filter    390  they load in every cycle that an event or a
lookup, request output, training input, feedback             candidate moves, which on the workload is one
input                                                        cycle in two or more, and their enables are the
                                                             stages' valid bits, which change every cycle
history ranks and select                                241  the LRU ranks and the one-hot select change at
                                                             every event
table write buffers, lookup keys and indices            301  loaded at every lookup and update
register bank counters and read data                    193  the ten event counters count events, one every
                                                             few cycles; a gate for each would save at most
                                                             0.16 mW
request queue pointers, throttle timer and pressure,     95  the epoch timer counts every cycle, and the
training queue count and slot timer                          pointers and counts move at every push and pop
register port on cfg_clk, and the synchronizers          68  the register port's flops load at every access
                                                             handshake, and synchronizers are never gated
sweep                                                     9  idle after reset, too few to gate
====================================================  =====  =================================================

Recovery plan
~~~~~~~~~~~~~

The goal asks for 5.2 mW. Every class outside the macros together is 11.1 mW, so the plan starts where the power is.

1. **Macro clock gates** (taken). Each macro clock pin gets a gate on its access request, as above. On the workload
   the requests are high in 24% and 53% of the cycles for the two DT1 macros, 72% and 38% for DT2, 69% and 36% (three
   macros) for DT3, and 18% to 20% for each filter port, which leaves 7.6 of the 12 clock pins' worth idle: a saving
   of about 17 mW in sign-off's figure, less a few hundredths of a milliwatt for 12 gates. Placement puts each gate
   at its macro's clock pin, and the tree hangs it on its region's tree through the macro's branch buffer, with the
   leaf buffer after the gate, so that the branch's choice of net and its extra stages still bring the macro's
   clock near the median register latency. Costs to read: the request's setup into the gate, which samples a gate
   and a leaf delay earlier than the macro, the clock pins' transition, the insertion cap, the table loop out of
   the macros, and the scan shift. The saving rests on the macros' views, which charge an idle edge as an access;
   a macro that stops its own clock when its chip enable is low would save less in silicon (design review G1).
2. **Rarely loaded register groups on a free clock** (not taken). The 1,297 free-running flops draw 1.22 mW at
   their clock pins. Gating the groups above that idle most (the register bank's counters, the filter lookup and
   the request output) saves at most about 0.4 mW and adds gates to the tree's balance.
3. **A whole unit idle between events** (not taken). The history, chain control and tables' logic run free in
   their pipeline registers only; their gated entries already stop. Gating S2 and S3 by the valid bit saves at most
   0.3 mW at one event every 2 cycles.
4. **The clock tree** (not taken). 2.65 mW in 1,910 buffers and their wires; the leaf fanout and sizes are set by
   the 60 ps clock-pin limit and the insertion cap, and a tree with fewer, larger leaves would trade power for skew
   that the throttle and table paths cannot give. At most about 0.5 mW.
5. **Wide buses into logic that ignores them** (not taken). The training address reaches every history entry's
   tag compare, and the kept-word write buses every entry; holding them still between events (operand isolation)
   saves at most about 0.5 mW of the history's 2.6 mW of logic and adds a gate delay to S1.
6. **Macro reads that nobody uses** (not taken). DT3's four macros (eight ways) are read together at each lookup
   long enough for DT3, though at most one word is used. A way-predicted read would
   save part of 1 to 3 mW once the clocks are gated, but it changes the pipeline.
7. **Repair buffers** (not taken). 2.64 mW in 11,487 buffers, most of them on long nets between the west half and
   the east macros. Better synthesis of those nets could save perhaps 1 mW at a risk to the timing margins.
8. **LVT cells** (not taken). Leakage at the typical corner is 0.03 mW for all cells, so a threshold swap gives
   nothing on this goal.

Step 1 alone should bring the workload to about 35 mW, 12 mW under the goal, so the others stay as options. Run
r19 measured 35.17 mW with it (16.99 mW saved), at a cost of 5.7 ps of setup, 2.6 ps of hold and 12.8 ps of
insertion delay against release 1.0.1, each read in its record.

Verification
------------

The Python model (``model/``) is exact for every request (line, core, source, and the cycle of ``pf_valid``) and
every counter, given the clk-domain inputs of every cycle, and register accesses that happen in windows where
nothing else moves (see the interface document). The testbench drives the vectors that the model wrote and
compares every cycle of ``pf_valid`` and its fields, and every register read.

First-request latency is measured for events that arrive with the training queue empty, the slot free and the
output free, so that nothing but the pipeline delays them. The chain interval is measured between consecutive
requests of one event that neither ``pf_ready`` nor another core's request held back.

Floorplan
---------

The block is a 3:2 rectangle, wider east to west. The outline comes from the synthesized area at 52%
utilization, standard cells (at scan-flop size) and macros over the core area:

==========================================  ===============
Item                                        Value
==========================================  ===============
Standard cells, with scan flops             8,937 um2
Macros (6 x 702.2, 2 x 280.9, 2 x 61.7)     4,899 um2
Core at 52%                                 26,600 um2
Core, snapped to rows and sites             200.88 x 133.92 um
Die, with a 2.16 um margin                  205.20 x 138.24 um
==========================================  ===============

These figures are from the netlist at 12 history entries per core (``make outline`` writes them to the flow's
settings). The outline is fixed from this netlist at RTL freeze.

The data flow sets the floorplan. Events arrive on the west edge, and the history and its 48 tag comparators sit
in the west half near them. The history's read feeds the key hashing and the table addresses, the tables fill the
east, and each table's way compare sits beside the pins that it reads. The longest match, the chain and the
request queues sit in the centre between them.

The regions are bands across the core, from west to east.

=============================  ==========================================================================
Region                         Contents
=============================  ==========================================================================
West half (x 0 to 100.44 um    input registers, training queue, history entries and comparators, offset
of the core)                   table, the prediction core's stage registers, key hashing and table
                               addresses, register port, configuration and status registers
Centre (x 100.44 to 140.64)    DT1 and DT2 way compares, longest match, chain control, request queues and
                               output register, filter compare, throttle and table sweep; the two filter
                               macros on the south edge, facing each other across a pin channel across
                               the middle of the core
East (x 140.64 to 200.88)      DT3 and DT2 in two rows along the north and south edges, each row one DT2
                               macro facing west and a DT3 pair facing each other across a pin channel at
                               the east edge; DT1's two macros stacked at the east edge, mid-height; DT3's
                               way compare in the band between the rows (about 60 x 44 um), where both
                               rows' pin channels open
=============================  ==========================================================================

The register port, the configuration registers and the throttle are placed near the north pins, the registers in
the west half and the throttle in the centre. The request queues follow the chain that fills them into the centre,
and their requests travel to the west edge from the output register. DT3 reads four macros of 64 bits, the
widest read of the block, so its compare sits in the east band. What crosses back west is its hit and delta for
the longest match and the one word that it chose, which every history entry may keep for the later update (64
bits with the macro index), instead of all four words. DT2's pins face the centre, and its compare stays there.
DT1's macros stand at the east edge, but its compare is small and is placed with the longest match.

Each region may hold at most 65% of its area in cells and macros, so that the router keeps room where the logic is
dense (design review R8). The bound holds for the plan and for the placed design after the clock tree and every
repair. The centre ends where the rows of table macros begin. The plan takes the synthesized area of the region's
modules, with every flop at its scan twin's size (from a synthesis that keeps the modules, ``make
synth-modules``), grows it by the region's growth, and adds the macros that stand in the region. A module that the
table does not name counts in the region of the module that contains it.

The growth is what the clock and scan-enable trees, slew and timing repair, hold buffers, sizing, and the tap and
end cells add to the synthesized cells. It was measured on release 1.0's final database (run r17), as the area of
every cell standing in a region over the synthesized area of the synthesized cells standing there: 1.208 in the
west half and 1.176 in the centre. Release 1.0 placed almost no logic in the east, so the east's logic takes the
larger factor, 1.208, and its own 61.0 um2 of taps, end cells, macro clock stages and buffers at the macros' pins
are added as measured.

=============  ==========  ===========  ======  ===========  =======  ==========================================
Region         Area        Synthesized  Growth  Macros       Planned  Placed (run r17, this layout's final
                                                                      database)
=============  ==========  ===========  ======  ===========  =======  ==========================================
West half      13,450.9    6,780.8 um2  1.208   227.1 um2    62.6%    62.6%
Centre         5,383.6     2,069.9 um2  1.176   334.7 um2    51.4%    48.7%
East           8,067.3     437.4 um2    1.208   4,336.9 um2  61.1%    57.7%
=============  ==========  ===========  ======  ===========  =======  ==========================================

Areas are in um2. The filter macros stand across the middle of the core, so 227.1 um2 of them count in the west
half and 334.7 um2 in the centre. A cell or macro that straddles a band edge counts in each band by the part that
lies there, and filler cells do not count. The synthesized areas come from the synthesis that keeps the modules
(9,288.1 um2 in all, with the top level's own 54.7 um2 and the reset synchronizers), which sizes some cells
differently from the flat synthesis that the outline is drawn from (8,937 um2).

Release 1.0's plan counted the synthesized area alone (west 52.7%) and left no room for the growth, and its
placement let the centre's logic drift west of the middle, so its west half came out at 66.0% (run r14). During
the main global placement, the named cells of each module are now drawn into the band of their region in
proportion to their first place and held there: the west modules into the west half, the centre's into the
centre, and DT3's compare into the east band. The unnamed logic follows its connections. All are freed again for
an incremental pass before repair and legalization (run r02 explains why a fence did not work). The prediction
core's stage registers are drawn into the centre for the main pass, which lays the hashing and table address logic
out between the history and the tables, and they settle beside the history read after the spread. The plan
counts them in the west half, where they end.

The macros' pins are on their M4 west edge, so R0 points the pins west and MY east. Each pin channel is 10.08 um
wide, which gives a facing pair of 256 x 64 macros about 640 tracks on M3, M5 and M7 for its 278 signals. Macros
sit flush with the core edge or with each other, because rows shorter than 14 um beside a macro get no tap cell.
The history is held in the west half during global placement and freed before repair and legalization (run r02
explains why a fence did not work).

Training, feedback and request pins are in the middle of the west edge, with ``clk`` at its centre. Pressure,
register port and ``cfg_clk`` pins are on the west half of the north edge, test pins on the west half of the
south edge. The slice integrates release 1.0's abstract, so every pin keeps the layer, edge and place that release
1.0 gave it: the flow places each pin from ``flow/pin_places.csv``, which ``flow/pin_places.py`` writes from
release 1.0's abstract (``views/release-1.0/``), and the view check compares every new abstract with it.

The power grid has followpins on M1 and M2, pairs of M5 straps (0.12 um, a pair every 2.16 um) across the rows
and over the macros, and a mesh of 1.6 um straps, a pair every 10 um, on M8 and M9, which also forms the block's
supply pins. M6 and M7 carry only the via stacks, so they stay free for the clock trunk and long signals. Signals
are routed on M1 to M7.

Spare cells
~~~~~~~~~~~

From release 1.4 the base carries spare clusters, so that a fix found after the masks are made costs only metal.
The block is placed 48 times on the die, so a new base for a one-gate fix would be expensive. A cluster holds the
cells that a small fix most often needs, all RVT:

==================  =====  =============================================================================
Cell                Count  Use in a fix
==================  =====  =============================================================================
SDFHx1              2      a new state bit (a chicken bit, a delayed enable), already on a scan chain
INVx2               2      an inverted condition, and the select's complement for the mux
NAND2x1, NOR2x1     2 + 2  decodes and gating, in either polarity
AOI21x1, OAI21x1    1 + 1  an enable or a clear merged into an existing term in one stage
XOR2x1              1      a compare or a flipped bit
AO22x1              1      a 2:1 mux, with one of the inverters on the select (the kit has no mux cell)
BUFx4f              1      a wire of about 50 um, or an extra load on a weak net
TIELOx1, TIEHIx1    1 + 1  the tie for the spare gates' inputs, and a spare tie of each level for a gate
                           used with fewer inputs than it has
==================  =====  =============================================================================

A cluster covers 15 cells and 1.94 um2 of area. Every spare is named ``spare_c<N>_<part>``. The gates have every
input on the cluster's TIELO and no output net, and are dont_touch, so placement and repair never size or remove
them. The flops are clocked by clk from the tree, have their scan enable on the nearest leaf of the ``scan_en``
tree and their functional input on the tie, and are stitched into the clk scan chains like any other flop. A fix
then changes only a flop's functional input and output, never its clock or its scan link, so the chains and
their hold repair stay as they are. The spare flops are counted in the chain balance, the scan-shift check and the
free-running flops (section Power), at about 1 uW each.

The clusters follow the logic (design review AB6). Once the incremental global placement has settled the logic,
``flow/scripts/spare_cells.tcl`` cuts the core into 1 um bins. A bin is logic if a cell's centre lies in it, and so
is the row place nearest each pin of the block and of the macros, where repair later adds buffers. Clusters are
then chosen one at a time, each on a row, where they reach the most logic bins that no cluster reaches yet, within
13 um (Manhattan), until every logic bin is reached. The 7 um left below the 20 um cover a cell's place in its
bin, the cluster's own width, legalization and the repair buffers that later land between the placed logic. At
14 um, three layouts each left a few repair buffers 20.2 to 21.3 um from a spare (run r23). Every logic cell of
the final layout must have each kind of spare within 20 um, which ``make check-spares`` measures, and the spares
must come to 1 to 2% of the other standard cells' area.

Release 1.4's layout (run r23) has 109 clusters, 1,635 spare cells and 211.4 um2, 1.96% of the other standard
cells' 10,783 um2. The farthest logic cell is 17.3 um from its nearest spare of any kind. By region, 64 clusters
stand in the west half, 32 in the centre and 13 in the east. Release 1.6's layout (run r25) has 111 clusters, 1,665
spare cells and 215.2 um2, 2.00% of the other standard cells' 10,772 um2, and the farthest logic cell is 17.8 um
from a spare flop. Release 1.5 used 16 spare gates and one spare flop of release 1.4's base for register TRAINING,
which release 1.6 has in its RTL, so release 1.6's spares are all free.

The spares are placed by a layout script, so the region plan counts them at their placed area in the band where
they stand, on top of the grown synthesized area.

Clock tree
~~~~~~~~~~

The clk tree is built in four levels of placed buffers above the leaf trees. The registers and the macros are cut
into 16 clock regions of about equal weight: each cut halves the weight across the longer side of its box, first
into four hub groups and then each group into four regions. A register counts 1, a clock gate counts for the
registers behind it, and a macro counts for a quarter of its connected signal pins, shared among its clock pins. That weight pulls the cuts in
the east out to the tables, so that every macro falls into a region with the logic around it, while each region
keeps enough registers for a leaf tree of the usual depth. In the present layout the DT1 and south DT2 and DT3
macros share one region with the filter, and the north DT2 and DT3 macros share another.

=====================  ======================================================================================
Level                  Placement and load
=====================  ======================================================================================
Root                   one BUFx24 at the centre of the four hubs, fed by the clk pin's own net from the west
                       edge. At the pin it drove up to 150 um of M6 to the east hub, with a 76 ps edge there.
Hub                    one BUFx24 at the centre of its four taps
Tap                    one buffer at the centre of its region's registers, driving the region's tree. The tap
                       is placed among the registers and not among the macros, since most of its load is there.
Region tree            built by the tree builder below each tap, after the trees behind the clock gates, so
                       that it balances against their latency
Macro branch           for each macro clock pin, one branch buffer beside the driver of a strong net of the
                       macro's own region tree, the pin's clock gate beside the pin (or at the nearest legal
                       place), and one leaf buffer beside the gate that drives the pin. The tree builder builds
                       nothing below a macro's gate, and the gate counts in its region with its macro's weight.
=====================  ======================================================================================

Once the region trees stand, the regions are balanced at their taps: a region whose registers arrive more than
15 ps before the median of all regions (usually one with few registers) gets one more buffer between its tap and
its tree. The macros are then hung on their region trees. Every strong net of the region is tried and timed, and
the macro takes the one that brings its clock pin nearest below the median register latency, with up to three more
stages if it is still early. A macro is clocked with the flops of its own region and within about 40 ps of the median
register latency, and no macro's branch leaves its region.

Every clock driver is then sized until every clock pin reads 45 ps or less on placement estimates, against the limit
of 60 ps. A buffer at its largest size gets a twin beside the far half of its loads. The closing ECO looks at the
routed wires and sizes up any clock driver above 55 ps, or repeats its net if it is already at its largest size.

Every clock net above the last buffer level (root, hub and tap nets, clock-gate input nets and the intermediate levels
of the region trees) is routed on M6 and M7. A net that drives a buffer or clock gate never drives a register or macro
clock pin as well. The nets that the layout's own scripts place (root, hubs, taps, clock-gate outputs, macro branches)
carry a non-default rule of double spacing, because ASAP7 has no double width on M6 and M7. The many short nets that
the tree builder adds below the taps and gates keep the default spacing, since with the rule the router took part of
their wire down to M4 and M5 in the crowded west half. Only the nets that drive register and macro clock pins stay on
the lower layers where their pins need them. cfg_clk gets a small tree of its own.

Budgets
-------

=====================  ===========================================================================================
Item                   Budget
=====================  ===========================================================================================
Cycle at SS            1052 ps less 35 ps of setup uncertainty. Late derates are 1.09 on cells (5% OCV and 4% aging)
                       and 1.05 on nets, early 0.95. The macros are scaled to each corner as given below the table.
                       About 900 ps remain for logic and wires, about 18 gate delays. The 850 MHz bin's 1176 ps
                       leaves 124 ps more on every path inside the block.
Table loop             The macro clock-to-output is 218 ps typical and 340 ps at SS with the macro derate of 1.559.
                       That leaves about 600 ps in S3 for the way compare, the source enables' AND gate and the
                       longest match. S4 has a whole cycle less the macros' setup (50 ps typical, 70 ps at SS) for the
                       page check, the keys, the hash and the wires to eight macros.
S2 address path        history select, a 48-way one-hot read, the new delta, the hash and the wires from the west
                       half to the east macros, about 880 ps.
pf_ready               470 ps input budget, 35 ps uncertainty and the flop's setup leave about 515 ps for the load
                       enable of the output register and the pop. The slice's own pipelines keep their delays in
                       either bin, so the block's share of every port path is 124 ps smaller than at 1176 ps.
Insertion delay        at most 350 ps aged to every flop and macro clock pin, so about 320 ps unaged at SS: trunk
                       about 150 ps, clock gate 50 ps, leaves 100 ps. A macro's path (branch, gate and leaf) is
                       chosen to end near the median register latency.
Transition at SS       60 ps on clock nets, 110 ps on data nets.
SLVT                   at most 25% of cells. No SLVT cell is used: synthesis maps to RVT and LVT, and the layout
                       flow loads no SLVT library, so its repairs and clock buffers are RVT and LVT as well.
IR drop                2% of the supply per rail (12.6 mV at SS), with the macros at 1.6 mW (256 x 64), 1.0 mW
                       (128 x 64) and 0.3 mW (64 x 21). It is measured from the block's M9 straps, each held at the
                       rail's voltage along its whole length, as sign-off feeds them. The block is flat and has no
                       level below it, so the whole 2% is its own. The slice's drop down to the straps is not part
                       of it and falls in the slice's own budget.
=====================  ===========================================================================================

The macros have typical views only (0.7 V, 25 C), so we scale their delays and their setup and hold checks to each
corner by the kit's own cells. The cells are those on the 10 worst paths at SS from each delta-table macro's clock
pin and to its address and enables in a synthesized netlist. Each master is weighted by its count and read in its
own Vt, at the middle of its tables' slew and load, over every delay arc. A macro's late derate is the larger of 1.09
times the delay ratio and 1.19, and its early derate the smaller of 0.95 times the ratio and 0.85. The kit's scaling
thus comes on top of OCV and aging, and neither side is ever kinder than the 10% that a typical-only view needs. The
macros' setup and hold checks take the capturing flops' setup ratio, but never less than 1.0.

Each synthesized netlist that a release hands off is traced, and each trace stays committed with its list of cells:

===================================  ========================================  ========  =========  ======
Netlist                              List                                      Late, SS  Early, FF  Checks
===================================  ========================================  ========  =========  ======
Release 1.0 (clk at 1.176 ns)        ``constraints/table_loop_cells.txt``      1.559     0.702      1.400
Run r20 (1.052 ns, checks at 1.400)  ``constraints/table_loop_cells_r20.txt``  1.544     0.707      1.452
Run r22 (1.052 ns, checks at 1.452)  ``constraints/table_loop_cells_r22.txt``  1.532     0.710      1.509
===================================  ========================================  ========  =========  ======

Release 1.0's list holds 63 masters, 1,769 cells on the paths and 80 capturing flops (delays 1.430 times TT at SS
and 0.739 at FF, setup 1.400 and 0.657 times). Run r20's was traced on release 1.3's first netlist (release 1.2's
RTL synthesized for 1.052 ns): 75 masters, 1,569 cells and 80 flops, delays 1.417 and 0.744 times, setup 1.452 and
0.702 times. Run r22's was traced on the same RTL synthesized with the checks at 1.452: delays 1.405 and 0.747
times, setup 1.509 and 0.751 times. The setup ratio moves with the mix of the capturing flops, since the kit's LVT
flop scales its setup by 2.10 to SS and its RVT flop by 1.35: 72, 64 and 56 of the 80 were RVT in the three lists.

The rule: each factor is the harsher of every committed trace for the check that it serves, so the late derate is
the larger, the early derate the smaller, and the check derate the larger. ``constraints/macro_scaling.py`` makes the
derivation from every list, and the derate check holds the SDCs to the harsher figures and refuses a kinder one,
such as release 1.0's 1.400 on the checks at SS. The built netlist is traced once more at every sign-off (``make
check-derate-trace``), which fails where its trace is harsher than the committed derates in any factor; its list is
then committed beside the others and the layout built again, so that no derate is kinder than the netlist that is
handed off.

=========  ==========  ===========  ======
Corner     Late delay  Early delay  Checks
=========  ==========  ===========  ======
slow (SS)  1.559       0.850        1.509
fast (FF)  1.190       0.702        1.000
typical    1.190       0.850        1.000
any        1.559       0.702        1.509
=========  ==========  ===========  ======

Sign-off names the corner to the func and shift SDCs. Synthesis and the layout flow time no single corner, so they
take the harsher of slow and fast on each side (the row "any").

Next release: repair cells
--------------------------

Release 1.6 places 65,743 instances without taps and fill, and 15,145 of them are repair cells (23%): 5,123 for the
110 ps data transition at SS, 8,869 setup buffers, 465 cells of rebuilt logic, 502 hold buffers and 186 port
buffers. Half of them (7,604) serve the history, and the cause is its shape rather than the training tag. The placer
lines up each bit of the 48 entries and spreads every entry over the whole west half, so a net of one entry (its
read select with 116 sinks, a commit enable with 64) crosses the history, and each table word that the centre writes
back into every entry still has to reach four clusters of that bit. The training tag into the 48 comparators, which
the plan of record names as the first risk, carries 174 repair cells. The RTL has no input-register copies near each
core's history. The tag comes from one head-or-bypass select at the west edge. Run r26 gives the measurements.

Four trials were judged at global route against release 1.6's build and two more placement draws of its sources,
which differ by about 150 repair cells and 70 um2 among themselves (run r26):

================================================  ============  ==========  ===================================
Trial                                             Repair cells  Area um2    Outcome
================================================  ============  ==========  ===================================
Release 1.6 (three draws)                         15,073 to     10,988 to   baseline
                                                  15,209        11,056
``scan_en`` given its shift budget in the flow's  14,295 and    10,939 and  taken next: setup +32 and +46 ps,
constraints (two draws)                           14,346        10,957      hold +11 ps, 9% less wire
Per-core copies of the training tag (196 flops)   14,710        11,075      not taken: area and 0.8 mW more
Each core's entries in a band of the region plan  15,445        11,003      not taken: west half 66.4% placed
Synthesis buffers removed before placement        15,213        11,106      not taken: area, within the noise
================================================  ============  ==========  ===================================

The next release therefore takes the one-line constraint that bounds ``scan_en`` by its shift budget (sign-off's
shift mode gives it 6,000 ps, while the layout flow times it at the functional clock), once a third placement draw
confirms the gain, and runs the whole sign-off, the scan and spare checks and CI on the new layout. The history's
placement stays free, and the per-core tag copies are dropped at 12 entries a core. The next trials are copies of an
entry's one-hot read select for each group of its fields, which shorten the nets behind the worst path before repair
(``select`` into DT3's address, -514 ps with ideal clocks), and an array placement of the history with entries in
rows and bits in columns, held to the 65% region bound. Why the repair after the clock tree puts about 800 setup
buffers on the scan-enable tree with 300 to 550 ps of slack left is not known yet.
