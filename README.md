# Newark-RXFE

Newark-RXFE is the receive front end of a handset modem for satellite-direct (NTN) links. Two antennas each deliver 245.76 Msps of 12-bit complex samples carrying up to four carriers. For every carrier the block mixes to baseband, decimates by eight (CIC and two halfbands), corrects the carrier's time-varying delay with a Farrow resampler, and hands 16-bit samples at 30.72 Msps to the demodulator over two valid/ready streams. Epoch strobes load each carrier's Doppler and delay-rate corrections from a 64-segment schedule, and a daisy-chained register ring configures it. It is one flat block, `rxfe`, in the ASAP7 kit at 1.1 GHz, with 20 SRAM macros.

![routed layout: output buffers and FIFOs along the north edge, history macros at a third of the height, the schedule pair at the south centre, the transit band and its three fences across the middle](runs/img/rxfe_route_small.png)

## Targets and results

Four layout passes have been made. The first went through one full sign-off run, which did not pass (`runs/signoff_1.rst`, commit bc1fef3). The second (`runs/pass_2.rst`, flow of commit f0cccb8) is the best routed database, measured with the flow's own reports and our own checks, not with a sign-off run. The third (`runs/pass_3.rst`, commit 090a851) starts from the new synthesis that keeps every flip-flop and stopped at global route, where regions that held the mixer context registers near their ADC pins left overflow. The fourth (`runs/pass_4.rst`, commit e76b90c) places the same synthesis without those regions; its global route converged without overflow, but setup read -292.7 ps after the stage's repair and the pass was stopped there. The last column names the run of each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: rtl, ir, slack, clocks and electrical open on the first pass; the rtl group alone passes on the new synthesis (tree-stage netlist of the fourth pass) | `runs/signoff_1.rst`, `runs/rtl_2.rst` |
| Sustained output rate, slowest carrier | at least 30.72 Msps | 30.72 Msps | sign-off bench |
| Logic cells (buffers and ties aside) | planned 140,000, ceiling 280,000 | 139,822 (every flip-flop kept; 138,205 before) | `runs/pass_3.rst`, synthesis |
| First-halfband length | 23 to 31 taps | 23 taps | `runs/hb1_taps.rst` |
| Setup WNS, func, slow corner (909 ps, 5% OCV, 30 ps uncertainty) | met, with about 45 ps kept for the kit-update ECO | -163.8 ps, TNS -27.2 ns, led by `adc0_valid` into lane 0's mixer ring registers (first pass: -135.9 ps) | `runs/pass_2.rst`, final timing |
| Hold WNS, fast corner | met | -7.0 ps in `func`, +3.1 ps in `shift` | `runs/pass_2.rst`, final timing |
| Risk path: delay accumulator to input pointer | met | -17.7 ps (`fraction_stage` to `read_position`); -389.1 ps on the fourth pass's global-route estimate (`rate_stage` to `read_position`) | `runs/pass_2.rst`, final timing; `runs/pass_4.rst` |
| Risk path: epoch load through the schedule macro | met | +530.6 ps (schedule macro to its capture register) | `runs/pass_2.rst`, final timing |
| Setup, shift mode (10 ns) | met | +759.5 ps | `runs/pass_2.rst`, final timing |
| Detailed route | no violations | 0 violations, 0 antenna nets, 1,075,132 um of wire | `runs/pass_2.rst` |
| DRC and LVS | pass | pass on the first pass; not run on the second | `runs/signoff_1.rst` |
| Static IR drop, VDD and VSS | at most 3% per rail | 5.58% and 5.33% at 246.8 mW on the first pass's grid; the second pass's grid read 1.97% on VDD re-gridded, and has not been measured routed | `runs/signoff_1.rst` |
| Clock port skew, clock slew | sign-off bars | 51.7 ps against 45.5 ps (3 registers); 128.5 ps against 60 ps at the typical corner (18 pins) on the first pass; second pass not signed off | `runs/signoff_1.rst` |
| Slew and capacitance | Liberty and SDC limits | 597 pins over in slew and 23 in capacitance on the first pass; 96 pins over in slew on the second pass (up to 640.7 ps against 320 ps), none in capacitance | `runs/pass_2.rst`, final timing |
| SLVT share | at most 35% of cells | 22.7% of 178,146 cells | layout check, second pass |
| Clock insertion delay, slow corner | at most 450 ps | 463.4 ps (over); 421.4 ps at the third pass's tree stage | layout check, second pass routed; `runs/pass_3.rst` |
| Clock skew over registers and macros | at most 60 ps slow, 40 ps fast | 140.3 ps slow, 94.4 ps fast (over); the third pass's tree stage on placement estimates: registers 65.1 and 38.9 ps, with the macros 140.1 and 81.0 ps | layout check, second pass routed; `runs/pass_3.rst` |
| Transit stages | three stages in their fences | in their fences, 128.53 and 126.76 um apart | layout check, second pass |
| Scan shift | every chain | all 16 chains of the second pass's final netlist | `make scan-shift` on the second pass |
| Starting utilization | 52% | 52.0% (core 270.864 x 169.290 um) | floorplan stage log |
| Coverage, lines and branches | 90% | 99.5% and 99.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; three of the four survivors proved equivalent at their unit's ports, one of them in functional mode only | sign-off mutants; Verification, Surviving mutants |

## Status

The layout figures in the table come from the second pass: commit f0cccb8's flow, built with `make` through the detailed route and finished with `make final FINAL_SOURCE=6_route`, on the synthesized netlist of commit 9e3725b (`runs/pass_2.rst`). The sign-off figures come from the first pass (commit bc1fef3, `runs/signoff_1.rst`). The third pass (`runs/pass_3.rst`) ran commit 090a851's flow from a new synthesis through the clock tree, and its global route was stopped after 37 extra iterations that had not cleared the overflow. The fourth pass (`runs/pass_4.rst`) ran commit e76b90c's flow, without the ring regions, from the same synthesis: global route converged clean, and the pass was stopped in that stage's repair at -292.7 ps, too far from timing to be worth a detailed route. The `rtl` group alone passes on its tree-stage netlist (`runs/rtl_2.rst`). The kit-update ECO was run again on the second pass's database with a smaller rip-up and a detailed route of its own, which was stopped after two iterations (`runs/eco_2.rst`).

`.ci/run` on a clean clone of commit 009cece, with an empty HOME, ended `ci: 10 passed, 0 failed` in 24.4 minutes with a detailed route running beside it (18.4 minutes alone, on commit aeafa08). Later commits change only records and documents.

RTL freeze was declared at commit 9e3725b (see the specification, RTL freeze). One change was made after it, with its reason in the specification.

The design is not signed off. Each open item stands with its figure in `signoff/pending`.

Closed:
- specification (`doc/`), bit-exact reference model and its vector cases
- full RTL of every unit at `HB1_TAPS` = 23
- testbench written from the specification: twelve runs (fourteen tests), bit-exact against the model, passing the bench on RTL and on the final netlist (`bench_carrier_msps` 30.72); the per-carrier test-mode stream check in `test=ring,test_mode` came later and has run on RTL only
- coverage (99.5% of lines and branches) and mutants (29 of 30, 17 of 20 in control), both in CI; the HB2 survivors' proofs (`make mutant-proofs`) and the bench runs on patched copies (`make mutant-cases`) are not in CI
- four-state reset simulation in Icarus, with its failing case
- constraints for `func` and `shift`, passing `signoff run --early`, and the crossing entries for the two FIFOs and the resets
- our own floorplan, grid, scan (16 chains), placement, clock tree, global route, detailed route and finishing stages, run twice on the full block to GDS
- hand-off views (`make views`) of the first pass: LEF, Liberty for the slow, typical and fast corners each in its own session, netlist, SPEF, SDC and pin order, and integration notes (`doc/integration.rst`)
- sign-off groups that passed on the first pass: structure, placement, macros, grid, routing, DRC, LVS, gate-level simulation, equivalence, crossings, power, corners and parasitics
- kit-update scripts: the banned cells (101 masters) and the raised extraction rules and layer RC, derived from the installed kit at build time, each failing on its bad inputs in CI
- floorplan and scan check in CI, layout check, scan shift and the ECO check, each with its failing cases

Open:
- Placement and routing of the new synthesis. Regions that hold each lane's mixer context registers beside its ADC pins took placement from TNS -97.4 ns to -7.5 ns, and with the carriers' shared initial registers in a region north of the schedule macros to -53.9 ps and -10.0 ns, but global route then overflowed (1,400 and 3,113) on the horizontal layers over the schedule column, which M6 alone crosses (`runs/place_4.rst`, `runs/place_5.rst`). Without regions (the flow since commit e76b90c) global route converges clean, but the fourth pass read -389.1 ps at global route against -139.5 ps after the tree, and -292.7 ps after the stage's repair. On the worst path (the resampler's delay accumulator into its input pointer, a named risk) the launch register is clocked 85 ps after the capture register, and two weak cells (an `O2A1O1Ixp5` into 18.0 fF at 375.7 ps of slew, an `AOI22x1` into 14.2 fF) cost about 290 ps with their wires (`runs/pass_4.rst`).
- Setup and hold. On the best routed database (second pass) setup is -163.8 ps and hold -7.0 ps in `func`. The third pass's tree stage read -193.3 ps after hold repair moved lane 0's HB2 product rows, which global route repairs again. Repair at global route without the incremental router (GRT-0229) read about 90 ps better than the route that followed. The timing ECO on extracted wires (`make route-eco`) has not been run on the full block. It and the kit-update ECO now share one detailed route that retries on DRT-1231.
- IR drop, clocks and electrical: the second pass carries the denser grid, a tie cell for each constant load, the buffered test enable and repair to 200 ps of slew and 80% of each pin's capacitance limit. None of it has been through a sign-off run.
- Clock tree: clock gates now move within the gate tree, which brought the tree stage's register spread to 65.1 ps (slow) and 38.9 ps (fast) with 421.4 ps of insertion on the third pass, against 60 and 40 ps. A history macro hung beside a clock-gate buffer came 111.7 ps early there, and the stage now hangs macros beside register leaves only (16.6 ps at most in a trial). The routed tree of the second pass read 140.3 ps, so the routed spread decides (`runs/cts_3.rst`, `runs/pass_3.rst`).
- Comparison with the RTL: the cause was merged flip-flops (`runs/rtl_1.rst`). The synthesis that keeps every flip-flop passes the `rtl` group with every register and macro input proved, run alone on the fourth pass's tree-stage netlist (`runs/rtl_2.rst`); no final netlist of it has been through a full sign-off run.
- Kit-update ECO: the stage, its finishing, its own check, its views (`make eco-views`) and `signoff/rxfe_eco.toml` are written, and `make signoff` runs the ECO level after the block. On the second pass's final database the stage replaced all 1,732 AOI/OAI instances with a three-input group and all 31,008 SLVT instances below x1, and repair on the raised wires reached -81.2 ps of setup on its own estimate, with hold met (`runs/eco_1.rst`). With only the changed nets' wires taken off (17,761 nets) its incremental global route now ends within minutes; its detailed route, now a stage of its own that retries on DRT-1231 (which it met once, and passed), had 88,826 violations after its first iteration and 38,892 after its second, and was stopped, so no ECO database, figure or view exists yet (`runs/eco_2.rst`).
- Mutants that survive: an output buffer's idle read enable, which only the macro's own pins show. A checker bound into the output buffer macros caught it, but sign-off's design check fails a bench that reaches inside the design, so it is not in the bench. Four more change nothing at the ports (an HB2 product-job bit read an even number of edges after it loads, an HB2 output-job load condition off its only used stage, the HB2 fill update moved to idle edges that settle to the same value, and the elastic FIFO's same-edge arrival term, which the halfband latency never exercises). Each has its reason in `doc/verification.rst`.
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
