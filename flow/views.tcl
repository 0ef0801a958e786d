source flow/common.tcl
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1

# One corner a session, because with several loaded the timing model of one
# corner takes clock-to-output times from another. The SDC has no driving
# cell on the ports, which the model would otherwise count into every arc.
load_timing [list $corner] $build/views/wte_func_views.sdc
set_case_analysis 0 [get_ports scan_en]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/views/wte_$corner.spef
read_spef $build/views/wte_$corner.spef

# timing
set side [dict get {slow max typical max fast min} $corner]
puts [format "%s %s: wns %.1f ps, tns %.1f ps" $corner $side \
  [expr {min(0, [sta::worst_slack_cmd $side]) * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/views/wte_$corner.rpt

# timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wte_$corner $build/views/wte_$corner.lib
