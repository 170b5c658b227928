Pass 4: the third synthesis placed without ring regions, to global route
========================================================================

The fourth pass is ``make`` from commit e76b90c on the third pass's synthesized netlist (139,822 logic cells, every flip-flop kept): the floorplan without the mixer ring regions (:doc:`place_5`), then placement, the clock tree (with commit 41a3c24's macro leaves) and global route. Thread counts: 6 up to placement, 8 for the tree and global route.

Placement
---------

::

    [INFO RSZ-0038] Inserted 20087 buffers in 5171 nets.
    repair_design timing: setup WNS -909.3 ps TNS -507410.5 ps (slow), hold WNS -13.9 ps TNS -1614.2 ps (fast)
    place timing: setup WNS -130.6 ps TNS -97358.5 ps (slow), hold WNS -13.9 ps TNS -1650.6 ps (fast)

These equal the no-region trial of :doc:`place_5`.

Clock tree
----------

::

    cts timing: setup WNS -191.8 ps TNS -204922.5 ps (slow), hold WNS -59.8 ps TNS -75581.4 ps (fast)
    [INFO RSZ-0032] Inserted 2415 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts_repaired timing: setup WNS -139.5 ps TNS -15245.1 ps (slow), hold WNS -18.7 ps TNS -365.1 ps (fast)

The stage's closing report reads a setup skew of 219.5 ps for ``core_clk`` (source latency 445.6 ps at an HB2 stage register, 256.1 ps at the HB2 output clock gate). The layout check could not be run on this database: it needs a SPEF, and the tree stage writes none.

Global route
------------

The first route converged after 13 extra iterations with no overflow and 1,309,198 um of wire::

    M2 64.39%   M3 44.62%   M4 43.48%   M5 16.97%   M6 28.17%   M7 2.81%
    global_route timing: setup WNS -389.1 ps TNS -165889.5 ps (slow), hold WNS -54.5 ps TNS -2029.0 ps (fast)

From the tree stage's -139.5 ps, the global-route estimate lost 250 ps, against 47 ps in :doc:`pass_2`. Electrical repair then took the worst path (lane 1's resampler input pointer, ``read_position[10]``) to -455.2 ps, and setup repair brought it to -292.7 ps (TNS -103.6 ns, 2,402 endpoints), unable to repair the rest. Hold repair started on 1,646 endpoints at -72.0 ps. To see where the 250 ps went, a session of its own read the tree database, routed it globally with the stage's own settings (layer RC and adjustments) and reported the worst path on the global-route estimate. It is the resampler's delay accumulator into its input pointer, one of the two risk paths of the requirements (``lane1.resampler.farrow.rate_stage[17]`` to ``read_position[10]``, 33 cells), at -389.1 ps, the same figure as the stage's::

    clock network delay at launch   508.4 ps     at capture   423.4 ps (CRPR +22.1)
    _192720_/Y  AOI22x1_ASAP7_75t_SL        14.2 fF   slew 159.3 ps   delay  83.0 ps  (+9.6 ps wire)
    _192739_/Y  O2A1O1Ixp5_ASAP7_75t_SL     18.0 fF   slew 375.7 ps   delay 157.5 ps  (+36.9 ps wire)
    data arrival 1680.2 ps, required 1291.1 ps

Three things add up on it. The launch register is clocked 85 ps after the capture register (63 ps after pessimism removal), and 58 ps above the specification's 450 ps of insertion. Two weak cells drive long wires: an ``O2A1O1Ixp5`` into 18.0 fF at 375.7 ps of slew costs about 194 ps with its wire, and an ``AOI22x1`` into 14.2 fF about 93 ps, where placement's estimate of the same nets was lower and repair had left them unbuffered. The rest is 33 cells of logic, which at placement alone was -120 ps (:doc:`place_5`). Setup repair later in the stage did not mend this path (-292.7 ps after it). The session's comparison of each endpoint's slack on both estimates stopped on an error in our own script and gave no table. So the first causes to fix are the clock arrival spread of the resampler's registers and repair of slew on weak drivers before global route, both items of the closure's clock-tree and electrical classes.

Global-route stage to its end
-----------------------------

The stage was later run again from the same tree database with the same settings, this time to its end (``make grt``, 8 threads, 2 h 22 min)::

    [INFO RSZ-0038] Inserted 689 buffers in 460 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1646 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    global_route_round1 timing: setup WNS -373.5 ps TNS -136724.2 ps (slow), hold WNS -48.8 ps TNS -3562.1 ps (fast)
    global_route clock tree: core_clk slow, 20290 pins, arrival 404.1 to 568.1 ps, spread 164.0 ps

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - first route
     - -389.1
     - -165.9
     - -54.5
   * - after setup repair, on the first route
     - -292.7
     - -103.6
     -
   * - second route, after hold repair and legalization
     - -373.5
     - -136.7
     - -48.8

The second route took 13 extra iterations to clear its overflow (1,353,516 um of wire) and gave back most of what repair had gained. Its wire is 3.4% longer than the first route's, and the two routes were not compared net by net. Hold repair spent 70 minutes and inserted 9 buffers (RSZ-0064), and why it stopped there was not read. The tree's arrivals spread over 164 ps at the slow corner, with 568 ps of insertion at the latest register. The database went on to the detailed route and a full sign-off run (:doc:`signoff_3`), to measure every class on the third synthesis, while the next pass addresses the timing (:doc:`pass_5`).

The first attempt at the stage was stopped in its hold repair, 70 minutes in, because no detailed route of a database this far from timing could lead to a sign-off run in the time left, and the machine's memory was needed for the kit-update ECO's detailed route (:doc:`eco_2`). Not run: the rest of the global-route stage, the detailed route, finishing and a sign-off run.
