source flow/common.tcl
set build $::env(BUILD)
read_db $build/3_2_scan.odb
load_timing slow constraints/wte_func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# electrical repair and port buffers
# The fanout limit on scan_en makes repair_design build a tree for the scan
# enables, where slew repair alone strings buffers one after another.
set_max_fanout 32 [get_ports scan_en]
repair_design
buffer_ports -inputs -outputs
repair_design
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constraints

# reports in the functional mode, as sign-off reads it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
file mkdir $build/reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/3_3_place_setup.rpt
write_db $build/3_3_place.odb
