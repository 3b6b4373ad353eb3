Interface changes in ECO 2
==========================

ECO 2 adds one register, TRAINING. Its bit SKIP_HITS stops demand hits on prefetched lines (``trn_prefetch_hit``
high) from training the block, so that the tables can learn from the miss stream alone. The ports and every other
register stay as the Delta prefetcher interface gives them. SKIP_HITS is 0 after reset, and at 0 the block
behaves exactly as it did before the ECO.

Register
--------

========  ==============  ===  ================================================================  ============
Number    Name            R/W  Fields                                                            Reset
========  ==============  ===  ================================================================  ============
0x0A      TRAINING        RW   [0] SKIP_HITS: prefetch hits do not train. [31:1] read 0 and      0x00000000
                               ignore writes.
========  ==============  ===  ================================================================  ============

A clk reset clears TRAINING, as it does CONTROL, EPOCH_LENGTH and DEGREE. A cfg reset alone leaves it unchanged.
TRAINING is decoded on all eight bits of ``reg_addr``, so a write to 0x0B, 0x1A, 0x2A, 0x4A (a FEEDBACK counter),
0x8A or any other number leaves SKIP_HITS alone, and those numbers read as before.

Hits turned away
----------------

While SKIP_HITS is 1, an event presented with ``trn_prefetch_hit`` high is turned away at the training input
register, exactly as if ``trn_valid`` had been low. It is not admitted, queued or trained and predicts nothing. It
counts in neither ``TRAIN_DROPS`` nor ``PREFETCH_HITS``, it takes no room in the training queue, and it is not a
drop during the sweep. Every other event sees the block as if the hit had never been presented: the next event on
the same page, for example, takes its delta from the last event that trained. Misses (``trn_prefetch_hit`` low) are
never affected.

Write timing
------------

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

Events in flight
----------------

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
