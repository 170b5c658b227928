Placement 1: scan enable and synthesis buffer chains
====================================================

The first full placement (``HB1_TAPS`` = 27, timing-driven global placement, ``repair_design``, ``repair_timing``) took over an hour and ended at a setup WNS of -437.7 ps. ``repair_timing`` stopped after 2,200 moves:

::

    final | 53 | 1827 | 337 | 185 | 39 | +0.3% | -436.906 | -519546.6 | -4296015.0 | 18913 | lane1.halfband.queue\[39\]$_DFF_P_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    place timing: setup WNS -437.7 ps TNS -4304944.5 ps (slow), hold WNS -11.7 ps TNS -4592.1 ps (fast)

The worst 20 endpoints were all scan-enable pins: the flow SDC left ``scan_en`` free with a 300 ps input delay at the core period, so its 18,500-load tree was timed as a functional path and took the repair's effort. Timed with the functional SDC (``scan_en`` held at 0) the same database still read -432 ps. Those paths showed a second cause: ABC had buffered wide fanouts as long chains of BUFx2 and HB1 delay cells (15 in a row on one history-macro input, 95 ps per HB1 stage), and ``repair_design`` does not take such chains apart.

Fixes for the next run: the global placement stage removes all synthesis buffers (8,195 of them) before placing, delay cells are kept out of placement repair (they remain free for hold repair), ``scan_en`` gets ten core cycles in the flow SDC because the shift SDC times it at 10 ns, global placement is wirelength driven (the timing-driven rounds repaired all 150,000 cells virtually and took over 35 minutes), and the ports are buffered.
