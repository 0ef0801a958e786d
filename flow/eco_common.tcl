# procedures of the ECO sessions on the routed database

# master, location and orientation of every instance
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# instances that are new, or have another master, place or orientation
proc eco_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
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
# that the detailed router routes them again from their new guides.
proc eco_unroute {before} {
  set nets {}
  foreach inst [eco_changed $before] {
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
  puts "eco: [llength [eco_changed $before]] new or changed cells, [dict size $nets] nets to route again"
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

# parasitics of the routed wires, the same for every corner
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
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
