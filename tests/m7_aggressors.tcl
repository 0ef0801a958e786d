source flow/common.tcl
set output_dir $::env(AGGRESSOR_DIR)
file mkdir $output_dir
read_db $::env(ROUTED_ODB)

source flow/aggressor_parasitics.tcl

# timing setup
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
set_case_analysis 0 [get_ports scan_en]

if {[catch {write_aggressor_parasitics $output_dir} result]} {
  puts "M7 AGGRESSORS FAIL: $result"
  exit 1
}
lassign $result added_list names_list
array set added $added_list
array set names $names_list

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
