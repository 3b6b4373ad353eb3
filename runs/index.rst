Runs
====

Every run that decided something has a record in this folder. Timing is setup at SS with the flow constraints
unless the row says otherwise; "ideal" means before the clock tree. Area is the standard-cell area of synthesis, or
the placed cell area after placement. Overflow is what global routing left: the number of gcell edges over their
adjusted capacity, and whether they still had free tracks. Runs before r05 were not routed. The global-route logs
of runs r06 to r11 were not kept with their records, so their overflow is not known; run r12's was read again from
its commit's flow, which gives the same layout. Release 1.0, from the build of run r13, has its own record
(release_1_0.rst). From run r14 on, WNS and hold are sign-off's, with its own extraction. Runs up to r19 are timed
with clk at 1.176 ns (850 MHz), and from run r20 on at 1.052 ns (950 MHz).

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - r01 first synthesis
     - 16
     - synthesis
     - -0.5 (estimate)
     - n/a
     - n/a
     - not routed
     - n/a
     - 14,361
     - 55,875
   * - r02 history in a fence
     - 16
     - detailed placement failed
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
   * - r02 history without a guide
     - 16
     - detailed placement
     - +43.8 (ideal)
     - 0
     - not timed
     - not routed
     - n/a
     - n/a
     - 75,188
   * - r02 history anchored west
     - 16
     - detailed placement
     - +12.2 (ideal)
     - 0
     - not timed
     - 0.099
     - n/a
     - n/a
     - 86,400
   * - r03 periphery paths, aim 0.87
     - 16
     - synthesis
     - +154 (estimate)
     - n/a
     - n/a
     - not routed
     - n/a
     - 14,392
     - 56,723
   * - r04 twelve entries
     - 12
     - detailed placement
     - -4.3 (ideal)
     - -4.3
     - not timed
     - 0.0995
     - n/a
     - 6,892 movable
     - 70,774
   * - r05 first routed layouts (run 10)
     - 16
     - GDS
     - +68.4 (sign-off, SS)
     - 0
     - +16.7 (FF)
     - 248 left
     - 1 (flow's router)
     - n/a
     - 100,682
   * - r06 scan order after the tree (run 3)
     - 12
     - GDS
     - +82.3 (sign-off, SS)
     - 0
     - +10.9 (FF)
     - not kept
     - 1 (flow's router)
     - n/a
     - 66,047
   * - r07 first whole sign-off
     - 12
     - whole sign-off
     - +82.3
     - 0
     - +10.9 (FF)
     - not kept
     - 127 (M6.W.2)
     - 10,838
     - 66,047
   * - r08 whole sign-off, SIGNOFF PASS
     - 12
     - whole sign-off
     - +62.7
     - 0
     - +8.5
     - not kept
     - 0
     - 10,892
     - 65,977
   * - r09 trunk rule off the tree builder's nets (route x2)
     - 12
     - detailed route
     - n/a
     - n/a
     - n/a
     - not kept
     - 1 (flow's router)
     - n/a
     - n/a
   * - r10 whole sign-off, trunk share met
     - 12
     - whole sign-off
     - +58.6
     - 0
     - +9.1
     - not kept
     - 0
     - 10,893
     - 65,979
   * - r11 placement without timing-driven buffering
     - 12
     - whole sign-off
     - +57.5
     - 0
     - +8.2
     - not kept
     - 0
     - 10,712
     - 63,000
   * - r12 no unloaded cells, clock edges repaired in the ECO
     - 12
     - whole sign-off
     - +69.5
     - 0
     - +5.6
     - 11 edges, free tracks
     - 0
     - 10,688
     - 62,769
   * - r13 macro corners and clock regions (whole sign-off, SIGNOFF PASS)
     - 12
     - whole sign-off
     - +95.9
     - 0
     - +11.8
     - 2 edges, free tracks
     - 0
     - 10,648
     - 62,278
   * - r14 hand-off views and regions of release 1.0's layout (whole sign-off, SIGNOFF PASS; region check open)
     - 12
     - whole sign-off
     - +95.9 (+88.0 in the router's extraction)
     - 0
     - +11.8
     - 2 edges, free tracks
     - 0
     - 10,648
     - 62,278
   * - r15 ECO 1, source switches on release 1.0's layout (whole sign-off of the ECO, SIGNOFF PASS; region check
       open; two earlier runs failed the chain balance and then hold)
     - 12
     - whole sign-off
     - +96.5
     - 0
     - +11.8
     - not rerun (the ECO routes 104 nets again)
     - 0
     - 10,653
     - 62,323
   * - r16 region experiment A, centre anchors on release 1.0's netlist (whole sign-off fails only the views and
       the record, as a new layout must; not a release)
     - 12
     - whole sign-off
     - +63.0
     - 0
     - +10.0
     - 11 edges, free tracks
     - 0
     - 10,670
     - 62,730
   * - r16 region experiment C, centre anchors and west modules held west but the request queues (as A; not a
       release)
     - 12
     - whole sign-off
     - +62.0
     - 0
     - +9.7
     - 7 edges, free tracks
     - 0
     - 10,781
     - 63,059
   * - r17 region plan with growth, every module held in its region, release 1.0's pins (release 1.0.1's layout)
     - 12
     - whole sign-off
     - +86.2
     - 0
     - +10.7
     - 15 edges (20 first pass), free tracks
     - 0
     - 10,728
     - 62,602
   * - r17 ECO 1 made again on release 1.0.1's layout (release 1.1)
     - 12
     - whole sign-off
     - +75.7
     - 0
     - +9.2
     - not read
     - 0
     - 10,734
     - 62,653
   * - r18 ECO 1 folded into the sources, the power baseline (52.16 mW)
     - 12
     - routed, sign-off's power, IR, slack and clocks
     - +87.3
     - 0
     - +11.0
     - 17 edges, free tracks
     - not run
     - not read
     - 62,219
   * - r19 a clock gate on each macro clock pin, 35.17 mW (release 1.2)
     - 12
     - whole sign-off
     - +80.5
     - 0
     - +8.1
     - 4 edges, free tracks
     - 0
     - 10,803
     - 63,408
   * - r20 release 1.2 timed at 1.052 ns (-43.5 ps, 175 endpoints), then the same sources laid out at 1.052 ns
       (release 1.3; SIGNOFF OPEN on the locked source_enables run)
     - 12
     - whole sign-off
     - +36.9
     - 0
     - +9.2
     - 25 edges, free tracks
     - 0
     - 10,787
     - 63,818
   * - r21 the table loop split across its register, at 1.052 ns (dropped: 52.11% at the floorplan)
     - 12
     - whole sign-off
     - +35.9
     - 0
     - +9.1
     - 11 edges, free tracks
     - 0
     - 10,848
     - 63,810
   * - r22 release 1.3 built again for its sign-off: the source_enables vectors for 1.052 ns, the macros' checks at
       1.509, no router via onto a macro (SIGNOFF PASS with the release bars)
     - 12
     - whole sign-off
     - +35.3
     - 0
     - +10.8
     - 15 edges, free tracks
     - 0
     - 10,817
     - 64,047
   * - r23 release 1.4: spare clusters in the base, by a greedy cover of the logic within 13 um (SIGNOFF PASS with
       the release bars)
     - 12
     - whole sign-off
     - +36.7
     - 0
     - +8.4
     - 15 edges, free tracks
     - 0
     - 10,994
     - 65,322
   * - r24 ECO 2 in metal only on release 1.4's base: register TRAINING from 16 spare gates and a spare flop, 34
       nets rerouted on M2 to M5 (SIGNOFF PASS with the release bars)
     - 12
     - whole sign-off
     - +36.7
     - 0
     - +8.4
     - none, 34 nets routed alone
     - 0
     - 10,994
     - 65,322
   * - r25 release 1.6: register TRAINING in the sources, thirteen tests in twelve bench runs, release 1.4's plan
       and spares again (SIGNOFF PASS with the release bars)
     - 12
     - whole sign-off
     - +51.3
     - 0
     - +10.0
     - 7 edges, free tracks
     - 0
     - 10,988
     - 65,743
   * - r26 repair-cell trials on release 1.6's sources at global route; the row is the best trial, ``scan_en``
       given its shift budget in the flow's constraints (flow's own timing at global route, not sign-off's)
     - 12
     - global route
     - +32 (flow)
     - 0
     - +11.2 (flow)
     - not read
     - not run
     - 10,939
     - 64,836
