# rxfe flow: ORFS synthesis, then our own OpenROAD stages

FLOW_HOME ?= /opt/orfs/flow
BUILD     := build/rxfe
HASHES    := $(BUILD)/hash
FLOW_THREADS := 6

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# A2O1A1Ixp33 is barred because the router lands a via on the lower end of
# its C pin and adds a line-end patch 10 nm from Y, which the DRC deck flags.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* SDF* ICG* A2O1A1Ixp33_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
          DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/rxfe/base

STAGE_TCL := flow/common.tcl flow/rxfe_flow.sdc constraints/rxfe_interface.sdc \
             $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl)

SYNTH_INPUTS     := flow/config.mk flow/synth_keep_flops.tcl flow/rxfe_flow.sdc $(wildcard rtl/*.sv)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_TCL)
PDN_INPUTS       := $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_TCL)
GLOBAL_PLACE_INPUTS := $(BUILD)/3_pdn.odb flow/global_place.tcl $(STAGE_TCL)
PLACE_INPUTS     := $(BUILD)/4_1_global_place.odb flow/place.tcl $(STAGE_TCL)
PICTURE_INPUTS   := $(BUILD)/4_place.odb flow/picture.tcl flow/picture.py

.PHONY: synth floorplan pdn global_place place picture clean_flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global_place.odb
place: $(BUILD)/4_place.odb
picture: $(BUILD)/rxfe_place.png

# Input hashes
# A stage reruns when the hash of its inputs changes, not on dates. Its .sha
# file is rewritten only when the hash differs, and the result depends on it.
$(HASHES)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $($(shell echo $* | tr a-z A-Z)_INPUTS)); \
	   $(foreach setting,$($(shell echo $* | tr a-z A-Z)_SETTINGS),echo "$(setting)";) \
	   echo "dont_use $(DONT_USE_CELLS)"; openroad -version; yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Each stage is brought up to date before the next one hashes its result
$(HASHES)/floorplan.sha: | $(BUILD)/1_synth.v
$(HASHES)/pdn.sha: | $(BUILD)/2_floorplan.odb
$(HASHES)/global_place.sha: | $(BUILD)/3_pdn.odb
$(HASHES)/place.sha: | $(BUILD)/4_1_global_place.odb
$(HASHES)/picture.sha: | $(BUILD)/4_place.odb

# Synthesis
$(BUILD)/1_synth.v: $(HASHES)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/rxfe/base/synth_stat.txt $(BUILD)/synth_stat.txt
	set -o pipefail; $(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(BUILD)/synth_report.log

# Floorplan, power grid and placement
$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan.sha
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/3_pdn.odb: $(HASHES)/pdn.sha
	set -o pipefail; $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log

$(BUILD)/4_1_global_place.odb: $(HASHES)/global_place.sha
	set -o pipefail; $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log

$(BUILD)/4_place.odb: $(HASHES)/place.sha
	set -o pipefail; $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log

$(BUILD)/rxfe_place.png: $(HASHES)/picture.sha
	set -o pipefail; $(OPENROAD) flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/4_place.def \
	  -rd png_file=$@ -rd width=1600 -rd height=1010 2>&1 | tee -a $(BUILD)/picture.log

clean_flow:
	rm -rf $(BUILD)
