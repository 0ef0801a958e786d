# clock leaves
# A leaf buffer that stands far from its registers, or whose pins are slow,
# is moved to the centre of its registers. If they also spread wider than a
# leaf may, half of them get a copy of the buffer at their own centre, fed from
# the same net, so that both halves keep one buffer stage. The tree's nets
# are dont_touch once marked, so they are freed for the edit and marked again
# after it. The copy itself stays free, since global_connect skips a
# dont_touch cell.
proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc mend_clock_leaves {prefix slew_limit_ps spread_um distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set leaf 1
    set worst 0.0
    foreach iterm $sinks {
      if {![$iterm isClocked]} { set leaf 0; break }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew > $worst} { set worst $slew }
    }
    if {!$leaf} continue

    lassign [sink_centre $sinks] cx cy
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] ix iy
      lappend xs $ix
      lappend ys $iy
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$width + $height > $spread_um * $dbu}]
    if {$worst <= $slew_limit_ps && $distance <= $distance_um * $dbu} continue

    if {$wide} {
      # split along the longer side
      set axis [expr {$width >= $height ? 0 : 1}]
      set order [lsort -integer -index 0 [lmap iterm $sinks {
        list [lindex [[$iterm getInst] getLocation] $axis] $iterm
      }]]
      set half [expr {[llength $order] / 2}]
      set second [lmap pair [lrange $order $half end] { lindex $pair 1 }]
      set first [lmap pair [lrange $order 0 [expr {$half - 1}]] { lindex $pair 1 }]
      set input [[$buffer findITerm A] getNet]
      set name "${prefix}_clone_[$buffer getName]"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      set marked [$net isDoNotTouch]
      $input setDoNotTouch 0
      $net setDoNotTouch 0
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach object [list $input $net $copy_net] { $object setDoNotTouch $marked }
      lassign [sink_centre $second] sx sy
      $copy setLocation $sx $sy
      $copy setPlacementStatus PLACED
      lassign [sink_centre $first] cx cy
      incr split
    }
    $buffer setLocation $cx $cy
    incr moved
    puts [format "clock leaf %s: worst pin %.1f ps, %.1f um from its registers, spread %.1f um" \
      [$net getName] $worst [expr {double($distance) / $dbu}] [expr {double($width + $height) / $dbu}]]
  }
  puts "$moved clock leaf buffers moved, $split of them split"
}
