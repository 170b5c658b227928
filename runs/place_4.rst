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

Not measured: the regions' effect after routing, which the third pass records.
