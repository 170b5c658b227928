ECO 3: the kit update on the fourth pass's routed database
==========================================================

The kit-update ECO stage (``eco/eco.tcl`` of commit 04e8122) was run on the fourth pass's final database and SPEF (:doc:`signoff_3`), the best routed database of the current synthesis, with the kit files of ``make eco-kit`` and its own build folder. The closed database misses timing by 391 ps, so this run tests the ECO's steps on a full routed block and does not show whether the ECO can hold the targets. The stage ran at 6 threads up to its incremental global route (``RXFE_ECO_STOP=global_route``), and its detailed route ran from the saved global route at 10 threads beside other work.

Banned instances and replacement
--------------------------------

::

    eco: banned instances before: aoi_oai_three_input 1638 slvt_below_x1 32107 other 0
    eco: 32107 cells on a same-footprint twin, 1638 decomposed into 3282 cells
    eco: 201 resized registers set back to their masters
    eco: repair resized 2453 cells and added 651
    eco: 15384 nets to route, 13089 of them ripped up here

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - AOI or OAI cell with a three-input group
     - 1,638
     - 0
   * - SLVT cell below x1 drive
     - 32,107
     - 0
   * - SLVT share of all cells
     - 22.80% of 181,201
     - 5.68% of 183,496

Timing
------

Timing is the stage's own report in the flow SDC, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - closed database, its own SPEF
     - -391.0
     - -153.4
     - -43.6
   * - raised extraction, before the replacement
     - -424.0
     - -189.7
     - -45.4
   * - after replacement and repair, on the raised wires and estimated changed nets
     - -501.1
     - -180.4
     - +5.4

The raise alone cost 33 ps and 36 ns of total slack. Moving 32,107 SLVT cells to their LVT twins took setup to -629.4 ps before repair (the repair log's first row), and repair (3,703 cells resized, 1,644 of them up, 299 buffers for slew, 335 for hold) brought it back to -501.1 ps, led by the resampler's risk path (``lane1.resampler.farrow.read_position[11]``). Hold was met at its 10 ps margin.

Routing
-------

The wires of the 13,089 changed nets that had any were taken off, and the whole stage up to the saved global route took 24 minutes. The detailed route (``eco/eco_route.tcl``) then ran from the saved global route::

    [ERROR DRT-1231] Pin control.request_fifo.gen_entry\[8\].word\[5\]$_DFF_P_/SE does not have access point
    detailed route: DRT-1231 on 1 pins, wires taken off 4 nets, attempt 2
    [INFO DRT-0199]   Number of violations = 87505.
    [INFO DRT-0199]   Number of violations = 42968.
    [ERROR DRT-1231] Pin lane0.resampler.farrow.word_late\[21\]$_DFF_P_/SI does not have access point
        Completing 60% with 70852 violations.

The first attempt stopped with DRT-1231 at 90% of its first iteration (38 minutes), on the scan enable of a register that the ECO had not touched. The retry took the wires off that cell's four nets and started again. Its first iteration ended with 87,505 violations and its second with 42,968, and in its third the count rose to 70,852 at 60%, with a second DRT-1231 on another untouched register. The run was stopped there (3 h 25 min after the detailed route began, part of it with 16 GB in swap while a clock tree trial ran beside it), since it was not converging. The block's own full detailed route had 47,832 and 8,736 violations after the same two iterations (:doc:`signoff_3`).

We then counted the wires in the saved global-route database. It holds wires on 102,028 signal nets. The closed database had wires on 180,891 of its 181,243 signal nets, and the stage had taken off or left unwired 15,384 changed nets, so about 63,000 nets lost their wires between the rip-up and the database that the global route wrote. We infer that the incremental global route takes the wires off every net that it routes again, which it does well beyond the changed nets. The detailed route therefore started on a block with a third of its nets unrouted among old wires, which explains its violation count.

Fix
---

``eco/eco.tcl`` now takes the wires off every other signal net once the incremental global route has ended, so that the detailed route starts from the guides of every net, as the block's own route does. A test of that step on this run's global-route database took the wires off the remaining 102,028 nets and left guides on 183,186 of 183,540 nets (the rest are supply and unconnected nets). The detailed route then costs what the block's own does (about 2 h 15 min at 14 threads and 47 GB, :doc:`pass_4`), and is expected to end as that one did. It has not been run.

Not run
-------

The ECO's detailed route did not end, so there is no ECO database. Finishing, the raised-rule extraction and final timing, our own ECO check on an ECO database and its failing cases, the ECO's hand-off views and the sign-off run of ``signoff/rxfe_eco.toml`` were not run.
