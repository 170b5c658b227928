Pass 7: the sixth pass built again on a new machine, and a trial to relieve the crowded strip
============================================================================================

The build folder was lost with the machine, so the sixth pass's databases were gone. We built the same flow (commit d2af8aa's stages, OpenROAD 26Q2, Yosys 0.69) from synthesis through the global-route stage's first round, to see how closely a rebuild repeats it, and tried one idea on the strip between the centre transit fence and the FIFO macros. Nothing of this pass was routed in detail, and its databases were lost again with the next machine.

Rebuild
-------

Synthesis gave the same 141,211 logic cells and 149,021 cells in all, with an SLVT share of 26.0%. The figures follow the sixth pass closely but not bit for bit:

.. list-table::
   :header-rows: 1

   * - Point
     - Pass 6
     - Pass 7
   * - placement setup WNS and TNS (ps)
     - -39.3 and -8,507.1
     - -39.3 and -8,508.0
   * - tree, repaired, setup TNS and hold WNS (ps)
     - -3,258.4 and -18.9
     - -3,257.0 and -18.9
   * - first global route, setup WNS and TNS (ps)
     - -97.4 and -25,157.8
     - -93.1 and -25,809.3
   * - after the first round's route, setup WNS and TNS, hold WNS (ps)
     - -16.2, -243.2 and +7.2
     - -27.5, -246.7 and +5.9

The first round added 655 buffers on 468 nets and resized 396 cells, and its route took 18 minutes. The stage's second round was still running when the session ended, so no end figure exists for this pass.

Strip relief trial
------------------

The sixth pass's last router passes and its worst setup paths sit in a strip 14 um high between the top of the centre transit fence (y = 122 um) and the FIFO macros (y = 136 um). We counted the cell area in 10 um bins of the tree database: 42 bins were over 85% of their row area, the worst at 98.1% near (70, 50) um, and after the first round's repair 46 bins, the worst at 99.0%. Global placement itself had none over 85% (worst 79.9%), so the tree and repair stages fill these bins. The trial padded the cells of every bin over 85% by one site on the right before the stage's detailed placement, to spread them into the free rows beside the strip.

Detailed placement crashed at once::

    Signal 11 received
    dpl::PlacementDRC::checkPadding
    odb::dbInst::getMaster
    dpl::Opendp::placeGroups

It crashed again in about a minute on the tree database alone with 19,463 cells padded, so the padding itself, not the repaired netlist, takes the placer down. The trial was not taken into the flow. Spreading the strip needs another means, such as a placement blockage or a lower density target over those bins before the repair rounds.

Timing ECO route
----------------

The timing ECO stage's route lost scan-flop pins (DRT-1231) in the sixth pass (:doc:`pass_6`). From the router's source, the first passes after a database load are incremental when wires exist, and on reload a via anywhere on a pin's metal counts as its connection, so a worker that holds that via but none of the pin's access points raises DRT-1231. That fits the long M2 bars of the SDFHx1 SE, SI and D pins. The stage now extracts the routed database in a session of its own before the repair, in place of taking the wires aside and restoring them, and before its route it takes off the wires of every net that touches a pin's metal in a global-route cell that holds none of that pin's access points (``pin_touch_risks`` in ``flow/route_retry.tcl``). This was checked for syntax on a tree database only, which has no wires, and has not run on a routed block.
