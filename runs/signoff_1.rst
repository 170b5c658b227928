Sign-off 1: the first full run on the routed block
==================================================

This is the first ``signoff run signoff/rxfe.toml`` with every check, on the GDS, final database, netlist and parasitics of commit bc1fef3. The layout is the clean detailed route of :doc:`route_3`, finished with fill and GDS by ``make final FINAL_SOURCE=6_route``. The timing ECO stage did not end (see below), so its repair is not in this layout. Each run took about an hour with ``-j 10`` and ``patience = 6`` (the routing group alone took 30 minutes), and wrote ``runs/signoff.csv`` with ``--record``.

Verdict
-------

The first run ended ``SIGNOFF FAIL``. Every failure there came from rows of ``signoff/pending`` that had been written before any routed database existed, and that the run found nothing under (``nothing fails under the pending row ...: remove the row``). Those rows were removed and the run was repeated on the same files, which gives the verdict below. Five groups stay open, and each has its row in ``signoff/pending`` with the figure from this run::

    SIGNOFF OPEN rxfe (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, bench, coverage, mutants, goals
     - pass (``bench_carrier_msps`` 30.72)
   * - structure, placement, macros, grid, routing, drc, lvs
     - pass (the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins)
   * - gatesim, equiv, crossings, power, corners, parasitics, exceptions, constrained, sdc
     - pass
   * - rtl
     - open: 2,988 of 21,011 registers' next states differ from the RTL
   * - ir
     - open: 5.58% on VDD, 5.33% on VSS
   * - slack
     - open: setup -135.9 ps (func, slow), hold -5.6 ps (fast)
   * - clocks
     - open: port skew and clock slew
   * - electrical
     - open: slew and capacitance
   * - antenna, levels, frozen, rebuilt, faults
     - not applicable
   * - record
     - not applicable: the first figures were written to ``runs/signoff.csv``, with nothing to compare them with

Two faults of our own turned up on the way and were fixed before the run. The netlist writer gave ``scan_out[0]`` two drivers, because scan stitching had moved the port off the constant net that synthesis had named after it, and ``write_verilog`` joined the two again by name. The structure group found it (``1 nets with drivers that can fight``), and finishing now renames such a net. The crossings group found 1,124 crossings without an entry, because ``signoff/rxfe.toml`` had none. It now lists the Gray pointers, the FIFO words and the two resets.

Worst paths
-----------

Functional setup at the slow corner misses at 263 of 42,590 endpoints. The worst five end at the register block's initial read data, where weak drivers meet routed wire that the global route underrated::

    setup/func/SS: -0.13587 ns, control.regs.lane_word_select[2]$_DFF_P_/QN to control.regs.init_read[3]$_DFF_P_/D;
                   263 of 42590 endpoints miss, by 4.409 ns in all

Hold misses by 5.6 ps at one scan input, in both modes::

    hold/func/FF:  -0.005564 ns, lane1.resampler.farrow.word_late[9]$_DFF_P_/QN to lane1.halfband.hb2.hb_q[13]$_SDFF_PN1_/SI
    hold/shift/FF: -0.005564 ns, same path

Shift-mode setup passes at 10 ns. The flow's own final timing (``make final``) reads the same: functional setup -135.9 ps (TNS -4.40 ns), hold -5.6 ps, and in shift mode setup +718.8 ps and hold +7.1 ps on its SDC.

The timing ECO stage (``make route-eco``) repaired these paths on the extracted wires to 0.0 ps setup and +10.1 ps hold, with 172 cells resized and 61 added. Its detailed route then stopped in its second pass::

    [ERROR DRT-1231] Pin control.regs.gen_seg_data\[1\].word\[5\]$_DFF_P_/D does not have access point

That flop's net had not been touched, and it sits beside a resized cell. The stage now takes the wires off the nets of every cell within a micron and a row of a new or resized cell before routing. It has not yet run on the full block with this change.

Clocks and electrical
---------------------

Three port registers sit 51.7 ps from the clock's mean against a bar of 45.5 ps, and 18 register clock pins have 128.5 ps of slew at the typical corner against 60 ps. The slew misses in the electrical group come from two nets that repair never saw, because both are constants in the flow SDC. Synthesis left one ``TIEHIx1`` for 1,165 pins across the die (31.1 ns of slew once routed) and one ``TIELOx1`` for 380, and the clock gates' test enable is one ``BUFx4`` for every gate (3.2 ns at the gates' ``SE`` pins). A trial of the placement stage with ``repair_tie_fanout`` put a tie cell beside each of those 1,544 loads. Releasing the case analysis on ``test_mode`` around ``repair_design`` in the same trial split its net into a buffer tree (the test-enable net of one clock gate, ``lane1.halfband.hb2.output_gate``, had 172 pins after placement before, with up to 2.3 ns of slew at the gates on it, and 14 pins with it). Both changes are in ``flow/place.tcl`` for the next pass, which has not been routed yet.

Our own layout check (``make check-layout``) passes on this database with extracted parasitics: SLVT 21.9% of 167,922 cells, clock insertion at most 445.4 ps at the slow corner, skew at most 119.6 ps at the slow corner and 75.2 ps at the fast one, and the transit stages in their fences 128.53 and 126.76 um apart. The scan-shift simulation (``make scan-shift PLACED=build/rxfe/6_final.odb``) shifts a pattern through all 16 chains of the final netlist and fails on its cut-chain case.

IR drop
-------

Sign-off reads 246.8 mW for the workload, nearly twice the 130 mW that the grid was sized for. The worst drop is at the history macros in the middle of the die, and the worst standard cell reads 3.10%. We repeated the grid analysis of the sign-off run on its own database with one group of layers made almost ideal at a time (resistance times 0.001) to find where the drop is:

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Worst VDD drop
   * - none (sign-off)
     - 5.58%
   * - M1, V1, M2
     - 5.38%
   * - V2 to M4 (the stack to M5, and the macros' M4 pins)
     - 4.33%
   * - M5, V5, M6
     - 1.63%
   * - V6, M7, V7
     - 4.17%
   * - M8, V8
     - 4.95%
   * - M5, V5 and M6 at half their resistance
     - 3.95%
   * - M5 to M7 at half their resistance
     - 3.57%

The M5 and M6 straps carry most of the drop. A 64x64 history macro is 8.36 um wide, so only one or two of the 5.4 um pitch M5 straps cross its M4 pins. Halving the resistance of M5 to M7 everywhere is still not enough.

We then took the VDD and VSS wires off a copy of the final database, built the grid again with other pitches, and repeated the same analysis. The stock pitches gave 5.58% again, which checks the method.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - M7 pitch
     - M8 and M9 pitch
     - Worst VDD drop
   * - 5.4
     - 5.4
     - 21.6
     - 21.6
     - 5.58%
   * - 2.7
     - 2.7
     - 10.8
     - 10.8
     - 1.46%
   * - 2.7
     - 5.4
     - 10.8
     - 10.8
     - 1.97%
   * - 5.4
     - 2.7
     - 10.8
     - 10.8
     - 2.24%

``flow/pdn.tcl`` now uses the third grid, which keeps M6, the upper layer with the most signal wire, at its pitch. Twice as many M5 straps also means twice as many via stacks from the M2 rails to M5, so its cost in routing is to be judged at global route in the next pass. M8 wider than 2 um is refused by the grid generator (``PDN-0107``). The re-gridded databases and these variants were made outside the flow, and only the chosen grid is committed.

Not run
-------

The timing ECO on the full block with its rip-up of neighbours, a second full pass with the new grid, tie cells and test-enable tree, the hand-off views' use by a top level, and the kit-update ECO. The variants above report VDD only.
