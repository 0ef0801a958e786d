# Timing ECO on the routed database by threshold-voltage swaps only
#
# The ECO sessions repair before their route, on the parasitics of the route
# before them. What the route after them leaves is mended here without any
# new wire: a cell changes only to another flavor of the same size and pins
# (SLVT, LVT, RVT), which moves no pin, wire or obstruction. Timing is read
# with the reserved M7 tracks filled (the late parasitics count the coupling
# to them twice, the early ones as zero), so that both sign-off's extraction
# and the filled-track check are covered.
#
# ECO_VT_MODE func: setup endpoints at SS under ECO_VT_SETUP_TARGET ps get
# faster flavors on their worst path, and hold endpoints at FF under
# ECO_VT_HOLD_TARGET ps get slower ones, a cell at a time, each kept only if
# its endpoint gains and no pin that the swap can move falls below the other
# side's target (or below its slack before the swap, where that was less).
# ECO_VT_MODE shift: the swaps are judged again with the shift constraints
# at SS and FF, and each that leaves a pin below those bounds is undone.
source flow/leakage_common.tcl
source flow/flavor_mend.tcl
set start [clock seconds]
set build $::env(BUILD)
set mode $::env(ECO_VT_MODE)
set ::setup_margin $::env(ECO_VT_SETUP_TARGET)
set ::hold_margin $::env(ECO_VT_HOLD_TARGET)
read_db $::env(ECO_VT_IN)
set block [ord::get_db_block]
load_mode $mode {slow fast}
read_spef -max $build/vt_parasitics/aggressors_late.spef
read_spef -min $build/vt_parasitics/aggressors_early.spef
slack_summary "routed, $mode, tracks filled" {slow fast}
flavor_mend_start

# Port skew. Sign-off bounds how far the clock at a register on a port may
# stand from the mean arrival of core_clk's sinks at SS (5% of the period,
# 47.05 ps). Close-2's route put the pixel output registers' leaf at 50.2 ps
# after it. A leaf whose port registers stand over ECO_VT_PORT_SKEW_PS after
# the mean gets faster flavors on its buffer and then on the buffers above
# it, one at a time, as long as hold at FF stays at the target. A leaf whose
# port registers stand that far before the mean (release 1.1's tree put
# fetch_input registers 45.0 ps before it at the clock tree stage) gets a
# slower flavor on its own buffer, as long as setup at SS and hold at FF
# stay at their targets.
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    if {[lsearch [lmap clock [get_property $pin clocks] {get_property $clock name}] core_clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# registers next to a port: reached from an input, or reaching an output,
# through combinational cells only (scan and reset ports, which reach every
# scan flop and the reset synchronizers, left out)
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(scan_|.*_rst_n$|core_clk$|reg_clk$)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    array unset seen
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[info exists seen([$net getName])]} continue
      set seen([$net getName]) 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
          lappend registers [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          if {[$other getNet] ne "NULL"} { lappend todo [$other getNet] }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc mend_port_skew {} {
  set bound $::env(ECO_VT_PORT_SKEW_PS)
  set ports [port_registers]
  puts "port skew: [llength $ports] port registers"
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [clock_arrivals]
    set sum 0.0
    foreach value [dict values $arrivals] { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [dict size $arrivals]}]
    # the leaf nets of the port registers over the bound
    set late [dict create]
    set early [dict create]
    set worst 0.0
    foreach register $ports {
      set clock_pin [get_pins -quiet $register/CLK]
      if {$clock_pin eq ""} continue
      set name [get_full_name $clock_pin]
      if {![dict exists $arrivals $name]} continue
      set skew [expr {[dict get $arrivals $name] - $mean}]
      set worst [expr {max($worst, abs($skew))}]
      if {$skew > $bound} {
        dict set late [get_full_name [get_nets -of_objects $clock_pin]] 1
      } elseif {$skew < -$bound} {
        dict set early [get_full_name [get_nets -of_objects $clock_pin]] 1
      }
    }
    puts [format "port skew, round %d: mean %.1f ps, worst port register %.1f ps from it, %d leaves late and %d early by over %.1f ps" \
      $round $mean $worst [dict size $late] [dict size $early] $bound]
    if {![dict size $late] && ![dict size $early]} break
    foreach net_name [dict keys $early] {
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} continue
      set master [$driver getMaster]
      set slower_master "NULL"
      if {[regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavor]} {
        set slower_master [flavor_master $master [dict get {SL L L R} $flavor]]
      }
      if {$slower_master eq "NULL" || [$slower_master getWidth] != [$master getWidth]} {
        puts "port skew: [$driver getName] has no slower flavor"
        continue
      }
      set touch [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      set before_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
      set before_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
      $driver swapMaster $slower_master
      set after_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
      set after_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
      if {$after_setup < min($::setup_margin, $before_setup) || $after_hold < min($::hold_margin, $before_hold)} {
        $driver swapMaster $master
        puts [format "port skew: %s kept, setup at SS would go to %.1f ps, hold at FF to %.1f ps" \
          [$driver getName] $after_setup $after_hold]
      } else {
        if {![dict exists $::swaps [$driver getName]]} { dict set ::swaps [$driver getName] [$master getName] }
        incr swapped
        puts "port skew: [$driver getName] [$master getName] -> [$slower_master getName]"
      }
      $driver setDoNotTouch $touch
    }
    foreach net_name [dict keys $late] {
      # the first buffer up the tree from this leaf that has a faster flavor
      set net [$block findNet $net_name]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set master [$driver getMaster]
        set faster_master "NULL"
        if {[regexp {_ASAP7_75t_(L|R)$} [$master getName] -> flavor]} {
          set faster_master [flavor_master $master [dict get {R L L SL} $flavor]]
        }
        if {$faster_master ne "NULL" && [$faster_master getWidth] == [$master getWidth]} {
          # The tree's buffers are marked dont_touch against resizing; the
          # mark is lifted for the swap alone.
          set touch [$driver isDoNotTouch]
          $driver setDoNotTouch 0
          set before_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
          $driver swapMaster $faster_master
          set after_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
          if {$after_hold < min($::hold_margin, $before_hold)} {
            $driver swapMaster $master
            puts "port skew: [$driver getName] kept, hold at FF would go to [format %.1f $after_hold] ps"
          } else {
            if {![dict exists $::swaps [$driver getName]]} { dict set ::swaps [$driver getName] [$master getName] }
            incr swapped
            puts "port skew: [$driver getName] [$master getName] -> [$faster_master getName]"
          }
          $driver setDoNotTouch $touch
          break
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
      }
    }
  }
  return $swapped
}

# original master of every swapped cell, by name
set swaps [dict create]
if {$mode eq "func"} {
  mend_port_skew
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count [expr {[mend max] + [mend min]}]
    sta::delays_invalid
    slack_summary "pass $pass, $mode" {slow fast}
    if {!$count} break
  }
  set output [open $build/vt_swaps.txt w]
  dict for {name master} $swaps {
    puts $output "$name $master [[[$block findInst $name] getMaster] getName]"
  }
  close $output
} else {
  # The functional session's swaps are judged against the database before
  # them, read from the swap list.
  set input [open $build/vt_swaps.txt]
  set listed {}
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+) (\S+) (\S+)$} $line -> name old swapped]} { lappend listed $name $old }
  }
  close $input
  # the tree's buffers among them carry dont_touch, lifted while judged
  foreach {name old} $listed {
    set inst [$block findInst $name]
    set touch($name) [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  foreach {name old} $listed {
    set inst [$block findInst $name]
    set new($name) [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $old]
  }
  foreach {name old} $listed {
    set pins($name) [check_pins $::sta_inst($name)]
    record_slacks $pins($name)
  }
  foreach {name old} $listed { [$block findInst $name] swapMaster $new($name) }
  set undone 0
  while {1} {
    set failed {}
    foreach {name old} $listed {
      if {[info exists gone($name)]} continue
      if {![slacks_hold $pins($name)]} { lappend failed $name }
    }
    if {$failed eq ""} break
    foreach name [lrange $failed 0 4] {
      foreach pin $pins($name) {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup < min($::setup_margin, $::original_setup($pin)) || $hold < min($::hold_margin, $::original_hold($pin))} {
          puts [format "shift: %s undone at %s: setup %s (was %s), hold %s (was %s)" $name [get_full_name $pin] \
            $setup $::original_setup($pin) $hold $::original_hold($pin)]
          break
        }
      }
    }
    foreach name $failed {
      set inst [$block findInst $name]
      set old [dict get $listed $name]
      $inst swapMaster [[ord::get_db] findMaster $old]
      set gone($name) 1
      incr undone
    }
  }
  foreach {name old} $listed { [$block findInst $name] setDoNotTouch $touch($name) }
  puts "shift: [expr {[llength $listed] / 2}] swaps judged, $undone undone"
}
sta::delays_invalid
slack_summary "after swaps, $mode" {slow fast}

# Slack. This is the last stage that changes the closed database, and its
# figures are read with the reserved tracks filled, as the requirements
# time it: a setup or hold miss at SS or FF in either mode stops the build.
# The shift session thereby also judges, as a whole, the faster flavors
# that the closure ECO gave in the functional mode (flow/eco_flavors.tcl),
# which no session undoes one by one.
set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
    if {$slack < 0} { lappend misses [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $side] $slack] }
  }
}
if {[llength $misses]} {
  error "eco_vt $mode: slack missed with the reserved tracks filled: [join $misses {, }]"
}

# Slew. A swap moves no wire, so a data pin whose slew the route after the
# closure ECO took over the bound cannot be mended here: the stage stops,
# rather than leave it to sign-off (tree-2: net6057 read 319.5 ps at SS here
# and 323.6 ps at FF in sign-off, over the Liberty limit of 320 ps).
set_max_transition $::env(ECO_VT_MAX_SLEW_PS) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scene slow
set text [sta::redirect_string_end]
set over {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
    lappend over "$pin $slew"
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco_vt: unparsed slew line: $line"
  }
}
if {[llength $over]} {
  error "eco_vt $mode: [llength $over] pins over $::env(ECO_VT_MAX_SLEW_PS) ps of slew at SS, which no swap mends: [lrange $over 0 9]"
}
puts "slew: no data pin over $::env(ECO_VT_MAX_SLEW_PS) ps at SS"
write_db $::env(ECO_VT_OUT)
puts "eco_vt $mode: [expr {[clock seconds] - $start}] s"
