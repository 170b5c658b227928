Integration notes
=================

``rxfe`` is hardened flat and handed over as a hard macro. These notes collect what the chip top needs to place, connect and time it. The behaviour at the ports is in :doc:`interface`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 909 ps (1.1 GHz) in functional mode, 10 ns in scan shift
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``; 10 ns in scan shift
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous assertion, each held low for at least 40 ns (8 ring cycles); either may be asserted alone

The two clocks need no phase relation. Every path between them inside the block goes through a two-flop synchronizer or a Gray-coded FIFO pointer, and the block's constraints bound those paths to one core period.

Port timing
-----------

Budgets are measured from the mean clock arrival at the block's registers, so the top's clock tree only has to deliver ``core_clk`` and ``ring_clk`` at the block's pins with the latency that the timing model states.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget
   * - ADC
     - ``adc0_*``, ``adc1_*``
     - south
     - input delay 320 ps
   * - Demodulator
     - ``dem0_*``, ``dem1_*``
     - north
     - input and output delay 455 ps
   * - Epoch
     - ``epoch_strobe``, ``epoch_carrier``
     - west
     - input delay 410 ps
   * - Transit
     - ``transit_in_*`` (west), ``transit_out_*`` (east)
     - west, east
     - input and output delay 365 ps
   * - Ring
     - ``ring_in_*``, ``ring_out_*``
     - west
     - 2.5 ns on ``ring_clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - 10 ns shift clock

The transit bus crosses the block from west to east in exactly three ``core_clk`` cycles and is never stopped or reset by the block.

Test
----

``test_mode`` must be high in every scan mode and low in functional use. It opens every clock gate and takes the internal resets straight from the reset ports. The 16 chains (15 on ``core_clk``, chain 15 on ``ring_clk``) are shifted with ``scan_en`` high at 100 MHz. Each chain is built from the kit's inverting scan flip-flops, so a chain's output is its input inverted once for every flip-flop.

Power
-----

VDD and VSS are brought to the block's pins on M9. Signals use M1 to M7 and the block leaves M8 and M9 to power. The IR-drop budget of the specification (3% per rail) is shared with the chip's own grid, so the figure that the block reaches on its own is the block's share.
