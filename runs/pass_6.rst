Pass 6: A2O1A1Ixp33 barred, and a global-route stage that repairs after every route
===================================================================================

The sixth pass is built from synthesis with ``A2O1A1Ixp33_ASAP7_75t_*`` on the dont-use list (:doc:`dont_use`), and its global-route stage is changed for the two causes that :doc:`pass_5` found there.

Synthesis to the clock tree
---------------------------

Synthesis gave 141,211 logic cells against 140,879 with the cell, and 21,400 flip-flops. The flow through the tree stage is that of :doc:`pass_5`, at 6 threads up to placement and 8 for the tree::

    place timing: setup WNS -39.3 ps TNS -8507.1 ps (slow), hold WNS -14.0 ps TNS -1984.2 ps (fast)
    cts: 292 clock gate clones
    cts timing: setup WNS -192.7 ps TNS -58790.8 ps (slow), hold WNS -52.4 ps TNS -57688.4 ps (fast)
    cts_repaired timing: setup WNS -71.3 ps TNS -3258.4 ps (slow), hold WNS -18.9 ps TNS -108.5 ps (fast)

.. list-table::
   :header-rows: 1

   * - Point
     - Pass 5
     - Pass 6
   * - placement setup (ps)
     - -31.3
     - -39.3
   * - tree, repaired, setup and hold (ps)
     - -117.3 and -38.4
     - -71.3 and -18.9
   * - mean register arrival, slow and fast (ps)
     - 414.6 and 254.8
     - 384.9 and 238.2
   * - tree skew on placement estimates, slow (ps)
     - 127.7
     - 105.2

The global-route stage
----------------------

In :doc:`pass_5` every route after a repair read 140 to 250 ps worse than the repair's own figure, and the two worst paths at the end were weak cells on nets that had grown after the stage's only electrical repair. The stage now does three things differently:

- Every round opens with an electrical repair on the last route's parasitics, so a net that a route lengthened is buffered or its driver sized before setup is repaired.
- Setup is repaired with 30 ps of margin, and the stage ends early only when the route after a round keeps that margin. Hold is repaired in every round.
- The router gives the worst tenth of the nets by slack preference in its congestion passes (``-critical_nets_percentage 10``), so that detours fall on nets with slack to spare.
- The router assigns layers with wire resistance in view (``-resistance_aware``). The last route of :doc:`pass_5` used M2 to 66% of its capacity, M5 to 21% and M7 to 6%, so long nets ran on the thin, resistive layers while the wide ones stood nearly empty.

The first two changes and the third were first run as two trials side by side on the tree database (8 and 6 threads), each stopped after its first route. Both first routes had no overflow after 11 extra iterations::

    critical nets only:                  global_route timing: setup WNS -238.8 ps TNS -103688.8 ps (slow), hold WNS -19.0 ps TNS -252.3 ps (fast)
    critical nets and resistance-aware:  global_route timing: setup WNS -97.4 ps TNS -25157.8 ps (slow), hold WNS -16.3 ps TNS -66.2 ps (fast)

.. list-table::
   :header-rows: 1

   * - Layer use at the first route
     - Critical nets only
     - With resistance-aware layers
   * - M2
     - 65.8%
     - 63.4%
   * - M3, M4
     - 46.3%, 47.0%
     - 44.0%, 43.9%
   * - M5
     - 20.4%
     - 18.3%
   * - M6, M7
     - 32.2%, 5.6%
     - 37.3%, 8.2%
   * - wire length
     - 1,420,390 um
     - 1,402,616 um

Resistance-aware layers gained 141 ps of setup and three quarters of the total negative slack at the first route, with 1% less wire. The stage takes all three changes. The first trial's total negative slack is twice that of the fifth pass's first route (-52.3 ns on its own tree), so a third trial with resistance-aware layers and without the critical nets ran beside the stage (6 threads). Its first route read exactly what the stage's did, to the tenth of a picosecond and the last um of wire, so the preference for critical nets changed nothing there. It still matched the stage after the first round's repairs and route, and was stopped in the second round. The stage at 8 threads and the second trial at 6 also read the same.

The stage's first round
-----------------------

The stage of commit d2af8aa ran at 8 threads. Its first round fixed 597 slew violations and one capacitance violation (673 buffers in 477 nets, 390 cells resized), then repaired setup with its margin and hold::

    final |      28 |    4665 |      352 |      2 |   770 |    +0.2% |   -2.503 |       -3.7 |       -3.6 |    522 | lane1.mixer.ring_freq\[185\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.

Legalization moved cells by up to 24.2 um and raised the placement's wire length from 965,309 to 991,541 um (2.7%). The route after the round had no overflow after 13 extra iterations, with 1,430,219 um of wire (M2 at 64.6%, M6 at 35.1%, M7 at 8.4%)::

    global_route_round1 timing: setup WNS -16.2 ps TNS -243.2 ps (slow), hold WNS 7.2 ps TNS 0.0 ps (fast)

.. list-table::
   :header-rows: 1

   * - Point
     - Pass 5 (commit beab3bb)
     - Pass 6 (commit d2af8aa)
   * - first route, setup and TNS
     - -204.3 ps, -52.3 ns
     - -97.4 ps, -25.2 ns
   * - repair's own figure in the first round
     - -33.4 ps, then -72.6 ps after a route between hold repair and setup repair
     - -2.5 ps
   * - route after the first round, setup and TNS
     - -211.8 ps, -18.1 ns
     - -16.2 ps, -0.24 ns
   * - route after the first round, hold
     - -18.3 ps
     - +7.2 ps

The route now takes back 14 ps of the repair's figure instead of 140 ps. The round did not keep its 30 ps margin, so the stage ran its second round.

The second round
----------------

The second round fixed 159 slew violations (177 buffers in 135 nets, 83 cells resized), repaired setup to -1.2 ps with 63 buffers and 1,461 cells resized, and needed no hold buffer. Legalization moved cells by up to 18.2 um and added 0.2% of wire length. The last route had no overflow after 9 extra iterations, with 1,455,764 um of wire (M2 at 65.4%, M6 at 36.0%, M7 at 7.6%)::

    global_route_round2 timing: setup WNS -8.6 ps TNS -31.1 ps (slow), hold WNS 4.4 ps TNS 0.0 ps (fast)
    global_route clock slew: worst 47.6 ps at control.regs.gen_carrier[1].gen_word[6].word_gate.gate/CLK, 0 of 21692 clock pins over 80 ps (slow)
    global_route clock tree: core_clk slow, 20292 pins, arrival 355.9 to 420.1 ps, spread 64.2 ps
    global_route clock tree: core_clk fast, 20292 pins, arrival 209.6 to 247.0 ps, spread 37.5 ps

The worst endpoints of the last route are spread over the block, none of them a single deep cause::

    lane0.mixer.ring_ramp[122]$_DFFE_PP_/D                                      -8.6    16
    lane0.resampler.farrow.component[0].product1_carry[23]$_DFF_P_/D            -6.9    29
    lane0.mixer.ring_freq[183]$_DFFE_PP_/D                                      -3.5    36
    lane0.resampler.farrow.read_position[20]$_SDFFE_PP0P_/D                     -2.6    36
    lane1.resampler.farrow.rate[133]$_SDFFE_PN0P_/D                             -2.3    33

``read_position`` is the resampler's risk path into the input pointer, at -2.6 ps.

.. list-table::
   :header-rows: 1

   * - End of the global-route stage
     - Pass 5 (commit beab3bb)
     - Pass 6 (commit d2af8aa)
   * - setup, TNS (slow)
     - -211.8 ps, -18.1 ns
     - -8.6 ps, -31.1 ps
   * - hold (fast)
     - -18.3 ps
     - +4.4 ps
   * - worst clock-pin slew (slow)
     - 94.2 ps, 1 pin over 80 ps
     - 47.6 ps, none over 80 ps
   * - register arrival spread, slow and fast
     - 99.4 and 72.6 ps
     - 64.2 and 37.5 ps
   * - latest register arrival (slow)
     - 504.2 ps
     - 420.1 ps
   * - wire length
     - 1,468,370 um
     - 1,455,764 um

The figures are on global-route parasitics, whose correlation with extraction is corrected by the flow's layer RC (:doc:`correlation_1`) and has not yet been measured on a routed sixth pass. The setup margin that the stage aims at (30 ps) is not met, and the 45 ps that the kit-update ECO needs is further away. The stage took 2 h.

Detailed route
--------------

``make route`` ran alone at 14 threads with a 32 GB swap file, and a second one of 12 GB added during the second pass, since 23 GB of swap were in use. It ended with no violation and no antenna net after 17 passes, in 3 h 59 min::

    violations after each pass: 55913 12700 10895 1044 335 134 107 93 36 33 21 8 7 6 2 2 0
    [INFO DRT-0267] cpu time = 39:25:58, elapsed time = 03:59:03, memory = 42086.24 (MB), peak = 47814.28 (MB)

The fourth pass reached zero after ten passes in 2 h 15 min. The first three passes here took 33, 59 and 42 minutes, longer than the fourth pass's, because the router ran out of memory into swap. From the eighth pass on it worked on one spot with one thread, at 5 to 14 minutes a pass. 98 of the 123 violations in the fifth pass's report lay within (130, 120) to (140, 130) um, the 14 um strip between the top of the centre transit fence (y 122 um) and the two FIFO macros (y 136 um). A window of 10 by 13 um there holds 789 cells at 93% of its area, of them 64 hold buffers, 68 slew buffers, 70 wire repeaters, 14 rebuffer cells, 40 clock-gate clones and their tree buffers, and 74 cells of the two resamplers. The repair rounds of the global-route stage fill that strip, because the resamplers' risk paths and the FIFOs' pins meet there. The router's log of this run was overwritten by a restart that was stopped after 30 seconds, and the lines above were read from it before.

Finishing, routed timing and the layout check
---------------------------------------------

``make final FINAL_SOURCE=6_route`` placed fillers, extracted the wires with the kit's rules, wrote the views and timed both modes::

    final_func timing: setup WNS -45.3 ps TNS -2068.3 ps (slow), hold WNS 5.1 ps TNS 0.0 ps (fast)
    final_shift timing: setup WNS 746.5 ps TNS 0.0 ps (slow), hold WNS 11.9 ps TNS 0.0 ps (fast)
    risk accumulator_to_pointer: slack -27.1 ps, lane0.resampler.farrow.fraction_stage[20]$_DFF_P_/CLK to lane0.resampler.farrow.read_position[20]$_SDFFE_PP0P_/D
    risk epoch_load_from_schedule: slack 540.8 ps, control.schedule.delay_memory.memory/clk to control.schedule.capture[93]$_DFF_P_/D

Setup reads 36.7 ps worse on the extracted wires than on the stage's last global route (-8.6 ps). The worst endpoints are now all in the resamplers, and most of them in the crowded strip above::

    lane0.resampler.farrow.start_pending[0]  to  lane0.resampler.farrow.rate[37]          -45.3
    lane0.resampler.farrow.rate_stage[31]    to  lane0.resampler.farrow.rate[85]          -44.9
    lane0.resampler.farrow.start_pending[2]  to  lane0.resampler.farrow.rate[133]         -43.6
    lane1.resampler.farrow.rate_low_sum[16]  to  lane1.resampler.farrow.rate[85]          -39.1
    lane0.resampler.farrow.rate_stage[32]    to  lane0.resampler.farrow.read_position[20] -37.4

The worst path into the input pointer (``read_position``) is -37.4 ps, and the flow's risk report, which starts at the delay accumulator's fraction, reads -27.1 ps. Nine pins are over the slew limit of 320 ps at the slow corner, up to 372 ps.

``make check-layout`` on the final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 4
     - Pass 6
     - Bar
   * - SLVT share
     - 22.8% of 181,201 cells
     - 24.8% of 183,539 cells
     - at most 35%
   * - latest register or macro arrival, slow (ps)
     - 518.3
     - 392.0
     - 450
   * - skew over registers and macros, slow / fast (ps)
     - 162.1 / 123.4
     - 67.5 / 39.2
     - 60 / 40
   * - ``ring_clk`` skew, slow / fast (ps)
     -
     - 21.7 / 17.6
     -
   * - transit stages
     - in their fences
     - in their fences, 128.88 and 126.29 um apart
     - three stages in their fences

::

    func   slow  core_clk  registers   20272    324.5    357.8    392.0     67.5
    func   slow  core_clk  macros         38    343.2    365.0    385.9     42.7
    func   fast  core_clk  all         20310    194.8    218.4    234.0     39.2
    FAIL clock tree: func slow core_clk skew 67.5 ps over 60.0 ps

The tree now meets the insertion bar and the fast corner's skew bar, and misses the slow corner's by 7.5 ps.

Timing ECO on the routed database
---------------------------------

``make route-eco`` (``flow/route_eco.tcl`` of commit 0b6a8cb, 14 threads) was first started beside the full sign-off run (:doc:`signoff_4`) and was ended there by the out-of-memory killer in its detailed route. It was then run again alone, with the 32 GB swap file and a second one of 10 GB. Its repair repeated the first run's figures exactly::

    route timing: setup WNS -45.3 ps TNS -2074.1 ps (slow), hold WNS 5.1 ps TNS 0.0 ps (fast)
    [INFO RSZ-0034] Found 6 slew violations.
        final |       0 |     431 |       49 |      0 |   175 |    +0.0% |   -7.577 |      -15.5 |       -7.6 |      7 | lane0.resampler.farrow.rate_low_sum\[15\]$_DFF_P_/D
    route_eco: 383 cells resized, 51 cells added
    route_eco_estimate timing: setup WNS -7.6 ps TNS -7.6 ps (slow), hold WNS 10.2 ps TNS 0.0 ps (fast)
    route_eco: 1502 nets to route, 0 of them ripped up here
    route_eco: 434 changed cells, wires taken off 14741 nets of their neighbours

Setup repair stalled for 1,200 moves on ``lane0.resampler.farrow.rate_low_sum[15]`` at -11.2 ps before its last moves reached -7.6 ps, so the 20 ps margin that it aims at was not reached. The detailed route of the 16,243 nets without wires behaved like a full route, because the first pass of the router works over the whole die. It read 40,617 violations after its first pass and 7,736 after its second (39 and 45 minutes, peak 47.8 GB with about 20 GB in swap), and then stopped in its third pass::

    [ERROR DRT-1231] Pin lane1.resampler.farrow.component\[0\].d3_early\[3\]$_DFFE_PP_/SE does not have access point
    detailed route: DRT-1231 on 1 pins, wires taken off 4 nets, attempt 2

The retry (``flow/route_retry.tcl``) took the wires off that flop's four nets and ran the router again. The router starts again from its first pass, so each retry costs a whole route: the second attempt read 47,820 violations after its first pass. That cost is a weakness of the stage on a block of this size. Pin access is computed before the first pass and found an access point on every pin (``#stdCellPinNoAp = 0``), so the router lost this one during the third pass, next to the wires that it had laid in the first two.

The second attempt read 14,978 violations after its second pass, twice the first attempt's, and stopped in its third pass with DRT-1231 on three more flop pins that repair had not touched (``lane1.halfband.hb2.g_bank[0].word[26]/D``, ``lane1.output_stage.stream.dem_i[9]/SI`` and ``lane1.halfband.g_pending[1].sample[22]/SE``), all in lane 1. The third and last attempt was stopped in its first pass, 4 h 30 min after the stage began, since the first two had each lost pins in the same pass and the stage could not have ended within the time left for its finishing and sign-off. No ``6_2_route_eco.odb`` was written, so the sixth pass's final database stays the one finished from the detailed route.

The four flops whose pins were lost are all ``SDFHx1_ASAP7_75t_L`` cells of lane 1, at (195.4, 124.2), (164.4, 59.1), (200.1, 170.9) and (252.3, 49.1) um in the routed database, so they are spread over the lane and none of them is in the crowded strip. Repair had not touched them, and the block's own detailed route, which starts with no wires, has never stopped with DRT-1231. The cause inside the router has not been found.

A trial of the stage without the neighbours' rip-up (a scratch copy of ``flow/route_eco.tcl`` with that step left out, run alone at 14 threads in its own build folder from the same ``6_route.odb``) repeated the repair exactly and routed only the 1,502 changed nets. Its router read 10,316 violations after the first pass (27 minutes) and 4,058 after the second (34 minutes), against 40,617 and 7,736 with the rip-up, and then stopped 9 minutes into its third pass on the same pin as the stage's first attempt::

    [ERROR DRT-1231] Pin lane1.resampler.farrow.component\[0\].d3_early\[3\]$_DFFE_PP_/SE does not have access point

So the neighbours' rip-up neither causes nor prevents the lost pin, and without it the router's first two passes take a quarter of the violations and 70% of the time. The trial was stopped in its retry, since its finishing could not have ended within this run's time. It is not a change to the stage yet: the stage keeps the rip-up until a route without it has ended.

What this shows about the stage:

- Taking the wires off 14,741 neighbour nets to head off DRT-1231 makes the router's first passes as long as a full route (40 to 48 thousand violations), and DRT-1231 still came, on pins of untouched flops in its third pass.
- Each retry is another full route of about 1 h 40 min on this machine, because the router cannot start from the previous attempt's wires.
- The repair itself stopped at -7.6 ps on its estimates, short of the 20 ps margin that it aims at, so on its own estimate the stage would not have closed setup.

The next attempt takes fewer wires off: only the nets whose pins changed or moved, with the retry taking the wires off every net within a few microns of each pin that loses its access, and the repair aimed at the resamplers' strip before the route, where the global-route stage fills it.

Banned cells before the kit update
----------------------------------

``make eco-case-closed`` runs our ECO check on the sixth pass's final database, which must fail on its banned cells::

    ECO CHECK FAIL banned cells: 35375 instances of 65 banned masters: 65 (XNOR2xp5_ASAP7_75t_SL 15932 (_141056_), XOR2xp5_ASAP7_75t_SL 4958 (_141092_), NOR2xp33_ASAP7_75t_SL 2878 (_141754_), ...)
    ECO CHECK PASS macros: 20 macros at their places and orientations
    ECO CHECK PASS transit stages: 385 west, 385 centre, 385 out registers with their masters and places

Counted from the final netlist against ``build/eco/banned_cells.txt``, 1,722 of them are AOI or OAI cells with a three-input group and 33,653 are other SLVT cells below x1 (the fourth pass had 1,638 and 32,107). The kit-update ECO has not been run on this database.

Hand-off views
--------------

``make views FINAL_SOURCE=6_route`` wrote the views of this database in 20 minutes, one session for the LEF, netlist, SDC and pin file and one for each corner. The LEF and the pin file are the fourth pass's byte for byte. Each corner's checks report against final timing::

    slow   max_delay/setup group core_clk  lane0.resampler.farrow.rate[37]$_SDFFE_PN0P_/D  -45.32 (VIOLATED)   final timing -45.3 ps
    fast   min_delay/hold group core_clk   lane1.mixer.ring_freq[185]$_DFFE_PP_/D           6.53 (MET)        final timing +5.1 ps

The fast model's hold reads 1.4 ps better than final timing on the same path, which has not been explained. The clock-tree paths of the slow model are 281.9 to 305.6 ps (earliest) and 363.1 to 392.6 ps (latest) on ``core_clk``, against 319.0 to 534.0 ps in the fourth pass's model.
