# global route and hold in the scan shift mode
# The shift constraints time reg_clk and core_clk as one source, so hold on
# the register port's held values into their core_clk registers is repaired
# in this session, and only here. The functional session that follows routes
# again from this database and guards the functional paths.
source flow/common.tcl
source flow/shift_hold.tcl
set build $::env(BUILD)
read_db $build/4_cts.odb
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_shift.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# clock trunk rule
# The tree was built without rules because repair_timing stops on them
# (ODB-0445). Every clock net that reaches no register gets double spacing
# here instead. Its width stays at the minimum, because twice the minimum is
# an illegal width on M4 and M5 in the kit's deck.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set drives_clock 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} { incr registers }
  }
  if {$registers == 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "$trunks clock trunk nets on double spacing"

# global route
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_shift_hold "global route"
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_shift.rpt -verbose
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_shift_hold "global route repaired"
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/5_1_grt_shift_hold.rpt
write_db $build/5_1_grt_shift.odb
