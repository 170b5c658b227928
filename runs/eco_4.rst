ECO 4: the kit update routed from the guides
============================================

This run finishes ECO 3 (:doc:`eco_3`). It starts from that run's saved global route on the fourth pass's final database, with every remaining signal wire taken off, so that the detailed route works from the guides of every net as the block's own route does. The replacement, repair and global route are ECO 3's (``eco/eco.tcl`` of commit 04e8122) and are not repeated here. The wires were taken off by a short script with the same loop that ``eco/eco.tcl`` runs from commit 938e8d5, and the route, finishing and checks ran with the stage of commit cfe613c.

Detailed route
--------------

The detailed route (``eco/eco_route.tcl``) ran alone at 14 threads. It converged in ten iterations::

    [INFO DRT-0199]   Number of violations = 50367.
    [INFO DRT-0199]   Number of violations = 9554.
    [INFO DRT-0199]   Number of violations = 7481.
    [INFO DRT-0199]   Number of violations = 320.
    [INFO DRT-0199]   Number of violations = 24.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:12:53, elapsed time = 01:47:24, memory = 42280.29 (MB), peak = 47798.85 (MB)
    FLOW FAIL: detailed route wrote no build/rxfe_eco_p4/eco_drc.rpt

The first attempt ended clean, and then failed. The retry procedure (``flow/route_retry.tcl``) handed the route command to OpenROAD's ``tee`` in braces, and ``tee`` runs its command as a list of words without substituting variables. The router therefore wrote its report to a file named ``$drc_report`` in the project's root (empty, since the route was clean), the procedure found nothing at the path it expected, and the stage stopped before it wrote its database. We first took the missing report for a router that writes none when it ends clean, and commit cfe613c counted the violations from the log in that case. Once the stray file was found, the procedure was changed to build the command as a list, and a missing report fails again. A test with a stand-in router command in OpenROAD wrote its report at the given path and failed without one. ECO 3's route ran through the same procedure, so its report path was wrong as well, which did not change what it recorded, since that route stopped unfinished.

The route was run again from the same global route, with the same thread count, and repeated the first one iteration for iteration (50,367, 9,554, 7,481, 320, 24, 9, 9, 1, 1 and 0 violations) in 1 h 42 min. The stage then wrote its database, with the count taken from the router's last iteration line (the fallback of commit cfe613c)::

    drc_violations 0
    antenna_nets 0

Both routes peaked at 47.8 GB resident, with up to 15 GB more in swap, since the machine has 47 GB. The block's own detailed route of the fourth pass had 47,832 and 8,736 violations after its first two iterations (:doc:`signoff_3`), so the ECO's route behaves like the block's.

Finishing and our own checks
----------------------------

``make eco`` then placed fillers (460,325, none of them banned), extracted the raised parasitics, wrote the GDS, netlist, DEF and SPEF, and timed both modes, in 7 minutes. ``make eco-check`` and its two cases ran on the result::

    ECO CHECK PASS banned cells: no instance of the 101 banned masters among 650006 instances
    ECO CHECK PASS macros: 20 macros at their places and orientations
    ECO CHECK PASS transit stages: 385 west, 385 centre, 385 out registers with their masters and places
    closed database:  ECO CHECK FAIL banned cells: 33745 instances of 65 banned masters
    one macro moved:  ECO CHECK FAIL macros: moved or changed: 1 (control.schedule.delay_memory.memory ... at (120852, 4320) R0, was ... at (120852, 2160) R0)

Our layout check on the ECO database, with its raised SPEF (``make check-layout LAYOUT_DB=build/rxfe_eco_p4/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - ECO 4
     - Bar
   * - SLVT share
     - 22.8% of 181,201 cells
     - 5.7% of 183,496 cells
     - at most 35%
   * - insertion delay, slow corner (ps)
     - 518.3
     - 526.0
     - 450
   * - skew over registers and macros, slow / fast (ps)
     - 162.1 / 123.4
     - 163.2 / 125.6
     - 60 / 40
   * - transit stages
     - in their fences, 128.62 and 126.80 um apart
     - the same
     - three stages in their fences

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - closed database, its own SPEF (ECO 3)
     - -391.0
     - -153.4
     - -43.6
   * - after replacement and repair, estimate for changed nets (ECO 3)
     - -501.1
     - -180.4
     - +5.4
   * - ECO database, raised extraction, final timing of the flow
     - -505.1
     - -240.1
     - -16.6
   * - shift mode, the same database
     - +769.2
     - 0
     - +4.0

The routed ECO database reads 4 ps of setup below the repair's estimate, and 60 ns more total negative slack, because the estimate covered only the changed nets and the raised extraction is read on every net. Hold came out 22 ps worse than the estimate. Seven endpoints miss, the worst at a write-data input of a schedule macro (``control.schedule.nco_memory.memory/wd_in[24]``, -16.6 ps). The risk path into ``read_position`` is still the worst path (-407.5 ps in the flow's report), and the epoch load through the schedule macro has +495.9 ps.

Sign-off run
------------

::

    signoff run signoff/rxfe_eco.toml -D closed_dir=pass4 -D eco_dir=rxfe_eco_p4 -j 12 --record --out build/signoff/eco_p4
    SIGNOFF FAIL rxfe-eco (not signed off): 25 passed; failed: rtl, routing, slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

The run took 88 minutes at 12 jobs. Its figures are recorded in ``runs/signoff.csv`` under ``rxfe-eco``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result on ECO 4
     - The fourth pass (:doc:`signoff_3`)
   * - slack
     - setup -505.1 ps (func, slow), 3,319 endpoints, TNS -240.2 ns; -131.7 ps at the typical corner; hold -16.6 ps (fast), 7 endpoints, in both modes
     - setup -384.2 ps, 2,435 endpoints; hold -41.8 ps, 165 endpoints
   * - clocks
     - port registers up to 61.2 ps from the mean against 45.5 ps (59 of 1,936), 49.1 ps at the typical corner (33); clock slew up to 134.4 ps against 60 ps at the typical corner, 82 pins
     - 61.0 ps (59); 126.9 ps, 59 pins
   * - electrical
     - pass
     - 20 pins over the slew limit at the slow corner
   * - routing
     - 4 M1 spacing markers
     - 2 M1 spacing markers
   * - rtl
     - 304 of 21,370 registers' next states differ
     - pass
   * - ir
     - 1.97% (VDD) and 1.84% (VSS) at 251.0 mW
     - 1.97% and 1.84% at 250.7 mW
   * - frozen
     - pass: ports, pins, pin order, outline and clock tree as in the closed database
     - not applicable

Every other group passed: lock, size (139,822 logic cells), design, bench, structure, coverage, equivalence with the synthesized netlist, mutants, gate-level simulation (24 of 24), DRC, LVS, grid, parasitics, corners (each on the raised rules), crossings, placement, power, exceptions, constrained, SDC, macros and goals.

The ECO's own repair took the electrical group from 20 slew misses to none, and hold from -41.8 to -16.6 ps. Setup lost 121 ps to the raised capacitance and the LVT twins of the SLVT cells, close to ECO 3's estimate of -501.1 ps. The specification's 45 ps of setup margin for the ECO was never there to spend, because the database was not closed.

The four M1 markers lie at two places, and both are in an ``A2O1A1Ixp33_ASAP7_75t_R`` cell (``_210930_`` at (28.9, 164.1) um, mirrored, and ``_256519_`` at (170.6, 102.6) um), between the net on its C input and its output Y or the cell itself. The first place carries the fourth pass's two markers, although every signal net was routed again from its guides, so they do not come from the old wires. In the cell's own frame both markers sit at (0.257, 0.05) um, between the lower end of the C pin (x 0.234 to 0.252 um, from y 0.081 um) and the lower stub of Y (x 0.262 to 0.306 um, y 0.037 to 0.055 um). We read the M1 and V1 shapes of the ECO's GDS at both places with KLayout. In both, the M1 of pin C is drawn 35 to 37 nm past the pin's lower end (to y 164.116 um at the first place, under a V1 at 164.070 to 164.088 um, and to y 102.644 um at the second), which leaves 10 nm to Y's stub beside it. So the router's own metal on C, which its rule check accepts, makes the marker. The next step is to keep the router off that end of the pin, or the cell out of the flow, and to look for the same pattern in the cell's other flavours.

The RTL comparison reads the RTL of this checkout, in which the resampler's delay and rate sums are split over the slot and update edges (three commits after the fourth pass), while the ECO database keeps the fourth pass's netlist. Its differing registers include ``lane0.resampler.farrow.fraction``, and the new sum registers (``delay_low_sum``) have no partner in the netlist. To confirm the cause, the rtl group alone was run on the same ECO database from a checkout of commit 60d4455, the fourth pass's RTL, with this configuration, and it passed (``SIGNOFF PARTIAL rxfe-eco (not signed off): 1 passed``). On an ECO of a database built from this checkout, the group compares like with like.

Views
-----

``make eco-views ECO_BUILD=build/rxfe_eco_p4`` wrote the LEF, the netlist, the SDC and the views SDC, the pin order, and the Liberty and SPEF for the slow, typical and fast corners, each corner in a session of its own, every SPEF from the raised rules. The fast corner's own check in that session reads the same hold miss at the schedule macro (``wd_in[24]``, -16.1 ps).

Not run
-------

The scan shift through every chain was not run on the ECO netlist. Our scan check takes the chain list that the placement stage writes, and the fourth pass's list has been replaced in the build folder by the fifth pass's, whose chains differ. A run with the fifth pass's list was started by mistake and stopped. The ECO changes no scan connection by design, but that is not a measured result. No ECO was run on a closed database, since none exists.
