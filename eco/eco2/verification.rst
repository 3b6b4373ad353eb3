Verification of ECO 2
=====================

ECO 2 adds the TRAINING register (Interface changes in ECO 2). The frozen model, bench and vectors stay as
released. The model's change is ``eco/eco2/model.patch``, which make applies with ``patch -p1`` to a copy of
``rtl``, ``tb``, ``model``, ``tests/cases`` and ``design.json``. The patched model turns a prefetch hit away at the
training input register while SKIP_HITS is 1, clears TRAINING at a clk reset, and adds the run ``training`` to the
generator. The locked bench plays the new run unchanged, since it reads any register number from the ``.reg``
file. At SKIP_HITS 0 the patched model writes every locked run byte for byte as before, at both clk periods.

Vectors
-------

The run's vectors are generated files, in the format of the Verification plan (Vectors). Their generator is
``model/gen_cases.py`` of the patched copy, which is the name in their first line. They are written there with

::

    python3 model/gen_cases.py --out <project>/eco/eco2/cases training
    python3 model/gen_cases.py --clk-period-ps 1052 --out <project>/eco/eco2/cases/clk_1052ps training

and are never edited by hand. The run writes TRAINING at chosen clk edges while events stream, in the way of the
source-enable runs (Verification plan, The source-enable runs), so its vectors depend on the ratio of the clocks.
``eco/eco2/cases`` holds the set for clk at 1.176 ns, the generator's default and the 850 MHz bin, and
``eco/eco2/cases/clk_1052ps`` the set for 1.052 ns, which ECO 2's sign-off reads. The bench plays either as
``+test=training`` with ``+cases=`` naming its folder.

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
the generator now also refuses a TRAINING write that changes SKIP_HITS while a prefetch hit is presented in the
window.

The training run
----------------

Once the offset table has been taught, a new page of core 3 at offset 16 is predicted +5 and nothing after it, so a
probe page that is admitted gives exactly one request, on a line of its own, and a probe that is turned away gives
none. Between the timed accesses 8% of cycles carry an event, 40% of them prefetch hits: walks of cores 0 to 2, and
a probe for one event in five. Each timed write has probes presented in the cycles around its
edge e, with prefetch hits in cycles e - 1 and e wherever SKIP_HITS changes. A write that acted an edge early or
late, a hit turned away while SKIP_HITS is 0 or a miss turned away while it is 1 therefore adds or removes a request,
and a turned-away event that was dropped or counted changes a later read of ``TRAIN_DROPS`` or ``PREFETCH_HITS``.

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
so a change of the register handshake fails there before any timed write.

Checks
------

``make eco2-check-cases`` (``eco/eco2/cases.mk``) runs ``eco/eco2/check_cases.py`` on the patched copy. It writes
every run at the default period and the runs of each ``clk_NNNNps`` folder at that period, and compares them byte
for byte, both ways, with ``tests/cases`` and ``eco/eco2/cases`` taken together. A run of ECO 2's must stand in
every period folder, so a set missing at 1.052 ns fails as well as a changed byte. The target then runs the
model's unit tests on the same copy. ``make eco2-test-check-cases`` sets ``pf_valid`` to 1 in one idle cycle of a
copy of the 1.052 ns ``training.exp``, which the check must refuse with

::

    FAIL cases: build/eco2/cases_altered/clk_1052ps/training.exp differs from its generator's output

Ten unit tests cover ECO 2, most of them hand-worked: the register's field and decode, a set and a clear at an edge
with hits sampled at it and after it, hits waiting in the queue at the write, a full queue with and without the
hits, the sweep, the clk reset, and the generator's refusal of a quiet write with a hit in its window.

Results
-------

=============================================================  ==================================================
Check                                                          Result
=============================================================  ==================================================
``eco2-check-cases``, both folders                             pass (54 files at 1.176 ns, 6 at 1.052 ns)
``eco2-test-check-cases``                                      refused, with the line above
Model unit tests on the patched copy                           31 of 31 pass
Thirteen wrong models replayed on the run's stimulus           each differs from the vectors at both periods
Released RTL on the run's stimulus, expecting no TRAINING      pass at 1.176 ns and 1.052 ns (simulator)
Released RTL on the run's vectors                              fails at the read of TRAINING listed for cycle 282
=============================================================  ==================================================

The wrong models write TRAINING an edge early and an edge late, never turn hits away, turn misses away instead,
gate at admission instead of the input register, count turned-away hits as sweep drops or as prefetch hits, keep
SKIP_HITS through a clk reset, clear it at a cfg reset, decode only address bits 3:0, keep bits 31:1, read TRAINING
as 0, or leave the register out as the released block does. Each was replayed on the run's stimulus and accesses
at both periods, and each gave a different request or read value. The released RTL was run with the expected
outputs of a model without TRAINING, which checks every access edge, reset and request of the run apart from the
register's own effect. The replay scripts of these trials are not kept in the project.

The run has not been played on ECO 2's RTL or netlists here. Note that the sign-off bench holds twelve runs at
most and the released configuration uses all twelve, so ECO 2's sign-off configuration has to make room for
``training``.
