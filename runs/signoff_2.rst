Sign-off 2: the second pass's routed database, physical groups
===============================================================

The second pass (:doc:`pass_2`) is the best routed database so far, and it had been measured only with the flow's own reports. We ran the groups that read the layout and its timing on it, with a copy of ``signoff/rxfe.toml`` outside the repository whose only changes point ``odb`` and ``gds`` at that pass's final database and GDS::

    signoff run <copy> -j 6 --only power,ir,slack,clocks,electrical,parasitics

The groups that compare netlists (equiv, rtl, gatesim) were left out, because the second pass's synthesized netlist was replaced by the third synthesis in the build folder. A ``--only`` run is no sign-off. The run took 59 minutes, most of it in the clock and IR groups.

Results
-------

::

    PASS  power        4 of 4 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 91 pins over; worst _179828_/C 0.544 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        37 of 42 items passed
            fail setup/func/SS: -0.13758 ns (at least 0), adc0_valid to lane0.mixer.ring_ramp[88]$_DFFE_PP_/D; 799 of 42590 endpoints miss, by 21.73 ns in all
            fail hold/func/FF: -0.00499 ns (at least 0), control.regs.gen_carrier[2].gen_word[9].word[3]$_DFF_P_/QN to control.regs.gen_lane[2].gen_word[1].word[0]$_DFF_P_/SI; 5 of 42586 endpoints miss
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.078412 ns (at most 0.04545), control.regs.gen_lane[2].gen_word[2].word[6]$_DFF_P_/CLK at 0.4476, mean 0.3692; 3 of 1936 port registers over
            fail slew/func/TT: 76.18 ps (at most 60), control.request_fifo.gen_entry[1].word[4]$_DFF_P_/CLK; 65 of 20556 pins over
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Class
     - First pass (:doc:`signoff_1`)
     - Second pass (this run)
   * - Static IR drop, VDD and VSS
     - 5.58% and 5.33%
     - 1.97% (13.8 mV) and 1.84% (12.9 mV), both at a history macro of lane 1
   * - Power, workload at the typical corner
     - 246.8 mW
     - 248.2 mW (168.3 mW in the macros)
   * - Setup, func, slow corner
     - -135.9 ps
     - -137.6 ps, 799 endpoints, TNS -21.7 ns
   * - Hold, fast corner
     - -5.6 ps
     - -5.0 ps, 5 endpoints, all on scan inputs in the register block
   * - Slew
     - 597 pins over
     - 91 pins over at the slow corner, up to 544 ps
   * - Capacitance
     - 23 pins over
     - none (16.7 fF worst against 23.0)
   * - Clock slew, typical corner
     - 18 pins over 60 ps, up to 128.5 ps
     - 65 pins over, up to 76.2 ps, at the ring-clock request FIFO's word registers
   * - Port register skew, core clock
     - 51.7 ps against 45.5 ps, 3 registers
     - 78.4 ps against 45.5 ps, 3 registers of the register block's lane words

The grid with M5, M7, M8 and M9 at half pitch meets the drop limit routed, so the IR class is closed on this grid once a full run confirms it. The flow's final timing of the same database read -163.8 ps, 26 ps worse than sign-off's extraction.

The slew misses are of two kinds: the scan-enable pins of the register block's clock gates, whose ``test_mode`` net is held at 0 by case analysis in every repair after placement and so is never repaired again, and one net of 84 loads (``net3060``, behind a ``BUFx24`` that repair added) whose loads read near 540 ps. For the first, the global-route stage of the next pass frees ``test_mode`` for its electrical repair, as placement already does.

Not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions and the project groups.
