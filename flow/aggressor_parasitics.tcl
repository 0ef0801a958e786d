# parasitics with the reserved M7 tracks filled
# The top level runs a switching wire on every reserved track. The reserved
# tracks are found from their obstructions, a copy of the routed design gets
# a wire on each, and the coupling to those wires is written as grounded
# capacitance into a late and an early SPEF. The obstructions and wires are
# changed in memory, so the session that calls this must not write its
# database. Returns the added coupling of each net, by SPEF name.
proc write_aggressor_parasitics {output_dir} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  file mkdir $output_dir

  # reserved tracks
  # The floorplan marks each reserved track with a full-height obstruction on
  # its center line.
  set reserved {}
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend obstructions $obstruction
    }
  }
  set reserved [lsort -integer -unique $reserved]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set unmarked 0
  for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    if {[lsearch -sorted -integer $reserved [lindex $tracks $index]] < 0} { incr unmarked }
  }
  if {[llength $reserved] == 0 || $unmarked} {
    error "[llength $reserved] reserved tracks found, $unmarked of every third track unmarked"
  }

  # baseline parasitics
  # Coupling down to 0.01 fF, a tenth of the OpenRCX default, is kept apart, so
  # that short runs beside a reserved track still count.
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set coupling_threshold 0.01
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules -cc_model 10 -coupling_threshold $coupling_threshold
  write_spef $output_dir/baseline.spef

  # aggressor wires
  # The obstructions are removed from this copy only, so that nothing else
  # stands on the tracks. Each wire has a net of its own and spans the die, like
  # the top level's buses.
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set encoder [odb::dbWireEncoder]
  set index 0
  foreach x $reserved {
    set net [odb::dbNet_create $block m7_aggressor_$index]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addPoint $x [$die yMax]
    $encoder end
    incr index
  }
  puts "[llength $reserved] aggressor wires on M7 from y [$die yMin] to [$die yMax]"

  # aggressor parasitics
  # The aggressor nets have no pins, which OpenRCX would report for each of them.
  suppress_message RCX 114
  extract_parasitics -ext_model_file $rules -cc_model 10 -coupling_threshold $coupling_threshold
  write_spef $output_dir/aggressors.spef

  # coupling to the aggressors as grounded capacitance
  # The read_spef option -coupling_reduction_factor of this OpenSTA drops
  # coupling at 0 but treats every other factor as 1, so the factors are applied
  # here. The late copy counts the coupling to an aggressor twice and the early
  # copy not at all, and the block's own coupling is grounded at its full value
  # in both.
  set input [open $output_dir/aggressors.spef]
  set late [open $output_dir/aggressors_late.spef w]
  set early [open $output_dir/aggressors_early.spef w]
  set section ""
  set net_id ""
  while {[gets $input line] >= 0} {
    set early_line $line
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET"} {
        regexp {^\*D_NET\s+(\S+)} $line -> net_id
        array unset pins
      }
      if {[info exists aggressor($net_id)]} continue
    } elseif {[info exists aggressor($net_id)]} {
      continue
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} {
      set names($id) $name
      # Aggressor names are left out of the copies, so that they load in a
      # session without the aggressor nets.
      if {[string match m7_aggressor_* $name]} {
        set aggressor($id) 1
        continue
      }
    } elseif {$section eq "CONN" && [regexp {^\*[IP]\s+(\S+)} $line -> pin]} {
      set pins($pin) 1
    } elseif {$section eq "CAP" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> id first second value]} {
      if {[string first $net_id: $first] == 0 || [info exists pins($first)]} {
        lassign [list $first $second] own other
      } else {
        lassign [list $second $first] own other
      }
      if {[info exists aggressor([lindex [split $other :] 0])]} {
        if {![info exists added($net_id)]} { set added($net_id) 0.0 }
        set added($net_id) [expr {$added($net_id) + $value}]
        set line "$id $own [expr {2 * $value}]"
        set early_line "$id $own 0"
      } else {
        set line "$id $own $value"
        set early_line $line
      }
    }
    puts $late $line
    puts $early $early_line
  }
  close $input
  close $late
  close $early
  if {[array size aggressor] != [llength $reserved] || [array size added] == 0} {
    error "[array size aggressor] aggressor nets in the SPEF for [llength $reserved] wires,\
      [array size added] nets coupled to them"
  }
  return [list [array get added] [array get names]]
}
