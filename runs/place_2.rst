Placement 2: the logic depth is the limit
=========================================

With the fixes of :doc:`place_1` and ``HB1_TAPS`` = 23, global placement took two minutes and placement repair about twenty. The early sign-off run on the globally placed database passed (lock, taps, sdc, constrained, exceptions), and so did the floorplan and scan check.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Violating endpoints
   * - after ``repair_design``
     - -715.5
     - -1,137,567
     - 5,459
   * - after ``repair_timing``
     - -283.7
     - -507,070
     - 4,181
   * - same, functional SDC
     - -283.7
     - -484,575
     -
   * - shift SDC (10 ns)
     - +772.4
     - 0
     -

Hold at the fast corner is -11.4 ps before any hold repair, which comes with the clock tree. Cell area is 26,595 um2 (58% of the core) and SLVT is 24.8% of the cells.

The failing endpoints are spread over every unit between -200 and -284 ps, and the paths have 24 to 36 cells between flip-flops:

::

    lane1.halfband.hb1.g_lane[1].product_i.upper[23]       -283.7   29
    lane0.halfband.hb1.g_lane[0].product_q.lower[23]       -283.1   36
    lane0.resampler.farrow.component[1].addend2[17]        -279.1   26
    lane1.mixer.table_cos[9]                               -277.7   25
    control.regs.value[11]                                 -276.8   26
    lane0.halfband.hb2.product_q.lower[21]                 -274.4   35
    lane1.cic.delay2[18]                                   -264.3   30

At this corner a placed cell costs 35 to 45 ps with its wire, so a stage has room for about 20 cells. The RTL stages were sized for about 700 ps without wires, and the multiplier halves, the sine table lookup, the register decode and the CIC comb each hold 25 to 36. ``repair_timing`` stalls near -285 ps because upsizing and Vt swaps cannot remove a third of a path. The cause is in the RTL, so the next step is more pipeline stages in those units (multiplier stages in carry-save form, registered pre-adders and table lookups, duplicated high-fanout selects), with the block's port behaviour unchanged.
