# rxfe kit-update ECO: the stage on the closed database, finishing, and our own check

ECO_BUILD ?= build/rxfe_eco
ECO_KIT   ?= build/eco
ECO_START ?= build/rxfe/6_final.odb
ECO_KIT_FILES := $(addprefix $(ECO_KIT)/,banned_cells.txt setRC_raised.tcl rcx_patterns_raised.rules)
ECO_FINAL_FILES := $(addprefix $(ECO_BUILD)/6_final.,odb def v gds spef)
ECO_STAGE_TCL := flow/common.tcl flow/rxfe_flow.sdc flow/rxfe_tree.sdc constraints/rxfe_interface.sdc
ECO_VIEW_FILES := $(addprefix $(ECO_BUILD)/views/rxfe,.lef .v .sdc _views.sdc _pins.txt) \
                  $(foreach corner,slow typical fast,$(ECO_BUILD)/views/rxfe_$(corner).lib $(ECO_BUILD)/views/rxfe_$(corner).spef)

# The stage routes, so it takes the detailed route's thread count
eco_openroad = RXFE_BUILD=$(ECO_BUILD) RXFE_THREADS=$(1) openroad -no_init -no_splash -threads $(1) -exit
eco_python := openroad -python -no_init -no_splash -exit
eco_check = ECO_START=$(ECO_START) ECO_DB=$(1) ECO_BANNED=$(ECO_KIT)/banned_cells.txt $(eco_python) eco/check_eco.py

.PHONY: eco eco-views eco-check eco-check-cases eco-case-closed eco-case-macro-moved

eco: $(ECO_FINAL_FILES)
eco-views: $(ECO_VIEW_FILES)

$(ECO_BUILD)/6_eco.odb: $(ECO_START) $(ECO_KIT_FILES) eco/eco.tcl eco/eco_route.tcl flow/route_retry.tcl $(ECO_STAGE_TCL)
	mkdir -p $(ECO_BUILD)
	set -o pipefail; RXFE_ECO_IN=$(ECO_START) RXFE_ECO_BUILD=$(ECO_BUILD) RXFE_ECO_KIT=$(ECO_KIT) \
	  $(call eco_openroad,$(ROUTE_THREADS)) eco/eco.tcl 2>&1 | tee $(ECO_BUILD)/eco.log

# Fill, GDS and the raised parasitics, then timing in both modes
$(ECO_FINAL_FILES) &: $(ECO_BUILD)/6_eco.odb $(ECO_KIT_FILES) eco/eco_finish.tcl flow/finish.tcl \
                      flow/final_timing.tcl constraints/rxfe_func.sdc constraints/rxfe_shift.sdc $(ECO_STAGE_TCL)
	set -o pipefail; RXFE_ECO_KIT=$(ECO_KIT) $(call eco_openroad,$(BACKEND_THREADS)) eco/eco_finish.tcl 2>&1 \
	  | tee $(ECO_BUILD)/finish.log
	set -o pipefail; for mode in func shift; do \
	  RXFE_MODE=$$mode $(call eco_openroad,$(BACKEND_THREADS)) flow/final_timing.tcl 2>&1 | tee $(ECO_BUILD)/final_$$mode.log || exit 1; \
	done

# Hand-off views, one session for each timing corner
# views.tcl reads the SPEF that finishing extracted with the raised rules, and
# each corner's session extracts again with the same rules.
$(ECO_VIEW_FILES) &: $(ECO_FINAL_FILES) $(ECO_KIT_FILES) flow/views.tcl flow/views_timing.tcl \
                     constraints/rxfe_func.sdc $(ECO_STAGE_TCL)
	set -o pipefail; $(call eco_openroad,$(BACKEND_THREADS)) flow/views.tcl 2>&1 | tee $(ECO_BUILD)/views.log
	set -o pipefail; for corner in slow typical fast; do \
	  RXFE_CORNER=$$corner RXFE_RCX_RULES=$(ECO_KIT)/rcx_patterns_raised.rules $(call eco_openroad,$(BACKEND_THREADS)) \
	    flow/views_timing.tcl 2>&1 | tee $(ECO_BUILD)/views_$$corner.log || exit 1; \
	done

eco-check:
	mkdir -p $(ECO_BUILD)
	set -o pipefail; $(call eco_check,$(ECO_BUILD)/6_final.odb) 2>&1 | tee $(ECO_BUILD)/check_eco.log | grep "^ECO CHECK"

# Each case must fail the check for its own reason
ECO_CASES   = $(ECO_BUILD)/cases
ECO_CASE_DB ?= $(ECO_BUILD)/6_final.odb

eco-check-cases: eco-case-closed eco-case-macro-moved

eco-case-closed:
	mkdir -p $(ECO_CASES)
	if $(call eco_check,$(ECO_START)) > $(ECO_CASES)/closed.log 2>&1; then \
	  echo "eco-case-closed: the ECO check passed the closed database"; exit 1; fi
	grep "^ECO CHECK" $(ECO_CASES)/closed.log
	grep -q "^ECO CHECK FAIL banned cells: " $(ECO_CASES)/closed.log
	grep -q "^ECO CHECK PASS macros: " $(ECO_CASES)/closed.log

eco-case-macro-moved:
	mkdir -p $(ECO_CASES)
	CASE_IN=$(ECO_CASE_DB) CASE_OUT=$(ECO_CASES)/macro_moved.odb $(eco_python) tests/cases/eco_move_macro.py \
	  > $(ECO_CASES)/macro_moved_case.log 2>&1
	grep -q "^case: .* moved from" $(ECO_CASES)/macro_moved_case.log
	if $(call eco_check,$(ECO_CASES)/macro_moved.odb) > $(ECO_CASES)/macro_moved.log 2>&1; then \
	  echo "eco-case-macro-moved: the ECO check passed a moved macro"; exit 1; fi
	grep "^ECO CHECK" $(ECO_CASES)/macro_moved.log
	grep -q "^ECO CHECK FAIL macros: moved or changed: 1 " $(ECO_CASES)/macro_moved.log
