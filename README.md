# Newark-RXFE

Newark-RXFE is the receive front end of a handset modem for satellite-direct (NTN) links. Two antennas each deliver 245.76 Msps of 12-bit complex samples carrying up to four carriers. For every carrier the block mixes to baseband, decimates by eight (CIC and two halfbands), corrects the carrier's time-varying delay with a Farrow resampler, and hands 16-bit samples at 30.72 Msps to the demodulator over two valid/ready streams. Epoch strobes load each carrier's Doppler and delay-rate corrections from a 64-segment schedule, and a daisy-chained register ring configures it. It is one flat block, `rxfe`, in the ASAP7 kit at 1.1 GHz, with 20 SRAM macros.

![placed layout: output buffers and FIFOs along the north edge, history macros at a third of the height, the schedule pair at the south centre, the three transit fences across the band](runs/img/rxfe_place_small.png)

## Targets and results

Figures come from the runs named in the last column (see [runs/](runs/index.rst)); the commit they were measured on is given under Status.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained output rate, slowest carrier | at least 30.72 Msps | 30.72 Msps | signoff bench, `test=workload` |
| Logic cells (buffers and ties aside) | planned 50,000, ceiling 100,000 (size check 150,000) | 139,190 | `runs/hb1_taps.rst` |
| First-halfband length | 23 to 31 taps | 23 taps | `runs/hb1_taps.rst` |
| Setup WNS at placement (func, slow corner, 909 ps, 5% OCV, 30 ps uncertainty) | no worse than -45 ps | -283.7 ps (missed) | `runs/place_2.rst` |
| Setup at placement, shift mode (10 ns) | met | +772.4 ps | `runs/place_2.rst` |
| Hold at placement (fast corner), before hold repair | met after the clock tree | -11.4 ps | `runs/place_2.rst` |
| SLVT share | at most 35% of cells | 24.8% at placement | `runs/place_2.rst` |
| Starting utilization | 52% | 52.0% (core 270.864 x 169.290 um) | floorplan stage log |
| Cell area after placement | | 26,595 um2, 58% of the core | `runs/place_2.rst` |
| Coverage, lines and branches | 90% | pass | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | pass | signoff mutants |

## Status

Closed: the specification and reference model, the full RTL, the testbench (nine runs, bit-exact against the model, passing `signoff run --only lock,design,bench`), coverage and mutants, the four-state reset simulation, `HB1_TAPS` from the first synthesis.

Open: placement timing, the clock tree, routing, the full sign-off run, power and IR drop, hand-off views and the kit-update ECO. Every open sign-off item stands in `signoff/pending` with its figure. The design is not signed off.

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
