Clock tree 5: gate clones with buffered enables
===============================================

Trial D of :doc:`cts_4` cloned each clock gate for every 40 um group of its registers. It took the worst register clock-pin slew on global-route parasitics from 181.4 to 99.6 ps, but setup at its first global route was led by the clones' enables. This record reads that trial's late and early registers and judges trials E and F, which buffer the enables and then split small groups too, against the same placement and the same probe.

Trial D's outliers
------------------

We listed every ``core_clk`` register and macro clock pin of trial D's first global route by arrival at the slow corner, with the chain of tree cells above each (a short OpenROAD script on the trial's database, not kept in the project). The bulk is narrow. Of 20,292 pins, 20,282 arrive between 382.9 and 457.2 ps, and ten lie outside it:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arrival (ps)
     - Branch
     - Cause
   * - 2
     - 535.2, 548.8
     - ``control.regs.gen_carrier[1].gen_word[1]``, ``gate_clone_31``
     - the clone was legalized at x = 117 um, 39 um west of its registers and of its source buffer (x = 156 um), so its clock goes out and back
   * - 4
     - 364.4 to 376.0
     - ``control.regs`` words on ``gate_clone_124`` and ``gate_clone_80``
     - two-register clones on a gate-tree leaf at (118, 20) um, with fewer tree cells above them than the register tree's leaves have
   * - 4
     - 378.8 to 378.9
     - ``lane1.output_stage.stream.hold_gate``
     - a gated branch on a short leaf near the north edge

The worst setup path was the enable of one clone::

    _266108_/Y (OR2x2_ASAP7_75t_SL)        fanout 10   21.8 fF    93.3 ps slew
    _266116_/Y (OAI21xp5_ASAP7_75t_R)      fanout 6    41.0 fF  1243.1 ps slew
    gate_clone_21/ENA (ICGx1_ASAP7_75t_R)  arrival 1349.3 ps, required 1006.9 ps, slack -342.4 ps

The clones are made after the placement stage's last electrical repair, so nothing buffers their enable nets before the tree is built, and the tree stage's setup repair did not reach them on placement parasitics.

Trial E
-------

Trial E is trial D with one step added after the clones are placed: the placement stage's electrical repair (``repair_design`` at its slew limit and capacitance margin) on placement parasitics, then legalization. It found 141 slew violations and one capacitance violation, and inserted 325 buffers in 134 nets and resized 110 cells. Like trials B to D, it builds the tree without ``-balance_levels``, which the stage has used since :doc:`cts_2`. It started from the same placement as the probe and trials B to D, ran the tree stage with its repair at 4 threads, and then the same first global route without repair.

.. list-table::
   :header-rows: 1

   * - Point
     - Probe's tree
     - Trial D
     - Trial E
   * - tree stage, repaired: setup / hold (ps)
     - -92.3 / -27.5
     - -117.2 / -29.0
     - -110.6 / -29.0
   * - first global route: setup (ps), TNS (ns)
     - -220.0, -105.2
     - -342.4, -114.8
     - -183.1, -65.2
   * - first global route: hold (ps)
     - -37.4
     - -47.4
     - -57.0
   * - risk path into ``read_position``, first global route (ps)
     - -86.8
     - -82.4
     - -73.5
   * - arrival spread on global-route parasitics, slow / fast (ps)
     - 108.9 / 88.2
     - 184.5 / 101.1
     - 212.9 / 114.5
   * - 1st to 99th percentile, slow (ps)
     - 50.6
     - 55.8
     - 52.5
   * - worst register clock-pin slew, slow (ps); pins over 80 ps
     - 181.4; 120
     - 99.6; 5
     - 98.1; 5

The global route had no overflow after 10 extra iterations. The enables no longer lead. The worst setup paths are the resampler's delay and rate sums (``lane0.resampler.farrow.delay_low_sum[16]``, -183.1 ps) and a history macro's write data, and the risk path is 13 ps better than on the probe's tree.

The bulk of the arrivals moved about 20 ps earlier than in trial D, and the outliers are the same registers on the same clones: the two registers of ``gate_clone_31`` at 541.3 and 555.0 ps, and the small early branches from 342.1 ps. The two late registers set the spread of 212.9 ps. Without them it would be 90.4 ps (342.1 to 432.5 ps), against 52.5 ps between the 1st and 99th percentiles. Why legalization left ``gate_clone_31`` 39 um from its registers has not been traced.

Trial F
-------

The clones are made by ``split_by_span``, which halved a gate's registers along the longer side until each group spanned 40 um at most, but left any group of fewer than four registers whole. ``gate_clone_31`` drove three registers of ``control.regs.gen_carrier[1].gen_word[1]``, one of them far west of the other two, so the clone stood at their centre (x = 117.7 um) while the tree builder put the root buffer of its small tree beside the two at x = 156.5 um. Trial F is trial E with every group of two or more split by the same rule. It made 333 clones against 317, and the enable repair inserted 334 buffers in 134 nets.

.. list-table::
   :header-rows: 1

   * - Point
     - Probe's tree
     - Trial E
     - Trial F
   * - tree stage, repaired: setup / hold (ps)
     - -92.3 / -27.5
     - -110.6 / -29.0
     - -118.2 / -29.0
   * - first global route: setup (ps), TNS (ns)
     - -220.0, -105.2
     - -183.1, -65.2
     - -217.2, -50.8
   * - first global route: hold (ps)
     - -37.4
     - -57.0
     - -38.6
   * - risk path into ``read_position``, first global route (ps)
     - -86.8
     - -73.5
     - -71.2
   * - arrival spread on global-route parasitics, slow / fast (ps)
     - 108.9 / 88.2
     - 212.9 / 114.5
     - 96.4 / 66.0
   * - 1st to 99th percentile, slow (ps)
     - 50.6
     - 52.5
     - 47.6
   * - worst register clock-pin slew, slow (ps); pins over 80 ps
     - 181.4; 120
     - 98.1; 5
     - 75.5; 0

The late registers are gone, and trial F's tree is the best of every trial in every clock figure, at the slow and the fast corner. Its worst setup path is another resampler sum (``lane1.resampler.farrow.rate[141]``, -217.2 ps), 34 ps worse than trial E's, while its total negative slack is the smallest of all. On one placement the worst path at a first global route moves with each route's detours by more than that (:doc:`cts_4`), so the clock figures, the total and the risk path decide here.

Decision
--------

``flow/cts.tcl`` now takes trial F's form: a clone for every 40 um group of a gate's registers, electrical repair of the clones' enables, gate clusters of 40 um, the guard on gate moves, and no ``-balance_levels``. Against the stage's previous tree on the same placement it read the spread at global route 12.5 ps narrower (96.4 against 108.9 ps), the worst clock-pin slew 105.9 ps lower, the total negative slack 54.4 ns smaller and the risk path 15.6 ps better, with setup and hold within 3 ps. The spread is still over the specification's 60 ps. In trial F both of its ends are tails of the bulk rather than single registers (26 pins below 410 ps and 226 above 480 ps, against 19,963 between 430 and 480 ps). The earliest are lane 1's output-stream hold registers on their gate near the north-east corner (399.5 ps), and the latest are register-tree leaves in lane 0's resampler and output buffer near (72, 152) um (495.9 ps), whose leaf buffers hang about 30 um west of their parent.

Not run: the tree stage in trial F's form inside the flow, the global-route stage's repair on it, a detailed route and any extracted figure.
