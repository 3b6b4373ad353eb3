Delta prefetcher interface
==========================

This is what the slice sees at the block's ports and registers. The function behind it is in the specification
(Delta prefetcher specification). Times are at the ports, against the mean clock arrival at the port registers.

Ports
-----

====================  =====  =====  ====  ================================================================
Port                  Dir    Width  Edge  Use
====================  =====  =====  ====  ================================================================
``clk``               in     1      W     950 MHz (1.052 ns), or 850 MHz (1.176 ns) in the slower bin
``rst_n``             in     1      W     clk domain reset, active low, asynchronous at the pin
``trn_valid``         in     1      W     a training event this cycle; never back-pressured
``trn_core``          in     2      W     core of the event
``trn_line``          in     46     W     line address; [45:6] page, [5:0] offset in the page
``trn_prefetch_hit``  in     1      W     1 for a demand hit on a prefetched line, 0 for a demand miss
``fb_valid``          in     1      W     a feedback word this cycle
``fb_core``           in     2      W     core the lines were issued for
``fb_source``         in     2      W     table that issued the lines (as ``pf_source``)
``fb_outcome``        in     2      W     0 timely, 1 late, 2 evicted unused, 3 dropped by the miss queue
``fb_count``          in     2      W     lines reported, minus one
``pf_valid``          out    1      W     a request is offered
``pf_ready``          in     1      W     the miss queue takes the request; a transfer is an edge with both high
``pf_line``           out    46     W     line to prefetch
``pf_core``           out    2      W     core it is for
``pf_source``         out    2      W     0 offset table, 1 DT1, 2 DT2, 3 DT3
``mem_pressure``      in     2      N     memory pressure, synchronous to clk; lowers every core's degree
``cfg_clk``           in     1      N     200 MHz, asynchronous to clk
``cfg_rst_n``         in     1      N     cfg_clk domain reset, active low, asynchronous at the pin
``reg_req``           in     1      N     access request, held high until ``reg_ack`` rises
``reg_write``         in     1      N     1 for a write
``reg_addr``          in     8      N     register number (32-bit registers)
``reg_wdata``         in     32     N     write data
``reg_ack``           out    1      N     access done
``reg_rdata``         out    32     N     read data, valid while ``reg_ack`` is high
``scan_en``           in     1      S     scan shift enable; also every clock gate's test enable
``scan_in``           in     16     S     scan chain inputs, one chain per bit
``scan_out``          out    16     S     scan chain outputs
====================  =====  =====  ====  ================================================================

Every input except ``pf_ready`` goes straight to a register. ``pf_ready`` drives the output register's load enable
and the pop of the granted queue in the cycle it arrives. Every output comes straight from a register.

==================================  ==========================  ===================
Ports                               Input delay (max)           Output delay (max)
==================================  ==========================  ===================
``trn_*``, ``fb_*``, ``pf_ready``   470 ps
``mem_pressure``                    640 ps
``pf_valid``, ``pf_line``, ...                                  530 ps
``reg_*``                           2.5 ns (half of cfg_clk)    2.5 ns
==================================  ==========================  ===================

Training and feedback
---------------------

An event is presented by ``trn_valid`` high for one cycle; there is no ready. At most one event arrives per
cycle. Events are taken in arrival order. The block takes one event every 2 D cycles, D being the event's
effective degree, and holds up to 8 waiting events plus one in the input register. An event that finds no room,
or that reaches the input register during the table sweep after a clk reset (one presented in the first 255 cycles
out of reset), is dropped and counted in ``TRAIN_DROPS``. An event that arrives while the clk domain is in reset is
ignored and not counted. While SKIP_HITS (register TRAINING) is 1, an event with ``trn_prefetch_hit`` high is
turned away as if ``trn_valid`` had been low (see Training from prefetch hits).

A feedback word is presented by ``fb_valid`` high for one cycle. It adds ``fb_count + 1`` to the counter of its
core, source and outcome at the edge after the one that samples it.

Requests
--------

``pf_valid`` rises with a request and stays high, with the request unchanged, until an edge at which ``pf_ready``
is high. Each request transfers exactly once. Requests of one core leave in the order their candidates were made.
Requests of different cores take turns by round robin, starting at core 0 after reset. ``pf_ready`` may be high
while ``pf_valid`` is low; nothing happens.

An event that finds the block idle, with ``pf_ready`` high, gives its first request in cycle 7 when presented in
cycle 0, and further requests of its chain every 2 cycles.

Where requests meet
-------------------

=============================================  ===================================================================
Case                                           Outcome
=============================================  ===================================================================
Two events on one page and core, 2 cycles      The second sees all of the first's effects: history, tables,
apart                                          filter. Events are processed in arrival order.
Two histories whose keys map to one table      Both update the same word in event order. Each update sees every
word (same table, macro and row)               earlier write, whichever history made it.
Two histories that allocate one key            The key can stand in two ways of one set. The lowest-numbered
                                               way predicts; the other ages out.
An event whose update and first lookup hit     The lookup sees the table before the update; the chain after it.
one row
Two cores predicting one line                  The first candidate to reach the filter is queued and inserted.
                                               The second is dropped as a duplicate (``FILTER_HITS``), so the line
                                               is requested once, for the first core.
Two candidates on one filter row               In candidate order. An insert is seen by every later candidate.
A candidate whose core's queue is full         Dropped and counted (``QUEUE_DROPS``), not inserted in the filter,
                                               so the line can be requested later.
Several cores with requests queued             Round robin from the pointer, one transfer per cycle at most.
A register write to ``DEGREE`` at an epoch     The register write wins.
end
A register access while the clk domain is      Not performed during the reset. An access performed before the
in reset                                       reset completes its handshake during it, and its write is cleared.
                                               An access not yet performed is performed after the reset ends.
A register access while the cfg domain is      ``reg_ack`` stays low. A request already passed to clk completes
in reset                                       there; no new request starts until its acknowledge is low. A
                                               ``reg_req`` still high when the reset ends starts the access again,
                                               so one that had reached clk is performed twice.
A register access during the sweep             Performed as at any other time.
Feedback and an epoch end in one cycle         The word counts in the new epoch.
=============================================  ===================================================================

Registers
---------

``reg_addr`` numbers 32-bit registers. Unlisted numbers read 0 and ignore writes. Bits outside a register's
listed fields read 0 and ignore writes. Writes to read-only registers are ignored. Every counter saturates at its
largest value and is cleared by a clk reset.

========  ==============  ===  ================================================================  ============
Number    Name            R/W  Fields                                                            Reset
========  ==============  ===  ================================================================  ============
0x00      CONTROL         RW   [0] throttle: epochs change the degrees. [7:4] source enables:    0x000000F1
                               4 offset table, 5 DT1, 6 DT2, 7 DT3 (``pf_source`` order). A
                               source at 0 is passed over.
0x01      EPOCH_LENGTH    RW   [15:0] the epoch is this many cycles plus one                      0x000003FF
0x02      DEGREE          RW   [2:0] core 0, [6:4] core 1, [10:8] core 2, [14:12] core 3.        0x00002222
                               A written 0 becomes 1 and a value above 4 becomes 4.
0x03      STATUS          R    [0] sweep busy, [5:4] registered ``mem_pressure``                  0x00000001
0x04      TRAIN_DROPS     R    [31:0] training events dropped (overflow or sweep)                 0
0x05      FILTER_HITS     R    [31:0] candidates dropped as duplicates                            0
0x06      QUEUE_DROPS     R    [31:0] candidates dropped at a full request queue                  0
0x07      ISSUED          R    [31:0] requests transferred                                        0
0x08      PREFETCH_HITS   R    [31:0] admitted events with ``trn_prefetch_hit`` set                0
0x0A      TRAINING        RW   [0] SKIP_HITS: prefetch hits do not train                         0x00000000
0x40 +    FEEDBACK        R    [15:0] epoch count of core c, source s, outcome o, at number      0
16c+4s+o                       0x40 + 16c + 4s + o; cleared at each epoch end
========  ==============  ===  ================================================================  ============

A register access is performed on the clk side at one edge. A write takes effect at that edge. A read returns the
value that the register had in the cycle before it. ``reg_ack`` rises four or five cfg_clk edges after the edge
that samples ``reg_req``, unless a clk reset holds the access. A ``reg_req`` that rises in the first cycle with
``reg_ack`` low waits one or two edges more, and one in the second cycle up to one more, while the previous
acknowledge falls.

The source enables act at the longest-match select. A source whose bit is 0 is treated as if its table had no hit,
in the first lookup and in every chained lookup, and the longest hit among the sources still on gives the request's
line and ``pf_source``. With the offset table off, a new page gives no request. With every source off no request is
issued, and every training event is still admitted and trained. A table that is off keeps training, so it predicts
from what it learnt as soon as its bit is set again. The throttle and the feedback counters are not affected. After
reset every source is on, and the block behaves exactly as release 1.0.

Each select uses the enables as they stand in its own cycle: the first lookup's answer cycle (S3) and each chained
lookup's answer cycle. A write to CONTROL at edge e therefore acts on every select after e, including the remaining
lookups of a chain that is already in flight, and on none before. The outcome is defined for every cycle, and no
order is free. Software that changes only the throttle bit must write bits [7:4] back as it read them (a write of 0
to CONTROL switches every source off). A clk reset sets bits [7:4] to 1; a cfg reset alone leaves them unchanged.

Releases 1.0 and 1.0.1 have no source enables: their CONTROL resets to 0x00000001, reads 0 in bits [7:4] and
ignores writes to them.

Training from prefetch hits
---------------------------

Register TRAINING's bit SKIP_HITS stops demand hits on prefetched lines (``trn_prefetch_hit`` high) from training
the block, so that the tables can learn from the miss stream alone. SKIP_HITS is 0 after a clk reset, and at 0 the
block behaves exactly as release 1.4. A clk reset clears TRAINING, as it does CONTROL, EPOCH_LENGTH and DEGREE, and
a cfg reset alone leaves it unchanged. TRAINING is decoded on all eight bits of ``reg_addr``, so a write to 0x0B,
0x1A, 0x2A, 0x4A (a FEEDBACK counter), 0x8A or any other number leaves SKIP_HITS alone, and those numbers read as
before.

While SKIP_HITS is 1, an event presented with ``trn_prefetch_hit`` high is turned away at the training input
register, exactly as if ``trn_valid`` had been low. It is not admitted, queued or trained and predicts nothing. It
counts in neither ``TRAIN_DROPS`` nor ``PREFETCH_HITS``, it takes no room in the training queue, and it is not a
drop during the sweep. Every other event sees the block as if the hit had never been presented: the next event on
the same page, for example, takes its delta from the last event that trained. Misses (``trn_prefetch_hit`` low) are
never affected.

A write to TRAINING takes effect at the clk edge at which the register bank performs the access, the same edge at
which a CONTROL write changes the throttle and the source enables. We call it edge e, and cycle n is the cycle
that edge n opens. The input register samples ``trn_valid`` at every clk edge, with SKIP_HITS as it stood before
that edge. So an event presented in cycle e - 1, sampled at edge e, sees the old value, and an event presented in
cycle e or later, sampled at edge e + 1 or later, sees the written one. A read of TRAINING returns the value of the
cycle before its edge, as for every register.

The example has the block idle at degree 1, with SKIP_HITS written from 0 to 1 at edge e.

========  ====================  ==========  ============================================================
Cycle     Event presented       Sampled at  Outcome
========  ====================  ==========  ============================================================
e - 2     A, prefetch hit       e - 1       in the input register at edge e, admitted at e
e - 1     B, prefetch hit       e           sees SKIP_HITS at 0; waits one edge, admitted at e + 2
e         C, prefetch hit       e + 1       turned away
e + 1     D, miss               e + 2       admitted at e + 4, as if C had not been presented
========  ====================  ==========  ============================================================

``PREFETCH_HITS`` goes up by two (A and B). Written back to 0 at a later edge f, the first prefetch hit to train
again is one presented in cycle f.

Only the sampling edge matters. An event sampled before edge e goes on as before, wherever it stands at e. The
outcome is defined for every cycle, and no order is free.

=============================================  ===================================================================
Case                                           Outcome
=============================================  ===================================================================
An event in the input register at edge e       Sampled before the write: admitted, queued or dropped at e as
(presented in cycle e - 2)                     before, and counted.
Events waiting in the training queue at e      Admitted and trained in order, whatever was written, and the prefetch
                                               hits among them count in ``PREFETCH_HITS``.
A prefetch hit turned away while the training  Not dropped and not counted. The queue keeps its room, so a later
queue is full                                  event may find a place that it would not have found.
A prefetch hit turned away during the sweep    Not dropped and not counted in ``TRAIN_DROPS``. A miss in the sweep
                                               is dropped and counted as before.
A clk reset                                    SKIP_HITS returns to 0 with the other clk-side configuration. Events
                                               in the sweep that follows are dropped and counted, hits too, unless
                                               SKIP_HITS is written to 1 during the sweep.
A cfg reset alone                              SKIP_HITS is kept, and hits stay turned away throughout.
A write to TRAINING while the clk domain is    As for every register. A write performed before the reset is
in reset                                       cleared by it, and one not yet performed is performed after the
                                               reset ends and takes effect there.
=============================================  ===================================================================

Releases 1.0 to 1.4 have no TRAINING register: number 0x0A reads 0 and ignores writes. Release 1.5 adds it by a
metal-only change with this function.
