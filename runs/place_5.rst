Placement 5: the carriers' initial registers, and no ring regions
===================================================================

:doc:`place_4` left the mixer ring regions in the flow with 1,400 overflows after three extra global-route iterations, and named two placements not yet tried. This record holds the trials of the shared initial-value registers, and the placement that the fourth pass takes.

Each trial read the third pass's power-grid database (flow of commit 090a851, ring regions in), changed the regions at the head of a copy of ``flow/global_place.tcl``, and ran that copy and ``flow/place.tcl`` with 4 threads in a build folder of its own. Each placement was then routed once with ``global_route -congestion_iterations 3 -allow_congestion`` (clock nets unbuilt), as in :doc:`place_4`. Timing is at the end of ``flow/place.tcl``: ideal clocks, placement parasitics, slow corner for setup and fast corner for hold.

The initial-value region
------------------------

Words 0 to 4 of ``control.regs.gen_carrier`` hold each carrier's initial frequency and ramp (320 flip-flops and their 20 clock gates). Both lanes load them into their rings when a carrier starts.

- **Between the rings, south (30 x 24 um at the core's south edge).** Both runs stopped in the first legalization with DPL-0017 on a member of the region. The region lay wholly on the schedule macros, which stand at the south edge between the two ring regions (die x 120.9 to 154.3 um, y 2.2 to 86.2 um), so there was no site for it. The gap between the ring regions is the schedule column; there is no room for these registers south of it.
- **North of the schedule macros (30 x 15 um, core y 84.5 to 99.5 um, under the transit band).** Legal, and the best timing of any placement of this synthesis. Global route overflowed over the schedule column.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow after 3 extra iterations
     - Where (40 x 20 um bins, die um)
   * - no regions
     - -130.6
     - -97.4
     - -13.9
     - 6
     - 5 at (120, 100)
   * - ring regions (:doc:`place_4`)
     - -99.6
     - -7.5
     - -14.3
     - 1,400
     - 325 at (80, 40), 280 at (120, 60), 280 at (120, 40)
   * - ring regions, initial registers north of the schedule
     - -53.9
     - -10.0
     - -14.1
     - 3,113
     - 1,098 at (120, 60), 992 at (120, 40), 597 at (120, 80)

With the initial registers north of the schedule macros, the overflow is on M4 (1,262) and M6 (1,406), the horizontal layers, over the schedule column between 40 and 100 um of height. M4 is under the macros' obstruction there, which leaves M6 as the only horizontal layer that crosses the column. Of the nets named in the overflowing cells there, 10,352 entries are repair-buffer nets and 4,263 unnamed synthesis nets; among named ones the schedule's write address, the register block's gated clocks and word enables lead. So moving the initial registers did not take the crossing off the column: with each lane's ring pressed against one side of it, the repair trees and the control nets between the two sides still cross it.

The worst endpoints of that placement were lane 0's frequency accumulator (``lane0.mixer.ring_freq[190]``, -53.9 ps), lane 1's resampler input pointer (``read_position[11]``, -45.0 ps) and lane 0's HB1 product rows (-43.2 ps).

Decision
--------

No ring regions (commit e76b90c). It is the only placement of this synthesis whose global route keeps a handful of overflows, and a detailed route is needed for a sign-off run. Its setup is 77 ps worse than the trial with the initial registers north of the schedule, so the ring placement stays open, now with the cause located: the horizontal capacity over the schedule column. Not tried: the ring regions a channel away from the column, and the schedule pair turned so that its pins face north.

``make place`` from commit e76b90c gave the same figures as the no-region trial: setup WNS -130.6 ps, TNS -97.4 ns, hold -13.9 ps.
