Sign-off 3: the fourth pass, full run
=====================================

The fourth pass (:doc:`pass_4`) was taken on from its global-route stage to the detailed route and finishing with ``make route`` and ``make final FINAL_SOURCE=6_route`` (commit e76b90c's flow), and the whole sign-off ran on it from the checkout at commit 60d4455 (whose RTL, bench and constraints are those of commit 65358ab)::

    signoff run signoff/rxfe.toml -j 12 --record --out build/signoff/full_p4

It is the first full run on the synthesis that keeps every flip-flop. It was not a ``make signoff`` from a clean checkout, and the kit-update ECO level was not run.

Detailed route and finishing
----------------------------

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:33:16, elapsed time = 02:15:22, memory = 42596.79 (MB), peak = 46904.38 (MB)
    final_func timing: setup WNS -391.0 ps TNS -154883.7 ps (slow), hold WNS -43.6 ps TNS -2435.3 ps (fast)
    final_shift timing: setup WNS 777.8 ps TNS 0.0 ps (slow), hold WNS -17.7 ps TNS -104.0 ps (fast)
    risk accumulator_to_pointer: slack -298.4 ps, lane1.resampler.farrow.fraction_stage[0]$_DFF_P_/CLK to lane1.resampler.farrow.read_position[11]$_SDFFE_PP0P_/D
    risk epoch_load_from_schedule: slack 495.5 ps, control.schedule.delay_memory.memory/clk to control.schedule.capture[153]$_DFF_P_/D

The router ended clean after eight passes (47,832 violations after the first, 8,736 after the second), with no antenna violation. Its resident memory reached 47.3 GB at 14 threads and it had another 9 GB in swap, with nothing else running beside it but a stopped placement, so the swap guard is needed on this machine.

Verdict
-------

::

    SIGNOFF FAIL rxfe (not signed off): 21 passed; failed: rtl, crossings, routing, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - rtl
     - every item proved (21,402 registers, 2,890 macro inputs, 488 outputs); failed only because its pending row was still listed, which has been removed
   * - ir
     - 1.97% (13.8 mV) on VDD and 1.84% (12.9 mV) on VSS at 250.7 mW, against 3%; failed only on its pending row, which has been removed
   * - crossings
     - the synchronizer entry still named the FIFOs' binary top bits, which no longer cross once every flip-flop is kept. The entry now names the Gray pointers only, and the group passes in a run of its own on the same database (``--only crossings``, 6 of 6 items)
   * - routing
     - two M1 spacing violations at (28.9, 164.1) um, net ``_043102_`` against net ``_043103_`` and against cell ``_210930_``, which the detailed router did not report
   * - slack
     - setup -384.2 ps (func, slow, 2,435 endpoints, TNS -145.6 ns), -60.1 ps at the typical corner; hold -41.8 ps (fast, 165 endpoints). The worst setup path is the resampler's risk path (``rate_stage[16]`` to ``read_position[11]``)
   * - clocks
     - port registers up to 61.0 ps from the mean against 45.5 ps (59 of 1,936, the output streams' registers); clock slew up to 126.9 ps against 60 ps at the typical corner (59 pins, the register block's carrier words)
   * - electrical
     - 20 pins over the slew limit at the slow corner, up to 452 ps; capacitance and fanout pass
   * - every other group
     - pass: lock, design, bench (30.72 Msps), coverage (99.5% of lines and branches), mutants (29 of 30, 17 of 20 in control), gate-level simulation (24 of 24, the test-mode stream check included), size (139,820 logic cells), equivalence, structure, placement, macros, grid, DRC, LVS, power, parasitics, corners, SDC, constrained, exceptions, goals

Our own checks
--------------

``make check-layout`` on the same database: SLVT 22.8% of 181,201 cells (pass), the transit stages in their fences with gaps of 128.62 and 126.80 um (pass), and the clock tree over its bars (fail): insertion 518.3 ps against 450 ps, skew 162.1 ps against 60 ps at the slow corner and 123.4 ps against 40 ps at the fast one. ``make scan-shift PLACED=build/rxfe/6_final.odb``: all 16 chains shift, and the cut chain fails as it must. ``make views FINAL_SOURCE=6_route`` built the hand-off views of this database.

Compared with :doc:`signoff_2`, the second pass's database, IR and the RTL comparison now pass and electrical has fewer misses (20 pins against 91), while setup is 247 ps worse and the tree is worse at the ports and in clock slew. The timing causes are those of :doc:`pass_4` and :doc:`pass_5`. The routing, clock and electrical misses were not yet fixed, and no timing ECO was run on this database.
