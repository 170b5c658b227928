Clock tree 4: where the routed skew comes from, and trees judged at global route
================================================================================

The fourth pass's routed tree had 162.1 ps of skew at the slow corner and 518.3 ps of insertion (:doc:`signoff_3`). We read it first, on ``build/rxfe/6_final.odb`` with its SPEF at the slow corner in the ``func`` mode, from the midpoint arrivals that the layout check uses, so that the next tree is fixed at its cause. Then changes of the tree stage were built and each was judged at its first global route, since the placement estimate had shown only 70 ps of the 162 ps.

Where the spread lies
---------------------

The 162.1 ps is not a few outliers. Over the 20,270 register clock pins the 1st to 99th percentiles span 92 ps.

.. list-table::
   :header-rows: 1

   * - Registers
     - Pins
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ungated
     - 16,365
     - 405.5
     - 377.7
     - 456.2
   * - behind one of the 134 clock gates
     - 3,905
     - 403.2
     - 356.2
     - 518.4

A gate's registers follow the arrival at the gate's clock pin (correlation 0.95), 95.5 ps later on average, so the gated spread comes from the tree above the gates. Leaf wires add only 1.5 ps on average from the leaf buffer to its farthest register. From the earliest pin to the latest, the 162.1 ps splits as follows:

- 21.5 ps: gated branches that arrive before every ungated register (both mixers' sample gates, the HB2 output gates, the HB1 banks and the stream gates). The stage moves a gate only to a net within 25 um, and none later lay within reach.
- 53.0 ps: the ungated register tree itself, which opens at its seventh level, where 16 BUFx12 each drive eight more over up to 64 um.
- 36 ps: two branches of the register tree north of the centre (``clknet_3_3_0``, routed 86 um against 51 um of pin box, and ``clknet_4_6_0``, 114 um against 60 um), and the schedule's delay memory on that branch, 61.6 ps after the mean register.
- 51.7 ps: long nets of the gate tree, 234 registers between 463 and 518 ps. ``delaynet_6_core_clk`` drives two leaf buffers 132 um apart and was routed 269 um through M7, 86.5 ps of wire where the estimate saw 8.9 ps. The tree builder clusters the gates four at a time over up to 168 um (``CTS-0029``), and our own gate moves added loads to some of these nets.

On placement estimates the same tree spans only 69.9 ps. Most of the difference is in those few long nets, which the estimate cannot see detour.

Trial A: shorter gate-tree nets and delayed early gates
-------------------------------------------------------

The fifth pass's tree stage (placement of commit 04e8122's flow, 8 threads) was built with four changes: gate clusters held to 40 um (``-macro_clustering_max_diameter 40``), repeaters every 40 um on the register tree (``-distance_between_buffers 40``), a delay buffer kept where taking it out would leave a net over 50 um, and gate moves refused onto a net that would then have more than five loads or span over 50 um. Gates whose registers were over 12 ps early then got a BUFx2 at their clock pin (11 gates in two rounds).

.. list-table::
   :header-rows: 1

   * - Point
     - Fifth-pass probe (stage of commit 04e8122)
     - Trial A
   * - tree stage, repaired: setup / hold (ps)
     - -92.3 / -27.5
     - -81.2 / -36.2
   * - first global route: setup / hold (ps)
     - -220.0 / -37.4
     - -293.2 / -105.0
   * - register and macro arrival spread, placement estimate (slow / fast, ps)
     - 86.5 / 53.7
     - 97.2 / 54.2
   * - the same on global-route parasitics (slow / fast, ps)
     - 108.9 / 88.2
     - 174.5 / 147.2
   * - 1st to 99th percentile on global-route parasitics, slow (ps)
     - 50.6
     - 70.1
   * - worst register clock-pin slew on global-route parasitics, slow (ps)
     - 181.4
     - 406.5

Trial A is worse at global route in every figure. Its latest registers and worst slews are the register block's gated words (``control.regs.gen_lane[4].gen_word[0]``, 540 to 545 ps with 394 to 406 ps of slew at its eight registers on one leaf net), whose registers lie far apart. The stage was stopped after its first global route, and the tree stage keeps commit 04e8122's form.

Trials B, C and D: smaller clusters and gate clones, judged against the same placement
--------------------------------------------------------------------------------------

Trials B, C and D start from the fifth-pass probe's placement (``runs/pass_5.rst``), so that they compare directly with its tree. Each runs the tree stage of commit 04e8122 with its repair, at 4 threads, and a first global route with the global-route stage's layers and adjustments, without repair. Unlike that stage, trials B, C and D build the tree without ``-balance_levels``. Both hold the gate clusters to 40 um (``-macro_clustering_size 4 -macro_clustering_max_diameter 40``) and refuse a gate move onto a net that would have more than five loads or span over 50 um. Trial B also holds register clusters to 12 sinks within 30 um (``-sink_clustering_size 12 -sink_clustering_max_diameter 30``), and trial C leaves their clustering to the tree builder. Trial D is trial C with a clone of a clock gate for each group of its registers that lies within 40 um, split in halves along the longer side until each group fits, before the tree is built. The clone takes the gate's clock, enable and test enable nets and stands at its group's centre. This made 317 clones, most of them in the register block, whose word gates drove 16 registers over 52 to 113 um.

.. list-table::
   :header-rows: 1

   * - Point
     - Probe's tree
     - Trial B
     - Trial C
     - Trial D
   * - tree stage, repaired: setup / hold (ps)
     - -92.3 / -27.5
     - -85.3 / -49.1
     - -95.2 / -32.2
     - -117.2 / -29.0
   * - first global route: setup (ps), TNS (ns)
     - -220.0, -105.2
     - -193.8, -71.1
     - -325.6, -180.1
     - -342.4, -114.8
   * - first global route: hold (ps)
     - -37.4
     - -75.5
     - -86.5
     - -47.4
   * - arrival spread on global-route parasitics, slow / fast (ps)
     - 108.9 / 88.2
     - 107.2 / 80.4
     - 162.9 / 138.7
     - 184.5 / 101.1
   * - 1st to 99th percentile, slow (ps)
     - 50.6
     - 85.3
     - 83.6
     - 55.8
   * - worst register clock-pin slew, slow (ps); pins over 80 ps
     - 181.4; 120
     - 177.4; 63
     - 351.8; 96
     - 99.6; 5

First-global-route setup moves by up to 150 ps between these trials on the same placement, and trial C needed 28 extra congestion iterations against 11 for trial B, so setup there follows the detours of each route as much as the tree. The clock figures compare the trees more directly.

- Smaller register clusters (B) leave the spread where it was and widen the bulk, with hold worse by 38 ps.
- Gate clusters of 40 um alone (C) leave 351.8 ps of clock slew at worst and 96 pins over 80 ps. They shorten the nets above the gates, while the registers of one word gate still lie 52 to 113 um apart below it.
- Gate clones (D) remove that slew, down to 99.6 ps at worst and five pins over 80 ps, and the bulk is back near the probe's tree (55.8 ps from the 1st to the 99th percentile). A few registers still arrive up to 549 ps, and setup is led by the clones' enables (``gate_clone_21/ENA``, -342.4 ps), because one enable now drives gates up to about 110 um apart. The resampler's risk path read -82.4 ps, against -126.3 ps in trial C.

None of the trials is better than the probe's tree in every figure, so ``flow/cts.tcl`` is unchanged. Trial D is the one to go on with. Its enable nets need buffering, or the enable logic a copy for each clone, before its figures can be read at global route, and its latest registers have not yet been traced.

Not run: a tree judged on extracted wires. Every trial stopped at its first global route, and trial A's pass was stopped there too.
