ECO 2: the kit update without the neighbour rip-up
==================================================

:doc:`eco_1` took the wires off 68,602 nets beside the changed cells, and its incremental global route had not ended after an hour and three quarters. ``eco/eco.tcl`` now takes the wires off only the nets whose pins changed, and leaves a pin that loses its access to the detailed route's retry (``flow/route_retry.tcl``). This run is the same stage on the same input as :doc:`eco_1`: the second pass's final database and SPEF, 4 threads, ``RXFE_ECO_BUILD`` a folder of its own, the kit files of ``make eco-kit``.

Up to repair, every figure equals :doc:`eco_1`'s (the stage is deterministic at a fixed thread count): 1,732 AOI/OAI instances with a three-input group and 31,008 SLVT instances below x1 before, none after; 3,477 cells from the decompositions; repair resized 4,589 cells and added 463; setup -81.2 ps (TNS -20.2 ns) and hold +10.0 ps on the raised wires and the repair estimate. SLVT share fell from 22.72% to 6.43% of 180,354 cells.

Routing, from the stage's log:

- 17,761 nets to route, 15,553 of them with their wires taken off (the rest had none).
- The incremental global route ended within 15 minutes of the stage's start (raised extraction written at 21:55, global-route database at 22:09), against more than 105 minutes with the neighbour rip-up.
- The detailed route's pin access took 16.7 minutes. Its first iteration had covered 30% of the die after 19.7 minutes, with 17,380 violations and 44.5 GB of memory, still rising.

The run was stopped there, because the machine's memory was full and the fourth pass's clock tree was running beside it. The global-route database (``6_eco_global_route.odb``) was kept in the run's build folder. Not run: the rest of the detailed route, finishing, the ECO check and the sign-off run of ``signoff/rxfe_eco.toml``.

The detailed route's first iteration re-covers the whole die even for 17,761 nets, and its memory approached the full route's (47.8 GB at 14 threads, :doc:`pass_2`) at 4 threads, so the ECO's detailed route must run alone on this machine.
