ECO 1: the kit update on the second pass's database, to its incremental global route
====================================================================================

The kit-update ECO stage (``eco/eco.tcl``, commit aebe7a0's script with the shared detailed route) was run by hand on the second pass's final database and SPEF (:doc:`pass_2`), since the third pass has no final database. It ran with 6 threads, the kit files of ``make eco-kit`` and ``RXFE_ECO_BUILD`` set to a folder of its own. Timing is the stage's own report in the flow SDC, at the slow corner for setup and the fast corner for hold.

Banned instances and replacement
--------------------------------

::

    eco: banned instances before: aoi_oai_three_input 1732 slvt_below_x1 31008 other 0
    eco: 31008 cells on a same-footprint twin, 1732 decomposed into 3477 cells
    eco: 468 resized registers set back to their masters
    eco: repair resized 4589 cells and added 463

Every SLVT cell below x1 took its LVT twin in place, and every AOI or OAI cell with a three-input group became an AND3 or OR3 in front of a smaller AOI or OAI (for example ``OAI33xp33`` into two ``OR3x1`` and a ``NAND2xp33``), each plan checked against the Liberty functions before any change.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - closed database, its own SPEF
     - -175.6
     - -28.0
     - -7.0
   * - raised extraction, before the replacement
     - -165.8
     - -41.0
     - -5.9
   * - after replacement and repair, raised wires and estimated changed nets
     - -81.2
     - -20.2
     - +10.0

The raise cost 13 ns of total slack. The worst slack read 9.8 ps better on the new extraction than on the closed database's own SPEF, which was extracted after fill, and we have not traced that path. Repair then took setup to -81.2 ps on its own estimate, led by lane 1's HB1 product rows, and mended the 70 hold endpoints with 69 buffers.

Routing
-------

Legalization moved only new and resized cells. The wires of 17,761 changed nets were taken off, and those of 68,602 nets beside the 6,144 changed cells too, as a guard against DRT-1231. The incremental global route of those nets then ran for about an hour and three quarters without printing a further iteration, disabling the non-default rule of three clock nets to reduce congestion, and we stopped the run (2 h 18 min in all) before it ended.

Not run: the detailed route, finishing, final timing, the ECO check on an ECO database and the sign-off run of ``signoff/rxfe_eco.toml``. The neighbour rip-up touches 40% of the nets, which makes the ECO route close to a full detailed route. Now that the detailed route retries on DRT-1231, a smaller rip-up is the first thing to try.
