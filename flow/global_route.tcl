source flow/common.tcl
set build $::env(BUILD)
read_db $build/5_1_grt_shift.odb
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# global route
# The routes of the shift session are not kept in the database, so the
# design is routed again with the same settings.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# slew, load and timing repair with global route parasitics
# As after the tree, setup is repaired with scan_en held low and hold with it
# free, with the hold cells freed for the hold step only.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -scenes slow
global_route -start_incremental

# Slew and setup are repaired with the coupling of the top level's wires on
# the reserved M7 tracks added to M6 and M7, which the extraction of the
# block alone does not see (specification, Timing closure margins). The
# closure ECO judges slew on those parasitics against a margin below the
# Liberty limit (ECO_MAX_SLEW_PS), so slew is repaired here to the same
# margin (GLOBAL_ROUTE_SLEW_MARGIN, percent).
set rc_rules [read [set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]]]
close $rc_file
set plain_rc {}
foreach {layer added} $::env(FILLED_TRACK_CAPACITANCE) {
  regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_rules -> resistance capacitance
  lappend plain_rc $layer $resistance $capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance + $added}]
}
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN)
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
foreach {layer resistance capacitance} $plain_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt -verbose
check_placement -verbose
global_connect
check_supplies
write_db $build/5_1_grt.odb

# timing at global route
# Hold is timed with scan_en free, so the chains count, and setup with
# scan_en held low as in the functional mode.
estimate_parasitics -global_routing
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -clocks core_clk -scenes slow -digits 1
report_clock_latency -clocks core_clk -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
foreach {side label} {min hold max setup} {
  if {$side eq "max"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "global route %s %s: wns %.1f ps, tns %.1f ps" $label $corner \
      [expr {min(0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/5_1_grt_setup.rpt
report_checks -path_delay max -from [get_clocks reg_clk] -to [get_clocks core_clk] -scenes slow \
  -group_path_count 5 -digits 1 > $build/reports/5_1_grt_crossings.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/5_1_grt_hold.rpt
