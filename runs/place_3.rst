Placement 3: pipelined RTL meets the placement target
=====================================================

After :doc:`place_2` the RTL was pipelined where the placed paths held 24 to 36 cells: multipliers and adder trees keep their sums in carry-save form and split the final addition over cycles (halfbands, resampler, mixer, CIC), the mixer's sine-table index is registered from the next ring head, the resampler's accumulator adds 32 bits on its update edge instead of 48, and the register decode is registered one-hot. The extra cycles in the mixer, CIC and halfbands first made the HB2 output miss the resampler's deadline at the four-cycle ADC cadence (``test=cadence`` failed), so HB2 now starts seven cycles before the HB1 output, which it needs only for its last pair. Every latency that the specification fixes is unchanged and the bench passes.

Synthesis gives 138,205 logic cells and 20,556 registers. Placement (same flow as :doc:`place_2`):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - after ``repair_design``
     - -612.2
     - -709,171
     - -11.0
   * - after ``repair_timing`` (flow SDC)
     - -50.1
     - -3,217
     - -11.5
   * - functional SDC
     - -36.4
     - -2,701
     - -11.5
   * - shift SDC
     - +716.3
     - 0
     - -11.5

The eight worst endpoints in the flow SDC are scan-enable pins of ring-domain registers, which the flow times from the core clock; they do not exist in either sign-off mode (``scan_en`` is held at 0 in ``func`` and timed at 10 ns in ``shift``). In the functional SDC the worst paths are carry-save product stages and the resampler's rate register:

::

    lane1.resampler.farrow.rate[93]                        -36.4   17
    lane0.halfband.hb2.product_q.rows.sum[27]              -36.4   15
    lane0.halfband.hb1.g_lane[4].product_i.rows.sum[26]    -35.9   11

The functional WNS of -36.4 ps is 4.0% of the period, inside the 45 ps allowed at placement. Hold is repaired after the clock tree, which no run has reached yet. Cell area is 27,327 um2 (60% of the core) and SLVT is 21.7% of the cells.
