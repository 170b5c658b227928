# Floorplan and scan checks on the placed database, and the cases that must fail them
# make -f tests/cases/scan_floorplan.mk check cases [DB=... CHAINS=... TOP=...]

DB          ?= build/rxfe/4_place.odb
CHAINS      ?= build/rxfe/scan_chains.txt
TOP         ?= rxfe
UTILIZATION ?= 50 62
SETTINGS    ?= $(wildcard flow/config.mk flow/*.tcl)
WORK        ?= build/scan/checks

OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECK    := openroad -no_init -no_splash -python -exit scripts/check_floorplan.py \
              --chains $(CHAINS) --utilization $(UTILIZATION)

.PHONY: check check-floorplan scan-shift-sim cases case-layout case-settings case-chain-cut

check: check-floorplan scan-shift-sim

check-floorplan:
	$(CHECK) --db $(DB) --settings $(SETTINGS)

$(WORK)/netlist.v: $(DB)
	mkdir -p $(WORK)
	echo "read_db $(DB); write_verilog $@" > $(WORK)/netlist.tcl
	$(OPENROAD) $(WORK)/netlist.tcl > $(WORK)/netlist.log 2>&1

scan-shift-sim: $(WORK)/netlist.v
	scripts/scan_shift_sim $< --chains $(CHAINS) --top $(TOP) --work $(WORK)/shift

# Each case passes only when the check fails for the planted reason
cases: case-layout case-settings case-chain-cut

case-layout:
	mkdir -p $(WORK)
	CASE_IN=$(DB) CASE_OUT=$(WORK)/layout.odb $(OPENROAD) tests/cases/floorplan_rotate_macro.tcl > $(WORK)/layout_case.log 2>&1
	if $(CHECK) --db $(WORK)/layout.odb --settings $(SETTINGS) > $(WORK)/layout.log 2>&1; then \
	  echo "case-layout: the check passed a turned macro"; exit 1; fi
	grep "^FAIL" $(WORK)/layout.log
	grep -q "^FAIL macro orientation" $(WORK)/layout.log
	grep -q "^FAIL pin sides: scan_en" $(WORK)/layout.log
	grep -q "^FAIL scan chains: .* SI of" $(WORK)/layout.log

case-settings:
	mkdir -p $(WORK)
	if $(CHECK) --db $(DB) --settings tests/cases/floorplan_bad_settings.mk > $(WORK)/settings.log 2>&1; then \
	  echo "case-settings: the check passed signals on M9"; exit 1; fi
	grep "^FAIL" $(WORK)/settings.log
	grep -q "^FAIL routing layers: .*M9" $(WORK)/settings.log

case-chain-cut: $(WORK)/netlist.v
	python3 tests/cases/scan_cut_chain.py $< $(CHAINS) 7 $(WORK)/netlist_cut.v
	if scripts/scan_shift_sim $(WORK)/netlist_cut.v --chains $(CHAINS) --top $(TOP) --work $(WORK)/shift_cut \
	     > $(WORK)/chain_cut.log 2>&1; then \
	  echo "case-chain-cut: the shift simulation passed a cut chain"; exit 1; fi
	grep "FAIL" $(WORK)/chain_cut.log
	grep -q "^chain  7 .*FAIL" $(WORK)/chain_cut.log
