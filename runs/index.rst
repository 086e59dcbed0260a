Runs
====

Every run that decided something, newest last. Slack is at SS (0.63 V,
100 C) with 5% derates and 35 ps setup uncertainty; before the clock tree it
is taken with ideal clocks and placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - :doc:`place-01-hierarchical`
     - ENTRIES 64
     - placement
     - -48.3
     - -94.2
     - not run
     - not run
     - not run
     - 48,244
     - 54%
   * - :doc:`place-02-fence`
     - ENTRIES 64
     - detailed placement failed
     - -88
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - 54%
   * - :doc:`place-03-flat`
     - ENTRIES 64
     - placement
     - +7
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - 54%
   * - :doc:`place-04-entries66`
     - ENTRIES 66, commit d511ae0
     - placement
     - +28.7
     - 0
     - not run
     - not run
     - not run
     - 49,815
     - 55.0%
   * - :doc:`cts-01`
     - ENTRIES 66, commit d511ae0
     - clock tree
     - +25.6
     - 0
     - +1.0
     - not run
     - not run
     - 60,618
     - 58%
   * - :doc:`route-01`
     - ENTRIES 66, commit d511ae0
     - global route, setup repaired, hold repair not finished
     - -219.0 before repair, +10.2 after
     - -175,200 before repair, 0 after
     - -55.1 (FF)
     - 0
     - not run
     - 60,618
     - 58%
   * - :doc:`cts-02`
     - ENTRIES 66, commit d511ae0
     - clock tree, chains restitched
     - +25.6
     - 0
     - +3.0 (FF)
     - not run
     - not run
     - 54,504
     - 57%
   * - :doc:`route-02`
     - ENTRIES 66, commit d511ae0
     - global route, repair stopped by GRT-0183
     - -18.3 before repair
     - -319 before repair
     - -19.0 (FF)
     - 0
     - not run
     - 54,504
     - 57%
   * - :doc:`route-03`
     - ENTRIES 66, commit d511ae0
     - global route, repaired
     - +10.2
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - 55,282
     - 58%
   * - :doc:`route-04`
     - ENTRIES 66, commit d511ae0
     - detailed route, extracted
     - -97.3
     - -35,786
     - -10.7 (FF)
     - 0
     - 0 router violations
     - 55,282
     - 58%
   * - :doc:`signoff-01`
     - ENTRIES 66, commit d511ae0
     - final on route-04, whole sign-off run
     - -97.3
     - -35,786
     - -10.7 (FF)
     - 0
     - DRC and routing pass
     - 55,282
     - 58%
   * - :doc:`eco-01`
     - ENTRIES 66, commit d511ae0
     - ECO repair done, detailed route stopped by DRT-1231
     - -16.2 (estimate before reroute)
     - -132
     - +5.0
     - not run
     - not finished
     - not recorded
     - 58%
   * - :doc:`signoff-02`
     - frozen RTL, commit 82fd1ff
     - placement (clean rebuild)
     - +19.0
     - 0
     - not run
     - not run
     - not run
     - 50,451
     - 54.8%
   * - :doc:`signoff-02`
     - frozen RTL, commit 82fd1ff
     - clock tree
     - +20.5
     - 0
     - +3.5 (FF)
     - not run
     - not run
     - 55,507
     - 58%
   * - :doc:`route-05`
     - frozen RTL, commit 82fd1ff
     - global route, repaired
     - -30.0 before repair, +11.6 after
     - -2,065 before repair, 0 after
     - +8.0 (FF)
     - 0
     - not run
     - 56,115
     - 57%
   * - :doc:`route-05`
     - frozen RTL, commit 82fd1ff
     - detailed route, extracted
     - -97.6
     - -41,663
     - -18.9 (FF)
     - 0
     - 0 router violations
     - 56,115
     - 57%
   * - :doc:`signoff-02`
     - frozen RTL, commits 82fd1ff and 30dc47c
     - ECO, final, whole sign-off run
     - -181.7 (after ECO)
     - -127,100
     - -2.0 (FF)
     - 0
     - DRC, LVS and routing pass
     - 56,733
     - 57.7%
   * - :doc:`route-05-loss`
     - frozen RTL, commits 82fd1ff and 30dc47c
     - scratch timing of route-05's global route and extraction; two global-route trials stopped, ECO sizing trials
     - 29.3 (global route) against -97.6 (extracted) on the same path
     - not recorded
     - not run
     - not run
     - not run
     - 56,115
     - 57%
   * - :doc:`route-06`
     - frozen RTL, commit ccaeb3c (clean rebuild)
     - detailed route, extracted; ECO killed for memory
     - -99.0
     - -45,206
     - -19.4 (FF)
     - 0
     - 0 router violations
     - 55,507 after the tree
     - 58%
   * - :doc:`route-07`
     - frozen RTL, flow of commit 653ea2b (scratch)
     - clock root and chain-table margin; global route, detailed route, extracted
     - +51.6 at global route, -76.7 extracted
     - -9,355
     - -14.6 (FF)
     - 0
     - 0 router violations
     - not recorded
     - 58%
   * - :doc:`eco-02`
     - frozen RTL, flow of commits 653ea2b and 385ba8c (scratch)
     - threshold-voltage swap on the extracted blocks of route-06 and route-07
     - -33.5 (route-06), +0.7 (route-07), swap alone
     - not recorded
     - not finished
     - not run
     - 4,062 router violations with slew sizing (dropped)
     - 56,328
     - 58%
   * - :doc:`route-08`
     - frozen RTL, flow of commit 385ba8c with a 20% slew margin (scratch)
     - global route, repaired; detailed route, extracted (214 slew pins)
     - +56.7 at global route, -53.4 extracted
     - -3,607
     - -14.1 (FF)
     - 0
     - 0 router violations
     - not recorded
     - 58%
   * - :doc:`signoff-03`
     - frozen RTL, commit 385ba8c (clean rebuild)
     - detailed route, extracted
     - -77.3
     - -7,176
     - -11.9 (FF)
     - 0
     - 0 router violations
     - 56,331
     - 58%
   * - :doc:`signoff-03`
     - frozen RTL, commit 385ba8c (clean rebuild)
     - swap ECO, final, whole sign-off run
     - +0.9
     - 0
     - +3.3 (FF)
     - 0
     - DRC, LVS and routing pass
     - 56,426
     - 58%
   * - :doc:`eco-03`
     - frozen RTL, route-08's routed block (scratch)
     - ECO pass 1 with slew sizing, rerouted; pass 2 up to its reroute
     - -11.9 after pass 1, +5.6 before pass 2's reroute
     - not recorded
     - +3.1 (FF)
     - 0
     - 0 router violations
     - 56,956
     - 58%
   * - :doc:`margin-01`
     - frozen RTL, signoff-03 and route-08 (timing only)
     - stage margins on each stage's own database; chain-table derate sweep
     - 75 endpoints meet the global-route margin and fail at 1.155, 0 at 1.18
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - 58%
   * - :doc:`signoff-04`
     - frozen RTL, commit 2e54894 (clean clone), ECO of a4d1483
     - ECO pass 2, stopped (final and sign-off not run)
     - -48.2 routed, -58.1 after ECO pass 1
     - -3,515 routed
     - +4.7 after ECO pass 1
     - 0
     - 0 router violations
     - 56,962
     - 58%
   * - :doc:`views-01`
     - frozen RTL, commit 385ba8c (signoff-03's views)
     - hand-off views read back against the block; clock-to-output +13.1 ps at SS, input pins +4 fF
     - not run
     - not run
     - not run
     - not run
     - not run
     - 56,426
     - 58%
   * - :doc:`signoff-05`
     - frozen RTL, commit 6f15f41 (clean clone), ECO of cef5b8a to 57df143
     - ECO reroute (three attempts, none clean); final and sign-off not run
     - +65.9 at global route, -57.0 routed, +0.9 after the swap
     - -4,988 routed
     - -20.8 (SS) after the swap
     - 0
     - 152 to 3,305 router violations left in the ECO
     - 56,766
     - 58%
   * - :doc:`eco-04`
     - frozen RTL, signoff-05's routed block (scratch), ECO of 8567dcd before its margin
     - ECO pass 1 with the route of the whole block; dry trials of setup sizing and slew buffers at 225 ps
     - -57.0 routed, -7.6 after pass 1's route
     - not recorded
     - +2.7 after pass 1's route
     - 0
     - 0 router violations (9 passes)
     - 56,982
     - 58%
   * - :doc:`route-09`
     - frozen RTL, signoff-05's clock-tree database (scratch)
     - global route with the double-spacing rule kept on six clock root and trunk nets; detailed route not run
     - +72.1 at global route, repaired
     - 0 at global route
     - +4.2 (FF) at global route
     - not run
     - no GRT-0183, no overflow
     - not recorded
     - 58%
   * - :doc:`signoff-06`
     - frozen RTL, commit c14f918 (clean clone), release 1.0
     - three ECO passes with routes of the whole block, final, views, whole sign-off run, record and release runs
     - -57.0 routed, +9.3 final
     - 0 final
     - +0.9 (FF)
     - 0
     - DRC, LVS and routing pass; SIGNOFF PASS with --record; stage_margins open
     - 57,024
     - 58%
   * - :doc:`views-02`
     - frozen RTL, commit c14f918 (signoff-06's views)
     - hand-off views read back against the block; every arc within 0.31 ps, pin capacitances exact
     - not run
     - not run
     - not run
     - not run
     - not run
     - 57,024
     - 58%
   * - :doc:`release-1.0`
     - frozen RTL, commit c14f918 (signoff-06's build)
     - record and release sign-off runs: SIGNOFF PASS, 28 groups
     - +9.3
     - 0
     - +0.9 (FF)
     - 0
     - DRC, LVS and routing pass
     - 57,024
     - 58%
   * - :doc:`signoff-07`
     - frozen RTL, commit 89ab323 (clean clone)
     - three ECO passes, final, views, whole sign-off run
     - -55.4 routed, +14.0 final
     - 0 final
     - +3.9 (FF)
     - 0
     - DRC, LVS and routing pass; electrical failed only on obsolete pending rows; stage_margins 6
     - 57,020
     - 58%
   * - :doc:`repeat-01`
     - frozen RTL, commits b648f1b and dc4c744 (clean clones)
     - two builds side by side through global route; placement differed until the mirroring pass, then the same DEF and routes
     - +49.0 global route, repaired
     - 0
     - +7.9 (FF, global route)
     - 0
     - not run
     - not recorded
     - 55%
   * - :doc:`route-10`
     - frozen RTL, commit dc4c744 with a spacing step
     - global route again after a double-spacing rule on 1,848 loop and gated clock nets; stopped, not converging
     - +49.0 before the rule
     - 0
     - +7.9 (FF)
     - not cleared, 116 rules disabled
     - not run
     - not recorded
     - 55%
   * - :doc:`route-11`
     - frozen RTL, commit dc4c744 with a spacing step on M4 to M7
     - global route again after the rule on 1,296 nets; stopped, not converging
     - +49.0 before the rule
     - 0
     - +7.9 (FF)
     - not cleared
     - not run
     - not recorded
     - 55%
   * - :doc:`route-12`
     - frozen RTL, commit dc4c744 (repeat-01's build B)
     - detailed route and extraction; stage margins 9 endpoints
     - -78.2
     - -6,017.5
     - -29.3 (FF)
     - 0
     - 0 router violations
     - not recorded
     - 55%
   * - :doc:`fit-01`
     - frozen RTL, route-12's block
     - gated clock derates fitted; stage margins 0 on the fitted block
     - -78.2 routed
     - -6,017.5
     - not run
     - 0
     - not run
     - not recorded
     - 55%
   * - :doc:`views-03`
     - frozen RTL, routed database of dc4c744 before the ECO (scratch final), views of 2dc8496
     - written SDC and hold views read back; port slacks as with the helper, hold views within 0.30 ps
     - -78.2 (scratch final)
     - -6,017.5
     - -44.2 (SS)
     - not run
     - 979 router markers after fill
     - 56,348
     - not recorded
   * - :doc:`route-13`
     - frozen RTL, commit 9f9c016 on repeat-01's placement and clock tree
     - global route with the fitted clock derates, detailed route, extraction; stage margins 0 endpoints
     - +73.7 global route, -46.2 routed
     - -1,188.4 routed
     - -29.8 (FF, routed)
     - 0
     - 0 router violations
     - not recorded
     - 58%
   * - :doc:`signoff-08`
     - frozen RTL, commit bfb1d35 to the route, ECO and later of 5f67a95
     - final block, views, sign-off run: SIGNOFF FAIL on slew (five pins of one net) and hold at FF (-4.0 ps, two endpoints from scan_in[0])
     - +9.4 final
     - 0.0
     - +3.0 (FF, final)
     - 0
     - 0 router violations; 899 router markers after fill
     - 56,683
     - not recorded
   * - :doc:`signoff-09`
     - frozen RTL, clean ``make signoff`` of commit 8ba7b0b
     - final block, views, sign-off run: SIGNOFF PASS (29 groups), every own script passes, stage margins 0 endpoints
     - +13.4 final (-46.2 routed)
     - 0.0
     - +3.0 (FF, final)
     - 0
     - 0 router violations; 956 router markers after fill
     - 56,691
     - 54.80% at placement
   * - :doc:`views-04`
     - frozen RTL, signoff-09's views (commit 8ba7b0b)
     - ``make check-views``: PASS; arcs of both views within 0.31 ps, written SDC port slacks exact in plain OpenSTA
     - +13.4 final
     - 0.0
     - +3.0 (FF, final)
     - 0
     - 0 router violations
     - 56,691
     - not recorded
   * - :doc:`release-1.1`
     - frozen RTL, commit 8ba7b0b (signoff-09's build)
     - record and release sign-off runs: SIGNOFF PASS with --record (28 groups) and --release (29 groups), lock included
     - +13.4
     - 0
     - +3.0 (FF)
     - 0
     - DRC, LVS and routing pass
     - 56,691
     - 54.80% at placement
   * - :doc:`spare-01`
     - frozen RTL, flow of 8ba7b0b with spare-cell islands at placement
     - clock tree stage; placed netlist through structure, equiv, rtl, crossings, gatesim (SIGNOFF PARTIAL, 5 passed); check-floorplan 0 failed
     - +20.5 (tree stage; +24.2 at placement)
     - 0.0
     - +2.3 (FF, tree stage)
     - not run
     - not run
     - 55,905 (51,000 at placement)
     - 55.00% at placement
   * - :doc:`spare-02`
     - frozen RTL, signoff-09's synthesis, floorplan and power grid (commit 8ba7b0b)
     - placement with 33 spare islands; check-floorplan 0 failed, per-group spare supply and taken-spare rules seen failing on scratch databases; tree stage not rerun
     - +24.2
     - 0.0
     - not run
     - not run
     - not run
     - 51,076
     - 55.03% at placement
   * - :doc:`eco-05`
     - frozen RTL, signoff-09's routed block (build of 8ba7b0b), ECO of 4759cb9
     - ECO passes 1 to 3 routing only the changed nets (967 and 92); final, views and sign-off not run
     - +7.6 (-46.2 routed)
     - 0
     - +5.0 (FF)
     - not run
     - 0 router violations (7 passes in each routed pass)
     - 56,691
     - 54.80% at placement
   * - :doc:`eco-06`
     - frozen RTL, eco-05's pass 1 result with fill (scratch)
     - ECO pass 2 on a filled block: 96,032 fill cells removed, 96,027 put back
     - +7.6
     - 0
     - +4.9 (FF)
     - not run
     - 0 router violations (8 passes)
     - 56,691
     - 54.80% at placement
   * - :doc:`cts-03`
     - frozen RTL, signoff-09's placement, clock gates moved at the tree stage (bb90db3)
     - global route repaired; its database lost to a script edited during the run, not routed
     - +68.9 (global route; -17.2 before repair)
     - 0.0
     - +8.0 (FF, global route)
     - 0
     - not run
     - 55,668 (tree stage)
     - 54.80% at placement
   * - :doc:`cts-04`
     - frozen RTL, signoff-09's synthesis, 29 spare islands, moved clock gates, trunk rule
     - routed and extracted before the ECO; stage margins 0 at global route; fit-margins failed (GRT-0263)
     - -51.7 routed (+66.2 global route)
     - -16,912 routed
     - -10.2 (FF, routed)
     - 0
     - 0 router violations
     - 56,224 (tree stage)
     - 55.00% at placement
   * - :doc:`eco-07`
     - none (the flow's gcd example on asap7)
     - two detailed routes in one session: after a route left 9 violations, a fresh route of every net in the same session stayed at 9 for 30 passes; a new session routed the same database clean in 4
     - not timed
     - not timed
     - not timed
     - not run
     - 9 left in the same session, 0 in a new one
     - gcd
     - not recorded
   * - :doc:`signoff-10`
     - frozen RTL, ``make signoff`` of the release 1.2 flow (stages to the route of 930f1af, ECO and later of acea8ca)
     - final block, views, sign-off run: SIGNOFF PASS (29 groups), every own script passes, stage margins 0 endpoints
     - +2.8 final (-34.4 routed)
     - 0.0
     - +4.4 (FF, final)
     - 0
     - 0 router violations; 848 router markers after fill
     - 57,361
     - 55.03% at placement
