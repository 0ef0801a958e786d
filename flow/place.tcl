source flow/common.tcl
set build $::env(BUILD)
read_db $build/2_2_pdn.odb
load_timing slow constraints/wte_func.sdc
check_constraints

# Synthesis buffers are removed, so that timing-driven placement buffers
# the nets where their loads end up.
remove_buffers

set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

global_connect
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
write_db $build/3_1_global_place.odb
