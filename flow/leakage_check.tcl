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

# Slew: a higher-threshold cell drives its nets more weakly, and sign-off's
# electrical check reads every pin's slew against the Liberty limit (320 ps
# on every ASAP7 pin) at SS, TT and FF. Where a pin's slew passes
# LEAKAGE_MAX_SLEW_PS at either corner here, the swap of the cell that drives
# it is undone, until no swapped cell drives one.
set_max_transition $::env(LEAKAGE_MAX_SLEW_PS) [current_design]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  return $found
}
set slew_undone 0
while {1} {
  set failed {}
  foreach name [slew_violators] {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set db_name [[sta::sta_to_db_inst [$driver instance]] getName]
      if {[dict exists $swaps $db_name]} { dict set failed $db_name 1 }
    }
  }
  if {$failed eq ""} break
  foreach name [dict keys $failed] {
    [$block findInst $name] swapMaster $original($name)
    dict unset swaps $name
  }
  incr slew_undone [dict size $failed]
}
puts "$mode: [llength [slew_violators]] pins over $::env(LEAKAGE_MAX_SLEW_PS) ps after $slew_undone swaps undone for slew"
write_swaps $::env(LEAKAGE_SWAPS_OUT) $swaps

sta::delays_invalid
slack_summary "after swaps, $mode" {slow fast}
puts "$mode: [dict size $swaps] swaps kept, $undone undone for slack, $slew_undone for slew, [expr {[clock seconds] - $start}] s"
