source flow/leakage_common.tcl
source flow/aggressor_parasitics.tcl
set start [clock seconds]
read_db $::env(BUILD)/final.odb
load_mode func slow

# parasitics with the reserved M7 tracks filled
# The aggressor wires stay in this session only, and the database is not
# written.
write_aggressor_parasitics $parasitics_dir
read_aggressor_parasitics
slack_summary "closed database" slow

# candidates
# The clock tree keeps its cells: every driver of a clock net, and the clock
# gates with it. Macros, physical cells and cells marked dont_touch stay too.
mark_clock_nets
set candidates {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [$db_inst isDoNotTouch]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavor]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set clock_driver 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[is_clock_net [$pin net]]} { set clock_driver 1 }
  }
  if {$clock_driver} continue
  set targets {}
  foreach target [dict get $lower_flavors $flavor] {
    set target_master [flavor_master $master $target]
    if {$target_master ne "NULL" && [$target_master getWidth] == [$master getWidth]
        && [$target_master getHeight] == [$master getHeight]} {
      lappend targets $target_master
    }
  }
  if {$targets eq ""} continue
  set pins [check_pins $inst]
  record_slacks $pins
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, $original_setup($pin))}]
  }
  lappend candidates [list $slack [$db_inst getName] $db_inst $targets $pins]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
puts "[llength $candidates] candidates, [expr {[clock seconds] - $start}] s"

# bulk swap of the cells with the most slack
# Every cell above the bulk slack goes to its lowest flavor at once. Cells
# whose pins then fail are put back and tried alone below, most slack first.
set bulk_slack $::env(LEAKAGE_BULK_SLACK)
set bulk {}
set single {}
foreach candidate $candidates {
  lassign $candidate slack name inst targets
  if {$slack >= $bulk_slack} {
    dict set bulk $name $candidate
    set original($name) [$inst getMaster]
    $inst swapMaster [lindex $targets 0]
  } else {
    lappend single $candidate
  }
}
set bulk_count [dict size $bulk]
set failed {}
while {1} {
  set round {}
  dict for {name candidate} $bulk {
    if {![slacks_hold [lindex $candidate 4]]} { lappend round $name }
  }
  if {$round eq ""} break
  foreach name $round {
    [lindex [dict get $bulk $name] 2] swapMaster $original($name)
    lappend failed [dict get $bulk $name]
    dict unset bulk $name
  }
}
puts "bulk: [dict size $bulk] of $bulk_count cells above $bulk_slack ps kept, [expr {[clock seconds] - $start}] s"
set swaps {}
dict for {name candidate} $bulk {
  lappend swaps $name [[lindex $candidate 2] getMaster]
}

# single swaps
# Cells already below the setup margin keep their flavor.
set single [lsort -real -decreasing -index 0 [lsort -index 1 [concat $single $failed]]]
set tried 0
foreach candidate $single {
  lassign $candidate slack name inst targets pins
  if {$slack < $setup_margin} continue
  set master [$inst getMaster]
  foreach target $targets {
    incr tried
    $inst swapMaster $target
    if {[slacks_hold $pins]} {
      lappend swaps $name $target
      break
    }
    $inst swapMaster $master
  }
}
puts "single: [expr {[llength $swaps] / 2 - [dict size $bulk]}] of [llength $single] cells swapped in $tried tries,\
  [expr {[clock seconds] - $start}] s"

set named {}
foreach {name master} $swaps {
  lappend named $name [$master getName]
}
write_swaps $leakage_dir/swaps_select.txt $named

# After many incremental updates the design's worst slack can be stale, so the
# summary is taken after a full update.
sta::delays_invalid
slack_summary "after swaps" slow
puts "[expr {[llength $swaps] / 2}] swaps selected in [expr {[clock seconds] - $start}] s"
