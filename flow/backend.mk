# clock tree, routing and finishing settings
# Clock nets route on M4 to M7. Kept to M5 and M6 alone, global routing had
# not removed its overflow after an hour.
export CLOCK_LAYERS := M4-M7
# repair margins at the clock tree and global route stages, derived in the
# specification (Timing closure margins)
export SETUP_MARGIN := 20
export HOLD_MARGIN := 15
# Clock tree, built by flow/clock_tree.tcl (specification, Clock tree).
# The trunk is an H-tree from the die's centre, halved across its width and
# then quartered, whose last taps drive one branch buffer per cluster of
# gates. Gates (or a stage buffer for free registers) drive one leaf buffer
# per cluster of registers. Clusters are bounded by count and span (width
# plus height, um), and a gate whose leaves spread wider than the gate span
# is cloned. Every cell is sized from the smallest of its list up to a slew
# target at SS.
# The root and the trunk take the fastest flavor: they are 79 cells, five of
# the seven on every register's clock path, so SLVT cuts the insertion for
# the whole die at the leakage of few cells.
export CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CLOCK_BUFFER := BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_SPLITS := 2 4
export CLOCK_TAP_FANOUT := 10
export CLOCK_TAP_SPAN := 60
export CLOCK_TRUNK_SIZES := BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_SLEW_PS := 35
export CLOCK_GATE_FANOUT := 8
export CLOCK_GATE_SPAN := 50
export CLOCK_GATE_SIZES := $(foreach size,1 2 3 4 5,ICGx$(size)_ASAP7_75t_L)
export CLOCK_GATE_SLEW_PS := 45
export CLOCK_STAGE_BUFFER := BUFx4_ASAP7_75t_L
export CLOCK_LEAF_BUFFER := BUFx4_ASAP7_75t_L
export CLOCK_LEAF_SIZES := $(foreach size,2 3 4 5 6f 8 10 12 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_CLUSTER_SIZE := 32
export CTS_CLUSTER_DIAMETER := 40
# Leaves are sized to 35 ps with placement parasitics: on tree-1's routed
# database, with leaves sized to 40 ps and BUFx12 at most, five leaves read
# 56.2 to 63.7 ps at SS with the reserved tracks filled, over the ECO's bound
# of 55 ps (ECO_CLOCK_SLEW_PS), two of them BUFx12.
export CTS_LEAF_SLEW_PS := 35
# Scan enable tree (flow/scan_enable.tcl): one buffer for each cluster of
# test enable pins, then one for each cluster of those, the span tripling at
# each level, sized to a slew target at SS in the low-leakage flavor, since
# the scan enable is static in both sign-off modes.
export SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT := 24
export SCAN_ENABLE_SPAN := 40
export SCAN_ENABLE_SIZES := $(foreach size,2 3 4 5 6f 8 10 12,BUFx$(size)_ASAP7_75t_R)
export SCAN_ENABLE_SLEW_PS := 120
# stages that delay reg_clk to core_clk's insertion
export CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
# The router's stock limit of passes, which a bounded run lowers on make's
# command line.
export DETAIL_ROUTE_ITERATIONS ?= 64
# The detailed router takes 12 threads, to which its result is pinned. Its
# memory follows the number of route workers alive at once, which the
# router sets from the die area, not from the thread count. glibc's
# allocator keeps what each batch of workers frees, which took the peak to
# 38 GB; jemalloc returns it (run record drt-memory).
ROUTE_CORES := 12
ROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER = LD_PRELOAD=$(ROUTE_MALLOC) openroad -no_init -threads $(ROUTE_CORES) -exit
# coupling per um that the top level's wires on the reserved M7 tracks add
# to M6 and M7 wires, counted twice as for setup (fF/um; specification,
# Timing closure margins)
export FILLED_TRACK_CAPACITANCE := M6 0.028 M7 0.028
# slew margin of global routing's repair (percent below the Liberty limit of
# 320 ps): 20% gives 256 ps, within the closure ECO's margin of 260 ps
# (ECO_MAX_SLEW_PS), so that the ECO finds few nets to mend (tree-2 ran 10%
# against the ECO's 290 ps)
export GLOBAL_ROUTE_SLEW_MARGIN := 20
# Global routing takes half the M2 tracks and 40% of M3 off its estimate, so
# that fewer wires stay on the layers where the cells' pins are reached.
export ROUTING_ADJUSTMENT := M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# Each gap takes fillers of its neighbours' threshold voltage, whose implant
# layer differs.
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
VIEW_CORNERS := slow typical fast

# KLayout reads the DEF with these LEFs, and the cells' layout from the GDS.
# The fakeram macros ship no layout and stay empty in the stream.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS = $(BUILD)/views

.PHONY: cts global-route route eco finish views timing-reports

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_vt.odb
finish: $(BUILD)/final.gds $(BUILD)/final.png
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wte_$(corner).lib) $(VIEWS)/wte.lef \
  $(VIEWS)/wte_func.sdc $(VIEWS)/wte_shift.sdc $(VIEWS)/wte.gds $(VIEWS)/wte.v

# clock tree
$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 FORCE
	$(call stamp,flow/cts.tcl flow/clock_tree.tcl flow/scan_enable.tcl flow/cts_shift.tcl flow/shift_hold.tcl $(TIMING_INPUTS) constraints/wte_shift.sdc,$(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFER) $(CLOCK_TRUNK_SPLITS) $(CLOCK_TAP_FANOUT) $(CLOCK_TAP_SPAN) $(CLOCK_TRUNK_SIZES) $(CLOCK_TRUNK_SLEW_PS) $(CLOCK_GATE_FANOUT) $(CLOCK_GATE_SPAN) $(CLOCK_GATE_SIZES) $(CLOCK_GATE_SLEW_PS) $(CLOCK_STAGE_BUFFER) $(CLOCK_LEAF_BUFFER) $(CLOCK_LEAF_SIZES) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_LEAF_SLEW_PS) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_FANOUT) $(SCAN_ENABLE_SPAN) $(SCAN_ENABLE_SIZES) $(SCAN_ENABLE_SLEW_PS) $(CLOCK_DELAY_BUFFER) $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(NUM_CORES),$<)

# The tree and the functional repairs, then hold in the shift mode.
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha256 | $(BUILD)/3_3_place.odb
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)
	$(call run,$(OPENROAD) flow/cts_shift.tcl,4_cts_shift)

# routing
# Global routing with its repairs is a stage of its own, so that a change to
# the detailed router's settings starts from its database.
$(STAMPS)/global_route.sha256: $(STAMPS)/cts.sha256 FORCE
	$(call stamp,flow/global_route_shift.tcl flow/global_route.tcl flow/shift_hold.tcl $(TIMING_INPUTS) constraints/wte_shift.sdc,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(FILLED_TRACK_CAPACITANCE) $(GLOBAL_ROUTE_SLEW_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(NUM_CORES),$<)

# Hold in the shift mode, then the functional repairs, each session routing
# globally.
$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sha256 | $(BUILD)/4_cts.odb
	$(call run,$(OPENROAD) flow/global_route_shift.tcl,5_1_grt_shift)
	$(call run,$(OPENROAD) flow/global_route.tcl,5_1_grt)

$(STAMPS)/route.sha256: $(STAMPS)/global_route.sha256 FORCE
	$(call stamp,flow/detail_route.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_CORES) $(ROUTE_MALLOC),$<)

$(ROUTE_MALLOC):
	$(error $@ is missing: install Debian's libjemalloc2)

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha256 | $(BUILD)/5_1_grt.odb $(ROUTE_MALLOC)
	$(call run,$(ROUTER) flow/detail_route.tcl,5_2_route)

# ECO on the routed database
# Three sessions: hold in the scan shift mode and the slow clock leaves; setup
# and hold in the functional mode, which destroys the wires of every net that
# the repairs changed; and the detailed route of the whole die again
# (eco_route.tcl). Setup is repaired to a margin,
# since the nets that the repairs make have no extracted parasitics. The
# functional session runs at the router's thread count, to which its result
# is pinned.
export ECO_SETUP_MARGIN := 10
# deepest setup miss at SS that the ECO leaves to the swap ECO (ps)
export ECO_SWAP_SETUP_PS := 10
export ECO_HOLD_MARGIN := 5
# worst clock pin slew at SS that a leaf may keep; sign-off's limit is 60 ps
# at TT, and SS reads 4 to 9% more on the same pins
export ECO_CLOCK_SLEW_PS := 55
# slew that a data pin may reach at SS or FF after the ECO (ps): every ASAP7
# pin's Liberty limit is 320 ps, and FF read 6% more than SS on close-1's
# worst net. The route of the whole die after the ECO moves a net's slew
# too: on tree-2, read at SS with the reserved tracks filled, up to 46.8 ps
# more than on the route before it (net6057: 288.7 ps, under the former
# margin of 290 ps, then 319.5 ps, and sign-off read 323.6 ps at FF, over
# the limit). 260 ps leaves room for both. It applies where the ECO routes
# the whole die again; a net that keeps its wires is held to
# ECO_ROUTED_SLEW_PS, and only a pin over that (or a setup, hold or shift
# miss that needs a cell) makes the ECO change cells.
export ECO_MAX_SLEW_PS := 260
export ECO_ROUTED_SLEW_PS := 305
# buffer that takes the far half of a register's slow net
export ECO_SPLIT_BUFFER := BUFx4_ASAP7_75t_L
$(STAMPS)/eco.sha256: $(STAMPS)/route.sha256 FORCE
	$(call stamp,flow/eco_parasitics.tcl flow/names.tcl flow/aggressor_parasitics.tcl flow/eco_common.tcl flow/leakage_common.tcl flow/flavor_mend.tcl flow/eco_shift.tcl flow/eco_flavors.tcl flow/eco_func.tcl flow/clock_leaves.tcl $(TIMING_INPUTS) constraints/wte_shift.sdc,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SWAP_SETUP_PS) $(ECO_CLOCK_SLEW_PS) $(ECO_MAX_SLEW_PS) $(ECO_ROUTED_SLEW_PS) $(ECO_SPLIT_BUFFER) $(ECO_VT_SETUP_TARGET) $(ECO_VT_HOLD_TARGET) $(CLOCK_BUFFER) $(NUM_CORES) $(ROUTE_CORES) $(ROUTE_MALLOC),$<)

$(BUILD)/5_3_eco_unrouted.odb: $(STAMPS)/eco.sha256 | $(BUILD)/5_2_route.odb $(ROUTE_MALLOC)
	$(call run,$(OPENROAD) flow/eco_parasitics.tcl,5_3_eco_parasitics)
	$(call run,$(OPENROAD) flow/eco_shift.tcl,5_3_eco_shift)
	$(call run,$(OPENROAD) flow/eco_flavors.tcl,5_3_eco_flavors)
	$(call run,$(ROUTER) flow/eco_func.tcl,5_3_eco_func)

# The route after the ECO is a route of the whole die (eco_route.tcl), with
# the main route's limit of passes, and runs only where the repairs changed
# a cell.
$(STAMPS)/eco_route.sha256: $(STAMPS)/eco.sha256 FORCE
	$(call stamp,flow/eco_route.tcl flow/eco_common.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(DETAIL_ROUTE_ITERATIONS) $(ROUTE_CORES) $(ROUTE_MALLOC),$<)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco_route.sha256 | $(BUILD)/5_3_eco_unrouted.odb $(ROUTE_MALLOC)
	$(call run,$(ROUTER) flow/eco_route.tcl,5_3_eco_route)

# Timing ECO on the routed database by flavor swaps only (eco_vt.tcl): what
# the route leaves is mended without a new wire, judged with the reserved M7
# tracks filled, in the functional session and checked again in the shift
# one. Targets in ps: the filled-track parasitics read setup 5 ps and hold
# 7 ps worse than sign-off's extraction on close-1b's database (-17.0 and
# -29.0 against -12.0 and -21.7 ps).
export ECO_VT_SETUP_TARGET := 2
export ECO_VT_HOLD_TARGET := 2
# bound on a port register's clock from the mean of core_clk's sinks at SS
# (ps): sign-off's is 47.05 ps, less a margin for its extraction
export ECO_VT_PORT_SKEW_PS := 42
# slew that a data pin may keep after the swap ECO, read at SS with the
# reserved tracks filled (ps): a swap moves no wire, so a net over it stops
# the stage. Sign-off read 4.5 ps more at FF than at SS on net6057 (tree-2),
# so this is the Liberty limit of 320 ps less 5 ps.
export ECO_VT_MAX_SLEW_PS := 315
$(STAMPS)/vt_parasitics.sha256: $(STAMPS)/eco_route.sha256 FORCE
	$(call stamp,flow/vt_parasitics.tcl flow/aggressor_parasitics.tcl $(TIMING_INPUTS),$(NUM_CORES),$<)

$(BUILD)/vt_parasitics/aggressors_late.spef: $(STAMPS)/vt_parasitics.sha256 | $(BUILD)/5_3_eco.odb
	$(call run,ECO_VT_IN=$(BUILD)/5_3_eco.odb $(OPENROAD) flow/vt_parasitics.tcl,5_4_vt_parasitics)

$(STAMPS)/eco_vt.sha256: $(STAMPS)/vt_parasitics.sha256 FORCE
	$(call stamp,flow/eco_vt.tcl flow/flavor_mend.tcl flow/leakage_common.tcl $(TIMING_INPUTS) constraints/wte_shift.sdc,$(ECO_VT_SETUP_TARGET) $(ECO_VT_HOLD_TARGET) $(ECO_VT_PORT_SKEW_PS) $(ECO_VT_MAX_SLEW_PS) $(NUM_CORES),$<)

$(BUILD)/5_4_vt.odb: $(STAMPS)/eco_vt.sha256 | $(BUILD)/vt_parasitics/aggressors_late.spef
	$(call run,ECO_VT_MODE=func ECO_VT_IN=$(BUILD)/5_3_eco.odb ECO_VT_OUT=$(BUILD)/5_4_vt_func.odb \
	  $(OPENROAD) flow/eco_vt.tcl,5_4_vt_func)
	$(call run,ECO_VT_MODE=shift ECO_VT_IN=$(BUILD)/5_4_vt_func.odb ECO_VT_OUT=$@ \
	  $(OPENROAD) flow/eco_vt.tcl,5_4_vt_shift)
	@grep -h -E '^(routed|after swaps|max:|min:|shift:)' $(LOGS)/5_4_vt_func.log $(LOGS)/5_4_vt_shift.log

# fill, netlist and layout
$(STAMPS)/finish.sha256: $(STAMPS)/eco_vt.sha256 FORCE
	$(call stamp,flow/finish.tcl flow/names.tcl $(KLAYOUT_LEFS) $(CELL_GDS),$(FILL_CELLS),$<)

$(BUILD)/final.odb: $(STAMPS)/finish.sha256 | $(BUILD)/5_4_vt.odb
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl,6_finish)

$(BUILD)/final.png $(VIEWS)/wte.lef: $(BUILD)/final.odb

# The LEF paths of the layer map's technology file count from the DEF's
# folder. A DEF read against wrong paths loses its vias with warnings only, so
# the stream is checked against the DEF's vias and cell placements.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(KLAYOUT_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

# The DEF is named by its real path, from which the LEF paths were counted,
# because build/ is a symbolic link.
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt flow/check_gds.py
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=wte -rd in_def=$(realpath $(BUILD))/final.def \
	  -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	$(call run,klayout -zz -rd tech_lef=$(firstword $(KLAYOUT_LEFS)) -rd in_def=$(BUILD)/final.def -rd in_gds=$@ \
	  -rd allow_empty='fakeram.*' -r flow/check_gds.py,6_gds_check)
	@tail -12 $(LOGS)/6_gds_check.log

# hand-off views
# The views come from the leakage-recovery ECO's database. A flavor swap
# moves no pin, wire or obstruction, so the abstract of the closed database
# serves it unchanged.
VIEWS_ODB = $(BUILD)/leakage/final.odb
$(STAMPS)/views.sha256: $(STAMPS)/leakage.sha256 FORCE
	$(call stamp,flow/views.tcl constraints/wte_func.sdc constraints/wte_shift.sdc,$(VIEW_CORNERS),$<)

$(VIEWS)/wte.gds: $(BUILD)/leakage/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/wte.v: $(BUILD)/leakage/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/wte_%.sdc: constraints/wte_%.sdc $(STAMPS)/views.sha256
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written without the ports' driving cell, which
# write_timing_model would count into every arc.
$(VIEWS)/wte_func_views.sdc: constraints/wte_func.sdc $(STAMPS)/views.sha256
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/wte_%.lib: $(STAMPS)/views.sha256 $(VIEWS)/wte_func_views.sdc | $(VIEWS_ODB)
	$(call run,VIEWS_ODB=$(VIEWS_ODB) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl,9_views_$*)

# SS, TT and FF timing reports of the hand-off database in both modes, on the
# parasitics that the views extract at each corner
REPORT_CORNERS := slow typical fast
REPORT_MODES := func shift
TIMING_REPORTS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(BUILD)/reports/timing_$(mode)_$(corner).rpt))
timing-reports: $(TIMING_REPORTS)

$(BUILD)/reports/timing_%.rpt: flow/timing_report.tcl $(STAMPS)/views.sha256 | $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wte_$(corner).lib)
	@mkdir -p $(@D)
	$(call run,VIEWS_ODB=$(VIEWS_ODB) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/timing_report.tcl,9_timing_$*)
