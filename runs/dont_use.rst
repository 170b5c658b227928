Dont-use list
=============

The platform's stock list bars every xp drive, and every cell that the kit update will ban is an xp drive, so the stock list would leave the update's ECO nothing to do. We started from a list that allows them, ``DFFHQx4_ASAP7_75t_*`` (no scan twin), ``SDF*`` (swapped in by our scan stage) and ``ICG*`` (instantiated by the RTL only), and kept the HB delay cells out of placement repair only, for hold repair after the clock tree.

In the placed database of :doc:`place_2`, 106,989 of 157,547 instances are xp drives, and 31,252 of them are SLVT cells below x1, which the update bans. Placement showed no cause to bar them: ``check_placement`` was clean, ``repair_design`` left no slew or capacitance violation, and none of the worst paths turns on an xp cell's drive more than on its depth. Pin access and slew on long routed nets still have to be judged after detailed routing, which no run has reached.

A2O1A1Ixp33
-----------

Every M1 marker of the fourth pass's sign-off and of ECO 4 sits in an ``A2O1A1Ixp33_ASAP7_75t_R`` (:doc:`eco_4`). The lower end of its C pin (y = 0.081 um in the cell) lies on an M2 track, and the router lands a via exactly there. It then adds two M1 patches beyond the via, in the fourth pass's DEF::

    NEW M1 ( 28917 164079 ) RECT ( -9 11 9 27 )
    NEW M1 ( 28917 164079 ) RECT ( -9 27 9 37 )  ;

The patch ends 37 nm past the pin, 10 nm from the lower stub of Y (x = 0.262 um) and 4 nm from the cell's M1 obstruction, both of which are in the kit's LEF. The router's own check accepted it in every run, and the DRC deck flags it. Of the 1,621 instances in the fourth pass, two carried the markers.

From the sixth pass on, ``A2O1A1Ixp33_ASAP7_75t_*`` is on the dont-use list of synthesis and of every repair stage. Synthesis then gave 141,211 logic cells against 140,879 with the cell, and placement read -39.3 ps of setup against -31.3 ps.
