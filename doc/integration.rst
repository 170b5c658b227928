Integration notes
=================

``rxfe`` is hardened flat in the ASAP7 kit and handed to the chip as a hard macro with its own clock trees, power grid and scan chains. The top places it, connects its 999 signal pins and its M9 supply straps, balances its two clocks and times its ports with the Liberty model. The behaviour at the ports is given in :doc:`interface` and the design in :doc:`specification`.

Measured figures come from the sixth pass, finished from its detailed route. Its database went through a full sign-off run, Sign-off 4 (``runs/signoff_4.rst``, checkout of commit 0b6a8cb), and ``make views FINAL_SOURCE=6_route`` wrote its views from the same database. The sixth pass misses setup by 43.6 ps at the slow corner, so these views are not a closed hand-off. Where the fourth pass is given for comparison, it is Sign-off 3 (``runs/signoff_3.rst``, checkout of commit 60d4455). The SRAM macros have typical views only, so every figure that rests on their timing or power is an estimate (:doc:`specification`, Memories). That holds for the slow and fast models, the power and the IR drop below. Where the first pass is given for comparison, it is Sign-off 1 (``runs/signoff_1.rst``, commit bc1fef3).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (block outline)
     - 275.184 x 173.61 um, origin at the south-west corner
   * - Core
     - 270.864 x 169.290 um, 2.16 um inside the die on every side
   * - Signal pins
     - M4 on the west and east edges, M5 on the south and north edges
   * - Supply pins
     - VDD and VSS straps on M9
   * - Routing inside
     - signals on M1 to M7, M8 and M9 for power
   * - Abstract
     - M1 to M9 obstructed over the whole outline

The edges face the block's neighbours. The ADC samples from the receive DFE come in on the south edge and the demodulator streams leave on the north edge. The transmit bus enters from the baseband on the west edge and leaves for the transmit DFE on the east edge at the same height. The ring, the epoch strobe, the clocks, the resets and the test ports are on the west edge below the bus.

The block is placed unrotated (R0). Its pins follow the kit's preferred directions, M4 across the west and east edges and M5 across the south and north, and a rotation would turn them against it. Because the abstract obstructs every metal layer over the outline, no top-level net crosses the block, and the transmit bus goes through its transit stages.

Pins
----

``flow/floorplan.tcl`` puts every pin on a track of its own (0.048 um pitch), spread evenly over the stretch of edge that its group owns, as a 0.024 x 0.192 um shape at the die edge. The places follow from the outline alone, so they are the same in every pass. Each bus runs in ascending bit order from the south or west end. The tables give every bus as one row, with the centres of its first and last pin measured from the die's south-west corner, in the order of the pin file. The sixth pass's pin file and LEF are the fourth pass's byte for byte, and the fourth pass's pin file gives every place as the first pass's did. The full list, one pin a line with edge, position and layer, is ``build/rxfe/views/rxfe_pins.txt``, written by ``make views``.

.. list-table:: West edge, M4, from south to north (492 pins)
   :header-rows: 1

   * - Ports
     - Pins
     - First (um)
     - Last (um)
   * - ``ring_in_valid``
     - 1
     - 4.668
     -
   * - ``ring_in_data[0:31]``
     - 32
     - 5.724
     - 37.548
   * - ``ring_out_valid``
     - 1
     - 38.604
     -
   * - ``ring_out_data[0:31]``
     - 32
     - 39.612
     - 71.484
   * - ``epoch_carrier[0:1]``
     - 2
     - 72.540
     - 73.644
   * - ``epoch_strobe``
     - 1
     - 74.796
     -
   * - ``core_clk``
     - 1
     - 75.900
     -
   * - ``ring_clk``
     - 1
     - 77.004
     -
   * - ``core_rst_n``
     - 1
     - 78.108
     -
   * - ``ring_rst_n``
     - 1
     - 79.212
     -
   * - ``scan_en``
     - 1
     - 80.364
     -
   * - ``test_mode``
     - 1
     - 81.468
     -
   * - ``scan_in[0:15]``
     - 16
     - 82.284
     - 90.732
   * - ``scan_out[0:15]``
     - 16
     - 91.308
     - 99.756
   * - ``transit_in_valid``
     - 1
     - 102.012
     -
   * - ``transit_in_data[0:383]``
     - 384
     - 102.060
     - 121.980

.. list-table:: South edge, M5, from west to east (50 pins)
   :header-rows: 1

   * - Ports
     - Pins
     - First (um)
     - Last (um)
   * - ``adc0_i[0:11]``
     - 12
     - 14.508
     - 65.244
   * - ``adc0_q[0:11]``
     - 12
     - 69.900
     - 120.636
   * - ``adc0_valid``
     - 1
     - 125.244
     -
   * - ``adc1_i[0:11]``
     - 12
     - 149.916
     - 200.700
   * - ``adc1_q[0:11]``
     - 12
     - 205.308
     - 256.092
   * - ``adc1_valid``
     - 1
     - 260.700
     -

.. list-table:: East edge, M4, from south to north (385 pins)
   :header-rows: 1

   * - Ports
     - Pins
     - First (um)
     - Last (um)
   * - ``transit_out_valid``
     - 1
     - 102.012
     -
   * - ``transit_out_data[0:383]``
     - 384
     - 102.060
     - 121.980

.. list-table:: North edge, M5, from west to east (72 pins)
   :header-rows: 1

   * - Ports
     - Pins
     - First (um)
     - Last (um)
   * - ``dem0_carrier[0:1]``
     - 2
     - 48.156
     - 49.644
   * - ``dem0_i[0:15]``
     - 16
     - 51.132
     - 73.404
   * - ``dem0_q[0:15]``
     - 16
     - 74.892
     - 97.164
   * - ``dem0_ready``
     - 1
     - 98.652
     -
   * - ``dem0_valid``
     - 1
     - 100.140
     -
   * - ``dem1_carrier[0:1]``
     - 2
     - 175.068
     - 176.556
   * - ``dem1_i[0:15]``
     - 16
     - 178.044
     - 200.316
   * - ``dem1_q[0:15]``
     - 16
     - 201.756
     - 224.028
   * - ``dem1_ready``
     - 1
     - 225.516
     -
   * - ``dem1_valid``
     - 1
     - 227.004
     -

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Domain
     - Pin capacitance
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - everything but the ring node and the ring half of the crossing
     - 23.5 to 23.9 fF
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - the ring node and the ring half of the crossing
     - 5.5 to 5.9 fF

The two clocks are asynchronous and need no phase relation. Inside the block they meet only at Gray-coded FIFO pointers, FIFO words read under a synchronized pointer and the reset synchronizers, and each of those paths is bounded to one core period. The SDCs take 30 ps of setup and 8 ps of hold uncertainty and 5% OCV, with 10% on the macros because their views are typical only.

Each clock drives one register tree from its pin on the west edge. The timing model states the tree as a clock-tree path on each clock pin, the earliest and the latest arrival at the block's clock sinks. The figures below are rise and fall, in ps, from the sixth pass's views. The pin capacitance above comes from the same models, over the three corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` min
     - ``core_clk`` max
     - ``ring_clk`` min
     - ``ring_clk`` max
   * - slow (``rxfe_slow.lib``, 0.63 V, 100 C)
     - 281.9, 305.6
     - 363.1, 392.6
     - 155.4, 171.5
     - 186.4, 203.0
   * - typical (``rxfe_typical.lib``, 0.70 V, 25 C)
     - 216.1, 229.1
     - 274.8, 291.2
     - 114.4, 120.5
     - 136.9, 147.2
   * - fast (``rxfe_fast.lib``, 0.77 V, 0 C)
     - 177.6, 185.7
     - 223.5, 233.6
     - 91.3, 92.9
     - 112.9, 117.5

Our layout check read at most 392.0 ps of insertion at the slow corner over every register and macro clock pin, against a bar of 450 ps, and 67.5 ps of skew against the specification's 60 ps (Sign-off 4, Results). The fourth pass's tree read 518.3 ps and 162.1 ps, and its model's latest ``core_clk`` arrivals were up to 534.0 ps, so a top balanced to the fourth pass's views must be balanced again.

The top balances each clock pin of the block as a sink that is early by the block's insertion delay, so that the block's registers are clocked together with the top's own. OpenROAD's ``clock_tree_synthesis`` takes that delay from the model's clock-tree path unless ``-no_insertion_delay`` is given. The model's port arcs are taken at the clock pin, so the top's timing with the model holds whatever its tree was balanced to. This is also why the input hold arcs are large (up to 234.9 ps at the slow corner, on ``adc0_valid``). They are met once the pin is clocked early by the insertion delay.

Port budgets
------------

Every port budget is measured from the mean clock arrival at the block's registers, not from the clock pin. The interface SDC (``constraints/rxfe_interface.sdc``) takes this reference with ``at_mean_arrival``, and the SDC that ``make views`` writes (``rxfe.sdc``) names the register it chose as the ``-reference_pin`` of every port delay. An input budget is the time after that edge by which the top must bring the signal to the pin. An output budget is the time that the top keeps for itself between the pin and its capturing register. Every port has a minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - SDC (ps)
     - Requirement (ps)
   * - ADC
     - ``adc0_*``, ``adc1_*`` in
     - ``core_clk``
     - 320 in
     - 320
   * - Epoch
     - ``epoch_strobe``, ``epoch_carrier`` in
     - ``core_clk``
     - 410 in
     - 410
   * - Demodulator
     - ``dem0_ready``, ``dem1_ready`` in, every other ``dem0_*`` and ``dem1_*`` out
     - ``core_clk``
     - 455 in and out
     - 455
   * - Transit
     - ``transit_in_*`` in, ``transit_out_*`` out
     - ``core_clk``
     - 365 in and out
     - 365
   * - Ring
     - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 2500 in and out
     - 2500

The requirements are the locked sign-off limits (``signoff/rxfe.limits.toml``), and every budget in the sixth pass's ``rxfe.sdc`` equals its requirement. In functional mode the scan ports have 300 ps on ``core_clk`` for chains 0 to 14 and 2.5 ns on ``ring_clk`` for chain 15. In scan shift both clocks run at 10 ns, the scan ports have 3 ns and the other budgets stay as above.

The block was closed with a ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF on every output. The timing views leave the driving cell out, because the model would otherwise count the clock pin's driving cell (25 ps) into every arc and hide hold at the top. The top's own drivers and loads are then timed as they are.

The budgets hold as they stand when the block's mean register arrival meets the clock at the top's registers. Sign-off holds every port register near the mean so that they do. In the sixth pass every port register sat within 32.4 ps of the mean at the slow corner, against a bar of 45.5 ps (Sign-off 4, Results). In the fourth pass 59 of them had been up to 61.0 ps away.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - ``constraints/rxfe_func.sdc``
     - 0
     - 0
     - core 909 ps, ring 5.0 ns
   * - ``shift``
     - ``constraints/rxfe_shift.sdc``
     - timed as data, 3 ns input budget
     - 1
     - both 10 ns

Both resets are active low and asynchronous at the port. Each is sampled by a two-flop synchronizer in every domain that it reaches, so it takes effect on the third edge of that domain's clock after the port falls and is released on the third edge after it rises. Either may be asserted alone while the other domain runs. Each must be held low for at least 8 ``ring_clk`` cycles (40 ns). The length covers the synchronizers of both resets in the other domain and the core pipeline flush, so both clocks must run while a reset is held. The core handles accesses from the third ``core_clk`` edge after ``core_rst_n`` rises, and the ring node from the third ``ring_clk`` edge after ``ring_rst_n`` rises. What each reset clears is listed in :doc:`interface` (Resets).

The top drives the resets as asynchronous signals. The block bounds its own paths from the reset pins to one core period in functional mode (5 ns in shift) and checks no hold on them, and the model keeps that bound as setup arcs on the reset pins.

``test_mode`` is high in every scan mode and low in functional use, and ``scan_en`` is high only while shifting. Capture, with ``scan_en`` low and ``test_mode`` high, has no SDC of its own. While ``test_mode`` is high every clock gate is open and the internal resets come straight from the reset ports. The ring-written registers (``ENABLE``, ``FIFO_LEVEL``, ``HB1_COEF``, ``SEG_DATA``, ``SEG_ADDR`` and the ``INIT_*`` words) then load on every edge from the one register that holds the current request, so after a capture they all read back one common word. The block keeps neither its configuration nor its datapath state through test mode, and it must be reset and programmed again over the ring before functional use.

Scan has 16 chains, 0 to 14 on ``core_clk`` and 15 on ``ring_clk``, shifted at 10 ns with ``scan_en`` high. The shift SDC times ``scan_en`` as data into every scan flop, with 3 ns of input delay against each shift clock and the 10 ns period as its bound. On the eighth pass's placed database, with estimated wires and ideal clocks, it arrives with 4,111.5 ps to spare and holds by 45.0 ps (core chains) and 105.4 ps (ring chain). Its arrival on a routed layout has not been measured yet, since no layout has been routed with this SDC. The chains are built from the kit's inverting scan flip-flops, so a chain of odd length gives its input pattern back inverted. The timing views model functional mode only, with ``scan_en`` and ``test_mode`` held low, so there is no shift-mode model.

Transit stages
--------------

The transmit bus (``transit_in_valid`` and 384 data bits) crosses the block in exactly three ``core_clk`` cycles. ``transit_out_*`` equals ``transit_in_*`` as sampled three edges earlier, in every cycle, in and out of reset. The three stages of 385 registers have no reset and no clock gate, so the outputs are unknown until three edges after the inputs are first known.

The stages stand in 16 um wide fences in the transit band (core y 99.84 to 119.84 um), at the west edge, the centre and the east edge (core x 0, 127.43 and 254.86 um), so each hop spans about half the block. In the sixth pass they stood 128.88 and 126.29 um apart (Sign-off 4). The input and output pins sit at the same heights on the west and east edges, so the top runs the bus straight through, with 365 ps of the cycle on each side. The kit-update ECO keeps the stages' cells and places.

Power
-----

VDD and VSS come in as straps on M9, 1.6 um wide, running from south to north over the core (y 2.151 to 171.459 um). In the sixth pass's LEF, as in the fourth's, there are 25 of each at a pitch of 10.8 um, VDD from x = 8.96 um and VSS from x = 5.36 um. The first pass had 13 of each at twice that pitch, so the top takes the strap positions from the LEF of the pass that it uses.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Pitch in the fourth and sixth passes (um)
     - Pitch in the first pass (um)
   * - M1, M2
     - rails along the rows
     - 0.54
     - 0.54
   * - M5
     - straps, also over every macro's M4 pins
     - 2.7
     - 5.4
   * - M6
     - straps
     - 5.4
     - 5.4
   * - M7
     - straps
     - 10.8
     - 21.6
   * - M8, M9
     - straps, the block's supply pins on M9
     - 10.8
     - 21.6

The IR-drop budget of 3% per rail (``signoff/rxfe.limits.toml``) covers the whole path from the chip's supply to the cells and is shared between the chip grid and the block. The block's figure counts only the drop inside the block, and the top's grid may use what the block leaves of the 3%.

.. list-table::
   :header-rows: 1

   * - Block grid
     - VDD
     - VSS
     - Source
   * - first pass, signed off at 246.8 mW
     - 5.58%
     - 5.33%
     - Sign-off 1, IR drop
   * - fourth pass, present grid, at 250.7 mW
     - 1.97% (13.8 mV)
     - 1.84% (12.9 mV)
     - Sign-off 3, Verdict
   * - sixth pass, present grid, at 252.8 mW
     - 1.97% (13.8 mV)
     - 1.84% (12.9 mV)
     - Sign-off 4, Results

The first pass alone was over the whole budget and left the top nothing. The fourth and sixth passes leave the top 1.03% on VDD and 1.16% on VSS. In both the worst drop on both rails is at a history macro of lane 1's halfband (``lane1.halfband.g_history[1].history.memory``, at 215.2, 57.1 um). The workload draws 252.8 mW in the sixth pass, nearly twice the 130 mW that the grid was first sized for, and the top's supply must carry that. The macros' power is only what their typical views and the limits file state, so the power and the drop are estimates.

Kit-update ECO
--------------

After first closure a kit release bans two classes of cells and raises wire capacitance. The banned cells are SLVT cells below x1 and AOI or OAI cells with a three-input group, 101 masters on the installed kit. Wire capacitance rises by 10% on M1 to M3 and by 6% on M4 to M7. The ECO (``eco/``) applies both to the closed database. It swaps each banned cell for its threshold-voltage twin in place or splits it into smaller cells, repairs timing on the raised parasitics, routes the changed nets globally, and then routes every signal net again in detail from its global route. The specification keeps 45 ps of setup slack at the slow corner for it (:doc:`specification`, Clock tree, and Kit update).

.. list-table::
   :header-rows: 1

   * - What the ECO keeps
     - Checked by
   * - outline, ports, pins and pin order
     - ``signoff run signoff/rxfe_eco.toml``, against ``build/rxfe/6_final.odb``
   * - clock tree
     - ``signoff run signoff/rxfe_eco.toml``
   * - macro places
     - ``eco/check_eco.py`` (``make eco-check``)
   * - transit stage registers, their cells and places
     - ``eco/check_eco.py``
   * - no banned cell left
     - ``eco/check_eco.py``

The ECO's views replace the closed block's views one for one. The LEF, the pin order and the outline are the same, so the top's floorplan, pins and routes stand. The netlist, the Liberty and the SPEF change. The raised capacitance slows the clock wires as well as the logic, so the top times again with the new models and balances to their clock-tree paths.

The ECO has been run to its end once, on the fourth pass's database, which is not closed (ECO 4, ``runs/eco_4.rst``). Its detailed route ended with no violation and no antenna net, our ECO check found no banned instance and every macro and transit stage register in place, and ``make eco-views`` wrote its views. Against the fourth pass, our layout check read the insertion delay at the slow corner 7.7 ps later (526.0 against 518.3 ps) and the skew 1.1 ps wider (163.2 against 162.1 ps), so the top's balance moves little. Setup on the raised wires read -505.1 ps at the slow corner, so these views show the ECO's effect and are not a closed hand-off. The ECO has not yet been run on the sixth pass's database, which holds 35,375 banned instances (``runs/pass_6.rst``, Banned cells before the kit update).

Building and checking the views
-------------------------------

Every view is written from the final database in ``build/rxfe/``, and the ECO's views from the ECO's final database in ``build/rxfe_eco/``. The build folder is kept out of the repository.

.. list-table::
   :header-rows: 1

   * - Command
     - Writes
     - Check
   * - ``make final``
     - ``build/rxfe/6_final.odb``, ``.def``, ``.v``, ``.gds`` and ``.spef``
     - final timing in both modes (``final_func_*.rpt``, ``final_shift_*.rpt``)
   * - ``make views``
     - ``build/rxfe/views/``: ``rxfe.lef``, ``rxfe.v``, ``rxfe.sdc``, ``rxfe_views.sdc``, ``rxfe_pins.txt``, and ``rxfe_slow``, ``rxfe_typical`` and ``rxfe_fast`` as ``.lib`` and ``.spef``
     - stops on a pin off the die edge, and writes ``rxfe_<corner>_checks.rpt`` from each corner's session
   * - ``make check-layout``
     -
     - SLVT share, clock insertion and skew, transit stages on the final database
   * - ``make signoff``
     - all of the above from a clean checkout, then ``signoff run`` in full and our own checks, for the block and then for the ECO
     - passes only on ``SIGNOFF PASS`` at both levels
   * - ``signoff run signoff/rxfe.toml``
     - the sign-off verdict
     - the project's sign-off
   * - ``make eco``
     - ``build/rxfe_eco/6_final.*`` from ``build/rxfe/6_final.odb``, with the kit files in ``build/eco/``
     - ``make eco-check``, then ``signoff run signoff/rxfe_eco.toml``
   * - ``make eco-views``
     - ``build/rxfe_eco/views/``, the same files as ``make views``
     - as ``make views``

``make final`` finishes from the timing ECO's database (``6_2_route_eco``) by default, and ``make final FINAL_SOURCE=6_route`` finishes from the detailed route, as the first, fourth and sixth passes did. ``rxfe.v`` is the final netlist and the GDS stays in ``build/rxfe/6_final.gds``. ``rxfe.sdc`` is the functional SDC as timed on the final layout. ``rxfe_views.sdc`` is the same with the interface SDC inlined and ``set_driving_cell`` left out, and the Liberty files are written from it.

``make views`` writes the LEF, netlist, SDC and pin file in one OpenROAD session and each corner's Liberty and SPEF in a session of its own. With several corners in one session every view got the slow clock-to-output, which hid hold at the top. The kit has one set of extraction rules, so the three SPEF files hold the same extraction. Each corner's checks report must agree with final timing. In the fourth pass the slow model's worst ``core_clk`` setup path read -390.97 ps and the fast model's worst hold -43.61 ps, as final timing did (-391.0 ps and -43.6 ps, Sign-off 3, Detailed route and finishing). In the sixth pass the slow model's worst setup path read -45.32 ps, as final timing did (-45.3 ps), and the fast model's worst hold +6.53 ps on the same path as final timing's +5.1 ps (``lane1.mixer.ring_freq[185]``), so the two differ by 1.4 ps there. The cause of that difference has not been looked into.

``make eco-views`` runs the same sessions on the ECO's final files. The SDC is timed on the SPEF that the ECO's finishing extracted with the raised rules (``build/eco/rcx_patterns_raised.rules``), and each corner's session extracts again with those rules, so the ECO's SPEF and Liberty files carry the raised wire capacitance. A corner's session stops if its rules file is missing.

Sign-off checks the GDS, the database, the netlist and the parasitics that the views are written from. The views themselves have not yet been read by a top level, not the first pass's (Sign-off 1, Not run), the fourth's or the sixth's.
