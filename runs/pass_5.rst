Pass 5: split resampler sums and routability-driven placement, to a global-route probe
======================================================================================

:doc:`pass_4` lost 250 ps between the tree stage and global route, most of it on the resampler's delay accumulator. Two causes were read from its databases, and the fifth pass fixes both.

Causes
------

Global route against the placement estimate. On the fourth pass's tree database, routed globally with the stage's own settings, the worst path read -389.1 ps on the global-route estimate and the same database read -139.7 ps (worst path elsewhere) on the placement estimate. Net by net along the risk path, about two thirds of the 38 wires matched within 30%, but a few carried far more::

    net          global route   placement estimate   pin box
    _134128_       17.42 fF          2.75 fF          15.8 um
    net15469       16.33 fF          8.68 fF          50.1 um
    net3023        13.81 fF          7.83 fF          45.2 um

The guides of ``_134128_``, whose two pins lie 15 um apart at y = 125.4 um, run north on M3 to the core's top edge (y = 170 um), east on M4 and back down on M5, 119 um in all. Both lanes' resampler FIFO macros stand at the centre of the north row (x = 129.2 to 146.0 um, y = 136.1 to 169.7 um), the centre transit fence stands right below them (y = 102.0 to 122.0 um), and the macros block M1 to M4. The net's pins lie in the 14 um strip between the two, where the horizontal tracks run out.

Logic depth. The risk path was 24 logic cells and 7 repair buffers, most of them the carry of the 34-bit delay sum.

Fixes
-----

- RTL: the low 16 bits of the delay sum are added on the slot edge for each carrier, ahead of the slot mux, and the update edge keeps an 18-bit adder with carry-in (the specification, RTL freeze). The bench group passes (16 of 16 items) on the changed RTL. Synthesis gave 140,879 logic cells (139,822 before) and 21,400 flip-flops.
- Global placement is routability driven (``-routability_driven``). Its weighted congestion went from 1.93 to 1.35 in two rounds, short of the placer's target.

Results of the first change and the placement
---------------------------------------------

Built with ``make`` through the tree stage (6 threads up to placement, 8 for the tree), then routed globally in a session of its own with the global-route stage's settings and no repair.

.. list-table::
   :header-rows: 1

   * - Point
     - Pass 4 setup (ps)
     - Pass 4 TNS (ns)
     - Pass 5 setup (ps)
     - Pass 5 TNS (ns)
   * - placement
     - -130.6
     - -97.4
     - -31.3
     - -8.7
   * - tree, before its repair
     - -191.8
     - -204.9
     - -111.2
     - -71.3
   * - tree, repaired (hold)
     - -139.5 (-18.7)
     - -15.2
     - -92.3 (-27.5)
     - -2.7
   * - first global route (hold)
     - -389.1 (-54.5)
     - -165.9
     - -220.0 (-37.4)
     - -105.2
   * - risk path, first global route
     - -389.1
     -
     - -86.8 (``lane1 read_position[9]``)
     -

The first global route converged with no overflow after 11 extra iterations, with 1,402,093 um of wire (7% more than the fourth pass's, from the spreading). The worst endpoints there are lane 0's rate update (``rate[39]``, -220.0 ps), the new low delay sums on the slot edge (-177.9 ps), HB2 and HB1 product rows (-185.4 and -175.7 ps) and the register block's mixer read (-171.4 ps).

What the worst paths still show:

- Synthesis builds the sums as ripple carries. The slot-edge path to ``delay_low_sum[16]`` is 14 majority cells in a row (``MAJx2``, ``MAJIxp5``) for a 16-bit sum, and the netlist holds 12,653 majority cells. ABC maps to its 909 ps target without wires, so it has no reason to build a faster carry.
- Launch clocks come late. On the five worst paths the launch register is clocked 50 to 78 ps after the capture register (for example 462.8 against 385.1 ps). The mean arrivals of gated and ungated registers, unit by unit on the same route, agree within 6 ps in the register block (438.0 and 438.6 ps) and the halfbands, and differ by up to 30 ps in the output stages (lane 0: 428.2 gated, 457.9 ps ungated) and 21 ps in lane 0's mixer, so most of the spread lies between leaves of one kind.
- Weak cells drive long wires before repair: a ``NOR5xp2`` into 14.1 fF at 699.5 ps of slew on the mixer read, an ``XNOR2xp5`` into 18.7 fF on the rate update. The global-route stage's electrical repair comes after this probe.

A second trial
--------------

A second RTL change moved the low 32 bits of the rate update to the slot edge as well, and synthesis was given a 640 ps ABC target (``ABC_CLOCK_PERIOD_IN_PS``) to make it build faster carries. ABC kept its ripple carries (12,882 majority cells, 140,570 logic cells), and placement read worse::

    place timing: setup WNS -105.5 ps TNS -18081.4 ps (slow), hold WNS -14.1 ps TNS -1955.8 ps (fast)

The worst endpoint was the new 33-bit slot-edge sum (``lane1.resampler.farrow.rate_low_sum[32]``, 26 cells deep), then the Farrow's ``d3_early`` terms and HB1 product rows. Both changes were taken back and the flow keeps the first change only. The two were built together, so which of them cost the 74 ps was not separated.

Also in the flow for the next pass, and not yet run past global placement: ``test_mode`` is released for the global-route stage's electrical repair (the scan-enable slew of :doc:`signoff_2`), and both ends of every scan chain are ungated flops (the port-register skew of :doc:`signoff_2`).

Not run on this pass: the global-route stage with its repair, the detailed route and sign-off.

The placement built again
-------------------------

The fifth pass was built again from synthesis with the flow of commit 04e8122, whose scan stitching ends every chain on ungated flops. Placement timing came out within 0.3 ns of total slack of the first build (-8,728.6 ps then)::

    repair_design timing: setup WNS -908.2 ps TNS -951673.0 ps (slow), hold WNS -14.1 ps TNS -1832.0 ps (fast)
    place timing: setup WNS -31.3 ps TNS -8595.1 ps (slow), hold WNS -14.1 ps TNS -1871.5 ps (fast)

The tree stage on it was a trial of changed settings (trial A of :doc:`cts_4`). It read -293.2 ps at its first global route, and the global-route stage was stopped there, so the release of ``test_mode`` for that stage's repair has still not run.

The tree stage with gate clones
-------------------------------

On that placement, the tree stage of commit feaf414 (trial F of :doc:`cts_5`) made 333 gate clones, and its repair of their enables inserted 335 buffers in 134 nets::

    cts_repaired timing: setup WNS -117.3 ps TNS -2569.7 ps (slow), hold WNS -38.4 ps TNS -282.2 ps (fast)

The global-route stage of commit 2a21faf then started with ``test_mode`` released. Its first route had no overflow after 11 extra iterations, with 1,402,200 um of wire::

    global_route timing: setup WNS -204.3 ps TNS -52330.8 ps (slow), hold WNS -49.8 ps TNS -2189.0 ps (fast)

That is 15.7 ps and 52.9 ns better than the first build's probe on its own tree (-220.0 ps, TNS -105.2 ns), on a different placement of the same flow. The stage's electrical repair then fixed 540 slew and 3 capacitance violations (614 buffers, 370 cells resized), and its setup repair on global-route parasitics ended at::

    final |     130 |    1774 |      214 |      3 |   398 |    +0.1% |  -33.448 |     -361.9 |     -114.5 |      5 | lane0.resampler.farrow.delay_low_sum\[15\]$

that is -33.4 ps with 5 endpoints left, against -373.5 ps at the end of the fourth pass's stage. Hold repair then met its 15 ps margin on 2,439 endpoints with 31 buffers, and legalization moved cells by at most 20.1 um. The second setup repair, which follows legalization, stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_160347_/Y' and net '_108250_' at grid (163875, 134235): found route to 2 pins, expected 3
    Error: global_route.tcl, 82 RSZ-0074

The hold repair and legalization had changed nets after the route that the parasitics come from, and the resizer found one whose route reaches fewer pins than the net now has. The fourth pass ran the same sequence without meeting such a net. The stage wrote no database, so the 1 h 40 min of the stage were lost. It now routes the design again between legalization and that repair, as it does after the round, which costs one more global route (about 25 minutes). That has not been run, and the stage, the detailed route and sign-off of this pass are still to come.

The global-route stage with a route before the last repair
----------------------------------------------------------

The stage of commit beab3bb ran on the same tree database at 8 threads. Its first route, electrical repair and setup repair repeated the figures above exactly (-204.3 ps, then -33.4 ps). The later steps read::

    global_route_hold1 timing: setup WNS -289.5 ps TNS -28747.4 ps (slow), hold WNS -2.3 ps TNS -5.0 ps (fast)
    final |      97 |    1033 |      103 |      2 |   291 |    +0.0% |  -72.614 |     -737.0 |     -242.6 |      6 | lane0.resampler.farrow.delay_low_sum\[15\]$
    global_route_round1 timing: setup WNS -211.8 ps TNS -18098.9 ps (slow), hold WNS -18.3 ps TNS -38.7 ps (fast)
    global_route clock slew: worst 94.2 ps at gate_clone_129/CLK, 1 of 21733 clock pins over 80 ps (slow)
    global_route clock tree: core_clk slow, 20292 pins, arrival 404.7 to 504.2 ps, spread 99.4 ps
    global_route clock tree: core_clk fast, 20292 pins, arrival 251.7 to 324.2 ps, spread 72.6 ps

The last route had no overflow after 13 extra iterations and 1,468,370 um of wire, with M2 at 66% of its capacity, M5 at 21% and M7 at 6%.

So each route after a repair took back most of what the repair had gained. Legalizing the first repair (1,774 cells resized, 214 buffers, 31 hold buffers) moved cells by 0.1 um on average and up to 20.1 um, and raised the placement's wire length from 963,806 to 999,037 um (4%), which the next route read as -289.5 ps. The second legalization changed the wire length by 0.05%, yet the route after it read -211.8 ps against the repair's own -72.6 ps, because the repair had timed its new and changed nets on placement estimates.

The two worst paths of the last route, read from the stage's database with its own settings, show where the time goes::

    Cap   Slew  Delay   Time   Description
   12.0  547.6  256.9 1080.4 ^ _157362_/Y (NAND2xp33_ASAP7_75t_R)            into a history macro's wdata_in[21], -211.8 ps
   13.8  426.5  182.7  807.8 ^ _175132_/Y (OAI211xp5_ASAP7_75t_SL)           into lane 0's rate[137], -168.9 ps

Both are weak cells whose nets grew after the stage's only electrical repair, which ran before the first round, so nothing held them to the 200 ps repair limit after that.

The detailed route was started on this database and stopped after 15 minutes, since at -211.8 ps timing was not nearly met. The sixth pass takes the causes into its global-route stage (:doc:`pass_6`).
