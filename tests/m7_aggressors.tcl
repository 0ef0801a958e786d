source flow/common.tcl
set output_dir $::env(AGGRESSOR_DIR)
file mkdir $output_dir
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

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
  puts "M7 AGGRESSORS FAIL: [llength $reserved] reserved tracks found, $unmarked of every third track unmarked"
  exit 1
}

# timing setup
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
set_case_analysis 0 [get_ports scan_en]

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
    if {[string match m7_aggressor_* $name]} { set aggressor($id) 1 }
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
  puts "M7 AGGRESSORS FAIL: [array size aggressor] aggressor nets in the SPEF for [llength $reserved] wires,\
    [array size added] nets coupled to them"
  exit 1
}

# timing
# Late paths (setup data and launch clock, hold capture clock) read the late
# copy and early paths the early copy, so every check sees the worse switching
# on each of its paths.
proc time_case {case} {
  global output_dir
  set slacks {}
  foreach {side corner} {max slow min slow min fast} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    lappend slacks $worst $total
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $output_dir/${case}_${side}_$corner.rpt
  }
  return $slacks
}

read_spef $output_dir/baseline.spef
set baseline [time_case baseline]
read_spef -max $output_dir/aggressors_late.spef
read_spef -min $output_dir/aggressors_early.spef
set aggressors [time_case aggressors]

# nets with the most added coupling
# Slacks are those of the net's driver with the aggressors.
set ranked [lsort -real -decreasing -stride 2 -index 1 [array get added]]
puts "nets with the most coupling to the aggressors"
puts [format "  %-60s %10s %10s %10s" net "added fF" "setup ps" "hold ps"]
foreach {id value} [lrange $ranked 0 39] {
  set name [string map {\\ {}} $names($id)]
  set net [get_nets -quiet $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  set slacks {- -}
  if {[llength $driver] == 1} {
    set slacks [list [format %.1f [get_property $driver slack_max]] [format %.1f [get_property $driver slack_min]]]
  }
  puts [format "  %-60s %10.3f %10s %10s" $name [expr {$value * 1e3}] {*}$slacks]
}
set total_added 0.0
foreach {id value} [array get added] {
  set total_added [expr {$total_added + $value}]
}
puts [format "%d nets couple to the aggressors, %.1f fF in all" [array size added] [expr {$total_added * 1e3}]]

# summary
set heading "%-6s %-5s %10s %10s %10s %10s %10s %10s"
puts [format $heading check corner "" baseline "" aggressors "" change]
puts [format $heading "" "" "wns (ps)" "tns (ps)" "wns (ps)" "tns (ps)" "wns (ps)" "tns (ps)"]
set failures {}
foreach {check corner} {setup slow hold slow hold fast} {base_worst base_total} $baseline {worst total} $aggressors {
  puts [format "%-6s %-5s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" \
    $check $corner $base_worst $base_total $worst $total [expr {$worst - $base_worst}] [expr {$total - $base_total}]]
  if {$worst > 1e6} {
    lappend failures "$check at $corner has no timed path"
  } elseif {$worst < 0} {
    lappend failures [format "%s at %s has %.1f ps of slack with the aggressors" $check $corner $worst]
  }
}
if {[llength $failures]} {
  puts "M7 AGGRESSORS FAIL: [join $failures {, }]"
  exit 1
}
puts "M7 AGGRESSORS PASS"
