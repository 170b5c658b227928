# Newark-RXFE

Newark-RXFE is the receive front end of a handset modem for satellite-direct (NTN) links. Two antennas each deliver 245.76 Msps of 12-bit complex samples carrying up to four carriers. For every carrier the block mixes to baseband, decimates by eight (CIC and two halfbands), corrects the carrier's time-varying delay with a Farrow resampler, and hands 16-bit samples at 30.72 Msps to the demodulator over two valid/ready streams. Epoch strobes load each carrier's Doppler and delay-rate corrections from a 64-segment schedule, and a daisy-chained register ring configures it. It is one flat block, `rxfe`, in the ASAP7 kit at 1.1 GHz, with 20 SRAM macros.

![routed layout: output buffers and FIFOs along the north edge, history macros at a third of the height, the schedule pair at the south centre, the transit band and its three fences across the middle](runs/img/rxfe_route_small.png)

## Targets and results

The block's figures come from the fourth layout pass, the first on the synthesis that keeps every flip-flop, taken to GDS and through one full sign-off run (`runs/signoff_3.rst`, flow of commit e76b90c, checkout of commit 60d4455, recorded in `runs/signoff.csv`). The ECO's figures come from the kit-update ECO run to its end on that database (`runs/eco_4.rst`, ECO stage of commits 04e8122 and cfe613c on the fourth pass's database, checkout of commit cfe613c), with its full sign-off run of `signoff/rxfe_eco.toml` (recorded in `runs/signoff.csv`). Neither run was a `make signoff` from a clean checkout. Where the second pass's database (an older synthesis) measured better, its figure is given as well (`runs/signoff_2.rst`). The last column names the runs.

| Target | Specification | rxfe, fourth pass | rxfe-eco, ECO 4 | Runs |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing (2 M1 spacing markers) and crossings (an entry since corrected) failed; slack, clocks and electrical open | SIGNOFF FAIL: slack, clocks, routing (4 M1 spacing markers) and rtl (a newer RTL) failed, 25 groups passed | `runs/signoff_3.rst`, `runs/eco_4.rst` |
| Sustained output rate, slowest carrier | at least 30.72 Msps | 30.72 Msps | the same RTL; gate-level simulation of the ECO netlist passes | bench, gatesim |
| Logic cells (buffers and ties aside) | planned 140,000, ceiling 280,000 | 139,820 | 139,822 (183,496 cells in all) | size |
| First-halfband length | 23 to 31 taps | 23 taps | the same | `runs/hb1_taps.rst` |
| Setup WNS, func, slow corner (909 ps, 5% OCV, 30 ps uncertainty) | met, with about 45 ps kept for the kit-update ECO | -384.2 ps, TNS -145.6 ns, 2,435 endpoints (second pass: -137.6 ps) | -505.1 ps on raised wires, TNS -240.2 ns, 3,319 endpoints | slack |
| Hold WNS, fast corner | met | -41.8 ps, 165 endpoints (second pass: -5.0 ps) | -16.6 ps, 7 endpoints | slack |
| Risk path: delay accumulator to input pointer | met | -384.2 ps, the worst path (`rate_stage[16]` to `read_position[11]`); the next pass's split delay sum read -71.2 ps at a first global route | -505.1 ps, the worst path | slack, `runs/cts_5.rst` |
| Risk path: epoch load through the schedule macro | met | +495.5 ps | +495.9 ps | final timing |
| Setup, shift mode (10 ns) | met | +777.8 ps | +769.2 ps | final timing |
| Detailed route | no violations | 0 from the router; 2 M1 spacing markers at sign-off | 0 from the router; 4 M1 spacing markers at sign-off, two of them the fourth pass's | routing |
| DRC and LVS | pass | pass | pass | drc, lvs |
| Static IR drop, VDD and VSS | at most 3% per rail | 1.97% and 1.84% at 250.7 mW | 1.97% and 1.84% at 251.0 mW | ir |
| Clock port skew, clock slew | sign-off bars | 61.0 ps against 45.5 ps at 59 port registers; 126.9 ps against 60 ps at the typical corner at 59 pins | 61.2 ps at 59 port registers; 134.4 ps at 82 pins | clocks |
| Slew and capacitance | Liberty and SDC limits | 20 pins over in slew at the slow corner (up to 452 ps against 320 ps); none in capacitance | pass | electrical |
| Banned cells of the kit update | none after the ECO | 1,638 AOI/OAI with a three-input group, 32,107 SLVT below x1 | 0 | `make eco-check` |
| Macros and transit stages unchanged by the ECO | unchanged | | unchanged | `make eco-check`, frozen |
| SLVT share | at most 35% of cells | 22.8% of 181,201 cells | 5.7% of 183,496 cells | `make check-layout` |
| Clock insertion delay, slow corner | at most 450 ps | 518.3 ps (over) | 526.0 ps (over) | `make check-layout` |
| Clock skew over registers and macros | at most 60 ps slow, 40 ps fast | 162.1 ps slow, 123.4 ps fast (over) | 163.2 ps slow, 125.6 ps fast (over) | `make check-layout` |
| Transit stages | three stages in their fences | in their fences, 128.62 and 126.80 um apart | the same | `make check-layout` |
| Scan shift | every chain | all 16 chains of the fourth pass's final netlist | not run (see Status) | `make scan-shift` |
| Starting utilization | 52% | 52.0% (core 270.864 x 169.290 um) | the same outline | floorplan stage log |
| Coverage, lines and branches | 90% | 99.5% and 99.5% | the same RTL and bench | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; three of the four survivors proved equivalent at their unit's ports, one of them in functional mode only | the same | mutants; Verification, Surviving mutants |

## Status

The design is not signed off. Each open item stands with its figure in `signoff/pending`.

The fourth pass (`runs/pass_4.rst`, `runs/signoff_3.rst`) is the last routed database of the block. Its global-route stage ended at -373.5 ps after repair, and the sign-off run measured -384.2 ps. The cause read from its databases is the resampler's logic in the 14 um strip between the centre transit fence and the two FIFO macros, where global route took a 15.8 um net 119 um round by the north edge, on top of a deep carry chain. The RTL and flow at the head of `main` answer both: the resampler's delay sum is split over the slot and update edges (the specification, RTL freeze), and global placement is routability driven. With them the fifth pass read -31.3 ps at placement and -220.0 ps at its first global route, against -130.6 and -389.1 ps (`runs/pass_5.rst`). That pass has not been through the global-route stage's repair, a detailed route or sign-off. Its placement was built again with the flow at the head of `main`, which ends every scan chain on ungated flops, and it read the same -31.3 ps. Its tree was built by the tree stage with gate clones, and the global-route stage of commit beab3bb on it ended at -211.8 ps, because each route after a repair took back 140 to 250 ps of what the repair had gained, and weak cells drove nets that had grown since the stage's only electrical repair (`runs/pass_5.rst`). Its detailed route was stopped after 15 minutes, since timing was not nearly met.

The sixth pass (`runs/pass_6.rst`) is built from synthesis with `A2O1A1Ixp33_ASAP7_75t_*` on the dont-use list (see Routing below). Its global-route stage (commit d2af8aa) assigns layers with wire resistance in view, opens every round with an electrical repair and repairs setup with 30 ps of margin. Its first route read -97.4 ps (TNS -25.2 ns), against -238.8 ps without resistance-aware layers on the same tree, and the route after its first round read -16.2 ps (TNS -0.24 ns) and +7.2 ps of hold with no overflow. Its second round ended at -8.6 ps (TNS -31.1 ps) and +4.4 ps of hold after the last route, and its tree read 64.2 ps of spread at the slow corner and 37.5 ps at the fast one, 420.1 ps of latest arrival and 47.6 ps of worst clock-pin slew, all on global-route parasitics. This pass was then routed in detail with no violation and no antenna net, in 17 router passes and 4 hours at 14 threads, the last ones spent on a strip between the centre transit fence and the FIFO macros that the repair rounds filled to 93% (`runs/pass_6.rst`). On its extracted wires it reads -45.3 ps of setup (TNS -2.07 ns, every one of the worst endpoints in the resamplers) and +5.1 ps of hold in functional mode, against -391.0 ps and -43.6 ps for the fourth pass, and +746.5 ps and +11.9 ps in shift mode. Its layout check reads 392.0 ps of latest arrival and 67.5 ps (slow) and 39.2 ps (fast) of skew, so only the slow corner's 60 ps bar is missed, and every chain shifts. The layout picture above is this pass's. A full sign-off run on it and the timing ECO stage (`make route-eco`, now repairing setup to 20 ps of margin) were running at this commit.

The clock tree is the next cause. On the fourth pass's routed tree the 162.1 ps of skew is the bulk of the tree (92 ps between the 1st and 99th percentiles), and it comes from early gated branches, the register tree's wide lower levels, a few long gate-tree nets that the router took round the centre, and the register block's gated words, whose registers lie up to 110 um apart (`runs/cts_4.rst`). The tree stage now clones each clock gate for every 40 um group of its registers and repairs the clones' enables (`runs/cts_5.rst`). On the fifth pass's probe placement, at a first global route, that tree read 96.4 ps of spread at the slow corner and 66.0 ps at the fast one, against 108.9 and 88.2 ps for the stage's previous tree, with the worst clock-pin slew at 75.5 ps against 181.4 ps and total negative slack at -50.8 ns against -105.2 ns. On the sixth pass, at the end of its global-route stage, the tree reads 64.2 ps and 37.5 ps of spread against the specification's 60 and 40 ps, with no clock pin over 80 ps of slew at the slow corner (`runs/pass_6.rst`). It has not been routed in detail.

The kit-update ECO has run to its end on the fourth pass's database (`runs/eco_3.rst`, `runs/eco_4.rst`). It replaced every banned instance (1,638 AOI/OAI cells with a three-input group, 32,107 SLVT cells below x1), its detailed route from the guides of every net ended with no violation, and its own check, its failing cases and its views (`make eco-views`) ran on the result. Its sign-off run (`SIGNOFF FAIL`, 25 groups passed) reads -505.1 ps of setup and -16.6 ps of hold on the raised wires, since the database that it starts from is not closed, and its RTL comparison fails because the fourth pass's database predates the resampler's split sums in this checkout's RTL. The ECO's scan shift was not run, because the fourth pass's chain list is no longer in the build folder. A first attempt of the same route ended clean but lost its database, because the retry procedure passed the router's report path to OpenROAD's `tee` unsubstituted and then found no report. The procedure now builds that command as a list.

`.ci/run` on a clean clone of commit d2af8aa (the last commit that changes code, here the global-route stage), with an empty HOME, ended `ci: 10 passed, 0 failed` in 13 minutes. Later commits change records, documents and `signoff/pending`, and the timing ECO stage (`flow/route_eco.tcl`, commit 0b6a8cb), which CI does not run; CI has not been run again on a clean clone since.

RTL freeze was declared at commit 9e3725b (see the specification, RTL freeze). Two changes were made after it, each with its reason in the specification. The second (the split delay sum) is in the RTL at the head of `main` and not in the fourth pass's database.

Closed:
- specification (`doc/`), bit-exact reference model and its vector cases
- full RTL of every unit at `HB1_TAPS` = 23
- testbench written from the specification: twelve runs (fourteen tests), bit-exact against the model, passing on RTL and in gate-level simulation of the synthesized and final netlists (`bench_carrier_msps` 30.72), the per-carrier test-mode stream check included
- coverage (99.5% of lines and branches) and mutants (29 of 30, 17 of 20 in control), both in CI; the HB2 survivors' proofs (`make mutant-proofs`) and the bench runs on patched copies (`make mutant-cases`) are not in CI
- four-state reset simulation in Icarus, with its failing case
- constraints for `func` and `shift`, passing `signoff run --early` and the sdc, constrained and exceptions groups, and the crossing entries for the two FIFOs and the resets (the synchronizer entry corrected after the fourth pass's run, which it failed; the group passes alone on that database)
- comparison with the RTL: every register, macro input and output proved on the fourth pass's final netlist
- static IR drop: 1.97% and 1.84% on the grid with M5, M7, M8 and M9 at half pitch
- our own floorplan, grid, scan (16 chains), placement, clock tree, global route, detailed route and finishing stages, run on the full block to GDS three times
- hand-off views (`make views`) of the fourth pass's database: LEF, Liberty for the slow, typical and fast corners each in its own session, netlist, SPEF, SDC and pin order, and integration notes (`doc/integration.rst`) whose figures are read from those views and the fourth pass's sign-off run
- sign-off groups that pass on the fourth pass: lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence, rtl, structure, placement, macros, grid, DRC, LVS, power, IR, parasitics, corners, SDC, constrained, exceptions and goals
- kit-update scripts: the banned cells (101 masters) and the raised extraction rules and layer RC, derived from the installed kit at build time, each failing on its bad inputs in CI
- floorplan and scan check in CI, layout check, scan shift and the ECO check, each with its failing cases
- kit-update ECO run to its end on the fourth pass's database: no banned instance left, macros and transit stages in place, detailed route with no violation, and its hand-off views (`make eco-views`), each from `runs/eco_4.rst`

Open:
- Setup and hold: -384.2 ps and -41.8 ps on the fourth pass, the last one with a full sign-off run. The sixth pass's global-route stage reads -8.6 ps and +4.4 ps of hold on global-route parasitics after its second round (see above), and has not yet been routed in detail. The timing ECO on extracted wires (`make route-eco`) has not been run on the full block.
- Clock tree: insertion 518.3 ps and skew 162.1 ps (slow) and 123.4 ps (fast) at the fourth pass's routed tree, against 450, 60 and 40 ps. Where the spread comes from is in `runs/cts_4.rst`, and the tree stage with gate clones that followed, judged at a first global route, in `runs/cts_5.rst`. Port registers read 61.0 ps from the mean, and 59 clock pins of the register block's words read up to 126.9 ps of slew at the typical corner.
- Electrical: 20 pins over the slew limit at the slow corner, up to 452 ps.
- Routing: two M1 spacing markers that the detailed router did not report. They sit inside an `A2O1A1Ixp33_ASAP7_75t_R` cell, between its C pin and its output's stub, and came back at the same place after the ECO routed every net again, with a second such cell elsewhere (`runs/eco_4.rst`). The router lands a via on the lower end of the C pin and adds a line-end patch 10 nm from Y, which its own check accepts. From the sixth pass on the cell is on the dont-use list of synthesis and every repair stage (`runs/dont_use.rst`); no pass without it has been routed yet.
- Detailed routing peaks at 47.8 GB resident with 9 to 15 GB more in swap at 14 threads on this 48 GB machine, so it runs alone with a swap file as a guard, and takes 1 h 45 min to 2 h 15 min.
- Kit-update ECO: run on the fourth pass's database, which is not closed, so its sign-off carries the block's misses (setup -505.1 ps and hold -16.6 ps on the raised wires, port skew and clock slew, the layout check's tree bars) and an RTL comparison against a newer RTL (`runs/eco_4.rst`). The ECO's scan shift was not run, for want of that pass's chain list. The ECO on a closed database, and its record with `--record` from `make signoff`, wait for closure.
- Mutants that survive: four of sign-off's draw. Two are proved equivalent at their unit's ports (an HB2 product-job bit and the HB2 fill update), one only in functional mode (the HB2 output-job load condition), and the elastic FIFO's same-edge arrival term is undecided, since the halfband latency never exercises it. Each has its reason and the commands run in `doc/verification.rst`.
- The vector files carry no line naming their generator, because the bench reads them as plain records; `doc/verification.rst` says they are written by `model/make_vectors.py`, and CI checks that they equal its output.

## Tools

The project needs the installed tools of this machine kind: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/rxfe.toml` signs the design off.

## Use

The test command is `make ci`, which runs the model tests, the bench, coverage and mutants, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan and scan check, and ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/rxfe.toml --only lock,design,bench` |
| `make mutants` | coverage and mutants |
| `make vectors` | regenerates `tb/vectors` from `model/make_vectors.py` |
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
