# Newark-RXFE

Newark-RXFE is the receive front end of a handset modem for satellite-direct (NTN) links. Two antennas each deliver 245.76 Msps of 12-bit complex samples carrying up to four carriers. For every carrier the block mixes to baseband, decimates by eight (CIC and two halfbands), corrects the carrier's time-varying delay with a Farrow resampler, and hands 16-bit samples at 30.72 Msps to the demodulator over two valid/ready streams. Epoch strobes load each carrier's Doppler and delay-rate corrections from a 64-segment schedule, and a daisy-chained register ring configures it. It is one flat block, `rxfe`, in the ASAP7 kit at 1.1 GHz, with 20 SRAM macros.

![routed layout: output buffers and FIFOs along the north edge, history macros at a third of the height, the schedule pair at the south centre, the transit band and its three fences across the middle](runs/img/rxfe_route_small.png)

## Targets and results

The block's figures come from the sixth layout pass, routed in detail and finished from the detailed route, through one full sign-off run (`runs/signoff_4.rst`, flow of commit d2af8aa, checkout of commit 0b6a8cb, recorded in `runs/signoff.csv`), with our own layout check and scan shift on the same database (`runs/pass_6.rst`). The ECO's figures come from the kit-update ECO run to its end on the fourth pass's database (`runs/eco_4.rst`, ECO stage of commits 04e8122 and cfe613c on the fourth pass's database, checkout of commit cfe613c), with its full sign-off run of `signoff/rxfe_eco.toml` (recorded in `runs/signoff.csv`), so the two columns come from different databases. Neither run was a `make signoff` from a clean checkout. The last column names the runs.

| Target | Specification | rxfe, sixth pass | rxfe-eco, ECO 4 | Runs |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup (-43.6 ps) and slew (9 pins) open, every other group passes, size against the earlier 280,000-cell ceiling (it misses the locked 75,000); routing and clocks fail only on their pending rows, which are taken out | SIGNOFF FAIL: slack, clocks, routing (4 M1 spacing markers) and rtl (a newer RTL) failed, 25 groups passed | `runs/signoff_4.rst`, `runs/eco_4.rst` |
| Sustained output rate, slowest carrier | at least 30.72 Msps | 30.72 Msps | the same RTL; gate-level simulation of the ECO netlist passes | bench, gatesim |
| Logic cells (buffers and ties aside) | about 50,000 planned, at most 75,000 | 141,211 at synthesis (183,539 cells in all), a miss, and 141,061 for the frozen RTL (eighth pass): multipliers and adders built from plain gates for speed | 139,822 (183,496 cells in all), a miss | size |
| First-halfband length | 23 to 31 taps | 23 taps | the same | `runs/hb1_taps.rst` |
| Setup WNS, func, slow corner (909 ps, 5% OCV, 30 ps uncertainty) | met, with about 45 ps kept for the kit-update ECO | -43.6 ps, TNS -1.48 ns, 140 endpoints, all in the resamplers (fourth pass: -384.2 ps) | -505.1 ps on raised wires, TNS -240.2 ns, 3,319 endpoints | slack |
| Hold WNS, fast corner | met | +5.2 ps in both modes | -16.6 ps, 7 endpoints | slack |
| Risk path: delay accumulator to input pointer | met | -27.1 ps from the accumulator, -37.4 ps for the worst path into `read_position` (final timing) | -505.1 ps, the worst path | slack, final timing, `runs/pass_6.rst` |
| Risk path: epoch load through the schedule macro | met | +540.8 ps | +495.9 ps | final timing |
| Setup, shift mode (10 ns) | met | +408.4 ps | +769.2 ps | final timing |
| Detailed route | no violations | 0 from the router after 17 passes; no marker at sign-off | 0 from the router; 4 M1 spacing markers at sign-off, two of them the fourth pass's | routing |
| DRC and LVS | pass | pass | pass | drc, lvs |
| Static IR drop, VDD and VSS | at most 3% per rail | 1.97% and 1.84% at 252.8 mW | 1.97% and 1.84% at 251.0 mW | ir |
| Clock port skew, clock slew | sign-off bars | 32.4 ps against 45.5 ps, none over; 24.2 ps against 60 ps at the typical corner | 61.2 ps at 59 port registers; 134.4 ps at 82 pins | clocks |
| Slew and capacitance | Liberty and SDC limits | 9 pins over in slew at the slow corner (up to 372 ps against 320 ps); none in capacitance | pass | electrical |
| Banned cells of the kit update | none after the ECO | 35,375 of 65 masters: 1,722 AOI/OAI with a three-input group, 33,653 SLVT below x1 (fourth pass: 1,638 and 32,107) | 0 | `make eco-check` |
| Macros and transit stages unchanged by the ECO | unchanged | | unchanged | `make eco-check`, frozen |
| SLVT share | at most 35% of cells | 24.8% of 183,539 cells | 5.7% of 183,496 cells | `make check-layout` |
| Clock insertion delay, slow corner | at most 450 ps | 392.0 ps | 526.0 ps (over) | `make check-layout` |
| Clock skew over registers and macros | at most 60 ps slow, 40 ps fast | 67.5 ps slow (over), 39.2 ps fast | 163.2 ps slow, 125.6 ps fast (over) | `make check-layout` |
| Transit stages | three stages in their fences | in their fences, 128.88 and 126.29 um apart | the same | `make check-layout` |
| Scan shift | every chain | all 16 chains of the sixth pass's final netlist | not run (see Status) | `make scan-shift` |
| Starting utilization | 52% | 52.0% (core 270.864 x 169.290 um) | the same outline | floorplan stage log |
| Coverage, lines and branches | 90% | 99.8% and 99.8% on the repaired RTL and bench (commit 049996a); 99.5% and 99.5% on the sixth pass's | the sixth pass's RTL and bench | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 on the repaired RTL (commit 049996a), as on the sixth pass's; three of the four survivors proved equivalent at their unit's ports, one of them in functional mode only | the same | mutants; Verification, Surviving mutants |

## Status

The design is not signed off. Each open item stands with its figure in `signoff/pending`.

The RTL is frozen at commit 049996a, which carries five repairs found after the sixth pass (R12 to R16 in `doc/design_review.rst`). The ring node keeps its record of unanswered requests through a reset of either domain, so a slot no longer takes the answer of a request sent after the reset. A stop or restart cancels a carrier's work in flight, so a restarted carrier no longer delivers an output of its old run. Both loops of a starting carrier share one start window for epoch loads, so a load reaches both or neither. Every reset is asserted in step with its clock, so a segment commit near a reset is never written from cleared staging words. The shift SDC times `scan_en` as data into every scan flop. Each RTL repair has a bench test that fails on the earlier RTL and passes now (`reset_answers`, `flush`, `epoch_start`, and `epoch_restart` for restarts in mid-stream), or, for the reset assertion, `make reset-check` and its failing case. None of the layout figures in the table comes from this RTL. Its first layout, the eighth pass (commit 1a863a6), ended the global-route stage with 123.1 ps of core tree spread and was not routed in detail (`runs/pass_8.rst`). The tree stage now legalizes the tree before balancing it, delays early gates and holds the tree cells in place (`runs/cts_6.rst`). With it the ninth pass (commit a1c0f25) ended the global-route stage at -12.4 ps of setup (TNS -152 ps) and +12.2 ps of hold, with no overflow and 57.3 ps (slow) and 28.3 ps (fast) of core tree spread, on global-route parasitics (`runs/pass_9.rst`). Its detailed route was stopped in its fifth router pass (`runs/pass_9.rst`), so the repaired block's timing on extracted wires, and the arrival of `scan_en` at the scan flops on a routed layout, are not measured. The build folder does not survive a change of machine, so the pass was built twice more from synthesis (commits 481d6a3 and 091c443). Placement and the repaired tree came out identical each time. The second build's global-route stage differed from its first route on and ended at -20.4 ps of setup (TNS -277 ps), and the third repeated the first build exactly, to -12.4 ps and +12.2 ps. The router now runs on jemalloc, which gives back the memory of each batch of workers, and it writes a snapshot after every router pass, so that a stopped route resumes from its last pass instead of starting again. The second build's route held at most 45.9 GB with nothing in swap and left 13,873 violations after its second router pass when its session ended. The third build's route started at 11:06 UTC on 2027-01-01 and had not ended its first router pass at this landing. From synthesis to the start of the detailed route takes 4 h 43 min on this machine, 3 h 14 min of it in the global-route stage.

The fourth pass (`runs/pass_4.rst`, `runs/signoff_3.rst`) was the routed database before the sixth. Its global-route stage ended at -373.5 ps after repair, and the sign-off run measured -384.2 ps. The cause read from its databases is the resampler's logic in the 14 um strip between the centre transit fence and the two FIFO macros, where global route took a 15.8 um net 119 um round by the north edge, on top of a deep carry chain. The RTL and flow at the head of `main` answer both: the resampler's delay sum is split over the slot and update edges (the specification, RTL freeze), and global placement is routability driven. With them the fifth pass read -31.3 ps at placement and -220.0 ps at its first global route, against -130.6 and -389.1 ps (`runs/pass_5.rst`). That pass has not been through the global-route stage's repair, a detailed route or sign-off. Its placement was built again with the flow at the head of `main`, which ends every scan chain on ungated flops, and it read the same -31.3 ps. Its tree was built by the tree stage with gate clones, and the global-route stage of commit beab3bb on it ended at -211.8 ps, because each route after a repair took back 140 to 250 ps of what the repair had gained, and weak cells drove nets that had grown since the stage's only electrical repair (`runs/pass_5.rst`). Its detailed route was stopped after 15 minutes, since timing was not nearly met.

The sixth pass (`runs/pass_6.rst`) is built from synthesis with `A2O1A1Ixp33_ASAP7_75t_*` on the dont-use list, because the router left M1 spacing markers inside that cell in the fourth pass and its ECO (`runs/dont_use.rst`). Its global-route stage (commit d2af8aa) assigns layers with wire resistance in view, opens every round with an electrical repair and repairs setup with 30 ps of margin. Its first route read -97.4 ps (TNS -25.2 ns), against -238.8 ps without resistance-aware layers on the same tree, and the route after its first round read -16.2 ps (TNS -0.24 ns) and +7.2 ps of hold with no overflow. Its second round ended at -8.6 ps (TNS -31.1 ps) and +4.4 ps of hold after the last route, and its tree read 64.2 ps of spread at the slow corner and 37.5 ps at the fast one, 420.1 ps of latest arrival and 47.6 ps of worst clock-pin slew, all on global-route parasitics. This pass was then routed in detail with no violation and no antenna net, in 17 router passes and 4 hours at 14 threads, the last ones spent on a strip between the centre transit fence and the FIFO macros that the repair rounds filled to 93% (`runs/pass_6.rst`). On its extracted wires it reads -45.3 ps of setup (TNS -2.07 ns, every one of the worst endpoints in the resamplers) and +5.1 ps of hold in functional mode, against -391.0 ps and -43.6 ps for the fourth pass, and +746.5 ps and +11.9 ps in shift mode. Its layout check reads 392.0 ps of latest arrival and 67.5 ps (slow) and 39.2 ps (fast) of skew, so only the slow corner's 60 ps bar is missed, and every chain shifts. The layout picture above is this pass's. A full sign-off run on it ends `SIGNOFF FAIL` with setup (-43.6 ps at 140 endpoints, TNS -1.48 ns) and slew (9 pins at the slow corner) open and every other group passing, the clocks and routing groups among them (`runs/signoff_4.rst`). The timing ECO stage (`make route-eco`, repairing setup to 20 ps of margin) reached -7.6 ps on its estimates beside that run, and its detailed route was then ended by the out-of-memory killer, since the two runs together needed more than the machine has. Run again alone, it repaired to the same -7.6 ps, and its detailed route, which takes the wires off every neighbour of a changed cell, stopped in its third pass with DRT-1231 on pins that the router had lost, twice, each retry routing the block again from the first pass. It wrote no database, so the sixth pass's final database is still the one finished from the detailed route (`runs/pass_6.rst`).

The clock tree was the next cause. On the fourth pass's routed tree the 162.1 ps of skew is the bulk of the tree (92 ps between the 1st and 99th percentiles), and it comes from early gated branches, the register tree's wide lower levels, a few long gate-tree nets that the router took round the centre, and the register block's gated words, whose registers lie up to 110 um apart (`runs/cts_4.rst`). The tree stage now clones each clock gate for every 40 um group of its registers and repairs the clones' enables (`runs/cts_5.rst`). On the fifth pass's probe placement, at a first global route, that tree read 96.4 ps of spread at the slow corner and 66.0 ps at the fast one, against 108.9 and 88.2 ps for the stage's previous tree, with the worst clock-pin slew at 75.5 ps against 181.4 ps and total negative slack at -50.8 ns against -105.2 ns. On the sixth pass, at the end of its global-route stage, the tree reads 64.2 ps and 37.5 ps of spread against the specification's 60 and 40 ps, with no clock pin over 80 ps of slew at the slow corner (`runs/pass_6.rst`). Routed in detail, it reads 67.5 ps (slow) and 39.2 ps (fast) of skew and 392.0 ps of latest arrival in our layout check, and sign-off's clocks group passes, with port registers at most 32.4 ps from the mean and 24.2 ps of clock slew at the typical corner (`runs/signoff_4.rst`).

The kit-update ECO has run to its end on the fourth pass's database (`runs/eco_3.rst`, `runs/eco_4.rst`). It replaced every banned instance (1,638 AOI/OAI cells with a three-input group, 32,107 SLVT cells below x1), its detailed route from the guides of every net ended with no violation, and its own check, its failing cases and its views (`make eco-views`) ran on the result. Its sign-off run (`SIGNOFF FAIL`, 25 groups passed) reads -505.1 ps of setup and -16.6 ps of hold on the raised wires, since the database that it starts from is not closed, and its RTL comparison fails because the fourth pass's database predates the resampler's split sums in this checkout's RTL. The ECO's scan shift was not run, because the fourth pass's chain list is no longer in the build folder. A first attempt of the same route ended clean but lost its database, because the retry procedure passed the router's report path to OpenROAD's `tee` unsubstituted and then found no report. The procedure now builds that command as a list.

`.ci/run` on a clean clone of commit a1c0f25, with an empty HOME, ended `ci: 13 passed, 0 failed` in 24.7 minutes, with the ninth pass's global-route stage running beside it. Since then the tree stage, the route stage and its make rules changed, none of which CI runs, and `make -n ci` parses on a clean clone with them.

RTL freeze was first declared at commit 9e3725b and moved to commit 049996a with the five repairs (see the specification, RTL freeze). The sixth pass was built from the RTL before the repairs, and the fourth pass from the RTL before the split delay sum.

Closed:
- specification (`doc/`), bit-exact reference model and its vector cases
- full RTL of every unit at `HB1_TAPS` = 23
- testbench written from the specification: twelve runs (eighteen tests), bit-exact against the model, passing on the repaired RTL (`bench_carrier_msps` 30.72), the per-carrier test-mode stream check and the tests of the five repairs included; gate-level simulation passed on the sixth pass's synthesized and final netlists, and on the eighth pass's synthesized netlist of the frozen RTL (every run from three random starts and from all ones, `signoff run --only gatesim`, whose final-netlist half could not run for want of a final database)
- repairs of the ring node's answers across resets, the restart flush, the start window of epoch loads and the reset assertion, each with its test or check (R12 to R15)
- reset structure check (`make reset-check`: no asynchronous clear or set, each reset port into synchronizer first stages only) with its failing case, in CI
- coverage (99.8% of lines and branches on the frozen RTL) and mutants (29 of 30, 17 of 20 in control), both in CI; the HB2 survivors' proofs (`make mutant-proofs`) and the bench runs on patched copies (`make mutant-cases`, which passed on commit 6e71ba3) are not in CI
- four-state reset simulation in Icarus, with its failing case
- constraints for `func` and `shift`, passing `signoff run --early` and the sdc, constrained and exceptions groups, and the crossing entries for the two FIFOs and the resets (the synchronizer entry corrected after the fourth pass's run, which it failed; the group passes alone on that database; the reset entries were rewritten for the synchronizers without asynchronous clear and have not run on a layout)
- comparison with the RTL: every register, macro input and output proved on the sixth pass's final netlist
- static IR drop: 1.97% and 1.84% on the grid with M5, M7, M8 and M9 at half pitch
- our own floorplan, grid, scan (16 chains), placement, clock tree, global route, detailed route and finishing stages, run on the full block to GDS, the sixth pass the latest
- detailed route of the sixth pass with no violation and no antenna net, and no marker in sign-off's routing group
- clock tree of the sixth pass: 392.0 ps of latest arrival, 39.2 ps of skew at the fast corner, port registers and clock slew within sign-off's bars
- hand-off views (`make views FINAL_SOURCE=6_route`) of the sixth pass's database: LEF, Liberty for the slow, typical and fast corners each in its own session, netlist, SPEF, SDC and pin order, and integration notes (`doc/integration.rst`) whose figures are read from those views and the sixth pass's sign-off run; the database misses setup, so they are not a closed hand-off
- sign-off groups that pass on the sixth pass: lock, design, bench, structure, coverage, equivalence, grid, placement, rtl, mutants, gate-level simulation, macros, power, LVS, crossings, DRC, parasitics, corners, exceptions, constrained, SDC and goals, and every check of routing and clocks (`runs/signoff_4.rst`)
- kit-update scripts: the banned cells (101 masters) and the raised extraction rules and layer RC, derived from the installed kit at build time, each failing on its bad inputs in CI
- floorplan and scan check in CI, layout check, scan shift and the ECO check, each with its failing cases
- kit-update ECO run to its end on the fourth pass's database: no banned instance left, macros and transit stages in place, detailed route with no violation, and its hand-off views (`make eco-views`), each from `runs/eco_4.rst`

Open:
- Layout of the repaired RTL: the ninth pass ended the global-route stage at -12.4 ps of setup and +12.2 ps of hold with no overflow, and 57.3 ps and 28.3 ps of core tree spread, on global-route parasitics (`runs/pass_9.rst`). Its detailed route followed the sixth pass's violation counts (56,594, 13,606, 11,142 and 1,119 after the first four router passes) at about twice the time per pass, and was stopped in its fifth pass. Built twice more on new machines, it ended the global-route stage at -20.4 ps and then again at the first build's -12.4 ps, and neither detailed route has ended. The second stopped after two router passes with its session, and the third was in its first pass at this landing. So the repaired RTL has no finished database and no sign-off in either mode, and the last finished layout is still the sixth pass's (commit 0b6a8cb), and `scan_en`'s arrival at the scan flops in the shift mode has been read only on the eighth pass's placed database (+4,111.5 ps setup, +45.0 ps hold, `doc/integration.rst`).
- Size: 141,061 logic cells at synthesis of the frozen RTL against the locked 75,000 (1.5 times the planned 50,000 cells), because the multipliers and their adders, built from plain gates for speed, make up most of the logic (`signoff/pending`, the specification's Floorplan section).
- The HB2 unit still makes its `hb_first` flag, which the lane leaves unconnected, so synthesis removes it. The RTL is frozen, so the flag stays until the next RTL change, and the halfband description says so.
- Setup: -43.6 ps at 140 endpoints of the two resamplers on the sixth pass's sign-off run, in the strip between the centre transit fence and the FIFO macros; hold passes at +5.2 ps. The timing ECO on extracted wires (`make route-eco`) repairs to -7.6 ps on its estimates, and its route has not ended on the full block. The router lost a scan flop's pin (DRT-1231) in its third pass in both attempts, and again in a trial without the neighbours' rip-up, which had a quarter of the violations after two passes (`runs/pass_6.rst`). The stage's change that extracts in a session of its own and takes off the wires of nets that touch a pin away from its access points has not run on a routed block, and a trial that padded the cells of crowded bins crashed the detailed placer (`runs/pass_7.rst`).
- Clock tree: 67.5 ps of skew at the slow corner on the sixth pass's routed tree, against the specification's 60 ps (our layout check). Where the fourth pass's spread came from is in `runs/cts_4.rst`, the tree stage with gate clones that followed in `runs/cts_5.rst`, and the legalized and fixed tree of the ninth pass, which reads 57.3 ps at the end of its global-route stage but has not been measured on a routed layout, in `runs/cts_6.rst`.
- Electrical: 9 pins over the slew limit at the slow corner on the sixth pass, up to 371.5 ps against 320 ps.
- Detailed routing time: 1 h 45 min to 2 h 15 min on the fourth pass, 4 h on the sixth, and over 6 h on the first build of the ninth, whose router held 47.7 GB with about 24 GB in swap. Under the C library's allocator the router never gave back the memory of its batches of workers. On jemalloc a probe of the first router pass (6 threads) peaked at 30.2 GB and fell to 4.7 GB at the end of a batch, and the rebuilt ninth pass's route at 14 threads held at most 45.9 GB through two router passes (1 h 7 min and 1 h 24 min) with nothing in swap (`runs/pass_9.rst`), but no full route has ended on it yet. Finishing and sign-off need about 2 h 30 min after the route, and the stages before it 4 h 43 min, so a build from synthesis to sign-off, with a route of about five hours, takes about 12 hours. A route stopped at the end of a session resumes from its last snapshot, which holds only while the build folder survives.
- Kit-update ECO: run on the fourth pass's database, which is not closed, so its sign-off carries the block's misses (setup -505.1 ps and hold -16.6 ps on the raised wires, port skew and clock slew, the layout check's tree bars) and an RTL comparison against a newer RTL (`runs/eco_4.rst`). The ECO's scan shift was not run, for want of that pass's chain list. The ECO on a closed database, and its record with `--record` from `make signoff`, wait for closure.
- Mutants that survive: four of sign-off's draw. Two are proved equivalent at their unit's ports (an HB2 product-job bit and the HB2 fill update), one only in functional mode (the HB2 output-job load condition), and the elastic FIFO's same-edge arrival term is undecided, since the halfband latency never exercises it. Each has its reason and the commands run in `doc/verification.rst`.

## Tools

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, jemalloc (Debian's `libjemalloc2`, which the detailed router runs on), and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfe.toml` signs the design off.

## Use

The test command is `make ci`, which runs the model tests, the bench and its check of the vector files' generator line, coverage and mutants, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check, and ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/rxfe.toml --only lock,design,bench` |
| `make mutants` | coverage and mutants |
| `make vectors` | regenerates `tb/vectors` from `model/make_vectors.py` |
| `make vector-headers` | runs the bench of the last `make bench` on vector files that lack the generator line, one kind of file at a time, and expects it to stop on each |
| `make fourstate` | four-state reset simulation, and its failing case |
| `make place` | ORFS synthesis and our own floorplan, power grid, scan and placement stages, in `build/rxfe/` |
| `make check-floorplan` | floorplan and scan check on the placed database, and its failing cases |
| `make cts`, `grt`, `route`, `route-eco`, `final`, `views` | clock tree, global route, detailed route, timing ECO on the routed database, fill and GDS with final timing in both modes, hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC, pin order); `FINAL_SOURCE=6_route` finishes from the detailed route without the ECO |
| `make picture-route` | the routed layout pictures in `build/rxfe/` |
| `make check-layout` | SLVT share, clock tree and transit stages on the final database; `make layout-cases` runs its failing cases |
| `make eco-kit`, `eco`, `eco-views`, `eco-check` | the banned cells and raised RC derived from the installed kit in `build/eco/`, the kit-update ECO on the final database in `build/rxfe_eco/`, its hand-off views in `build/rxfe_eco/views/` (the same set as `make views`, with parasitics from the raised rules), and our own ECO check; `make eco-kit-cases` and `eco-check-cases` run their failing cases |
| `make signoff` | everything above from a clean checkout to GDS and views, then `signoff run` in full and our own checks, first for the block and then for the kit-update ECO (`signoff/rxfe_eco.toml`); passes only on `SIGNOFF PASS` at both levels, and ends with each level's verdict |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, halfband schedule, verification plan, design review |
| `model/` | bit-exact reference model, vector generator and model tests |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the kit's memory macros |
| `tb/` | top-level testbench, four-state reset bench, vector files |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `eco/` | kit-update scripts, the ECO stage and its own check |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | checks that signoff does not make, and the CI and sign-off step runners |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs that our own checks must fail on |
