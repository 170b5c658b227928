# rxfe back end: clock tree, routing, finishing and hand-off views

# Thread counts are pinned because the repair and routing results depend on
# them. They are hashed with each stage's inputs.
# The router's first pass peaks near 30 GB, so it runs alone on a 48 GB
# machine, with swap as a guard.
BACKEND_THREADS := 8
ROUTE_THREADS   := 14
backend_openroad = RXFE_BUILD=$(BUILD) RXFE_THREADS=$(1) openroad -no_init -no_splash -threads $(1) -exit

# Router allocator
# The router runs on jemalloc (Debian's libjemalloc2). Its heap grows through
# each batch of a pass, and under the C library's allocator it was never given
# back, so the route held 46 GB at any thread count and went to swap.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
router_openroad = test -f $(JEMALLOC) || { echo "FLOW FAIL: $(JEMALLOC) missing, install libjemalloc2"; exit 1; }; \
                  LD_PRELOAD=$(JEMALLOC) $(call backend_openroad,$(1))

CTS_INPUTS   := $(BUILD)/4_place.odb flow/cts.tcl flow/rxfe_tree.sdc $(STAGE_TCL)
CTS_SETTINGS := threads=$(BACKEND_THREADS)
GRT_INPUTS   := $(BUILD)/5_cts.odb flow/global_route.tcl flow/rxfe_tree.sdc flow/rc_correlation.tcl $(STAGE_TCL)
GRT_SETTINGS := threads=$(BACKEND_THREADS)
ROUTE_INPUTS := $(BUILD)/6_1_global_route.odb flow/route.tcl $(STAGE_TCL)
ROUTE_SETTINGS := threads=$(ROUTE_THREADS) allocator=jemalloc
ROUTE_ECO_INPUTS := $(BUILD)/6_route.odb flow/route_eco_extract.tcl flow/route_eco.tcl flow/route_retry.tcl flow/rxfe_tree.sdc flow/rc_correlation.tcl $(STAGE_TCL)
ROUTE_ECO_SETTINGS := threads=$(ROUTE_THREADS) allocator=jemalloc
# Finishing starts from the timing ECO's database. FINAL_SOURCE=6_route
# finishes the detailed route as it is, for a pass whose ECO stage did not end.
FINAL_SOURCE ?= 6_2_route_eco
FINAL_INPUTS := $(BUILD)/$(FINAL_SOURCE).odb flow/finish.tcl flow/final_timing.tcl \
                constraints/rxfe_func.sdc constraints/rxfe_shift.sdc $(STAGE_TCL)
FINAL_SETTINGS := threads=$(BACKEND_THREADS)
VIEWS_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.spef \
                flow/views.tcl flow/views_timing.tcl constraints/rxfe_func.sdc $(STAGE_TCL)
VIEWS_SETTINGS := threads=$(BACKEND_THREADS)

FINAL_FILES := $(addprefix $(BUILD)/6_final.,odb def v gds spef)
VIEW_FILES  := $(addprefix $(BUILD)/views/rxfe,.lef .v .sdc _views.sdc _pins.txt) \
               $(foreach corner,slow typical fast,$(BUILD)/views/rxfe_$(corner).lib $(BUILD)/views/rxfe_$(corner).spef)

.PHONY: cts grt route route-eco final views picture-route

cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_1_global_route.odb
route: $(BUILD)/6_route.odb
route-eco: $(BUILD)/6_2_route_eco.odb
final: $(FINAL_FILES)
views: $(VIEW_FILES)

# Each stage hashes its inputs once the stage before is up to date
$(HASHES)/cts.sha: | $(BUILD)/4_place.odb
$(HASHES)/grt.sha: | $(BUILD)/5_cts.odb
$(HASHES)/route.sha: | $(BUILD)/6_1_global_route.odb
$(HASHES)/route_eco.sha: | $(BUILD)/6_route.odb
$(HASHES)/final.sha: | $(BUILD)/$(FINAL_SOURCE).odb
$(HASHES)/views.sha: | $(FINAL_FILES)

# Clock tree, global route and detailed route
$(BUILD)/5_cts.odb: $(HASHES)/cts.sha
	set -o pipefail; $(call backend_openroad,$(BACKEND_THREADS)) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log

$(BUILD)/6_1_global_route.odb: $(HASHES)/grt.sha
	set -o pipefail; $(call backend_openroad,$(BACKEND_THREADS)) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route.log

$(BUILD)/6_route.odb: $(HASHES)/route.sha
	set -o pipefail; $(call router_openroad,$(ROUTE_THREADS)) flow/route.tcl 2>&1 | tee -a $(BUILD)/route.log

# Timing ECO on the routed database: extraction, repair, then route the changed nets
$(BUILD)/6_2_route_eco.odb: $(HASHES)/route_eco.sha
	set -o pipefail; $(call backend_openroad,$(BACKEND_THREADS)) flow/route_eco_extract.tcl 2>&1 | tee $(BUILD)/route_eco_extract.log
	set -o pipefail; $(call router_openroad,$(ROUTE_THREADS)) flow/route_eco.tcl 2>&1 | tee $(BUILD)/route_eco.log

# Final layout, then timing in both modes
$(FINAL_FILES) &: $(HASHES)/final.sha
	set -o pipefail; RXFE_FINAL_SOURCE=$(FINAL_SOURCE) $(call backend_openroad,$(BACKEND_THREADS)) flow/finish.tcl 2>&1 | tee $(BUILD)/finish.log
	set -o pipefail; for mode in func shift; do \
	  RXFE_MODE=$$mode $(call backend_openroad,$(BACKEND_THREADS)) flow/final_timing.tcl 2>&1 | tee $(BUILD)/final_$$mode.log || exit 1; \
	done

# Hand-off views, one session for each timing corner
$(VIEW_FILES) &: $(HASHES)/views.sha
	set -o pipefail; $(call backend_openroad,$(BACKEND_THREADS)) flow/views.tcl 2>&1 | tee $(BUILD)/views.log
	set -o pipefail; for corner in slow typical fast; do \
	  RXFE_CORNER=$$corner $(call backend_openroad,$(BACKEND_THREADS)) flow/views_timing.tcl 2>&1 | tee $(BUILD)/views_$$corner.log || exit 1; \
	done

# Routed layout pictures, full size and for the README
picture-route: $(BUILD)/rxfe_route.png $(BUILD)/rxfe_route_small.png

$(BUILD)/rxfe_route.png: $(BUILD)/6_final.def flow/picture.py
	set -o pipefail; QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/6_final.def \
	  -rd png_file=$@ -rd width=1600 -rd height=1010 -rd routing=1 2>&1 | tee $(BUILD)/picture_route.log

$(BUILD)/rxfe_route_small.png: $(BUILD)/6_final.def flow/picture.py
	set -o pipefail; QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/6_final.def \
	  -rd png_file=$@ -rd width=640 -rd height=404 -rd routing=1 2>&1 | tee $(BUILD)/picture_route_small.log
