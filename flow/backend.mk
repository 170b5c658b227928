# rxfe back end: clock tree, routing, finishing and hand-off views

# Thread counts are pinned because the router's result depends on them.
BACKEND_THREADS := 4
BACKEND_OPENROAD := RXFE_BUILD=$(BUILD) RXFE_THREADS=$(BACKEND_THREADS) \
                    openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit

CTS_INPUTS   := $(BUILD)/4_place.odb flow/cts.tcl flow/backend.mk $(STAGE_TCL)
ROUTE_INPUTS := $(BUILD)/5_cts.odb flow/route.tcl flow/backend.mk $(STAGE_TCL)
FINAL_INPUTS := $(BUILD)/6_route.odb flow/finish.tcl flow/final_timing.tcl flow/backend.mk \
                constraints/rxfe_func.sdc constraints/rxfe_shift.sdc $(STAGE_TCL)
VIEWS_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.spef \
                flow/views.tcl flow/views_timing.tcl flow/backend.mk constraints/rxfe_func.sdc $(STAGE_TCL)

FINAL_FILES := $(addprefix $(BUILD)/6_final.,odb def v gds spef)
VIEW_FILES  := $(addprefix $(BUILD)/views/rxfe,.lef .v .sdc _views.sdc _pins.txt) \
               $(foreach corner,slow typical fast,$(BUILD)/views/rxfe_$(corner).lib $(BUILD)/views/rxfe_$(corner).spef)

.PHONY: cts route final views

cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
final: $(FINAL_FILES)
views: $(VIEW_FILES)

# Each stage hashes its inputs once the stage before is up to date
$(HASHES)/cts.sha: | $(BUILD)/4_place.odb
$(HASHES)/route.sha: | $(BUILD)/5_cts.odb
$(HASHES)/final.sha: | $(BUILD)/6_route.odb
$(HASHES)/views.sha: | $(FINAL_FILES)

# Clock tree and routing
$(BUILD)/5_cts.odb: $(HASHES)/cts.sha
	set -o pipefail; $(BACKEND_OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log

$(BUILD)/6_route.odb: $(HASHES)/route.sha
	set -o pipefail; $(BACKEND_OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

# Final layout, then timing in both modes
$(FINAL_FILES) &: $(HASHES)/final.sha
	set -o pipefail; $(BACKEND_OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log
	set -o pipefail; for mode in func shift; do \
	  RXFE_MODE=$$mode $(BACKEND_OPENROAD) flow/final_timing.tcl 2>&1 | tee $(BUILD)/final_$$mode.log || exit 1; \
	done

# Hand-off views, one session for each timing corner
$(VIEW_FILES) &: $(HASHES)/views.sha
	set -o pipefail; $(BACKEND_OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views.log
	set -o pipefail; for corner in slow typical fast; do \
	  RXFE_CORNER=$$corner $(BACKEND_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(BUILD)/views_$$corner.log || exit 1; \
	done
