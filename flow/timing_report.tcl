# timing report of the hand-off database, one mode and one corner a session,
# on the parasitics that the views extracted at that corner
source flow/common.tcl
set build $::env(BUILD)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
load_timing [list $corner] constraints/wte_$mode.sdc
# The functional mode holds scan_en low, as sign-off's does; the shift mode
# leaves it free, as its constraints say.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
read_spef $build/views/wte_$corner.spef

file mkdir $build/reports
set report $build/reports/timing_${mode}_${corner}.rpt
set out [open $report w]
puts $out "timing of $::env(VIEWS_ODB), mode $mode, corner $corner, parasitics $build/views/wte_$corner.spef"
foreach {side name} {max setup min hold} {
  puts $out [format "%s: worst slack %.1f ps, total negative slack %.1f ps, failing endpoints %d" $name \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]]
}

# clock insertion at the register and macro clock pins, from the clock pin
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  foreach clock [get_property $pin clocks] {
    lappend arrivals([get_property $clock name]) $arrival
  }
}
foreach clock [lsort [array names arrivals]] {
  set values [lsort -real $arrivals($clock)]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts $out [format "%s latency: mean %.1f ps, min %.1f ps, max %.1f ps over %d clock pins" $clock \
    [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}
close $out

# the worst endpoint of every path group (clocks, asynchronous pins and
# the rest), setup then hold
foreach side {max min} {
  set out [open $report a]
  puts $out "\n===== [dict get {max setup min hold} $side], worst endpoint of each path group"
  close $out
  report_checks -path_delay $side -sort_by_slack -group_path_count 1 -format end -digits 1 >> $report
}

# the two worst paths of each clock's path group, setup then hold
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_property $clock name] }
foreach side {max min} {
  foreach clock [lsort $clocks] {
    set out [open $report a]
    puts $out "\n===== [dict get {max setup min hold} $side], path group $clock"
    close $out
    report_checks -path_delay $side -path_group $clock -group_path_count 2 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $report
  }
}
puts [exec head -3 $report]
