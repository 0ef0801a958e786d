# ECO on the routed database, first session: the scan shift mode
# The shift constraints time reg_clk and core_clk as one source, so the
# functional paths from the register port's held values (reg_clk) into their
# core_clk registers are timed for hold there, and only there: in the
# functional mode they are crossings, false for hold. Their hold is repaired
# in this session, and the clock leaves whose pins are slow are mended. The
# second session (eco_func.tcl) repairs the functional mode and routes.
source flow/common.tcl
source flow/eco_common.tcl
set build $::env(BUILD)
read_db $build/5_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_shift.sdc
eco_extract $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
eco_report "shift routed" {slow fast}
set before [eco_snapshot]
eco_start_routing

# hold in the shift mode
# Setup in this mode has ten times the functional period, so the repair's
# own setup guard does not protect the functional paths; the second session
# repairs those.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
set_dont_use [get_lib_cells */HB*]
eco_report "shift repaired" {slow fast}

# clock leaves
# The tree left some leaf buffers 25 to 50 um from their registers, across an
# SRAM, and its leaves are repaired to the Liberty limit only. A leaf whose
# pins are slow gets its buffer moved to the centre of its registers, and if
# the pins are still spread wide, half of them get a copy of the buffer at
# their own centre, fed from the same net, so that both halves keep one
# buffer stage.
set dbu [$block getDbUnitsPerMicron]
set limit_ps $::env(ECO_CLOCK_SLEW_PS)
set moved 0
set split 0
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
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
  if {!$leaf || $worst <= $limit_ps} continue
  lassign [centre $sinks] cx cy
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] ix iy
    lappend xs $ix
    lappend ys $iy
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > 20 * $dbu} {
    # split along the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -index 0 [lmap iterm $sinks {
      list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    set half [expr {[llength $order] / 2}]
    set second [lmap pair [lrange $order $half end] { lindex $pair 1 }]
    set first [lmap pair [lrange $order 0 [expr {$half - 1}]] { lindex $pair 1 }]
    # The tree's nets are dont_touch, so they are freed for the edit and
    # marked again after it, with the copy's net. The copy itself stays free,
    # since global_connect skips a dont_touch cell.
    set input [[$buffer findITerm A] getNet]
    set name "eco_clone_[$buffer getName]"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    $input setDoNotTouch 0
    $net setDoNotTouch 0
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach object [list $input $net $copy_net] { $object setDoNotTouch 1 }
    lassign [centre $second] sx sy
    $copy setLocation $sx $sy
    $copy setPlacementStatus PLACED
    lassign [centre $first] cx cy
    incr split
  }
  $buffer setLocation $cx $cy
  incr moved
  puts [format "eco clock leaf %s: worst pin %.1f ps, spread %.1f um" [$net getName] $worst \
    [expr {double($width + $height) / $dbu}]]
}
puts "eco: $moved clock leaf buffers moved, $split of them split"

eco_legalize $before
eco_end_routing $build/reports/5_3_eco_shift_congestion.rpt
eco_unroute $before
global_connect
check_supplies
write_db $build/5_3_eco_shift.odb
