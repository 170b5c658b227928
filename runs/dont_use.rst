Dont-use list
=============

The platform's stock list bars every xp drive, and every cell that the kit update will ban is an xp drive, so the stock list would leave the update's ECO nothing to do. We started from a list that allows them, ``DFFHQx4_ASAP7_75t_*`` (no scan twin), ``SDF*`` (swapped in by our scan stage) and ``ICG*`` (instantiated by the RTL only), and kept the HB delay cells out of placement repair only, for hold repair after the clock tree.

In the placed database of :doc:`place_2`, 106,989 of 157,547 instances are xp drives, and 31,252 of them are SLVT cells below x1, which the update bans. Placement showed no cause to bar them: ``check_placement`` was clean, ``repair_design`` left no slew or capacitance violation, and none of the worst paths turns on an xp cell's drive more than on its depth. Pin access and slew on long routed nets still have to be judged after detailed routing, which no run has reached.
