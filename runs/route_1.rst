Route 1: global and detailed route of the full block
====================================================

The global-route stage (``flow/global_route.tcl``) starts from the second tree run of :doc:`cts_1`. Signals use M2 to M7 and clocks M4 to M7, with the global router's capacity cut by 45% on M2, 35% on M3 and 20% above.

Global route
------------

Pin access took 5.5 minutes. The first global route converged without overflow after seven extra passes, with 29.6% of the routing resources used (M2 57%, M3 42%, M4 38%, M5 15%, M6 27%, M7 2%) and 1,283,345 um of wire. Timing on global-route parasitics was much worse than on the placement estimate, because the lane 0 HB2 rows moved at the tree stage were still unrepaired:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - first global route
     - -332.5
     - -81,264
     - -41.0
     - -929
   * - ``repair_design`` (317 slew misses, 593 buffers)
     -
     -
     -
     -
   * - ``repair_timing -setup``
     - +0.004
     - 0
     -
     -
   * - hold repair, legalization, setup again
     - 0 (``RSZ-0098 No setup violations found``)
     -
     - -4.0
     -
   * - incremental route after repair
     - -128.0
     - -9,945
     - -4.7
     - -7.5

Setup repair on global-route parasitics resized 2,754 cells (2,156 of them to a faster threshold voltage), inserted 220 buffers and swapped pins on 273 cells, in about 15 minutes. Hold repair found 852 endpoints and left one macro write-data pin 4.0 ps short (``lane0.halfband.g_history[3].history.memory/wdata_in[59]``, ``RSZ-0064``).

The first attempt lost its database at the end, where the incremental route after repair stopped with ``GRT-0116 Global routing finished with congestion``. The second saved the repaired database first and routed with congestion allowed. It ended with ``GRT-0115 Global routing finished with congestion``, but the incremental route writes no congestion report, so the stage's overflow count read zero and detailed routing started on it. A fresh global route of the same repaired database, run on its own, converged with no overflow (30.4% used, 1,324,150 um).

The incremental route also took setup from met to -128.0 ps, in the output buffers' write pointers of lane 1 and the lane 0 HB1 product rows, with the ring node's input words behind them. These paths were not repaired again before detailed routing.

After this run the SLVT share is 21.8% of 167,196 cells. With wires estimated from placement, the layout check measured at most 422.4 ps of insertion delay and 86.8 ps of skew at the slow corner, and 53.0 ps of skew at the fast one. The transit stages sit in their fences, 128.53 and 126.76 um apart.

Detailed route
--------------

Detailed routing started from the second global route. At 12 threads the router's memory reached 32.8 GB a third into its first pass and was still growing by about 8 GB for each tenth, so the run was stopped before it could exhaust the 48 GB machine. At 8 threads it grew the same way (15.9 GB at a tenth, 25.9 GB at a fifth), so the memory does not depend on the thread count. The first pass then took 34 minutes and peaked at 44.2 GB::

    [INFO DRT-0199]   Number of violations = 47075.
    [INFO DRT-0267] cpu time = 04:16:13, elapsed time = 00:33:47, memory = 42767.67 (MB), peak = 44218.30 (MB)

The second pass ran at about five minutes for each tenth, so the router would have needed several more hours. The run was stopped without a routed database.

Changes for the next run
------------------------

The global-route stage now lets the router itself judge overflow (it stops with ``GRT-0116`` unless congestion is allowed) and routes the whole design again after each repair round, with at most two rounds, until setup is met on global-route parasitics. M2 keeps 45% of its capacity instead of 55%, to move wires to the nearly empty upper layers and start the detailed router from fewer violations.
