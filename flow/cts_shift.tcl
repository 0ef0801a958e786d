# hold in the scan shift mode
# The shift constraints time reg_clk and core_clk as one source, so the
# register port's held values (reg_clk) into their core_clk registers are
# timed for hold here, and only here: in the functional mode they are
# crossings. Setup in this mode has ten times the functional period, so the
# functional session that follows guards the functional paths.
source flow/common.tcl
source flow/shift_hold.tcl
set build $::env(BUILD)
read_db $build/4_cts_func.odb
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_shift.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
report_shift_hold "tree"

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_shift_hold "repaired"
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/4_cts_shift_hold.rpt
write_db $build/4_cts.odb
