Sign-off 4: the sixth pass, full run
====================================

The sixth pass (:doc:`pass_6`), routed in detail and finished from the detailed route (``make final FINAL_SOURCE=6_route``), was run through the whole sign-off from the checkout at commit 0b6a8cb, whose RTL, bench, constraints and flow up to finishing are those of commit d2af8aa::

    signoff run signoff/rxfe.toml -j 12 --record --out build/signoff/full_p6
    SIGNOFF FAIL rxfe (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It was not a ``make signoff`` from a clean checkout, and the kit-update ECO level was not run. The run took 1 h 54 min at 12 jobs. The timing ECO stage was started beside it, was stopped for 35 minutes while sign-off needed the memory, and was then ended by the kernel's out-of-memory killer in its detailed route, as it had been set up to be before the sign-off run. The stage had repaired setup to -7.6 ps on its estimates with 383 cells resized and 51 added, and needs the machine alone for its route.

Results
-------

The routing and clocks groups fail only on their items for the pending rows: every check under ``rxfe:routing`` and ``rxfe:clocks`` passes, so both rows are taken out. The M1 markers of the fourth pass are gone with ``A2O1A1Ixp33`` barred (:doc:`dont_use`).

.. list-table::
   :header-rows: 1

   * - Group
     - Sixth pass
     - Fourth pass (:doc:`signoff_3`)
   * - slack
     - setup -43.6 ps (func, slow), 140 of 44,238 endpoints, TNS -1.48 ns; +144.7 ps at the typical corner; hold +5.2 ps (fast) in both modes; shift setup +408.4 ps
     - setup -384.2 ps, 2,435 endpoints, TNS -145.6 ns; hold -41.8 ps
   * - clocks
     - port registers 32.4 ps from the mean at most (slow), against 45.5 ps, none over; clock slew 24.2 ps at most at the typical corner, against 60 ps
     - 61.0 ps (59 over); 126.9 ps (59 pins over)
   * - electrical
     - 9 pins over the slew limit at the slow corner, up to 371.5 ps against 320 ps (``_195113_/B``); capacitance and fanout pass
     - 20 pins over, up to 452 ps
   * - routing
     - no short, open or rule violation, no marker
     - 2 M1 spacing markers
   * - ir
     - 1.97% on VDD and 1.84% on VSS at 252.8 mW
     - 1.97% and 1.84% at 250.7 mW
   * - drc, lvs
     - pass
     - pass

The other groups pass as before: lock, size, design, bench, structure, coverage, equiv, grid, placement, rtl, mutants, gatesim, macros, power, lvs, crossings, drc, parasitics, corners, exceptions, constrained, sdc and goals. The rtl group now passes on the routed database of this checkout's RTL.

The worst setup paths are all in the resamplers::

    setup/func/SS  -0.04361 ns, lane0.resampler.farrow.rate_stage[31]$_DFF_P_/QN to lane0.resampler.farrow.rate[85]$_SDFFE_PN0P_/D; 140 of 44238 endpoints miss, by 1.482 ns in all
    hold/func/FF   +0.005201 ns, control.regs.gen_carrier[3].gen_word[2].word[9]$_DFF_P_/QN to lane1.mixer.ring_freq[185]$_DFFE_PP_/D
    hold/shift/FF  +0.005201 ns, the same path
    setup/shift/SS +0.40844 ns, control.request_fifo.gen_entry[22].word[6]$_DFF_P_/QN to control.regs.value[6]$_DFF_P_/D

Sign-off reads 1.7 ps better than the flow's final timing (-45.3 ps). The two risk paths that the requirements name, from the flow's final timing of the same database: the delay accumulator into the input pointer -27.1 ps (the worst path into ``read_position`` -37.4 ps), and the epoch load through the schedule macro +540.8 ps.

Figures recorded in ``runs/signoff.csv``::

    setup_slack_ns=-0.04361 hold_slack_ns=0.005201 power_mw=252.84 wire_length_um=1.1455e+06 cell_area_um2=23360 synth_cells=1.4902e+05

Our own checks on the same database: ``make check-layout`` fails on the slow corner's skew (67.5 ps against 60 ps) and passes the insertion (392.0 ps), the fast corner's skew (39.2 ps), the SLVT share (24.8%) and the transit stages. ``make scan-shift PLACED=build/rxfe/6_final.odb`` shifted a pattern through all 16 chains, and its cut-chain case failed as it must.

What is left
------------

Setup misses at 140 endpoints, all in the two resamplers, in the strip between the centre transit fence and the FIFO macros that :doc:`pass_6` found filled to 93%. The timing ECO stage's repair reached -7.6 ps on its estimates, and its route was not run to its end. Nine pins break the slew limit at the slow corner. The clock tree misses the specification's 60 ps skew bar at the slow corner by 7.5 ps.
