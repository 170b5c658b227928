RTL comparison 2: the synthesis that keeps every flip-flop, on the full block
=============================================================================

:doc:`rtl_1` traced the ``rtl`` group's misses to flip-flops that synthesis merges, and the third synthesis keeps every flip-flop (139,822 logic cells). No final netlist of that synthesis exists yet (:doc:`pass_4` stopped at global route), so the group was run alone on the fourth pass's tree-stage database, with a copy of ``signoff/rxfe.toml`` outside the repository whose only change is ``odb = "build/rxfe/5_cts.odb"``::

    signoff run <copy> --only rtl -j 2
    PASS  rtl          6 of 6 items passed, 223 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

Its items:

- ports: the same port bits as the RTL
- outputs: 488 of 488 outputs proved equal to the RTL
- registers: 21,402 of 21,402 registers' next states proved equal to the RTL
- clocks: 20,932 of 20,932 registers' clocks and edges proved equal to the RTL
- resets: 20,932 of 20,932 registers' resets and sets proved equal to the RTL
- macros: 2,890 of 2,890 macro inputs proved equal to the RTL

Against :doc:`signoff_1` (2,988 of 21,011 registers and 212 of 2,890 macro inputs different, 552 RTL registers unpartnered), every register now has its partner and every next state is proved. The tree-stage netlist holds the scan flops, the tree, the tie cells and placement's repair buffers, but not the repair of the global-route stage or fill. A ``--only`` run is no sign-off, and the group has not been run on a final netlist, so the ``rxfe:rtl`` row stays in ``signoff/pending`` until a full run.
