set build $::env(BUILD)
read_db $build/3_1_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops
# Every plain flop becomes the SDFH of its drive and Vt, under its own name.
# odb swaps masters only between equal pin lists, so the flop is built anew.
# The reset synchronizers use asynchronous flops, which have no scan twin,
# and stay out.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  lappend flops $flop
}

# enable
# The port may already drive a buffer, whose output is then the enable net.
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
      $pin connect $enable
    }
  }
}
foreach flop $flops {
  [$flop findITerm SE] connect $enable
}

# clock of each flop
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set segments [dict create core_clk {} reg_clk {}]
foreach flop $flops {
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $segments $clock]} {
    error "[$flop getName] is clocked from '$clock'"
  }
  dict lappend segments $clock $flop
}

# synchronizer pairs
# A first stage always goes with the second stage that it feeds, so that no
# chain starts other logic from it or ends on it.
set second_of [dict create]
foreach flop $flops {
  if {![string match *sync_stage1* [$flop getName]]} continue
  set net [[$flop findITerm QN] getNet]
  set found ""
  foreach step {0 1} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        set found $inst
      }
    }
    if {$found ne "" || [llength [$net getITerms]] != 2} break
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$found eq ""} {
    error "no second stage after [$flop getName]"
  }
  dict set second_of $flop $found
}
set seconds [dict values $second_of]

# A unit is one flop, or a synchronizer's two stages, at its first flop's place.
proc units_of {flops} {
  upvar second_of second_of seconds seconds
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} continue
    lassign [$flop getLocation] x y
    if {[dict exists $second_of $flop]} {
      lappend units [list $x $y [list $flop [dict get $second_of $flop]]]
    } else {
      lappend units [list $x $y [list $flop]]
    }
  }
  return $units
}

# Units of one strip go down its west half and up its east half, in bands
# of 20 rows that alternate direction, so the chain starts and ends at its
# pins on the north edge.
proc serpentine {units} {
  set band 5400
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] side {down up} {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "down"} { set keys [lreverse $keys] }
    set toggle 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$toggle} { set row [lreverse $row] }
      set toggle [expr {!$toggle}]
      foreach unit $row { lappend order {*}[lindex $unit 2] }
    }
  }
  return $order
}

# Flops are chained gate by gate: the groups of one strip follow the
# serpentine by their centres, and each group's flops follow it in turn. A
# hop between two flops of one gate then sees little clock skew, while a hop
# across gates needs hold delay for the skew between their trees, which
# put most of the hold cells on scan inputs when the chain ignored the gates.
proc clock_gate_of {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc gated_serpentine {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [clock_gate_of [lindex $unit 2 0]] $unit
  }
  set group_units {}
  foreach gate [lsort [dict keys $groups]] {
    set members [dict get $groups $gate]
    set x 0
    set y 0
    foreach unit $members {
      incr x [lindex $unit 0]
      incr y [lindex $unit 1]
    }
    set count [llength $members]
    lappend group_units [list [expr {$x / $count}] [expr {$y / $count}] [serpentine $members]]
  }
  return [serpentine $group_units]
}

# balance
set core_flops [dict get $segments core_clk]
set register_flops [dict get $segments reg_clk]
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# The reg_clk segment joins the chain whose strip holds its mean place.
set core_box [$block getCoreArea]
set register_units [units_of $register_flops]
set mean_x 0
foreach unit $register_units { set mean_x [expr {$mean_x + [lindex $unit 0]}] }
set mean_x [expr {$mean_x / max(1, [llength $register_units])}]
set register_chain [expr {min($chains - 1, max(0, int(($mean_x - [$core_box xMin]) * $chains / [$core_box dx])))}]
set register_order [gated_serpentine $register_units]

# Strips are cut from the core units sorted by x. A cut never splits a
# synchronizer pair: the nearest single flop is taken in its place.
set pending [lsort -integer -index 0 [units_of $core_flops]]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [lindex $lengths $chain]
  if {$chain == $register_chain} { incr want -[llength $register_order] }
  set strip {}
  set count 0
  while {$count < $want} {
    set index 0
    while {$count + [llength [lindex $pending $index 2]] > $want} {
      if {[incr index] >= [llength $pending]} { error "chain $chain cannot be balanced" }
    }
    lappend strip [lindex $pending $index]
    incr count [llength [lindex $pending $index 2]]
    set pending [lreplace $pending $index $index]
  }
  lappend orders [gated_serpentine $strip]
}

# stitching
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# scan_in\[chain\] drives position 0 and the last position drives scan_out\[chain\]."
puts $chain_file "# Every SDFH inverts, a DLLx1 lockup latch does not."
puts $chain_file "# chain position instance cell clock"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $orders $chain]
  if {$chain == $register_chain} {
    # The reg_clk segment sits inside the chain between two lockup latches,
    # so that scan_in and scan_out meet only core_clk flops, as their
    # budgets assume. It goes in where the core order passes nearest to it.
    lassign [[lindex $register_order 0] getLocation] register_x register_y
    set split 1
    set best ""
    for {set index 1} {$index < [llength $members]} {incr index} {
      if {[dict exists $second_of [lindex $members [expr {$index - 1}]]]} continue
      lassign [[lindex $members $index] getLocation] x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set split $index
      }
    }
    set lockups {}
    foreach side {entry exit} launch [list [lindex $members [expr {$split - 1}]] [lindex $register_order end]] {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$side"]
      connect_pin $lockup CLK [[$launch findITerm CLK] getNet]
      lassign [$launch getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      lappend lockups $lockup
    }
    set members [concat [lrange $members 0 [expr {$split - 1}]] [lindex $lockups 0] \
      $register_order [lindex $lockups 1] [lrange $members $split end]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    if {[$inst getMaster] eq $lockup_master} {
      lassign {D Q} input output
    } else {
      lassign {SI QN} input output
    }
    connect_pin $inst $input $net
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_${chain}_$position"]
      [$inst findITerm $output] connect $net
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock"
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }
  puts [format "chain %d: %d flops%s" $chain [expr {[llength $members] - 2 * ($chain == $register_chain)}] \
    [expr {$chain == $register_chain ? ", reg_clk segment of [llength $register_order] between two lockup latches" : ""}]]
}
close $chain_file

global_connect
write_db $build/3_2_scan.odb
