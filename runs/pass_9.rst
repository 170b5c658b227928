Pass 9: the frozen RTL with the new tree stage
==============================================

The ninth pass lays out the frozen RTL with the tree stage of :doc:`cts_6` (commit a1c0f25). Synthesis and placement are the eighth pass's, rebuilt from synthesis on a new machine and identical to it (placement -32.8 ps, TNS -6,386 ps, hold -14.0 ps), so only the tree stage and what follows it differ. The global-route stage ran at 8 threads as before.

Global-route stage
------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Pass 8 (commit 1a863a6)
     - Pass 9 (commit a1c0f25)
   * - tree, repaired, setup WNS and TNS, hold WNS (ps)
     - -116.3, -5,825 and -13.4
     - -100.8, -3,633 and -18.0
   * - first global route, setup WNS and TNS, hold WNS (ps)
     - -126.0, -28,328 and -22.2
     - -117.9, -24,648 and -11.0 (1,395,970 um of wire)
   * - after the first round's route, setup WNS and TNS, hold WNS (ps)
     - -15.5, -348.1 and +8.1
     - -27.6, -492.3 and +8.6 (1,416,859 um)
   * - end of the stage, setup WNS and TNS, hold WNS (ps)
     - -18.4, -189.3 and +3.5
     - -12.4, -152.2 and +12.2 (1,454,894 um)
   * - overflow after each route
     - 0
     - 0
   * - core tree at the end, slow: arrival range and spread (ps)
     - 349.4 to 472.5, 123.1
     - 368.4 to 425.6, 57.3
   * - core tree at the end, fast: arrival range and spread (ps)
     - 68.5 (spread)
     - 220.5 to 248.8, 28.3
   * - ring tree at the end, slow and fast spread (ps)
     -
     - 26.5 and 17.0
   * - worst clock-pin slew, slow (ps)
     - 48.9, none over 80
     - 48.4, none over 80

The tree kept its shape through both rounds of repair and legalization. The end-of-stage spread is 57.3 ps against 50.2 ps on placement estimates after the tree stage, so the fixed tree cells did what they were meant to, and the spread is now inside the specification's 60 ps at the slow corner. Hold came out better than in the sixth and eighth passes at this point (+4.4 and +3.5 ps).

The first round's repair (466 slew violations, 317 resized, 470 buffers, then 4,310 resized and 306 buffers for setup) moved cells by 9,018 um in total, and its route left -27.6 ps, worse than the eighth pass at this point. The second round moved 2,675 um and ended at -12.4 ps. The worst endpoints at the end lie in several units (history write data, resampler, HB1 and mixer), with no single cone in front::

    startpoint  endpoint                                                        slack_ps depth
    core_clk    lane0.halfband.g_history[3].history.memory/wdata_in[17]            -12.4    34
    core_clk    lane0.resampler.farrow.delay_low_sum[15]$_DFF_P_/D                 -11.1    32
    core_clk    lane1.halfband.hb1.pair_q[15]$_DFF_P_/D                            -10.8    28
    core_clk    lane0.resampler.farrow.rate[186]$_SDFFE_PN0P_/D                    -10.6    34
    core_clk    lane0.halfband.hb1.sum_i[35]$_DFF_P_/D                             -10.5    30
    adc1_valid  lane1.mixer.ring_freq[26]$_DFFE_PP_/D                               -5.3    17

The twenty worst endpoints add up to -135.8 ps of the -152.2 ps. These figures are on global-route parasitics with the flow SDC, so they are not sign-off figures.

Detailed route
--------------

``make route`` ran alone at 14 threads from the saved global route, with swap files of 32 GB and 16 GB. The router held 43 to 45 GB resident (peak 47.7 GB) and had about 24 GB in swap from its second pass on, so each pass took about twice as long as in the sixth pass (33, 59 and 42 minutes for the first three there):

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it, pass 6
     - Violations after it, pass 9
     - Time, pass 9
   * - first (with pin access)
     - 55,913
     - 56,594
     - 1 h 13 min
   * - second
     - 12,700
     - 13,606
     - 1 h 56 min
   * - third
     - 10,895
     - 11,142
     - 1 h 25 min
   * - fourth
     - 1,044
     - 1,119
     - 58 min

The violation counts follow the sixth pass's closely, so the fixed tree cells did not make the route harder. The run was stopped in its fifth pass (899 violations at 40% of it), 6 h after it began, because it could not have ended with time left for finishing and sign-off. No ``6_route.odb`` was written, so this pass has no finished database, extracted timing, layout check or sign-off run yet. Finishing and sign-off take about 2 h 30 min after the route, so the route has to start at least that long before the results are needed.

Rebuild on a new machine
------------------------

The build folder did not survive a change of machine, so the pass was built again from synthesis with the flow of commit 481d6a3, whose tree stage reads the registers' arrivals through one procedure instead of two copies of a loop. Placement (-32.8 ps, TNS -6,386.3 ps, hold -14.0 ps) and the repaired tree (-100.8 ps, TNS -3,633.2 ps, hold -18.0 ps) came out exactly as in the first build. The global-route stage did not. Its first route already differed, by 1,301 um of wire, with the same tree database, thread count and settings, and we have not found the cause:

.. list-table::
   :header-rows: 1

   * - Point
     - First build
     - Rebuild
   * - first global route, setup WNS and TNS, hold WNS (ps)
     - -117.9, -24,648 and -11.0 (1,395,970 um)
     - -117.2, -23,325 and -11.4 (1,397,271 um)
   * - after the first round's route
     - -27.6, -492.3 and +8.6 (1,416,859 um)
     - -15.8, -111.5 and +9.5 (1,414,661 um)
   * - end of the stage
     - -12.4, -152.2 and +12.2 (1,454,894 um)
     - -20.4, -277.3 and +12.1 (1,451,897 um)
   * - overflow after each route
     - 0
     - 0
   * - core tree at the end, slow and fast spread (ps)
     - 57.3 and 28.3
     - 57.3 (369.2 to 426.4) and 28.7
   * - ring tree at the end, slow and fast spread (ps)
     - 26.5 and 17.0
     - 26.2 and 17.0
   * - worst clock-pin slew, slow (ps)
     - 48.4
     - 47.8, none over 80

The stage took 3 h 13 min, against about 2 h 24 min in the first build, partly because a router probe ran beside it for 50 minutes (below).

Router memory
-------------

In every earlier pass the router's resident memory grew through its first pass to the machine's 47 GB at any thread count, and 9 to 24 GB more went to swap, which doubled the time per pass in the first build of this pass. A probe on a plain global route of the rebuilt tree (6 threads, one pass, stopped at 30% of it) watched the router's memory every 30 seconds with jemalloc (Debian's ``libjemalloc2``) in place of the C library's allocator. Pin access took about 19 minutes and held 1.4 GB. Through the first pass the memory rose by about 1 GB a minute while a batch of workers ran, to 30.2 GB at 20%, and fell to 4.7 GB when the batch ended. It then rose again, to 18.7 GB at 30%. The router keeps each worker's results until its batch ends, so the growth itself is expected, and the C library's allocator never gave that memory back, while jemalloc does. The kit's small example (``gcd``) routed to the same violations, wires and report with jemalloc as without, in 44 s against 60 s. The route stage and the timing ECO's route now run on jemalloc, and ``make route`` fails with a plain message where the library is missing.

Resumable detailed route
------------------------

The detailed route alone has taken 4 to 6 hours, longer than what is left of a working session after the stages before it. The route stage now writes the router's database after every router pass (``build/rxfe/route_snapshots``, tagged with the stage's input hash) and, when run again, starts from the newest snapshot that reads back whole. A resumed router treats the wires it finds as its starting point and reroutes only what is unrouted in its first three passes, so a resumed route does not repeat an unbroken one exactly, and ``route_summary.txt`` names the snapshot that it started from. On the kit's ``gcd`` example the snapshots left the result unchanged, a route stopped after its second pass resumed from it and ended with no violation, a snapshot cut off in writing was passed over for the one before it, and snapshots of another input hash were removed.

``make route`` started on the rebuilt global route at 19:44 UTC, at 14 threads on jemalloc. Pin access took 7 min 23 s. The first router pass reached 80% after 39 minutes (12,693 violations at 30%, 32,891 at 80%), against 73 minutes for the whole pass in the first build, and the memory rose and fell with each batch, to 42.3 GB at its highest, with nothing in swap. The first pass ended at 20:51 with 56,722 violations (1 h 7 min with pin access, against 1 h 13 min in the first build), and the second at 22:15 with 13,873 (1 h 24 min, against 1 h 56 min). The router held at most 45.9 GB resident, with nothing in swap. Both passes left a snapshot, and the first one read back whole in a session of its own (182,703 of 183,057 nets with wires). The session ended in the third pass.

Third build
-----------

The machine was replaced again before the route could resume, and the build folder and its snapshots went with it. The pass is being built a third time from synthesis with the flow of commit 091c443, whose stages up to the global route are those of the rebuild. Placement (-32.8 ps, TNS -6,386.3 ps, hold -14.0 ps) and the repaired tree (-100.8 ps, TNS -3,633.2 ps, hold -18.0 ps) came out as in both earlier builds. The first global route of the stage gave 1,395,970 um of wire and -117.9 ps (TNS -24,647.7 ps) and -11.0 ps of hold, which is the first build's route to the micron and the picosecond, and not the rebuild's (1,397,271 um). A second session ran the stage's first route on the same tree database beside it, at the same 8 threads, and gave the same wire length and timing. So the route repeats at a fixed thread count, and the rebuild's different route is still not explained.

The rest of the stage then repeated the first build as well. The first round's route read -27.6 ps (TNS -492.3 ps) and +8.6 ps of hold on 1,416,859 um, and the stage ended at -12.4 ps (TNS -152.2 ps) and +12.2 ps of hold on 1,454,894 um, with no overflow, 57.3 ps (slow) and 28.3 ps (fast) of core tree spread, 26.5 ps and 17.0 ps on the ring tree and 48.4 ps of worst clock-pin slew. Its twenty worst endpoints are the first build's, led by ``lane0.halfband.g_history[3].history.memory/wdata_in[17]``. The stage took 3 h 14 min at 8 threads (07:52 to 11:06 UTC), as long as in the rebuild, so the rebuild's time was not the router probe's doing and this machine is slower than the first build's.

``make route`` started from this global route at 11:06 UTC, at 14 threads on jemalloc. Pin access took 9 min 38 s, against 7 min 23 s in the rebuild, and the first router pass reached 80% at 12:12 UTC, 54 minutes in (12,663 violations at 30% and 33,045 at 80%), with at most 42 GB of the machine's memory in use and nothing in swap. The route was still in its first pass when this record was written, so no snapshot existed yet.
