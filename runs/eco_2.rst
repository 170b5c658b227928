ECO 2: the kit update without the neighbour rip-up
==================================================

:doc:`eco_1` took the wires off 68,602 nets beside the changed cells, and its incremental global route had not ended after an hour and three quarters. ``eco/eco.tcl`` now takes the wires off only the nets whose pins changed, and leaves a pin that loses its access to the detailed route's retry (``flow/route_retry.tcl``). This run is the same stage on the same input as :doc:`eco_1`: the second pass's final database and SPEF, 4 threads, ``RXFE_ECO_BUILD`` a folder of its own, the kit files of ``make eco-kit``.

Up to repair, every figure equals :doc:`eco_1`'s (the stage is deterministic at a fixed thread count): 1,732 AOI/OAI instances with a three-input group and 31,008 SLVT instances below x1 before, none after; 3,477 cells from the decompositions; repair resized 4,589 cells and added 463; setup -81.2 ps (TNS -20.2 ns) and hold +10.0 ps on the raised wires and the repair estimate. SLVT share fell from 22.72% to 6.43% of 180,354 cells.

Routing, from the stage's log:

- 17,761 nets to route, 15,553 of them with their wires taken off (the rest had none).
- The incremental global route ended within 15 minutes of the stage's start (raised extraction written at 21:55, global-route database at 22:09), against more than 105 minutes with the neighbour rip-up.
- The detailed route's pin access took 16.7 minutes. Its first iteration had covered 30% of the die after 19.7 minutes, with 17,380 violations and 44.5 GB of memory, still rising.

The run was stopped there, because the machine's memory was full and the fourth pass's clock tree was running beside it. The global-route database (``6_eco_global_route.odb``) was kept in the run's build folder.

Detailed route from the saved global route
------------------------------------------

The detailed route became a stage of its own (``eco/eco_route.tcl``), which ``eco/eco.tcl`` sources and which also runs from the saved global-route database. It was run that way at 14 threads, alone on the machine for its first attempt:

- Attempt 1: pin access took 16.7 minutes; at 60 to 70% of the first iteration (22.5 minutes) the router stopped with ``DRT-1231 Pin lane1.cic.comb3[55]$_DFF_P_/SE does not have access point``.
- The retry took the wires off that cell's 3 nets and ran again (``detailed route: DRT-1231 on 1 pins, wires taken off 3 nets, attempt 2``), as written.
- Attempt 2: the first iteration ended with 88,826 violations in 32.0 minutes (peak 47.8 GB), the second with 38,892 in 43.5 minutes, part of it with the CI run beside it and 16 GB in swap.

The full detailed route of the second pass had 43,290 violations after its first iteration and 6,843 after its second, and took eight iterations in 1 hour 45 minutes (:doc:`pass_2`). The ECO's route, over 17,761 changed nets among wires that stay, starts with twice as many violations and falls more slowly, so it is no cheaper than a full route here. The run was stopped at the start of its third iteration, since it could not end, be finished and be checked in the session's time. Not run: the rest of the detailed route, finishing, the ECO check on an ECO database, the hand-off views and the sign-off run of ``signoff/rxfe_eco.toml``.

Two things are left to try: a route of the changed nets alone with the other wires held (the way ``signoff help closing`` describes for metal-only ECOs, from the DEF with the held nets made special), and a full detailed route of the ECO's placement from its global route, which costs the same as the block's own.
