source flow/leakage_common.tcl
set start [clock seconds]
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
load_mode func {slow fast}

# leakage at SS, 100 C
proc report_leakage {label} {
  utl::teeStringBegin
  report_power -scene slow -digits 6
  set report [utl::teeStringEnd]
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> leakage($group)]} {
      error "no $group row in the power report"
    }
  }
  puts [format "%-28s leakage at SS %.4f mW, standard cells %.4f mW" $label \
    [expr {$leakage(Total) * 1e3}] [expr {($leakage(Total) - $leakage(Macro)) * 1e3}]]
}

# closed database
read_spef $parasitics_dir/baseline.spef
slack_summary "closed, block alone" {slow fast}
read_aggressor_parasitics
slack_summary "closed, tracks filled" {slow fast}
report_leakage "closed database"

# swaps
# A flavor differs from another only in its implant, so each master must
# have the same size and pins as the one it replaces.
set swaps [read_swaps $leakage_dir/swaps.txt]
set changes [dict create]
dict for {name master_name} $swaps {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $name to $master_name: no such instance or master"
  }
  set old [$inst getMaster]
  set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] || $old_pins ne $new_pins} {
    error "$name: [$old getName] and $master_name differ in size or pins"
  }
  $inst swapMaster $master
  regexp {_ASAP7_75t_(\w+)$} [$old getName] -> from
  regexp {_ASAP7_75t_(\w+)$} $master_name -> to
  dict incr changes "$from to $to"
}
dict for {change count} $changes {
  puts "  $change: $count"
}
puts "[dict size $swaps] cells swapped"

sta::delays_invalid
slack_summary "ECO, tracks filled" {slow fast}
read_spef $parasitics_dir/baseline.spef
slack_summary "ECO, block alone" {slow fast}
report_leakage "ECO"

# database, DEF and netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_db $leakage_dir/final.odb
write_def $leakage_dir/final.def
write_verilog -remove_cells $physical $leakage_dir/final.v

# picture of the signal routing
# The supply nets and the routing obstructions on the reserved M7 tracks
# would cover everything else.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $leakage_dir/final.png
puts "apply: [expr {[clock seconds] - $start}] s"
