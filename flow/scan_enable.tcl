# Scan enable distribution, built at the clock tree stage once the clock
# gates are cloned and placed.
#
# The placement stage's repair_design strings the scan enable's buffers one
# after another: on release 1.1's placement, 221 buffers (204 BUFx24) in 18
# levels, each driving 73 to 123 test enable pins, which read up to 432 ps
# of slew on the routed database with the reserved tracks filled (run record
# tree-1). The chain is replaced here by a tree of clusters, as the clock's
# leaves are built: one buffer for each cluster of test enable pins, then one
# for each cluster of those buffers, the span growing at each level, until
# the port's buffer drives few enough. Every buffer is then sized to a slew
# target at SS. The scan enable is static in both sign-off modes, so its
# buffers take the low-leakage flavor.
#
# Uses tree_clusters, tree_point, tree_place and load_slew from
# flow/clock_tree.tcl.

proc scan_enable_walk {net sinks_name buffers_name} {
  upvar 1 $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          scan_enable_walk [$output getNet] sinks buffers
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}

proc build_scan_enable_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set span [expr {round($::env(SCAN_ENABLE_SPAN) * $dbu)}]

  # The port's own buffer (buffer_ports) stays and drives the new tree.
  set port_net [[$block findBTerm $port] getNet]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend port_loads $iterm }
  }
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan enable: port $port does not drive a single buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]

  set sinks {}
  set buffers {}
  scan_enable_walk $root sinks buffers
  foreach iterm $sinks { $iterm disconnect }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  puts "scan enable: [llength $buffers] buffers removed, [llength $sinks] pins"

  # levels of clusters
  set loads $sinks
  set level 0
  set made {}
  while {[llength $loads] > $fanout} {
    set count 0
    set next {}
    foreach cluster [tree_clusters [lmap iterm $loads { tree_point $iterm }] $fanout $span] {
      set name "scan_enable_${level}_[incr count]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $output
      foreach point $cluster { [lindex $point 0] connect $output }
      tree_place $buffer {*}[tree_centre $cluster]
      lappend next [$buffer findITerm A]
      lappend made $buffer
    }
    puts "scan enable: level $level, $count buffers for [llength $loads] loads"
    set loads $next
    set span [expr {$span * 3}]
    incr level
  }
  foreach iterm $loads { $iterm connect $root }
  size_clock_cells $made $::env(SCAN_ENABLE_SIZES) $::env(SCAN_ENABLE_SLEW_PS)
  return $made
}
