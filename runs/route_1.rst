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

The first attempt lost its database at the end, where the incremental route after repair stopped with ``GRT-0116 Global routing finished with congestion``. The stage now saves the repaired database first and routes with congestion allowed. That run ended with ``GRT-0115 Global routing finished with congestion``, but the incremental route writes no congestion report, so the stage's overflow count read zero and detailed routing started. A fresh global route of the same repaired database, run on its own, converged with no overflow (30.4% used, 1,324,150 um). The stage's overflow check must be changed to read the router's own count. Until then it can pass a congested incremental route, and this is listed as open.

The incremental route also took setup from met to -128.0 ps, in the output buffers' write pointers of lane 1 and the lane 0 HB1 product rows, with the ring node's input words behind them. These paths were not repaired again before detailed routing.

After this run the SLVT share is 21.8% of 167,196 cells. With wires estimated from placement, the layout check measured at most 422.4 ps of insertion delay and 86.8 ps of skew at the slow corner, and 53.0 ps of skew at the fast one. The transit stages sit in their fences, 128.53 and 126.76 um apart.
