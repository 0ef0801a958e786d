# ECO on the routed database, first session: the scan shift mode
# The shift constraints time reg_clk and core_clk as one source, so the
# functional paths from the register port's held values (reg_clk) into their
# core_clk registers are timed for hold there, and only there: in the
# functional mode they are crossings, false for hold. Their hold is repaired
# in this session, and the clock leaves whose pins are slow are mended. The
# second session (eco_func.tcl) repairs the functional mode and routes.
source flow/common.tcl
source flow/eco_common.tcl
source flow/clock_leaves.tcl
set build $::env(BUILD)
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_shift.sdc
eco_read_parasitics $build/eco_parasitics
eco_report "shift routed" {slow fast}
set before [eco_snapshot]
eco_start_routing

# hold in the shift mode
# Setup in this mode has ten times the functional period, so the repair's
# own setup guard does not protect the functional paths; the second session
# repairs those.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
set_dont_use [get_lib_cells */HB*]
eco_report "shift repaired" {slow fast}

# clock leaves
# The tree left some leaf buffers 25 to 50 um from their registers, across an
# SRAM. Leaves whose pins are still slow are mended here.
mend_clock_leaves eco $::env(ECO_CLOCK_SLEW_PS) 20 1000

eco_legalize $before
eco_end_routing $build/reports/5_3_eco_shift_congestion.rpt
eco_unroute $before
global_connect
check_supplies
write_db $build/5_3_eco_shift.odb
