source flow/common.tcl
set odb $::env(CLOCK_REPORT_ODB)
set out $::env(CLOCK_REPORT_OUT)
set corner $::env(CLOCK_REPORT_CORNER)
set parts $::env(CLOCK_REPORT_PARTS)
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
load_timing [list $corner] constraints/wte_func.sdc
set_case_analysis 0 [get_ports scan_en]
set scene [sta::find_scene $corner]

# parasitics
# A database with detailed wires is extracted once, by the first session,
# and the other corners read the same SPEF. Its RC rules have one corner only.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $out/parasitics.spef
set renamed_from [dict create]
if {$routed} {
  # A SPEF node of a net that shares its name with a cell reads as a pin of
  # that cell, and the net stays unannotated, so such nets are renamed in
  # this session's copy as the finish stage renames them. Any SPEF line that
  # does not match the netlist stops the report.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      dict set renamed_from "[$net getName]_net" [$net getName]
      $net rename "[$net getName]_net"
    }
  }
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef.new
    file rename -force $spef.new $spef
  }
  utl::teeStringBegin
  read_spef $spef
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*STA-165[0-9].*$} $messages]
  if {$unmatched} {
    error "clock report: $unmatched lines of $spef do not match the netlist"
  }
  set parasitics "extracted from the routed wires (rcx_patterns.rules)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate (estimate_parasitics -placement)"
}

# clock tree by net
# Each net of the tree is walked from its clock port. A buffer, inverter or
# clock gate passed adds a stage, and a clock pin of a register or SRAM ends
# the walk. Any other cell on a clock net is counted as foreign.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return sram }
  if {[string match ICG* $name]} { return gate }
  if {[string match INV* $name]} { return inverter }
  if {[string match BUF* $name] || [string match HB* $name]} { return buffer }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set clocks {core_clk reg_clk}
set clock_nets [dict create]
set clock_cells [dict create]
set leaves [dict create]
set foreign [dict create]
foreach clock $clocks {
  set root [[$block findBTerm $clock] getNet]
  set pending [list [list $root 0 0]]
  set nets {}
  set foreign_count 0
  while {[llength $pending]} {
    lassign [lindex $pending end] net stages inversions
    set pending [lreplace $pending end end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind eq "sram" || ($kind ne "gate" && [$iterm isClocked])} {
        dict set leaves $iterm [list $clock $stages $inversions $kind]
      } elseif {$kind in {buffer inverter} || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [output_iterm $inst]
        dict set clock_cells $inst [list $clock $kind $output]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$stages + 1}] \
            [expr {$inversions + ($kind eq "inverter")}]]
        }
      } else {
        incr foreign_count
      }
    }
  }
  dict set clock_nets $clock $nets
  dict set foreign $clock $foreign_count
}

# loads of a clock cell's output
proc load_kinds {output} {
  set kinds {}
  if {[$output getNet] eq "NULL"} { return $kinds }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [cell_kind [[$iterm getInst] getMaster]]
    if {$kind ne "sram" && $kind ne "gate" && [$iterm isClocked]} {
      set kind register
    }
    lappend kinds $kind
  }
  return $kinds
}

proc fanout_bin {count} {
  foreach {limit label} {1 1 4 2-4 8 5-8 16 9-16 32 17-32} {
    if {$count <= $limit} { return $label }
  }
  return >32
}
set bins {1 2-4 5-8 9-16 17-32 >32}

proc write_section {name lines} {
  set file [open $::out/$name.txt w]
  puts $file [join $lines \n]
  close $file
}

if {"structure" in $parts} {
  set lines {}
  lappend lines "database  [file normalize $odb]"
  lappend lines "parasitics  $parasitics"
  lappend lines "clock wire length  [expr {$routed ? {routed length of the detailed wires, and HPWL} : {HPWL of the placed pins}}]"
  lappend lines ""

  # stages
  lappend lines "clock cells passed from the port to each clock pin"
  lappend lines [format "%-9s %6s %9s %5s" clock stages registers srams]
  foreach clock $clocks {
    set histogram [dict create]
    dict for {iterm leaf} $leaves {
      lassign $leaf leaf_clock stages inversions kind
      if {$leaf_clock ne $clock} continue
      dict incr histogram "$stages [expr {$kind eq "sram" ? "srams" : "registers"}]"
    }
    set depths [lsort -integer -unique [lmap key [dict keys $histogram] {lindex $key 0}]]
    foreach depth $depths {
      set registers [expr {[dict exists $histogram "$depth registers"] ? [dict get $histogram "$depth registers"] : 0}]
      set srams [expr {[dict exists $histogram "$depth srams"] ? [dict get $histogram "$depth srams"] : 0}]
      lappend lines [format "%-9s %6d %9d %5d" $clock $depth $registers $srams]
    }
  }
  foreach clock $clocks {
    lappend lines "$clock other cells on clock nets  [dict get $foreign $clock]"
  }
  lappend lines ""

  # buffers by master and fanout
  lappend lines "clock buffers and inverters by master and fanout"
  lappend lines [format "%-9s %-22s %6s %6s %6s %6s %6s %6s %6s" clock master {*}$bins total]
  set table [dict create]
  set pads [dict create]
  dict for {inst cell} $clock_cells {
    lassign $cell clock kind output
    if {$kind eq "gate"} continue
    set loads [load_kinds $output]
    dict incr table "$clock [[$inst getMaster] getName] [fanout_bin [llength $loads]]"
    dict incr table "$clock [[$inst getMaster] getName] total"
    if {[llength $loads] == 1 && [lindex $loads 0] in {buffer inverter}} {
      dict incr pads $clock
    }
  }
  foreach clock $clocks {
    set masters [lsort -unique [lmap key [dict keys $table] {
      expr {[lindex $key 0] eq $clock ? [lindex $key 1] : [continue]}
    }]]
    foreach master $masters {
      set row {}
      foreach bin [concat $bins total] {
        set key "$clock $master $bin"
        lappend row [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
      }
      lappend lines [format "%-9s %-22s %6d %6d %6d %6d %6d %6d %6d" $clock $master {*}$row]
    }
  }
  foreach clock $clocks {
    set count [expr {[dict exists $pads $clock] ? [dict get $pads $clock] : 0}]
    lappend lines "$clock buffers driving a single buffer  $count"
  }
  lappend lines ""

  # clock gates
  lappend lines "clock gates by master"
  set gates [dict create]
  set gate_fanout [dict create]
  set gate_loads [dict create]
  dict for {inst cell} $clock_cells {
    lassign $cell clock kind output
    if {$kind ne "gate"} continue
    dict incr gates "$clock [[$inst getMaster] getName]"
    set loads [load_kinds $output]
    dict incr gate_fanout "$clock [fanout_bin [llength $loads]]"
    set unique [lsort -unique $loads]
    if {[llength $loads] == 1 && $unique eq "buffer"} {
      set drives "a single buffer"
    } elseif {$unique eq "register"} {
      set drives "registers only"
    } elseif {$unique eq "buffer"} {
      set drives "buffers only"
    } elseif {![llength $loads]} {
      set drives "nothing"
    } else {
      set drives "mixed loads"
    }
    dict incr gate_loads "$clock {$drives}"
  }
  foreach key [lsort [dict keys $gates]] {
    lappend lines [format "%-9s %-22s %6d" {*}$key [dict get $gates $key]]
  }
  lappend lines "clock gates by fanout"
  lappend lines [format "%-9s %6s %6s %6s %6s %6s %6s" clock {*}$bins]
  foreach clock $clocks {
    set row [lmap bin $bins {
      expr {[dict exists $gate_fanout "$clock $bin"] ? [dict get $gate_fanout "$clock $bin"] : 0}
    }]
    lappend lines [format "%-9s %6d %6d %6d %6d %6d %6d" $clock {*}$row]
  }
  lappend lines "clock gates by load"
  foreach clock $clocks {
    foreach drives {{a single buffer} {registers only} {buffers only} {mixed loads} nothing} {
      set count [expr {[dict exists $gate_loads "$clock {$drives}"] ? [dict get $gate_loads "$clock {$drives}"] : 0}]
      lappend lines [format "%-9s %-16s %6d" $clock $drives $count]
    }
  }
  lappend lines ""

  # wire length
  # The router's report is read back from its file, because dbWire's length
  # reaches Tcl as a pointer. Its command takes net names as patterns, which
  # the escaped brackets of the flat names defeat, so its inner call is used.
  lappend lines "clock wire length, um"
  lappend lines [format "%-9s %6s %10s %10s" clock nets hpwl routed]
  foreach clock $clocks {
    set hpwl 0
    set length 0.0
    if {$routed} {
      grt::create_wl_report_file $out/wire_length_$clock.csv 0
      foreach net [dict get $clock_nets $clock] {
        grt::report_net_wire_length $net 0 1 0 $out/wire_length_$clock.csv
      }
      set file [open $out/wire_length_$clock.csv]
      set routed_nets 0
      while {[gets $file line] >= 0} {
        if {[regexp {^drt: \S+ ([0-9.]+) } $line -> net_length]} {
          set length [expr {$length + $net_length}]
          incr routed_nets
        }
      }
      close $file
      if {$routed_nets != [llength [dict get $clock_nets $clock]]} {
        error "routed length read for $routed_nets of [llength [dict get $clock_nets $clock]] $clock nets"
      }
    }
    foreach net [dict get $clock_nets $clock] {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      if {[llength $xs] > 1} {
        incr hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      }
    }
    lappend lines [format "%-9s %6d %10.1f %10s" $clock [llength [dict get $clock_nets $clock]] \
      [expr {double($hpwl) / $dbu}] [expr {$routed ? [format %.1f $length] : "-"}]]
  }
  lappend lines ""

  # repair cells by name
  # repair_timing and repair_design name their cells by family and number
  # (hold12, rebuffer7, load_slew3), and the flow's own stages do the same
  # (reg_clk_delay_4), so families are found by that pattern.
  lappend lines "cells by name family and master"
  set families [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)_?[0-9]+$} [$inst getName] -> family]} {
      dict incr families "$family [[$inst getMaster] getName]"
      dict incr families "$family total"
    }
  }
  foreach key [lsort [dict keys $families]] {
    lappend lines [format "%-14s %-22s %6d" {*}$key [dict get $families $key]]
  }
  write_section structure $lines
}

# clock arrival
# The rise arrival of the late analysis is taken, with the SDC's derates. A
# pin behind an odd number of inverters rises on the falling source edge,
# whose time (half the period, as the SDC's clocks have no waveform) is
# taken off.
if {"latency" in $parts} {
  set lines {}
  lappend lines "clock arrival at $tag ($corner), rise, late analysis, ps"
  lappend lines [format "%-9s %-9s %6s %8s %8s %8s %8s %8s" clock pins count mean earliest latest spread unreached]
  set srams {}
  foreach clock $clocks {
    set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set arrivals [dict create registers {} srams {}]
    set unreached [dict create registers 0 srams 0]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "srams" : "registers"}]
      if {![dict exists $leaves $iterm]} {
        dict incr unreached $kind
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[lindex [dict get $leaves $iterm] 2] % 2} {
        set arrival [expr {$arrival - $fall_edge}]
      }
      dict lappend arrivals $kind $arrival
      if {$kind eq "srams"} {
        lappend srams [list [string map {\\ {}} [[$iterm getInst] getName]] $clock $arrival]
      }
    }
    foreach kind {registers srams} {
      set values [dict get $arrivals $kind]
      if {![llength $values]} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set earliest [tcl::mathfunc::min {*}$values]
      set latest [tcl::mathfunc::max {*}$values]
      lappend lines [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8d" $clock $kind [llength $values] \
        $mean $earliest $latest [expr {$latest - $earliest}] [dict get $unreached $kind]]
    }
  }
  lappend lines "SRAM clock pins"
  foreach sram [lsort -index 0 $srams] {
    lappend lines [format "%-9s %-50s %8.1f" [lindex $sram 1] [lindex $sram 0] [lindex $sram 2]]
  }
  write_section latency_$corner $lines
}

# clock power
# Each pin of a clock net takes its net's toggle rate and duty from the
# workload, and so do the clock gates' enables. The rest of the design keeps
# the default activity, which moves the clock group's power only through the
# slews at the gates' enables.
if {"power" in $parts} {
  proc clock_power {scene clock_cells} {
    set masters [dict create]
    dict for {inst cell} $clock_cells {
      set master [[$inst getMaster] getName]
      lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching
      dict incr masters "$master count"
      foreach {field value} [list internal $internal switching $switching] {
        set key "$master $field"
        dict set masters $key [expr {([dict exists $masters $key] ? [dict get $masters $key] : 0.0) + $value}]
      }
    }
    return $masters
  }

  proc power_lines {activity scene clock_cells} {
    set masters [clock_power $scene $clock_cells]
    set lines {}
    set internal_sum 0.0
    set switching_sum 0.0
    set count_sum 0
    foreach master [lsort -unique [lmap key [dict keys $masters] {lindex $key 0}]] {
      set internal [dict get $masters "$master internal"]
      set switching [dict get $masters "$master switching"]
      set count [dict get $masters "$master count"]
      lappend lines [format "%-9s %-22s %6d %9.3f %9.3f %9.3f" $activity $master $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
      set internal_sum [expr {$internal_sum + $internal}]
      set switching_sum [expr {$switching_sum + $switching}]
      incr count_sum $count
    }
    lappend lines [format "%-9s %-22s %6d %9.3f %9.3f %9.3f" $activity "clock cells" $count_sum \
      [expr {$internal_sum * 1e3}] [expr {$switching_sum * 1e3}] [expr {($internal_sum + $switching_sum) * 1e3}]]
    set design [sta::design_power $scene]
    lassign [lrange $design 12 13] internal switching
    lappend lines [format "%-9s %-22s %6s %9.3f %9.3f %9.3f" $activity "clock group" - \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
    return $lines
  }

  set lines {}
  lappend lines "clock power at $tag ($corner) by driver master, internal and switching, mW"
  lappend lines [format "%-9s %-22s %6s %9s %9s %9s" activity master cells internal switching total]
  set lines [concat $lines [power_lines default $scene $clock_cells]]

  # workload activity
  set activity_file $::env(CLOCK_ACTIVITY)
  set activity [dict create]
  set file [open $activity_file]
  gets $file header
  if {![regexp {^duration_ns\s+(\S+)$} $header -> duration_ns] || $duration_ns <= 0} {
    error "$activity_file has no simulated time"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name toggles high_ns
    dict set activity $name [list $toggles $high_ns]
  }
  close $file

  # pins to annotate: every pin of a clock net, and the gates' enables
  set annotate [dict create]
  dict for {clock nets} $clock_nets {
    foreach net $nets {
      foreach iterm [$net getITerms] { dict set annotate $iterm $net }
    }
  }
  dict for {inst cell} $clock_cells {
    if {[lindex $cell 1] ne "gate"} continue
    foreach name {ENA SE} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set annotate $iterm [$iterm getNet] }
    }
  }
  set per_unit [sta::time_ui_sta 1.0]
  set annotated 0
  set missing {}
  dict for {iterm net} $annotate {
    set name [$net getName]
    if {[dict exists $::renamed_from $name]} {
      set name [dict get $::renamed_from $name]
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] toggles high_ns
    set density [expr {$toggles / ($duration_ns * 1e-9) * $per_unit}]
    set duty [expr {$high_ns / $duration_ns}]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
  }
  if {[llength $missing]} {
    error "[llength $missing] clock network pins have no workload activity, first [lindex $missing 0]"
  }
  foreach clock $clocks {
    set name [[[$block findBTerm $clock] getNet] getName]
    if {[lindex [dict get $activity $name] 0] == 0} {
      error "$clock never toggled in the workload"
    }
  }
  set lines [concat $lines [power_lines workload $scene $clock_cells]]
  lappend lines "clock network pins annotated  $annotated of [dict size $annotate]"
  lappend lines [format "workload simulated time  %.1f ns" $duration_ns]
  write_section power $lines
}
