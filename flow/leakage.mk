# leakage-recovery ECO on the closed database
# Cells go to a lower-leakage flavor of the same size where the slow corner,
# with the reserved M7 tracks filled, leaves their pins the margins (ps), so
# that sign-off's own extraction passes too. Hold is judged at both corners,
# and each mode in a session of its own.
LEAKAGE = $(BUILD)/leakage
export LEAKAGE_SETUP_MARGIN := 5
export LEAKAGE_HOLD_MARGIN := 5
# Cells with more setup slack than this (ps) are swapped together first,
# which saves most of the single tries.
export LEAKAGE_BULK_SLACK := 150
# slew that a pin driven by a swapped cell may reach at SS or FF (ps); every
# ASAP7 pin's Liberty limit is 320 ps
export LEAKAGE_MAX_SLEW_PS := 310
LEAKAGE_THREADS := 4
LEAKAGE_OPENROAD = openroad -no_init -threads $(LEAKAGE_THREADS) -exit
LEAKAGE_SCRIPTS = flow/leakage_common.tcl flow/leakage_select.tcl flow/leakage_check.tcl flow/leakage_apply.tcl \
  flow/aggressor_parasitics.tcl
# RVT floor of the requirements after the ECO
LEAKAGE_RVT_MIN_PERCENT := 30

.PHONY: leakage leakage-checks

leakage: $(LEAKAGE)/final.gds $(LEAKAGE)/final.png

$(STAMPS)/leakage.sha256: $(STAMPS)/finish.sha256 FORCE
	$(call stamp,$(LEAKAGE_SCRIPTS) $(TIMING_INPUTS) constraints/wte_shift.sdc,$(LEAKAGE_SETUP_MARGIN) $(LEAKAGE_HOLD_MARGIN) $(LEAKAGE_BULK_SLACK) $(LEAKAGE_MAX_SLEW_PS) $(LEAKAGE_THREADS),$<)

# Swaps are chosen in the functional mode at the slow corner, then undone
# where they fail at either corner in the functional and the shift mode.
$(LEAKAGE)/swaps.txt: $(STAMPS)/leakage.sha256 | $(BUILD)/final.odb
	@mkdir -p $(@D)
	$(call run,$(LEAKAGE_OPENROAD) flow/leakage_select.tcl,8_leakage_select)
	$(call run,LEAKAGE_MODE=func LEAKAGE_SWAPS_IN=$(LEAKAGE)/swaps_select.txt LEAKAGE_SWAPS_OUT=$(LEAKAGE)/swaps_func.txt \
	  $(LEAKAGE_OPENROAD) flow/leakage_check.tcl,8_leakage_func)
	$(call run,LEAKAGE_MODE=shift LEAKAGE_SWAPS_IN=$(LEAKAGE)/swaps_func.txt LEAKAGE_SWAPS_OUT=$@ \
	  $(LEAKAGE_OPENROAD) flow/leakage_check.tcl,8_leakage_shift)

$(LEAKAGE)/final.odb: $(LEAKAGE)/swaps.txt
	$(call run,QT_QPA_PLATFORM=offscreen $(LEAKAGE_OPENROAD) flow/leakage_apply.tcl,8_leakage_apply)
	@grep -E '^(closed|ECO|  [A-Z]+ to)' $(LOGS)/8_leakage_apply.log

$(LEAKAGE)/final.def $(LEAKAGE)/final.v $(LEAKAGE)/final.png: $(LEAKAGE)/final.odb

$(LEAKAGE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(KLAYOUT_LEFS)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(LEAKAGE)

# streamed and checked as the closed database's GDS; it depends on the database,
# which the apply step writes with the DEF, since make does not look again at
# the time of a DEF that has no recipe of its own (the GDS of a rerun was left
# from the run before)
$(LEAKAGE)/final.gds: $(LEAKAGE)/final.odb $(LEAKAGE)/klayout.lyt flow/check_gds.py
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=wte -rd in_def=$(realpath $(LEAKAGE))/final.def \
	  -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(LEAKAGE)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,8_leakage_gds)
	$(call run,klayout -zz -rd tech_lef=$(firstword $(KLAYOUT_LEFS)) -rd in_def=$(LEAKAGE)/final.def -rd in_gds=$@ \
	  -rd allow_empty='fakeram.*' -r flow/check_gds.py,8_leakage_gds_check)
	@tail -12 $(LOGS)/8_leakage_gds_check.log

# Vt mix with the RVT floor, and timing with the reserved tracks filled
leakage-checks: $(LEAKAGE)/final.odb
	VT_MIX_ODB=$< VT_RVT_MIN_PERCENT=$(LEAKAGE_RVT_MIN_PERCENT) $(LEAKAGE_OPENROAD) flow/vt_mix.tcl
	ROUTED_ODB=$< AGGRESSOR_DIR=$(LEAKAGE)/m7_aggressors $(LEAKAGE_OPENROAD) tests/m7_aggressors.tcl
