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
