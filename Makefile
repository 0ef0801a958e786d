SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/wte
export BUILD
export NUM_CORES := 8

# flow settings
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export CORE_UTILIZATION := 54
export CORE_ASPECT_RATIO := 1.5
# the outline fixed at RTL freeze (specification, Floorplan): 4,471 sites of
# 0.054 um by 597 rows of 0.27 um, a core of 241.434 x 161.19 um
export CORE_SITES := 4471
export CORE_ROWS := 597
export MACRO_HALO := 2
export CHANNEL_WIDTH := 14
export SIGNAL_LAYERS := M2-M7
export SUPPLY_LAYERS := M8-M9
export PLACE_DENSITY := 0.60
export SCAN_CHAINS := 8

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
TOOLS := $(shell { openroad -version; yosys -V; } | sha256sum | cut -c1-16)
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs

# synthesis settings, also for the rtl list
include flow/config.mk

.PHONY: synth floorplan pdn global-place scan place ci-bench ci-flow ci-floorplan ci-early vt-mix picture placed-picture clean FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
global-place: $(BUILD)/3_1_global_place.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_3_place.odb
ci-flow: $(BUILD)/3_2_scan.odb vt-mix

# A stage's log is kept, and its tail shown when it fails.
define run
	@mkdir -p $(LOGS)
	@echo "$(2)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

# A stamp holds the hash of a stage's inputs, its settings and the stamp of
# the stage before. It is rewritten only when that hash changes, so a fresh
# checkout with new file dates rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; cat $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# synthesis
SYNTH_INPUTS = flow/config.mk constraints/wte_func.sdc $(RTL_FILES) $(wildcard design.json)
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/wte/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DONT_USE_CELLS) $(SYNTH_HIERARCHICAL) $(VERILOG_TOP_PARAMS) $(NUM_CORES) $(TOOLS))

$(BUILD)/1_synth.odb: $(STAMPS)/synth.sha256
	$(call run,$(ORFS) clean_synth synth,1_synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/wte/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# The stages after synthesis are keyed on the synthesized netlist, without
# its source-position attributes, on the constraints and on the settings and
# tools that they read, not on the RTL text: an RTL change that leaves the
# netlist as it was (a comment, a simulation-only check) rebuilds no layout.
$(STAMPS)/netlist.sha256: $(BUILD)/1_synth.odb FORCE
	@mkdir -p $(@D)
	@test -s $(BUILD)/1_synth.v || { echo "$(BUILD)/1_synth.v is missing"; exit 1; }
	@{ grep -v '^ *(\* src = "[^"]*" \*)$$' $(BUILD)/1_synth.v | sha256sum; sha256sum constraints/wte_func.sdc; \
	  echo '$(DONT_USE_CELLS) $(NUM_CORES) $(TOOLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

# floorplan and power grid
$(STAMPS)/floorplan.sha256: $(STAMPS)/netlist.sha256 FORCE
	$(call stamp,flow/floorplan.tcl,$(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_SITES) $(CORE_ROWS) $(MACRO_HALO) $(CHANNEL_WIDTH) $(SCAN_CHAINS) $(NUM_CORES),$<)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256 | $(BUILD)/1_synth.odb
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/pdn.sha256: $(STAMPS)/floorplan.sha256 FORCE
	$(call stamp,flow/pdn.tcl,$(SUPPLY_LAYERS) $(MACRO_HALO),$<)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha256 | $(BUILD)/2_1_floorplan.odb
	$(call run,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

# placement and scan
TIMING_INPUTS = flow/common.tcl constraints/wte_func.sdc

$(STAMPS)/global_place.sha256: $(STAMPS)/pdn.sha256 FORCE
	$(call stamp,flow/place.tcl $(TIMING_INPUTS),$(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(PLACE_DENSITY) $(NUM_CORES),$<)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.sha256 | $(BUILD)/2_2_pdn.odb
	$(call run,$(OPENROAD) flow/place.tcl,3_1_global_place)

$(STAMPS)/scan.sha256: $(STAMPS)/global_place.sha256 FORCE
	$(call stamp,flow/scan.tcl,$(SCAN_CHAINS),$<)

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan.sha256 | $(BUILD)/3_1_global_place.odb
	$(call run,$(OPENROAD) flow/scan.tcl,3_2_scan)

$(STAMPS)/place.sha256: $(STAMPS)/scan.sha256 FORCE
	$(call stamp,flow/detail_place.tcl $(TIMING_INPUTS),$(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(NUM_CORES),$<)

$(BUILD)/3_3_place.odb: $(STAMPS)/place.sha256 | $(BUILD)/3_2_scan.odb
	$(call run,$(OPENROAD) flow/detail_place.tcl,3_3_place)

# checks
include tests/checks.mk
include tests/bench.mk

ci-bench:
	signoff run signoff/wte.toml --only lock,design,bench,mutants,coverage -j 6

ci-floorplan: $(BUILD)/3_2_scan.odb
	FLOORPLAN_ODB=$(BUILD)/2_1_floorplan.odb PLACED_ODB=$< $(OPENROAD) tests/check_floorplan.tcl

ci-early: $(BUILD)/3_2_scan.odb
	signoff run signoff/wte.toml --early $<

# picture of a stage's layout, committed as doc/layout.png
# The picture in doc/ is that of the hand-off database, the leakage-recovery
# ECO's, whose cells and wires stand where the finish stage put them. A
# picture of the macros and blockages of an earlier stage goes to the build
# folder only.
picture: $(BUILD)/leakage/final.png
	cp $< doc/layout.png

PICTURE_ODB ?= $(BUILD)/3_3_place.odb
placed-picture: $(PICTURE_ODB)
	PICTURE_ODB=$< PICTURE_PNG=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

VT_MIX_ODB ?= $(BUILD)/3_2_scan.odb
vt-mix: $(VT_MIX_ODB)
	VT_MIX_ODB=$< $(OPENROAD) flow/vt_mix.tcl

clean:
	rm -rf $(BUILD)

FORCE:

# clock tree, routing, finishing and views
include flow/backend.mk
include flow/leakage.mk
include flow/clock.mk
