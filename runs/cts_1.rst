Clock tree 1: the register tree on the placed database
======================================================

The tree stage (``flow/cts.tcl``) takes the 38 macro clock pins off the clock nets, builds one register tree per clock from ``BUFx12`` and ``BUFx8`` with sink clustering, and then hangs each macro on a leaf buffer of its own below the nearest register leaf. A macro leaf that arrives over 25 ps after the mean register at the slow corner moves up one level (16 of the 20 did). The SDC is then read again so that the port budgets count from the built tree, and setup and hold are repaired.

An earlier trial of the same script on the global-placement database (before legalization and repair) left eleven transit registers without a clock (``CTS-0179 No paths found for pin`` during latency balancing). On the legalized database of :doc:`place_3` every register and macro clock pin is reached from ``core_clk`` or ``ring_clk``. The cause in the trial was not pinned down. The stage now fails on any unclocked register through ``check_setup``.

First run
---------

Before repair the worst setup path was ``scan_en`` into the ring node's registers at -452.7 ps. The flow SDC bounds every core-to-ring path by one core period, and this bound outranks the ten-cycle multicycle that ``scan_en`` has into the core. After the tree, the input delay also carries the core clock's mean latency, while the bound ignores the capture clock's latency. Setup repair stopped on these paths (``RSZ-0062 Unable to repair all setup violations``) at -132.6 ps and left the functional paths unrepaired.

The fix is ``flow/rxfe_tree.sdc``, read by the stages after the tree, which gives ``scan_en`` into ``ring_clk`` the same ten core cycles. Neither sign-off mode has these paths (``scan_en`` is held at 0 in ``func`` and timed at 10 ns in ``shift``).

Second run
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - tree built, SDC read again
     - -121.2
     - -52,600
     - -63.1
     - -65,959
   * - after ``repair_timing -setup``
     - +0.04
     - 0
     -
     -
   * - after hold repair and legalization
     - -261.0
     - -1,748
     - -38.2
     - -740

Setup met after its repair. Hold repair then found 10,314 endpoints (``RSZ-0046``), inserted 531 hold buffers and left the macro write-data pins short (``lane0.halfband.g_history[3].history.memory/wdata_in[59]`` at -34.6 ps, ``RSZ-0064``). Legalizing those buffers beside the lane 0 history macros moved the HB2 product rows, and every setup miss after the stage is in ``lane0.halfband.hb2.product_*``. The worst one starts at an ``SDFHx1`` that drives 22 loads with 307 ps of slew, and the stage's dont-use list barred the larger scan flops. The global-route stage therefore frees the ``SDFH`` drives for resizing and repairs setup once more after legalization.

Tree figures at the slow corner (``build/rxfe/cts_clock.rpt``)::

    core_clk slow: mean register arrival 382.5 ps
    core_clk fast: mean register arrival 236.8 ps
    ring_clk slow: mean register arrival 228.9 ps
    309.96  449.04 latency   139.08 skew      (core_clk, rise)
    206.18  254.18 latency    48.00 skew      (ring_clk, rise)

The core clock's 139 ps of skew comes mostly from the gated branches. The latest registers are the configuration words behind their clock gates (``control.regs.gen_lane[0].gen_word[0]``) and the earliest are HB2 bank registers. The tree builder puts the 134 clock gates on a tree of their own, clustered four to a group over up to 168 um, and balances them against the register tree with delay buffers (``CTS-0033``). This is not yet improved.
