Region utilization: what a new layout needs (experiment, not a release)
=======================================================================

Release 1.0's layout places the west half at 66.0% after repair, against the region bound of 65% (run r14), and
releases 1.0.1 and 1.1 keep that layout, so both wait on the ``region_utilization`` row in signoff/pending. This
run finds what the floorplan would need, on release 1.0's netlist, constraints and floorplan, by changing only the
global placement's anchors. Nothing here is handed off: the views in views/ stay release 1.0.1's, and neither
release is made from these layouts.

Each layout was built from commit b7754bc with one patch applied (``git apply`` in a clean checkout), by
``make final`` and then ``make signoff`` with an empty sign-off folder; the own checks ran on the same build as
``make signoff`` runs them. The patches and the placed pictures are in runs/r16/.

Cause
-----

Run r14 found that the repairs, the clock and scan-enable trees and the hold buffers add about 1,790 um2 to the
west half, and that the centre's logic is placed partly west of the middle, next to the history. Summing the cells
of release 1.0's final database by the module in their names (the flat netlist's unnamed logic aside), in um2 west
of the middle:

=======================================  ==========  =========
Module                                   West, um2   Mean x um
=======================================  ==========  =========
history (``u_core.u_history``)            3,395.1     56.4
request queues (``u_issue``)                328.4     69.7
offset table (``u_core.u_offset``)          212.1      9.5
delta tables' compare logic                 146.4     94.9
chain, filter, throttle, sweep, S2, S3      121.0
=======================================  ==========  =========

The history anchors draw the named history cells into the west half for the main global placement, but nothing
holds the centre's cells east of the middle, so the chain and the compares follow the history west.

The three layouts
-----------------

- A (``a_centre_anchors.patch``): after the first global placement, the named cells of the centre's modules
  (``u_core.u_tables``, ``u_core.u_chain``, the S2 and S3 stage registers, ``u_filter``, ``u_throttle``,
  ``u_sweep``) are drawn into the centre band, between the middle plus 2 um and the first DT2 macro, in proportion
  to their first place, and held there for the main global placement, as the history is held in the west half.
  Both are released before the incremental pass, repair and legalization.
- B: A, with the named cells of the other west modules of the specification's table (offset table, request
  queues, training queue, register port and bank) anchored with the history. Run to the flow's final database only.
- C (``c_centre_and_west_anchors.patch``): B without the request queues, which are left free.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Release 1.0     A               B               C
=====================================  ==============  ==============  ==============  ==============
West half placed                       **66.0%**       59.1%           **65.0%**       62.6%
                                       (8,650.1 um2)   (7,717.9)       (8,520.0)       (8,192.2)
Centre placed                          43.5%           54.4%           43.5%           51.0%
East placed                            54.6%           59.1%           57.0%           56.9%
Request queues, mean x                 69.7 um         124.7 um        36.1 um         122.3 um
Offset table, mean x                   9.5 um          135.2 um        10.2 um         9.6 um
Global route, edges over (first pass)  2 (9)           11 (30)         not read        7 (24)
Sign-off                               SIGNOFF PASS    all but two     not run         all but two
Setup, func SS (sign-off)              +95.9 ps        +63.0 ps                        +62.0 ps
Hold, FF (sign-off)                    +11.8 ps        +10.0 ps                        +9.7 ps
Insertion delay, aged (own check)      245.3-311.3 ps  243.9-312.2 ps                  258.7-341.8 ps
Wire length (sign-off)                 474.5 mm        492.8 mm                        499.4 mm
Cell area (sign-off)                   10,648.5 um2    10,669.9 um2                    10,780.8 um2
=====================================  ==============  ==============  ==============  ==============

Release 1.0's column is run r15's build of release 1.0 (commit a058f1c, the same layout as runs r13 and r14). The
planned figures do not depend on the layout: west 52.7%, centre 51.4%, east 53.8% with the specification's
module table. The region check was read on each flow's final database and, for A and C, on the closing ECO's
database too, with the same figures.

For A and C, the sign-off run passes 28 checks and fails two that any new layout must fail: ``rebuilt`` (the
committed views are release 1.0.1's) and ``record`` (the setup slack and wire length against release 1.0's
recorded figures). Every other check passes, DRC and LVS among them. C's lines:

::

    FAIL  rebuilt      0 of 6 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail setup_slack_ns: 0.061968, recorded as 0.095941 (within 0.0235)
            fail wire_length_um: 4.9943e+05, recorded as 4.7448e+05 (within 9.49e+03)
    SIGNOFF FAIL delta_prefetcher (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every own check passes on A and on C (utilization, regions, insertion delay, clock-pin transition, trunk share,
SLVT share, cells without a load, the floorplan and scan targets, and the scan shift simulation of 16 chains and
14,367 flops). C's region lines:

::

    pass region west half: ... planned 52.7% (6857.6 um2 of synthesized cells), placed 62.6% (8192.2 um2 of cells), bound 65%
    pass region centre: ... planned 51.4% (2430.6 um2 of synthesized cells), placed 51.0% (2410.4 um2 of cells), bound 65%
    pass region east: ... planned 53.8% (0.0 um2 of synthesized cells), placed 56.9% (253.9 um2 of cells), bound 65%

What the layouts show
---------------------

- A meets the bound with the most margin, but the global placement then draws the offset table and the request
  queues into the centre, next to the chain that reads them. That contradicts the specification's region table,
  and planning both in the centre would put the centre's plan at 65.7%, above the bound.
- B keeps every module where the specification plans it, and the west half fills to 65.0% (8,520.0 um2 of cells
  and 227.1 um2 of the filter macro's west edge), just above the bound. With the specification's module table, a
  placement that follows it leaves no margin in the west half.
- C keeps the offset table west and lets the request queues follow the chain into the centre. With the request
  queues planned in the centre, the plan is west 49.5% and centre 59.3%, and the placed figures stay as above, all
  within the bound. These two planned figures come from the region check run once with ``request_issue`` moved to
  the centre in its module table, a change that is not committed; planning both the request queues and the offset
  table in the centre, for A, gave the centre's 65.7% the same way.

The setup slack falls by 33 to 34 ps in A and C. A's worst path runs from a filter macro's read data through the
filter compare to a drop counter in the register bank (``u_registers.event_count``), which stays west of the
middle. C's runs inside the throttle, as the release's does (``u_throttle.pending_outcome[0]`` to
``u_throttle.degree[2][1]``). C's insertion delay reaches 341.8 ps against the cap of 350 ps, 30 ps
more than A and the release, at a history flop (``u_core.u_history.g_entry[46].u_entry.kept_dt3_word[49]``)
as in A; why its branch is slower was not read. C's scan-shift setup at SS falls from +317
to +161 ps. The test pins on the south edge, and in C the register pins and ``cfg_clk`` on the north edge, take
new places along their edges, since the pin placer follows the cells. Global routing ended with 11 and 7 gcell edges over
their adjusted capacity, all with free tracks. Detailed routing ended as the release's, with the one spacing
marker among cells that the router does not count, and sign-off's DRC passes.

So a new layout needs, at the least: the centre's cells held in the centre band during global placement, as in
A and C; the request queues and the output register (module ``request_issue``) planned into the centre, in the
specification's region table and in the region check's module table (C); and, since C's insertion delay leaves
8.2 ps under the cap, a look at where the clock arrives latest before release. Both releases would then need new views (the pins move), a new sign-off record,
and ECO 1 made again on the new database. None of this is done here: releases 1.0.1 and 1.1 keep release 1.0's
layout.
