Placement 4: the mixer context rings next to their ADC pins
===========================================================

The second pass's worst paths started at ``adc0_valid`` and ended at lane 0's mixer context registers (``lane0.mixer.ring_ramp[88]``, -163.8 ps on extracted wires). A sample that starts a carrier loads its initial phase, frequency and ramp into the ring, so the ADC valid selects the next state of all 438 ring registers of its lane. Placed by wirelength alone, lane 0's ring sat at about (175, 102) um, east of the die's centre and 100 um north of its ADC pins at the south edge, between the register block that holds the initial values and lane 1's mixer. The valid crossed about 150 um, and one repair buffer on that net took 282 ps.

We gave each lane's ring registers an inclusive region of 58 x 38 um beside the schedule macros, south of the history row and next to the lane's ADC pins (``flow/floorplan.tcl``, Mixer context rings). A timing-driven global placement (``-timing_driven`` with two reweighting points) was tried first on the second pass's netlist. It took 10.4 minutes against 2 and left the ring where it was (median at (174, 102) um against (175, 102) um), so it was dropped.

All runs below are on the third synthesis (commit f494697's hook, 139,822 logic cells), at the end of ``flow/place.tcl``, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Ring region
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Violating endpoints after repair
     - Hold WNS (ps)
   * - wirelength only
     - none
     - -130.6
     - -97.4
     - 2,192
     - -13.9
   * - trial
     - 40 x 38 um
     - -188.5
     - -16.0
     - 594
     - -14.3
   * - flow
     - 58 x 38 um
     - -99.6
     - -7.5
     - 472
     - -14.3

With the regions, setup repair ended at -59.8 ps and legalization took it to -99.6 ps. The worst endpoints are now the top bits of lane 0's frequency accumulator (``lane0.mixer.ring_freq[190]``, the 48-bit sum of frequency and ramp into ring position 3), inside the region. In the smaller trial region legalization cost 80 ps on the same paths, and 40 ps in the larger one, so the region's density is the likely cause. The worst paths without regions were the same ring registers, the resampler's input pointer (``lane1.resampler.farrow.read_position``, -120.3 ps) and the HB1 product rows.

Congestion
----------

The third pass's global route did not converge with these regions (:doc:`pass_3`). We then placed two more region places with the same flow and routed each placement once with three extra iterations (``global_route -allow_congestion``, clock nets still unbuilt), against the second pass's placement, which had no regions and routed clean:

.. list-table::
   :header-rows: 1

   * - Placement
     - Ring regions (core um)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Overflow after 3 extra iterations
   * - second pass (old netlist)
     - none
     - -43.4
     - -18.9
     - 22
   * - flow
     - 58 x 38 at y 0 to 38
     - -99.6
     - -7.5
     - 1,400
   * - low
     - 88 x 20 at y 0 to 20
     - -83.2
     - -36.3
     - 1,052
   * - north
     - 58 x 28 at y 70.5 to 98.5
     - -185.8
     - -118.6
     - 6,657
   * - pair
     - both 58 x 15 side by side, north of the schedule macros (y 84.5 to 99.5)
     - -427.5
     - -268.0
     - 18,545

The overflow sits over and north of the schedule macros (die x from 120 to 160 um, y from 40 to 120 um) and in the band where the history row starts. The cause is in the register map. The initial frequency and ramp of each carrier (320 bits in ``control.regs.gen_carrier``) are shared by both lanes, and each lane loads them into its own ring. With lane 0's ring west of the schedule macros and lane 1's east of them, every one of those bits, and the schedule's load fields, must cross the macro column, which only M5 to M7 can pass over. The north regions keep the rings away from their mixer datapaths at the south edge, and timing was worse than with no regions at all. Both rings side by side north of the schedule macros, where the shared registers could sit between them, fit only a 15 um strip under the transit band, and that was worse again in timing and in overflow.

The regions stay in the flow (commit 090a851) until a placement that routes replaces them. Not tried yet: no regions, with a buffer tree for the ADC valid planned from the pins, and regions for the rings together with the shared initial-value registers kept apart from the schedule column.
