Runs
====

Every run that decided something, in order. Timing is at the slow corner (setup) and the fast corner (hold), in the flow SDC unless a mode is named, with scan flops in. Up to placement the clocks are ideal and the wires estimated. From the clock tree on the clocks are propagated, and from the detailed route on the wires are extracted.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 11 9 8 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`hb1_taps`
     - synthesis, three lengths
     -
     -
     -
     -
     -
     - 16,373 cells at 23 taps
   * - :doc:`dont_use`
     - placement (23 taps)
     -
     -
     -
     -
     -
     - xp drives allowed
   * - :doc:`place_1`
     - placement (27 taps)
     - -437.7
     - -4,304,945
     - -11.7
     -
     -
     -
   * - :doc:`place_2`
     - placement (23 taps)
     - -283.7
     - -507,070
     - -11.4
     -
     -
     - 26,595 (58%)
   * - :doc:`place_3`
     - placement (pipelined RTL)
     - -36.4 (func)
     - -2,701 (func)
     - -11.5
     -
     -
     - 27,327 (60%)
   * - :doc:`cts_1`
     - clock tree, repaired
     - -261.0
     - -1,748
     - -38.2
     -
     -
     -
   * - :doc:`route_1`
     - global route, repaired
     - -128.0
     - -9,945
     - -4.7
     - 0 (first route)
     -
     -
   * - :doc:`route_2`
     - global route, two repair rounds
     - -52.8
     - -7,033
     - -3.0
     - 0
     -
     -
   * - :doc:`route_3`
     - detailed route
     - -135.9
     - -4,237
     - -5.6
     - 0
     - 0
     -
   * - :doc:`signoff_1`
     - GDS, full sign-off run (detailed route without the timing ECO)
     - -135.9 (func)
     - -4,409 (func)
     - -5.6
     - 0
     - 0
     - 21,722 (sign-off cell area)
   * - :doc:`correlation_1`
     - global-route estimate against extraction (first pass's databases)
     - -58.3 (fitted RC)
     - -6,498
     - -5.5
     -
     -
     -
   * - :doc:`rtl_1`
     - RTL comparison, parts of the block synthesized alone
     -
     -
     -
     -
     -
     - 21,232 flip-flops kept
   * - :doc:`cts_2`
     - clock tree trials, then the second pass's tree, repaired
     - -113.7
     - -1,940
     - -39.8
     -
     -
     -
   * - :doc:`pass_2`
     - GDS from the detailed route (no timing ECO), own checks
     - -163.8 (func)
     - -27,210 (func)
     - -7.0
     - 0
     - 0
     -
   * - :doc:`cts_3`
     - clock tree trials on the second pass's placement, before repair
     - -113.4
     - -85,000
     - -64.9
     -
     -
     -
   * - :doc:`place_4`
     - placement of the third synthesis, mixer ring regions
     - -99.6
     - -7,479
     - -14.3
     -
     -
     -
   * - :doc:`pass_3`
     - new synthesis to the tree stage, global route stopped on overflow
     - -193.3 (tree stage)
     - -7,258
     - -31.9
     - 1,583 after 3 extra iterations
     -
     -
   * - :doc:`eco_1`
     - kit-update ECO on the second pass's database, to its incremental global route
     - -81.2 (estimate)
     - -20,245
     - +10.0
     -
     -
     -
   * - :doc:`place_5`
     - placement of the third synthesis: initial-value regions, and no ring regions (fourth pass)
     - -130.6
     - -97,359
     - -13.9
     - 6 after 3 extra iterations
     -
     -
   * - :doc:`eco_2`
     - kit-update ECO on the second pass's database, without the neighbour rip-up: global route ends; detailed route stopped at 38,892 violations after two iterations
     - -81.2 (estimate)
     - -20,245
     - +10.0
     -
     -
     -
   * - :doc:`pass_4`
     - third synthesis without ring regions, through the global-route stage
     - -373.5 (second global route)
     - -136,724
     - -48.8
     - 0 after 13 extra iterations
     -
     -
   * - :doc:`rtl_2`
     - sign-off ``rtl`` group alone on the fourth pass's tree-stage netlist: pass
     -
     -
     -
     -
     -
     -
   * - :doc:`signoff_2`
     - sign-off physical groups on the second pass's routed database: IR and power pass; slack, clocks and electrical fail
     - -137.6 (extracted)
     - -21,730
     - -5.0
     -
     -
     -
   * - :doc:`pass_5`
     - split resampler sums and routability-driven placement, through a global-route probe without repair
     - -220.0 (first global route)
     - -105,186
     - -37.4
     - 0 after 11 extra iterations
     -
     -
   * - :doc:`signoff_3`
     - fourth pass to detailed route and a full sign-off run: FAIL (routing, and the crossing entry since fixed), open slack, clocks and electrical; IR and rtl pass
     - -384.2 (extracted)
     - -145,600
     - -41.8
     - 0 after 13 extra iterations
     - 0 (router); 2 M1 spacing at sign-off
     - 22,956 cells
   * - :doc:`eco_3`
     - kit-update ECO on the fourth pass's database: every banned instance replaced, repair on the raised wires, incremental global route; detailed route stopped in its third iteration, not converging
     - -501.1 (repair estimate, raised wires)
     - -180,387
     - +5.4
     -
     - 70,852 when stopped
     - 183,496 cells
   * - :doc:`cts_4`
     - where the fourth pass's routed skew comes from; four forms of the tree stage, each to its first global route
     - -193.8 to -342.4 (first global route)
     - -71,101 to -180,120
     - -47.4 to -105.0
     - 0
     -
     -
   * - :doc:`cts_5`
     - trial D's outliers traced; gate clones with their enables repaired (E), and small groups split too (F), each to its first global route; F taken into the tree stage
     - -183.1 (E), -217.2 (F) (first global route)
     - -65,165 (E), -50,804 (F)
     - -57.0 (E), -38.6 (F)
     - 0 after 10 extra iterations
     -
     -
   * - :doc:`eco_4`
     - kit-update ECO on the fourth pass's database, routed from the guides of every net, finished, checked, with views and a full sign-off run: FAIL (slack, clocks, routing, rtl), 25 groups pass
     - -505.1 (extracted, raised)
     - -240,200
     - -16.6
     - 0
     - 0 (router); 4 M1 spacing at sign-off
     - 23,167 cells
   * - :doc:`pass_5`
     - fifth pass again: the tree stage with gate clones, then the global-route stage with test_mode released, read at its first route and after its setup repair; stopped with RSZ-0074 in the setup repair after hold repair
     - -204.3 (first global route), -33.4 (after setup repair)
     - -52,331
     - -49.8
     - 0 after 11 extra iterations
     -
     -
   * - :doc:`pass_5`
     - fifth pass's global-route stage to its end, with a route between hold repair and the last setup repair; each route after a repair read 140 to 250 ps worse than the repair; detailed route stopped after 15 minutes
     - -211.8 (last global route)
     - -18,099
     - -18.3
     - 0 after 13 extra iterations
     -
     -
   * - :doc:`pass_6`
     - A2O1A1Ixp33 barred from synthesis on; two trials of the global-route stage's router settings, each to its first route, then the stage with resistance-aware layers and repair in every round
     - -238.8 (critical nets only), -97.4 (resistance-aware), first global route
     - -103,689, -25,158
     - -19.0, -16.3
     - 0 after 11 extra iterations
     -
     -
   * - :doc:`pass_6`
     - sixth pass to detailed route (17 router passes, 4 h) and finishing; layout check and scan shift on the final database
     - -45.3 (extracted)
     - -2,068
     - +5.1
     - 0 after 9 extra iterations
     - 0 (router)
     - 183,539 cells
   * - :doc:`signoff_4`
     - sixth pass, finished from the detailed route, through a full sign-off run: FAIL, open slack and electrical (9 slew pins); clocks and routing pass, so their pending rows are taken out
     - -43.6 (extracted)
     - -1,482
     - +5.2
     - 0 after 9 extra iterations
     - 0 (router and sign-off)
     - 183,539 cells
   * - :doc:`pass_6`
     - timing ECO stage on the sixth pass, alone: repair to -7.6 ps on estimates; its route lost pins (DRT-1231) in the third pass of two attempts, and a trial without the neighbours' rip-up lost the first attempt's pin again; no database
     - -7.6 (repair estimate)
     - -7.6
     - +10.2 (estimate)
     -
     - 7,736 / 14,978 / 4,058 after the second router pass
     -
   * - :doc:`pass_7`
     - sixth pass's flow built again on a new machine, to the global-route stage's first round; strip relief trial crashed in detailed placement (padding)
     - -27.5 (after the first round's route)
     - -247
     - +5.9
     -
     -
     - 149,021 cells
   * - :doc:`rtl_3`
     - RTL repairs of the ring answers across resets, the restart flush, the start window and the reset assertion, with their tests; bench, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - :doc:`pass_8`
     - frozen RTL with the repairs, first attempt (commit bf4368d) to placement; stopped in the tree stage for the ring node's release-edge fault
     - -166.9 (placement)
     - -22,961
     - -13.3
     -
     -
     - 148,146 cells
   * - :doc:`pass_8`
     - frozen RTL with the repairs (commit 1a863a6) to placement
     - -32.8 (placement)
     - -6,386
     - -14.0
     -
     -
     - 148,893 cells
   * - :doc:`pass_8`
     - frozen RTL with the repairs, tree stage with 307 gate clones, repaired
     - -116.3 (tree, repaired)
     - -5,825
     - -13.4
     -
     -
     -
   * - :doc:`pass_8`
     - frozen RTL with the repairs, first global route of the global-route stage
     - -126.0 (first global route)
     - -28,328
     - -22.2
     - 0 after extra iterations
     -
     -
   * - :doc:`pass_8`
     - frozen RTL with the repairs, global-route stage after its first round's route
     - -15.5 (global route)
     - -348
     - +8.1
     -
     -
     -
   * - :doc:`pass_8`
     - frozen RTL with the repairs, end of the global-route stage; core tree spread 123.1 ps (slow) and 68.5 ps (fast)
     - -18.4 (global route)
     - -189
     - +3.5
     - 0
     -
     -
   * - :doc:`cts_6`
     - tree stage legalized before its rounds, early gates delayed, tree cells fixed in place; on the eighth pass's placement, repaired; core tree 50.2 ps of spread (slow) against 109.7
     - -100.8 (tree, repaired)
     - -3,633
     - -18.0
     -
     -
     -
   * - :doc:`pass_9`
     - frozen RTL with the new tree stage (commit a1c0f25), first global route of the global-route stage
     - -117.9 (first global route)
     - -24,648
     - -11.0
     - 0 after extra iterations
     -
     -
   * - :doc:`pass_9`
     - frozen RTL with the new tree stage, end of the global-route stage; core tree spread 57.3 ps (slow) and 28.3 ps (fast)
     - -12.4 (global route)
     - -152
     - +12.2
     - 0
     -
     -
   * - :doc:`pass_9`
     - frozen RTL with the new tree stage, detailed route stopped in its fifth router pass (1,119 violations after the fourth); no database
     -
     -
     -
     -
     - 1,119 (router, fourth pass)
     -
   * - :doc:`pass_9`
     - the same pass rebuilt from synthesis on a new machine (commit 481d6a3), end of the global-route stage; placement and tree identical to the first build, core tree spread 57.3 ps (slow) and 28.7 ps (fast)
     - -20.4 (global route)
     - -277
     - +12.1
     - 0
     -
     -
   * - :doc:`pass_9`
     - router probe on jemalloc, one pass on a plain global route, stopped at 30%: memory 30.2 GB at its highest and 4.7 GB after the first batch, against 46 GB and swap before
     -
     -
     -
     -
     -
     -
   * - :doc:`pass_9`
     - the rebuilt pass's detailed route on jemalloc, 14 threads: 56,722 violations after the first router pass and 13,873 after the second, 45.9 GB at most, no swap; ended with the session in the third pass, and its snapshots were lost with the machine
     -
     -
     -
     -
     - 13,873 (router, second pass)
     -
   * - :doc:`pass_9`
     - third build from synthesis (commit 091c443), end of the global-route stage; placement, tree, every route and the end figures repeat the first build exactly
     - -12.4 (global route)
     - -152
     - +12.2
     - 0
     -
     -
