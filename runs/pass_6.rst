Pass 6: A2O1A1Ixp33 barred, and a global-route stage that repairs after every route
=================================================================================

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

Resistance-aware layers gained 141 ps of setup and three quarters of the total negative slack at the first route, with 1% less wire. The stage takes all three changes. The first trial's total negative slack is twice that of the fifth pass's first route (-52.3 ns on its own tree), so a third trial with resistance-aware layers and without the critical nets ran beside the stage (6 threads). Its first route read exactly what the stage's did, to the tenth of a picosecond and the last um of wire, so the preference for critical nets changed nothing there. The stage at 8 threads and the second trial at 6 also read the same.
