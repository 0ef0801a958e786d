# ECO on the routed database, first session: the scan shift mode
# The shift constraints time reg_clk and core_clk as one source, so the
# functional paths from the register port's held values (reg_clk) into their
# core_clk registers are timed for hold there, and only there: in the
# functional mode they are crossings, false for hold. Their hold is repaired
# in this session, and the clock leaves whose pins are slow are mended. The
# second session (eco_func.tcl) repairs the functional mode and routes.
source flow/leakage_common.tcl
source flow/flavor_mend.tcl
source flow/eco_common.tcl
source flow/clock_leaves.tcl
source flow/names.tcl
set build $::env(BUILD)
read_db $build/5_2_route.odb
rename_shared_nets
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_shift.sdc
eco_read_parasitics $build/eco_parasitics
eco_report "shift routed" {slow fast}

# A shift hold miss at FF is first mended by slower flavors on the failing
# paths (flow/flavor_mend.tcl), to the swap ECO's target, which moves no
# wire; the swap ECO judges the shift mode but mends none of its hold. The
# swaps come before the snapshot, so they route nothing again.
proc shift_hold {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
    [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
}
if {[shift_hold] < 0} {
  set ::setup_margin $::env(ECO_VT_SETUP_TARGET)
  set ::hold_margin $::env(ECO_VT_HOLD_TARGET)
  flavor_mend_start
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![mend min]} break
  }
  puts "eco shift: [dict size $::swaps] cells to slower flavors"
  eco_report "shift swapped" {slow fast}
}
set before [eco_snapshot]
eco_start_routing

# hold in the shift mode
# Setup in this mode has ten times the functional period, so the repair's
# own setup guard does not protect the functional paths; the second session
# repairs those.
# Cells are changed only where hold still misses, since any change routes
# the whole die again (eco_route.tcl). A repair that runs repairs to the
# margin.
set worst_hold [shift_hold]
if {$worst_hold < 0} {
  puts [format "eco shift: hold %.1f ps, repaired" $worst_hold]
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
  set_dont_use [get_lib_cells */HB*]
} else {
  puts [format "eco shift: hold %.1f ps, met" $worst_hold]
}
eco_report "shift repaired" {slow fast}

# clock leaves
# The tree left some leaf buffers 25 to 50 um from their registers, across an
# SRAM. Leaves whose pins are still slow are mended here.
mend_clock_leaves eco $::env(ECO_CLOCK_SLEW_PS) 20 1000

# registers on branch nets
# The tree builder left a few registers on clock nets that also feed
# buffers or clock gates, which the leaf mending above does not visit.
# close-1's first sign-off run found one of them, u_fetch_space.room[0] on
# clknet_1_0_0_core_clk_regs, at 60.6 ps at TT against 60 ps (77.0 ps at SS).
# Each such register whose pin is slow gets a clock buffer of its own,
# placed at the register and fed from the branch.
proc mend_clock_branches {prefix slew_limit_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set clocked {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[$iterm isClocked]} { lappend clocked $iterm } else { incr other }
      }
    }
    if {$driver eq "" || $other == 0 || $clocked eq ""} continue
    set slow {}
    foreach iterm $clocked {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew > $slew_limit_ps} {
        lappend slow $iterm
        puts [format "clock branch %s: %s at %.1f ps" [$net getName] [[$iterm getInst] getName] $slew]
      }
    }
    if {$slow eq ""} continue
    incr count
    set name "${prefix}_branch_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    set marked [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    foreach object [list $net $buffer_net] { $object setDoNotTouch $marked }
    lassign [sink_centre $slow] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "$count clock buffers added for registers on branch nets"
}
mend_clock_branches eco $::env(ECO_CLOCK_SLEW_PS)

eco_legalize $before
eco_end_routing $build/reports/5_3_eco_shift_congestion.rpt
eco_unroute $before
global_connect
check_supplies
write_db $build/5_3_eco_shift.odb
