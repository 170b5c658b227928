Route 2: global route with the router's own overflow verdict
============================================================

This run repeats the global-route stage of :doc:`route_1` with the changes listed there. The router judges overflow itself (it stops with ``GRT-0116`` unless congestion is allowed), each repair round ends with a full route of the whole design, and M2 keeps 45% of its capacity instead of 55%.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - first route (no overflow, nine extra passes)
     - -327.2
     - -102,161
     - -42.3
     - -1,306
   * - round 1: ``repair_design`` (370 slew misses, 680 buffers), setup repair
     - -9.3
     - -9.3
     -
     -
   * - round 1: hold repair (1,173 endpoints, 334 hold buffers)
     -
     -
     - +15.0
     - 0
   * - round 1: setup after legalization
     - -8.3
     - -8.3
     -
     -
   * - round 1: full route again (no overflow)
     - -77.7
     - -9,922
     - -17.6
     - -25.6
   * - round 2: setup repair (639 resized, 51 buffers)
     - +0.03
     - 0
     -
     -
   * - round 2: hold repair (30 hold buffers)
     -
     -
     - +15.0
     - 0
   * - round 2: full route again (no overflow)
     - -52.8
     - -7,033
     - -3.0
     - -3.0

Moving capacity off M2 took its demand from 408,971 to 342,780 tracks on the first route (M2 at 61.9% of its smaller capacity, M4 up from 38.4% to 42.4%), with 1,301,181 um of wire against 1,283,345. After round 1 the full route used M2 63.1%, M3 43.4%, M4 44.5%, M5 16.9%, M6 30.6% and M7 3.3%, with 1,342,809 um.

Setup repair at global route now resizes about 2,840 cells, of which about 2,240 change threshold voltage. The full route after each round costs setup again, because the nets that repair changed are routed with detours once every net competes for the tracks: -8.3 ps before it and -77.7 ps after it in round 1. The second round halved what the first left. The stage stops after two rounds, so the database goes on to detailed routing at -52.8 ps on global-route parasitics. The worst endpoints after it are the lane 1 elastic FIFO's write count (34 cells deep), the lane 1 mixer's ring frequency and the register block's initial read data::

    lane1.resampler.elastic.write_count[21]$_SDFFE_PP0P_/D     -52.8    34
    lane1.mixer.ring_freq[46]$_DFFE_PP_/D                      -50.8    14
    control.regs.init_read[8]$_DFF_P_/D                        -49.4    17

The final route used M2 63.1%, M3 43.3%, M4 44.4%, M5 17.2%, M6 30.8% and M7 3.4%, with 1,345,264 um of wire, and check_antennas found nothing. The stage took 1 hour 37 minutes at 8 threads (``build/rxfe/6_1_global_route.odb``). These paths are left to the timing ECO on the routed database. Detailed routing of this database has not run yet.
