# Newark-RXFE build and check targets
SHELL := /bin/bash
THREADS ?= 8
PLACED ?= build/rxfe/4_1_global_place.odb
SCAN_WORK ?= build/scan/$(basename $(notdir $(PLACED)))
LAYOUT_DB ?= build/rxfe/6_final.odb
LAYOUT_WORK ?= build/layout_checks
SIGNOFF := signoff run signoff/rxfe.toml -j $(THREADS)

.PHONY: route-eco-case help ci signoff vectors model-test bench mutants mutant-proofs mutant-cases vector-headers fourstate reset-check check-floorplan scan-shift check-layout layout-cases

help:
	@echo "make ci              the checks that run on every landing"
	@echo "make signoff         the block to GDS and views, the full sign-off run and our own checks"
	@echo "make vectors         regenerate tb/vectors from the reference model"
	@echo "make bench           signoff lock, design and bench groups"
	@echo "make mutants         signoff coverage and mutants"
	@echo "make mutant-proofs   HB2 survivors proved equivalent, and the miter's two failing cases"
	@echo "make mutant-cases    bench group on patched scratch copies: the read enable and the start window before R14 caught, the same-edge arrival not"
	@echo "make vector-headers  the bench of the last make bench stops on vector files without the generator line"
	@echo "make fourstate       four-state reset simulation in Icarus"
	@echo "make reset-check     no asynchronous clear or set, and each reset port into synchronizers only"
	@echo "make synth | floorplan | pdn | place | picture   the flow, stage by stage"
	@echo "make check-floorplan floorplan and scan check on the placed database, and its failing cases"
	@echo "make scan-shift      shift a pattern through every chain of the placed netlist"
	@echo "make cts | grt | route | final | views   the back end, stage by stage"
	@echo "make check-layout    SLVT share, clock tree and transit stages on the final database"

-include flow/flow.mk
-include flow/backend.mk
-include eco/eco.mk
-include eco/eco_stage.mk

vectors:
	python3 model/make_vectors.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only coverage,mutants --out build/signoff/mutants

# Exit 1 of hb2_equiv.sh is a difference found; 2 is undecided and fails here too
mutant-proofs:
	for bit in 1 2 4 8 16 32 64; do bash scripts/hb2_equiv.sh hb2_product_job_inverted "MUTANT_MASK=7'd$$bit" || exit 1; done
	bash scripts/hb2_equiv.sh hb2_output_job_load_inverted FUNCTIONAL_MODE
	bash scripts/hb2_equiv.sh hb2_fill_on_idle_edges JOB_PROPERTY
	bash scripts/hb2_equiv.sh hb2_fill_on_idle_edges JOB_EQUAL
	status=0; bash scripts/hb2_equiv.sh hb2_output_job_load_inverted || status=$$?; test $$status -eq 1
	status=0; bash scripts/hb2_equiv.sh hb2_coefficient_bit || status=$$?; test $$status -eq 1

mutant-cases:
	bash scripts/mutant_bench.sh outbuf_read_enable_high
	bash scripts/mutant_bench.sh outbuf_read_enable_high_lane1_carrier1
	bash scripts/mutant_bench.sh start_window_per_loop
	status=0; bash scripts/mutant_bench.sh elastic_slot_arrival_low || status=$$?; test $$status -eq 1

vector-headers:
	bash scripts/vector_headers.sh

fourstate:
	bash scripts/fourstate.sh
	! bash scripts/fourstate.sh tests/cases/fourstate_bad/rxfe.sv > build/fourstate/bad_case.log
	grep -q "^FOURSTATE FAIL: [0-9]* unknown control outputs" build/fourstate/bad_case.log

reset-check:
	python3 scripts/reset_check.py
	! python3 scripts/reset_check.py tests/cases/reset_check_bad/rxfe_reset_sync.sv > build/reset_check/bad_case.log
	grep -q "^RESET CHECK FAIL: [0-9]* reset paths" build/reset_check/bad_case.log

check-floorplan:
	$(MAKE) -f tests/cases/scan_floorplan.mk DB=$(PLACED) check-floorplan case-layout case-settings

scan-shift:
	$(MAKE) -f tests/cases/scan_floorplan.mk DB=$(PLACED) WORK=$(SCAN_WORK) \
	  scan-shift-sim case-chain-cut

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

check-layout:
	$(MAKE) -f tests/cases/layout_checks.mk DB=$(LAYOUT_DB) SPEF=$(LAYOUT_DB:.odb=.spef) WORK=$(LAYOUT_WORK) check-layout

layout-cases:
	$(MAKE) -f tests/cases/layout_checks.mk DB=$(LAYOUT_DB) WORK=$(LAYOUT_WORK) layout-cases

# The ECO stage must stop on a routed database without global routes
route-eco-case:
	mkdir -p build/eco_case
	CASE_IN=build/rxfe/6_route.odb CASE_OUT=build/eco_case/6_route.odb \
	  openroad -no_init -no_splash -threads 2 -exit tests/cases/route_eco_no_guides.tcl > build/eco_case/case.log 2>&1
	! RXFE_BUILD=build/eco_case RXFE_THREADS=2 openroad -no_init -no_splash -threads 2 -exit flow/route_eco.tcl \
	  > build/eco_case/route_eco.log 2>&1
	grep -q "^FLOW FAIL: 6_route.odb holds no global routes" build/eco_case/route_eco.log
