# Newark-RXFE

Newark-RXFE is the receive front end of a handset modem for satellite-direct (NTN) links. Two antennas each deliver 245.76 Msps of 12-bit complex samples carrying up to four carriers. For every carrier the block mixes to baseband, decimates by eight (CIC and two halfbands), corrects the carrier's time-varying delay with a Farrow resampler, and hands 16-bit samples at 30.72 Msps to the demodulator over two valid/ready streams. Epoch strobes load each carrier's Doppler and delay-rate corrections from a 64-segment schedule, and a daisy-chained register ring configures it. It is one flat block, `rxfe`, in the ASAP7 kit at 1.1 GHz, with 20 SRAM macros.

![placed layout: output buffers and FIFOs along the north edge, history macros at a third of the height, the schedule pair at the south centre, the three transit fences across the band](runs/img/rxfe_place_small.png)

## Targets and results

Figures come from the runs named in the last column (see [runs/](runs/index.rst)); the commit they were measured on is given under Status.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained output rate, slowest carrier | at least 30.72 Msps | 30.72 Msps | signoff bench, `test=workload` |
| Logic cells (buffers and ties aside) | planned 50,000, ceiling 100,000 (size check 150,000) | 138,205 (missed against the plan) | `runs/place_3.rst` |
| First-halfband length | 23 to 31 taps | 23 taps | `runs/hb1_taps.rst` |
| Setup WNS at placement (func, slow corner, 909 ps, 5% OCV, 30 ps uncertainty) | no worse than -45 ps | -36.4 ps | `runs/place_3.rst` |
| Setup at placement, shift mode (10 ns) | met | +716.3 ps | `runs/place_3.rst` |
| Setup WNS after global route and two repair rounds (flow SDC, slow corner) | met | -52.8 ps, TNS -7.0 ns | `runs/route_2.rst` |
| Hold WNS after global route and repair (fast corner) | met | -3.0 ps | `runs/route_2.rst` |
| Global-route overflow | none | none (the router's own verdict) | `runs/route_2.rst` |
| Routed database, DRC, GDS, full sign-off run | SIGNOFF PASS | not reached: the one detailed route, on the previous global route, was stopped after its first pass (47,075 violations) | `runs/route_1.rst` |
| SLVT share | at most 35% of cells | 21.9% of 167,922 cells after global route | `runs/route_2.rst`, layout check |
| Clock insertion delay, slow corner | at most 450 ps | 422.4 ps (wires estimated) | layout check after global route |
| Clock skew over registers and macros | at most 120 ps slow, 80 ps fast | 86.8 ps slow, 53.0 ps fast (wires estimated) | layout check after global route |
| Transit stages | three stages, 127.43 um apart, in their fences | in their fences, 128.53 and 126.76 um apart | layout check after global route |
| Starting utilization | 52% | 52.0% (core 270.864 x 169.290 um) | floorplan stage log |
| Cell area after placement | | 27,327 um2, 60% of the core | `runs/place_3.rst` |
| Coverage, lines and branches | 90% | 99.5% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants |

## Status

The synthesis and placement figures come from commit 9e3725b (RTL, constraints and flow unchanged since). The bench, coverage and mutant figures come from commit 55475db, which added the restart case to the bench. The clock-tree figures come from commit f64b949, the first detailed route from commit f66aee1, and the global-route figures and layout checks from commit edb6ffe.

RTL freeze is declared at commit 9e3725b (see the specification, RTL freeze).

Closed:
- specification (`doc/`), bit-exact reference model and its vector cases
- full RTL of every unit at `HB1_TAPS` = 23, chosen from the first synthesis count
- testbench written from the specification: twelve runs, bit-exact against the model, passing `signoff run --only lock,design,bench` (`bench_carrier_msps` 30.72)
- coverage (99.5% of lines, 99.3% of branches) and mutants (27 of 30, 17 of 20 in control), both in CI
- four-state reset simulation in Icarus, with its failing case
- constraints for `func` and `shift`, passing `signoff run --early` on the placed database
- our own floorplan, grid, scan (16 chains) and placement stages; placed at 909 ps with functional WNS -36.4 ps and shift timing met
- floorplan and scan check in CI, with its failing cases
- clock tree on the full block, with the macros hung on the register tree (`runs/cts_1.rst`)
- layout check of our own (`make check-layout`): SLVT share, clock insertion delay and skew over every register and macro clock pin, and the transit stages, each with a failing case (`make layout-cases`)

Open:
- Detailed routing, fill, GDS, the full sign-off run in both modes, power and IR drop, and the hand-off views. The stages and `make signoff` exist; detailed routing of the full block needs several hours and about 44 GB, and did not finish in this pass (`runs/route_1.rst`).
- A timing ECO stage (`flow/route_eco.tcl`, `make route-eco`) sits between detailed routing and finishing: it repairs setup and hold on extracted parasitics and routes only the changed nets. It has run end to end on a small trial database only, never on the full block.
- Setup is 52.8 ps short after global route (lane 1 elastic FIFO write count, lane 1 mixer ring frequency, register read data), left to the timing ECO on the routed database.
- Clock skew is measured with estimated wires only, and in functional mode only, because OpenSTA passes no rising edge through a clock gate whose test enable is held at 1 in shift mode.
- Size: 138,205 logic cells against the planned 50,000 (the size check allows 150,000). The multipliers, built from plain gates, make up most of it (`runs/hb1_taps.rst`).
- Kit-update ECO.
- Mutants that survive (they pass the bars, and each has had a better test tried): an output buffer's idle read enable and a clock gate's test enable, which a functional bench cannot see; three HB2 job and fill registers and the elastic FIFO's same-edge arrival term, which no stimulus stated from the specification reached.
- The vector files carry no line naming their generator, because the bench reads them as plain records; `doc/verification.rst` says they are written by `model/make_vectors.py`, and CI checks that they equal its output.

Every open sign-off item stands in `signoff/pending`. The design is not signed off.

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
| `make cts`, `grt`, `route`, `route-eco`, `final`, `views` | clock tree, global route, detailed route, timing ECO on the routed database, fill and GDS with final timing in both modes, hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC, pin order) |
| `make check-layout` | SLVT share, clock tree and transit stages on the final database; `make layout-cases` runs its failing cases |
| `make signoff` | everything above from a clean checkout to GDS and views, then `signoff run` in full and our own checks; passes only on `SIGNOFF PASS` |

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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | checks that signoff does not make, and helpers |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs that our own checks must fail on |
