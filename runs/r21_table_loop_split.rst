The table loop split across its register (run r21, dropped)
===========================================================

Run r20 met 1.052 ns with release 1.2's RTL, and its worst path was the table loop's first stage, from the macros'
read data through the way compare and the longest match into chain control's ``predicted_delta`` (+36.9 ps), while
the second stage held +104.5 ps. This run tried to move work across the loop's register. Each table compares its
ways, picks its lowest hitting way, computes the candidate's page check for every way beside the compare, and
registers its answer (hit, delta, page check) beside its macros. The longest match across the tables, the candidate,
the decision to go on and the next key and rows are then formed from registers in the candidate cycle. A registered
select chooses between the chain's and a first lookup's key and rows, and the macro wrappers take the read row last.
Every port behaviour stays cycle for cycle as before.

The change was built on a branch and laid out with ``make eco`` in a build folder of its own, then read with
sign-off's whole run and the project's checks, with the limits and SDCs at 1.052 ns.

Function
--------

The twelve locked runs pass at 1.176 ns with the simulator and at 1.052 ns except ``source_enables``, which fails
exactly as release 1.2's RTL does (run r20). With design.json's clk at 1.176 ns in a scratch copy, sign-off gives
lines 100%, branches 99.25%, and mutants 29 of 30 and 19 of 20. The two survivors were read against the RTL:

- Mutant 14 (``~s2_repeat`` stuck at 1 in ``s3_start``) lets a repeat start chain control. A repeat reads no table
  and is a known page, so no answer and no candidate follow, and what the start loads is loaded again by the next
  event's start before anything reads it behind a valid bit. It changes no output.
- Mutant 97 (DT2's ``first_hit`` at way 1 passing way 0's hit) shows only when the two ways of one macro word hold
  one key. Every update trains the way that holds the key or writes the key into one way when neither holds it,
  so one word never holds a key twice. A monitor in a scratch copy of the RTL saw no such lookup in any run, while
  ways in different macros hit together in 47 lookups.

A run that makes one DT2 key stand in two ways of different macros and looks it up was written for the model and
the bench (``key_in_two_ways``); it catches the mutant's way-3 bit, which no locked run catches, but not mutant 97.
It stayed on the branch with the split.

Layout
------

==============================================  ======================  ======================
Figure (SS, sign-off's extraction)              Run r20                 Run r21
==============================================  ======================  ======================
Setup, func SS                                  +36.9 ps (table loop)   +35.9 ps (register counters)
Hold, func FF                                   +9.2 ps                 +9.1 ps
Table loop, macros to the first register        +36.9 ps                +97.4 ps
Table loop, registers to the macros' addresses  +104.5 ps               +107.5 ps
Registers to the macros' gate enables           not read                +109.4 ps
Registers to the filter's read address          not read                +81.7 ps
S2 address path                                 +67.7 ps                +92.6 ps
Latest aged clock arrival                       311.1 ps                306.6 ps
Power on the workload                           37.51 mW                37.68 mW
Synthesized cells, flops                        47,018, 14,371          47,319, 14,424
Floorplan utilization (at most 52%)             51.97%                  52.11%, fails
Placed utilization, regions placed              58.59%; 60.4, 55.7,     58.81%; 62.7, 50.2, 58.0%
                                                57.5%
Global-route overflow                           25 edges, free tracks   11 edges, free tracks
==============================================  ======================  ======================

The loop's first stage gains 60.5 ps, but the block's worst path stays where it was: the register bank's event
counters (``event_count[2][1]`` to ``event_count[2][28]``, a 32-bit increment) read +35.9 ps, where run r20 had them
at +51.3 ps. The layouts differ enough that this class moves by 15 ps between them. The split's 301 cells and 53
flops take the floorplan utilization of the fixed outline to 52.11%, over the 52% at which the outline was sized,
and the project's utilization check fails. Every sign-off check of the layout passes, as in run r20.

Before the layout, the plan was read once from the requirements, the specification and the plan alone, by trying
to break it. Its eighteen cases (design review L1 to L18) are answered with this run's figures: both crossings of
the loop now fall in the candidate cycle, and the run shows both stages meeting with margin; the registered hits
are qualified by each table's own read request; the copy of the source enables loads at every edge.

The split was dropped. It moves the worst path nowhere, it breaks the outline's utilization, and it would need a new
review of every later change to the loop. Release 1.3 keeps release 1.2's RTL, laid out at 1.052 ns as in run r20.
