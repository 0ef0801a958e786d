source flow/common.tcl
source flow/clock_tree.tcl
source flow/scan_enable.tcl
set build $::env(BUILD)
read_db $build/3_3_place.odb
load_timing {slow fast} constraints/wte_func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# clock tree
set dbu [$block getDbUnitsPerMicron]
set ::tree_dbu $dbu
set ::tree_count 0
set core [$block getCoreArea]
set ::tree_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach port {core_clk reg_clk} {
  build_clock_tree $port
}

# sizes
set leaves {}
set stages {}
set gates {}
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_leaf_* $name]} { lappend leaves $inst }
  if {[string match clock_stage_* $name]} { lappend stages $inst }
  if {[string match clock_branch_* $name]} { lappend branches $inst }
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set_propagated_clock [all_clocks]
size_clock_cells $branches $::env(CLOCK_TRUNK_SIZES) $::env(CLOCK_TRUNK_SLEW_PS)
size_clock_cells $gates $::env(CLOCK_GATE_SIZES) $::env(CLOCK_GATE_SLEW_PS)
size_clock_cells $stages $::env(CLOCK_LEAF_SIZES) $::env(CLOCK_GATE_SLEW_PS)
size_clock_cells $leaves $::env(CLOCK_LEAF_SIZES) $::env(CTS_LEAF_SLEW_PS)

# scan enable distribution (flow/scan_enable.tcl), once the gates' copies
# stand
build_scan_enable_tree scan_en

# Synthesis leaves one tie cell for each constant; the low one drove 27
# pins and an output port, at 461.7 ps of slew on tree-1's routed database
# with the reserved tracks filled. Each constant pin gets a tie cell beside
# it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
detailed_placement
estimate_parasitics -placement

# Setup is reported with scan_en held low as in the functional mode, and
# hold with scan_en free, as the repairs below see them.
proc report_corners {stage} {
  foreach {side label} {max setup min hold} {
    if {$side eq "max"} {
      set_case_analysis 0 [get_ports scan_en]
    } else {
      unset_case_analysis [get_ports scan_en]
    }
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      puts [format "%s %s %s: wns %.1f ps, tns %.1f ps" $stage $label $corner \
        [expr {min(0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

proc report_tree {} {
  report_clock_skew -setup -scenes slow -digits 1
  report_clock_skew -hold -scenes fast -digits 1
  report_clock_latency -clocks core_clk -scenes slow -digits 1
  report_clock_latency -clocks core_clk -scenes fast -digits 1
}

report_tree

# reg_clk insertion delay
# In the shift mode both clocks come from one source, and the register
# port's held values (reg_clk) feed core_clk registers. reg_clk's tree is
# small and reaches its registers well before core_clk's, so stages of delay
# go in at its root until the mean arrivals of the two clocks' registers
# meet.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set root [[$block findBTerm reg_clk] getNet]
set delay_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set root_loads [$root getITerms]
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
estimate_parasitics -placement
set gap [expr {[mean_arrival core_clk] - [mean_arrival reg_clk]}]
puts [format "reg_clk arrives %.1f ps before core_clk" $gap]
set stages 0
set step 0.0
while {$gap > $step / 2 && $stages < 40} {
  set stage [odb::dbInst_create $block $delay_buffer reg_clk_delay_$stages]
  set stage_net [odb::dbNet_create $block reg_clk_delay_$stages]
  $stage_net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $root
  [$stage findITerm Y] connect $stage_net
  $stage setLocation [expr {$root_x - $stages * $dbu}] $root_y
  $stage setPlacementStatus PLACED
  incr stages
  estimate_parasitics -placement
  set last $gap
  set gap [expr {[mean_arrival core_clk] - [mean_arrival reg_clk]}]
  set step [expr {$last - $gap}]
}
puts [format "reg_clk: %d delay stages, arrives %.1f ps before core_clk" $stages $gap]
global_connect

# timing with the built tree
# The SDC is read again so that the port delays take the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/wte_func.sdc
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_tree

foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    puts [format "%s clock arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
report_corners "tree"

# Slew and load are repaired with scan_en free, since its tree switches in
# the shift mode. This also buffers the enables of clock gates that the tree
# builder cloned. It runs before the tree is marked, because the
# scan_en tree must reach the gates' SE pins.
repair_design

# timing repair
# The tree keeps its buffers and flavor through the repairs and the later
# leakage recovery. The clock gates stay free, since a dont_touch gate takes
# no buffer on its enables, and ICG is a dont_use cell, so none is resized.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Setup is repaired with scan_en held low as in the functional mode, since
# its paths into the scan and clock gate enables are not timed at the core
# period. Hold is repaired with scan_en free, so the chains get theirs too.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]

# The hold cells (HB) are freed for this step only, as they give the delay
# of several buffers in one cell.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_tree
report_corners "repaired"
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/4_cts_hold.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/reports/4_cts_setup.rpt
write_db $build/4_cts_func.odb
