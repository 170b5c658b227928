Route 3: detailed route of the full block
=========================================

This run is the detailed-route stage (``make route``) on the global route of :doc:`route_2`, at 14 threads. It is the first detailed route of the whole block that finished. The router ended clean after eight passes, and check_antennas found nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:01:21, elapsed time = 01:35:54, memory = 42126.92 (MB), peak = 47829.63 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations left
   * - 0 (first route)
     - 43,290
   * - 1
     - 6,843
   * - 2
     - 5,487
   * - 3
     - 172
   * - 4
     - 9
   * - 5 and 6 (guide tiles)
     - 3
   * - 7 (stubborn tiles)
     - 0

The first pass left mostly M2 end-of-line keep-out (11,832), recheck (8,078) and short (2,506) markers, as ASAP7's M2 usually does. The global route of :doc:`route_2` had no overflow, so the passes converged where the earlier attempt on the congested route of :doc:`route_1` had left 47,075 violations after its first pass and was stopped. The routed design has 1,055,696 um of wire and 1,694,512 vias (M2 866,234 of them). Memory peaked at 47.8 GB, just over the machine's 48 GB, so 4 to 5 GB went to a temporary swap file in passes 1 to 3.

Timing on the extracted wires of this database (slow corner setup, fast corner hold, flow SDC after the tree) is worse than the global route promised::

    route timing: setup WNS -135.9 ps TNS -4236.7 ps (slow), hold WNS -5.6 ps TNS -5.6 ps (fast)

There are 258 failing endpoints. Most sit in the lane multipliers' carry-save rows of the first halfband, the lane 1 Farrow read position and the mixers' ring registers. The worst five all end at the register block's initial read data, where an OAI22xp33 drives 16.8 fF of routed wire with a 512 ps slew::

    control.regs.lane_word_select[2]$_DFF_P_/QN  SDFHx1   fanout 10   150.9 ps slew
    _157593_/Y                                  OR2x2    fanout 16   181.7 ps
    _158248_/Y                                  OAI22xp33 16.8 fF    512.3 ps   296.8 ps delay
    control.regs.init_read[3]$_DFF_P_/D                              slack -135.9 ps

These are weak drivers that global-route parasitics underrated, which sizing can mend. They go to the timing ECO stage (``make route-eco``). Its first attempt stopped in setup repair when a removed buffer's nets could not be merged in the incremental global route::

    [ERROR GRT-0013] Net net5121 is not present in FastRouteCore structures when trying to merge with net net5120

The ECO stage's setup repair now runs with ``-skip_buffer_removal``.
