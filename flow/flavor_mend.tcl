# Flavor swaps on the worst paths of failing endpoints, shared by the swap
# ECO (eco_vt.tcl) and the closure ECO's shift session (eco_shift.tcl). A
# cell changes only to another flavor of the same size and pins (SLVT, LVT,
# RVT), which moves no pin, wire or obstruction. Uses the procedures of
# flow/leakage_common.tcl and its margins ::setup_margin and ::hold_margin
# (ps), and records each swapped cell's first master in ::swaps.
proc flavor_mend_start {} {
  mark_clock_nets
  foreach inst [sta::network_leaf_instances] {
    set ::sta_inst([[sta::sta_to_db_inst $inst] getName]) $inst
  }
  if {![info exists ::swaps]} { set ::swaps [dict create] }
}

# Registers may change flavor unless a session sets this to 0.
set ::flavor_mend_registers 1

set ::faster {R L L SL}
set ::slower {SL L L R}

# data cells of a path that may change flavor
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {![$inst is_leaf]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [$db_inst isDoNotTouch]} continue
    if {!$::flavor_mend_registers && [$master isSequential]} continue
    set clock_driver 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[is_clock_net [$out net]]} { set clock_driver 1 }
    }
    if {$clock_driver} continue
    dict set cells [$db_inst getName] $db_inst
  }
  return [dict values $cells]
}

proc endpoint_slack {name side scene} {
  set pin [get_pins $name]
  set worst 1e30
  foreach path_end [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1 \
                      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# one pass over the endpoints of one side
# side max: setup at SS, cells go faster; side min: hold at FF, slower.
proc mend {side} {
  set scene [expr {$side eq "max" ? "slow" : "fast"}]
  set target [expr {$side eq "max" ? $::setup_margin : $::hold_margin}]
  set steps [expr {$side eq "max" ? $::faster : $::slower}]
  set swapped 0
  set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max $target \
              -group_path_count 2000 -endpoint_path_count 1]
  set names [lmap path_end $ends {get_property [get_property $path_end endpoint] full_name}]
  set paths [lmap path_end $ends {path_cells $path_end}]
  foreach name $names cells $paths {
    set slack [endpoint_slack $name $side $scene]
    foreach inst $cells {
      if {$slack >= $target} break
      set master [$inst getMaster]
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} continue
      if {![dict exists $steps $flavor]} continue
      set new [flavor_master $master [dict get $steps $flavor]]
      if {$new eq "NULL" || [$new getWidth] != [$master getWidth]} continue
      set pins [check_pins $::sta_inst([$inst getName])]
      record_slacks $pins
      $inst swapMaster $new
      set after [endpoint_slack $name $side $scene]
      if {$after > $slack + 0.05 && [slacks_hold $pins]} {
        set slack $after
        incr swapped
        set name_of_inst [$inst getName]
        if {![dict exists $::swaps $name_of_inst]} {
          dict set ::swaps $name_of_inst [$master getName]
        }
      } else {
        $inst swapMaster $master
      }
    }
  }
  puts [format "%s: %d endpoints under %.1f ps, %d swaps" $side [llength $names] $target $swapped]
  return $swapped
}
