# procedures of the ECO sessions on the routed database

# master, location, orientation and the nets of the pins of every instance
proc eco_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}

proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [eco_state $inst]
  }
  return $snapshot
}

# instances that are new, or have another master, place, orientation or
# connection
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and changed cells may move in legalization: every other cell is
# locked around detailed_placement and placed again after it.
proc eco_legalize {before} {
  set locked {}
  set changed [eco_changed $before]
  foreach inst $changed { set moving([$inst getName]) 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists moving([$inst getName])]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# The wires of every signal net on a new or changed cell are destroyed, so
# that the detailed router routes them again from their new guides. A cell
# that touches a new or moved one can lose the access to a pin that its old
# wire used, and the router then stops on that pin (DRT-1231), so the nets of
# those neighbours are routed again too.
proc eco_neighbours {changed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {5 * $dbu}]
  set margin [expr {$dbu / 10}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        lappend grid($x,$y) $inst
      }
    }
  }
  set found {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
      for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
        if {![info exists grid($x,$y)]} continue
        foreach other $grid($x,$y) {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

# A pin moved to another net leaves the old net's wire on it, so the nets that
# a changed cell had before are routed again too.
proc eco_unroute {before} {
  set block [ord::get_db_block]
  set changed [eco_changed $before]
  set nets {}
  foreach inst $changed {
    if {![dict exists $before [$inst getName]]} continue
    foreach name [lindex [dict get $before [$inst getName]] end] {
      set net [$block findNet $name]
      if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $name $net
    }
  }
  # only cells that are new or moved, or have another master, can take a
  # neighbour's pin access
  set placed {}
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange [eco_state $inst] 0 3]} {
      lappend placed $inst
    }
  }
  foreach inst [concat $changed [eco_neighbours $placed]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $changed] new or changed cells, [dict size $nets] nets of them and their neighbours to route again"
}

# In the functional session scan_en is held low for the report, as sign-off's
# func mode holds it; the repairs leave it free for hold.
proc eco_report {label corners {scan_en ""}} {
  if {$scan_en ne ""} {
    set_case_analysis $scan_en [get_ports scan_en]
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      puts [format "eco %s %s %s: wns %.1f ps, tns %.1f ps" $label $name $corner \
        [expr {min(0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  if {$scan_en ne ""} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Late paths read the copy with the coupling to the reserved tracks doubled,
# early paths the copy without it, as the reserved-track check times them.
proc eco_read_parasitics {folder} {
  read_spef -max $folder/aggressors_late.spef
  read_spef -min $folder/aggressors_early.spef
}

# Incremental global routing, with the adjustments of the global route stage.
# The routed wires around a changed net leave less room than the first global
# route had, so the changed nets may overflow a little: the overflow is
# reported, and the detailed router resolves it.
proc eco_start_routing {} {
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

proc eco_end_routing {report} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report -verbose
}

# signal nets with two or more pins and no wire
proc eco_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

# useful skew
# A register that still misses setup after the repair can take its clock one
# buffer later, where every register on its leaf launches with slack to
# spare. The leaf's driver keeps the new buffer alone as its load, and the
# buffer drives the registers. Hold at the leaf is repaired afterwards. The
# new net has no parasitics until it is routed, so the gain is read with
# pin loads only and the margin covers its wire.
proc eco_clock_register {iterm} {
  set inst [$iterm getInst]
  foreach pin [$inst getITerms] {
    if {[$pin isClocked] && [$pin getNet] ne "NULL"} { return $pin }
  }
  return ""
}

proc eco_launch_slack {inst} {
  set worst 1e9
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc eco_useful_skew {margin_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
  set delayed 0
  set tried {}
  # The paths are read before any edit, which deletes them.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $margin_ps] {
    lappend endpoints [get_property [get_property $path endpoint] full_name]
  }
  foreach pin_name $endpoints {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set endpoint [sta::sta_to_db_pin $pin]
    if {$endpoint eq "NULL"} continue
    set before [get_property $pin slack_max]
    set clock_pin [eco_clock_register $endpoint]
    if {$clock_pin eq ""} continue
    set leaf [$clock_pin getNet]
    if {[$leaf getName] in $tried} continue
    lappend tried [$leaf getName]

    # only leaves of registers whose own launches have room
    set sinks {}
    set room 1e9
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isClocked]} { set sinks {}; break }
      lappend sinks $iterm
      set room [expr {min($room, [eco_launch_slack [$iterm getInst]])}]
    }
    if {$driver eq "" || ![llength $sinks] || $room < 2 * $margin_ps} continue

    set name "eco_skew_[llength $tried]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $leaf setDoNotTouch 0
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    lassign [sink_centre $sinks] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set after [get_property $pin slack_max]
    set left 1e9
    foreach iterm $sinks {
      set left [expr {min($left, [eco_launch_slack [$iterm getInst]])}]
    }
    if {$after > $before && $left >= $margin_ps} {
      foreach object [list $leaf $net] { $object setDoNotTouch 1 }
      incr delayed
      puts [format "eco useful skew on %s: %d registers, endpoint %.1f -> %.1f ps, launch room %.1f -> %.1f ps" \
        [$leaf getName] [llength $sinks] $before $after $room $left]
    } else {
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $leaf setDoNotTouch 1
    }
  }
  puts "eco: $delayed clock leaves delayed by one buffer"
}

# pins over their slew limit, from the parasitics read
proc eco_slew_violators {} {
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

# Each net with a load pin over its slew limit gets a copy of its driver,
# fed from the driver's own input nets, which takes the half of the loads on
# the far side of their longer spread and stands at their centre. The
# driver moves to the centre of the half it keeps.
proc eco_split_slow_nets {prefix} {
  set block [ord::get_db_block]
  set violators [eco_slew_violators]
  puts "eco: [llength $violators] pins over their slew limit"
  set nets {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      error "eco: $name is over its slew limit but is neither a pin nor a port"
    }
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    # A port's net keeps its one driver (on close-1, pixel_tdata[30], a
    # constant, read 290 to 320 ps), and a single load cannot be split.
    if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 2} {
      puts "eco: net $name is over the margin but drives a port or one load, not split"
      continue
    }
    set inst [$driver getInst]
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -index 0 [lmap iterm $loads {
      list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    set half [expr {[llength $order] / 2}]
    set first [lmap pair [lrange $order 0 [expr {$half - 1}]] { lindex $pair 1 }]
    set second [lmap pair [lrange $order $half end] { lindex $pair 1 }]
    incr count
    set copy_name "${prefix}_split_$count"
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    # A register is not copied (its clock net is the tree's, and a copy
    # would be a register that the RTL does not have): a buffer on its
    # output drives the far half instead. tree-1's first ECO run stopped on
    # such a copy (ODB-0373 on a clock leaf's net).
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} { set clocked 1 }
    }
    if {$clocked} {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)] $copy_name]
      [$copy findITerm A] connect $net
      [$copy findITerm Y] connect $copy_net
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    }
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [sink_centre $second] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    if {!$clocked} {
      lassign [sink_centre $first] x y
      $inst setLocation $x $y
    }
    puts [format "eco: net %s (%s, %d loads over %.1f um) split, %d loads to %s" $name \
      [[$inst getMaster] getName] [llength $loads] \
      [expr {double($width + $height) / [$block getDbUnitsPerMicron]}] [llength $second] $copy_name]
  }
  puts "eco: $count nets split for slew"
}
