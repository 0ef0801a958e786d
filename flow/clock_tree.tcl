# The clock tree is built in fixed levels below each clock port: a root
# beside the port, an H-tree of trunk taps, one branch buffer per cluster of
# gates, the clock gates (or a stage buffer for the registers that no gate
# drives), and one leaf buffer per cluster of registers. Every register thus
# sits behind the same number of cells, so the tree needs no balance pads.

proc tree_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Points are {object x y}. A group is halved at the median of its longer
# side until it holds at most size points within a span (width plus height,
# dbu).
proc tree_clusters {points size span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  if {[llength $points] == 1} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [tree_clusters [lrange $sorted $half end] $size $span]]
}

# A cell's centre that falls on a macro or its halo is moved to the nearest
# edge outside, so that legalization keeps it beside its loads.
proc tree_site {x y} {
  set halo [expr {round(2 * $::tree_dbu)}]
  foreach box $::tree_macros {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  lassign $::tree_core cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0), $cx1)}]
  set y [expr {min(max($y, $cy0), $cy1)}]
  return [list $x $y]
}

proc tree_place {inst x y} {
  set master [$inst getMaster]
  lassign [tree_site $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# One buffer for each cluster of the loads, driven from the net, which keeps
# the loads that were not given.
proc tree_level {net loads master size span prefix} {
  set block [ord::get_db_block]
  set buffers {}
  set points [lmap iterm $loads { tree_point $iterm }]
  foreach cluster [tree_clusters $points $size $span] {
    set name "${prefix}_[incr ::tree_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    tree_place $buffer {*}[tree_centre $cluster]
    lappend buffers $buffer
  }
  return $buffers
}

proc tree_sinks {net} {
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $gates]
}

proc build_clock_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_net [[$block findBTerm $port] getNet]
  set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
  set stage_master [$db findMaster $::env(CLOCK_STAGE_BUFFER)]
  set trunk_master [$db findMaster $::env(CLOCK_BUFFER)]
  set root_master [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
  set dbu $::tree_dbu
  set leaf_span [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
  set gate_span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]

  # leaves below each gate
  # A gate whose leaves spread wider than the gate span, or outnumber the
  # gate fanout, is cloned, each copy with the gate's enable and test enable,
  # so that every register keeps one leaf below its gate and no gate net
  # crosses the die.
  lassign [tree_sinks $root_net] free_sinks gates
  set leaves 0
  set clones 0
  # Gates are visited by name: a handle's text is its address in memory, so
  # an order by handle would change the clones' names and places, and every
  # stage after, from one run to the next.
  set by_name [lsort -index 0 [lmap gate $gates { list [$gate getName] $gate }]]
  foreach gate [lmap pair $by_name { lindex $pair 1 }] {
    set gated [[$gate findITerm GCLK] getNet]
    set gate_leaves [tree_level $gated [lindex [tree_sinks $gated] 0] $leaf_master \
      $::env(CTS_CLUSTER_SIZE) $leaf_span clock_leaf]
    incr leaves [llength $gate_leaves]
    set groups [tree_clusters [lmap leaf $gate_leaves { tree_point [$leaf findITerm A] }] \
      $::env(CLOCK_GATE_FANOUT) $gate_span]
    tree_place $gate {*}[tree_centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      set name "clock_gate_[incr ::tree_count]"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $output
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      tree_place $clone {*}[tree_centre $group]
      lappend gates $clone
      incr clones
    }
  }

  # leaves and stage buffers of the free registers
  set stages {}
  if {[llength $free_sinks]} {
    set free_leaves [tree_level $root_net $free_sinks $leaf_master $::env(CTS_CLUSTER_SIZE) \
      $leaf_span clock_leaf]
    incr leaves [llength $free_leaves]
    set stages [tree_level $root_net [lmap leaf $free_leaves { $leaf findITerm A }] $stage_master \
      $::env(CLOCK_GATE_FANOUT) $gate_span clock_stage]
  }

  # trunk
  set nodes [concat [lmap gate $gates { $gate findITerm CLK }] [lmap stage $stages { $stage findITerm A }]]
  set pin [[$block findBTerm $port] getBBox]
  set root [odb::dbInst_create $block $root_master "clock_root_[incr ::tree_count]"]
  set root_output [odb::dbNet_create $block [$root getName]]
  $root_output setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $root_output
  }
  [$root findITerm Y] connect $root_output
  [$root findITerm A] connect $root_net
  tree_place $root [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set ::tree_trunk 0
  set splits $::env(CLOCK_TRUNK_SPLITS)
  if {[llength $nodes] <= $::env(CLOCK_GATE_FANOUT)} {
    set splits {}
  }
  set points [lmap iterm $nodes { tree_point $iterm }]
  tree_tap $root_output $points $trunk_master $splits {*}$::tree_core
  puts [format "%s: %d gates (%d clones), %d stage buffers, %d trunk buffers, %d leaves" $port \
    [llength $gates] $clones [llength $stages] $::tree_trunk $leaves]
}

# The trunk is an H-tree: a tap at the centre of a region drives the taps of
# its halves (split across the longer side) or quarters, one entry of the
# split list a level, so that equal wires from each tap to its children keep
# the regions in step. Each tap of the last level drives one branch buffer
# for each cluster of the gates and stage buffers in its region, so that
# crowded regions (the register file's many small gates) keep the same
# number of cells as sparse ones.
proc tree_tap {net points master splits x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block $master "clock_branch_[incr ::tree_count]"]
  set output [odb::dbNet_create $block [$tap getName]]
  $output setSigType CLOCK
  [$tap findITerm Y] connect $output
  [$tap findITerm A] connect $net
  incr ::tree_trunk
  tree_split $tap $output $points $master $splits $x0 $y0 $x1 $y1
  return $tap
}

proc tree_split {tap output points master splits x0 y0 x1 y1} {
  if {![llength $splits]} {
    set span [expr {round($::env(CLOCK_TAP_SPAN) * $::tree_dbu)}]
    set loads {}
    foreach cluster [tree_clusters $points $::env(CLOCK_TAP_FANOUT) $span] {
      set branch [tree_level $output [lmap point $cluster { lindex $point 0 }] $master \
        [llength $cluster] [expr {1 << 40}] clock_branch]
      incr ::tree_trunk
      lappend loads [tree_point [[lindex $branch 0] findITerm A]]
    }
    tree_place $tap {*}[tree_centre $loads]
    return
  }
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  tree_place $tap $xm $ym
  if {[lindex $splits 0] == 4} {
    set parts [list $x0 $y0 $xm $ym $xm $y0 $x1 $ym $x0 $ym $xm $y1 $xm $ym $x1 $y1]
  } elseif {$x1 - $x0 >= $y1 - $y0} {
    set parts [list $x0 $y0 $xm $y1 $xm $y0 $x1 $y1]
  } else {
    set parts [list $x0 $y0 $x1 $ym $x0 $ym $x1 $y1]
  }
  foreach {px0 py0 px1 py1} $parts {
    set part {}
    foreach point $points {
      lassign $point iterm x y
      if {$x >= $px0 && ($x < $px1 || $px1 == $x1) && $y >= $py0 && ($y < $py1 || $py1 == $y1)} {
        lappend part $point
      }
    }
    if {[llength $part]} {
      tree_tap $output $part $master [lrange $splits 1 end] $px0 $py0 $px1 $py1
    }
  }
}

# worst slew at SS on the loads of a cell's outputs
proc load_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Each cell takes the smallest size of the list whose loads see a slew no
# greater than the target, and a cell that misses it with the largest keeps
# that. A larger cell loads its driver more, so every cell is judged again in
# each round until none changes.
proc size_clock_cells {cells masters target_ps} {
  set db [ord::get_db]
  foreach inst $cells { $inst swapMaster [$db findMaster [lindex $masters 0]] }
  set changed 1
  while {$changed} {
    estimate_parasitics -placement
    set changed 0
    foreach inst $cells {
      set next [expr {[lsearch -exact $masters [[$inst getMaster] getName]] + 1}]
      if {$next < [llength $masters] && [load_slew $inst] > $target_ps} {
        $inst swapMaster [$db findMaster [lindex $masters $next]]
        incr changed
      }
    }
  }
  estimate_parasitics -placement
  set counts [dict create]
  set above 0
  set worst 0.0
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
    set slew [load_slew $inst]
    if {$slew > $target_ps} { incr above }
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "sizes: %s, %d above %s ps, worst %.1f ps" $counts $above $target_ps $worst]
}
