Specification changes in ECO 2
==============================

ECO 2 adds register TRAINING to the Delta prefetcher specification. Everything not named here stays as that
specification gives it, and at SKIP_HITS = 0 the block behaves exactly as release 1.4.

Admission
---------

The input register now samples an event only if it is not a prefetch hit turned away. At each ``clk`` edge,
``input_valid`` takes ``trn_valid && !(trn_prefetch_hit && SKIP_HITS)``, with SKIP_HITS as it stood before that edge,
and it is still cleared while the clk domain is in reset. Rules 1 to 4 of the specification's admission apply
unchanged to the events that the input register holds. A hit turned away is never in the input register, so it is
neither admitted, queued nor dropped, and it counts in neither ``TRAIN_DROPS`` nor ``PREFETCH_HITS``; during the
sweep it is not dropped either.

Registers and reset values
--------------------------

======  ========  ======================================================================  ========
Number  Name      Fields                                                                  Reset
======  ========  ======================================================================  ========
0x0A    TRAINING  [0] SKIP_HITS, read and write; [31:1] read 0 and ignore writes           0
======  ========  ======================================================================  ========

TRAINING is cleared by a clk reset, like the other configuration registers of the clk domain, and kept through a
cfg reset alone. A write takes effect at the edge at which the register bank performs the access, the same edge as
a CONTROL write. The exact timing and the events in flight are given in Interface changes in ECO 2.

Implementation in the base
--------------------------

ECO 2 is made in metal only on release 1.4's final database, with the spares of its base (specification, section
Spare cells). SKIP_HITS is held in the spare flop ``spare_c24_flop0``, which is clocked by clk from the tree and on
its scan chain in the base; the decode of the access, the next state, the read-back on bit 0 and the gate before the
input register are built from 16 spare gates of clusters 01, 18, 24, 27 and 71, as ``eco/eco2/patch.txt`` lists them.
The flop is free-running like the other spare flops, so the ECO adds no flop to the Power section's count.
