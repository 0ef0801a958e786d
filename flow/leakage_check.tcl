source flow/leakage_common.tcl
set start [clock seconds]
set mode $::env(LEAKAGE_MODE)
read_db $::env(BUILD)/final.odb
load_mode $mode {slow fast}
read_aggressor_parasitics
slack_summary "closed database, $mode" {slow fast}

# swaps of the step before
set swaps [read_swaps $::env(LEAKAGE_SWAPS_IN)]
set instances [find_instances [dict keys $swaps]]
mark_clock_nets
dict for {name inst} $instances {
  set pins($name) [check_pins $inst]
  record_slacks $pins($name)
}
set block [ord::get_db_block]
dict for {name master} $swaps {
  set db_inst [$block findInst $name]
  set original($name) [$db_inst getMaster]
  $db_inst swapMaster [[ord::get_db] findMaster $master]
}

# Swaps whose pins fail in this mode are undone, until none fails.
set undone 0
while {1} {
  set failed {}
  dict for {name master} $swaps {
    if {![slacks_hold $pins($name)]} { lappend failed $name }
  }
  if {$failed eq ""} break
  foreach name $failed {
    [$block findInst $name] swapMaster $original($name)
    dict unset swaps $name
  }
  incr undone [llength $failed]
}
write_swaps $::env(LEAKAGE_SWAPS_OUT) $swaps

sta::delays_invalid
slack_summary "after swaps, $mode" {slow fast}
puts "$mode: [dict size $swaps] swaps kept, $undone undone, [expr {[clock seconds] - $start}] s"
