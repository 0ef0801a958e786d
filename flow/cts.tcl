source flow/common.tcl
source flow/clock_leaves.tcl
set build $::env(BUILD)
read_db $build/3_3_place.odb
load_timing {slow fast} constraints/wte_func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a shorter tree of their own and clock
# them ahead of the FIFO registers, so their clock pins are taken off here and
# hung on the register tree once it is built.
set sram_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend sram_clocks [list $inst [[$iterm getMTerm] getName] [$iterm getNet]]
  $iterm disconnect
}
puts "[llength $sram_clocks] SRAM clock pins detached"

# clock tree
set clock_buffer $::env(CLOCK_BUFFER)
# Leaves are clustered by count and diameter rather than by the buffer's
# load limit, which let one leaf span 50 um, and buffers keep off the SRAMs,
# whose legalization moved leaves across a macro from their registers.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -obstruction_aware \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
mend_clock_leaves cts $::env(CTS_LEAF_SLEW_PS) $::env(CTS_CLUSTER_DIAMETER) $::env(CTS_LEAF_DISTANCE)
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

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own, below the clock gate that it had, on
# the tree net whose buffers reach the mean clock arrival of the registers
# that write and read it.
proc register_clock {iterm} {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  return ""
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc tree_nets {root buffer} {
  set pending [list $root]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $buffer} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set dbu [$block getDbUnitsPerMicron]
set hookups {}
foreach entry $sram_clocks {
  lassign $entry sram pin_name root
  set cell [get_cells [$sram getName]]
  set registers {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat] {
    lappend registers [sta::sta_to_db_pin $start]
  }
  foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm ne "NULL"} { lappend registers [register_clock $iterm] }
  }
  set total 0.0
  set count 0
  foreach iterm $registers {
    if {$iterm in {"" NULL} || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set total [expr {$total + [arrival $iterm]}]
    incr count
  }
  if {$count == 0} {
    error "no registers found around [$sram getName]"
  }
  set target [expr {$total / $count}]

  set candidates {}
  foreach net [tree_nets $root $clock_buffer] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $clock_buffer} {
        lappend candidates [list [arrival [$inst findITerm Y]] $net]
        break
      }
    }
  }
  if {![llength $candidates]} {
    lappend candidates [list $target $root]
  }

  set pin [$sram findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string map {\\ {} . _ / _ [ _ ] _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend hookups [list $pin [$buffer findITerm A] $target $candidates $count]
}

# Each SRAM takes the net on which a tree buffer has the arrival nearest the
# registers' mean. The wire to the SRAM adds delay, so the choice is made
# once more against the target less the miss of the first try.
proc nearest {candidates time} {
  set found ""
  foreach candidate $candidates {
    lassign $candidate arrival net
    if {$found eq "" || abs($arrival - $time) < $best} {
      set best [expr {abs($arrival - $time)}]
      set found $net
    }
  }
  return $found
}

set best [dict create]
set miss [dict create]
foreach round {first second} {
  foreach hookup $hookups {
    lassign $hookup pin input target candidates
    set aim $target
    if {$round eq "second"} { set aim [expr {$target - [dict get $miss $pin]}] }
    $input connect [nearest $candidates $aim]
  }
  estimate_parasitics -placement
  foreach hookup $hookups {
    lassign $hookup pin input target
    set error [expr {[arrival $pin] - $target}]
    if {$round eq "first"} { dict set miss $pin $error }
    if {![dict exists $best $pin] || abs($error) < abs([lindex [dict get $best $pin] 0])} {
      dict set best $pin [list $error [$input getNet]]
    }
    $input disconnect
  }
}
foreach hookup $hookups {
  lassign $hookup pin input target candidates count
  set feed [lindex [dict get $best $pin] 1]
  $input connect $feed
  puts [format "%s fed from %s, %d registers at %.1f ps mean arrival" [[$pin getInst] getName] \
    [$feed getName] $count $target]
}

# reg_clk insertion delay
# In the shift mode both clocks come from one source, and the register
# port's held values (reg_clk) feed core_clk registers. reg_clk's tree is
# small and reaches its registers about 220 ps before core_clk's, so stages
# of delay go in at its root until the mean arrivals of the two clocks'
# registers meet.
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

foreach entry $sram_clocks {
  lassign $entry sram pin_name
  puts [format "%s clock arrival %.1f ps" [$sram getName] [arrival [$sram findITerm $pin_name]]]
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
