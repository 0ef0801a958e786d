# ECO on the routed database, between the shift session and the functional
# one: flavors first, in a session of its own at the flow's thread count
# (the same steps in the functional session, which runs at the router's 12
# threads, stopped with a segmentation fault on tree-2's route after the
# first mending pass; at four threads they ran through).
source flow/leakage_common.tcl
source flow/flavor_mend.tcl
source flow/eco_common.tcl
set build $::env(BUILD)
read_db $build/5_3_eco_shift.odb
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
eco_read_parasitics $build/eco_parasitics
eco_report "func routed" {slow fast} 0

# flavors first
# Setup misses at SS and pins over the slew margin are first mended by
# faster flavors of the same size (flow/flavor_mend.tcl), which move no
# wire, to the swap ECO's targets; cells change below only for what the
# flavors leave. On tree-2's route the first form of this session, without
# them, read setup at -29.6 ps on 8 endpoints and 115 pins over the margin,
# changed 152 cells and started a route of the whole die. The swaps come
# before the snapshot, so they route nothing again. In the setup mending
# registers keep their flavor (a faster register also moves hold on its scan
# hop, which scan_en held at 0 leaves untimed). The slew mending below runs
# with scan_en free, so that the scan hops are timed, and a faster driver,
# a register too, is kept only where the hold of every load pin of its net
# stays at the target: on tree-3's route the only pins over the bound for
# a net that keeps its wires were those of one SDFHx1 output, 330.2 ps
# (284.3 ps in SLVT, its loads' hold 46.9 -> 38.4 ps), which had made the
# ECO split nets and route the whole die again.
set ::setup_margin $::env(ECO_VT_SETUP_TARGET)
set ::hold_margin $::env(ECO_VT_HOLD_TARGET)
flavor_mend_start
set ::flavor_mend_registers 0
set_case_analysis 0 [get_ports scan_en]
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![mend max]} break
}
unset_case_analysis [get_ports scan_en]
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]

proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# worst hold slack over the load pins of a net (ps)
proc net_load_hold {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# The slacks of a trial swap in the slew mending. With scan_en free, the
# paths from the scan_en port read setup misses at the functional period
# (tree-3: -90 ps at the test enable pins of a register's leaf), which
# neither sign-off mode has: the functional mode holds scan_en at 0, and the
# shift mode runs at 10 ns. Setup with scan_en at 0 met before this step
# (mend max above), so a pin whose setup already read negative here lies on
# such a path, and its setup is not judged; the functional session and the
# swap ECO judge setup again with scan_en at 0. Hold is judged on every pin.
proc slew_swap_holds {pins} {
  foreach pin $pins {
    if {$::original_setup($pin) >= 0 \
        && [get_property $pin slack_max] < min($::setup_margin, $::original_setup($pin))} { return 0 }
    if {[get_property $pin slack_min] < min($::hold_margin, $::original_hold($pin))} { return 0 }
  }
  return 1
}

proc mend_slew_flavors {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set swapped 0
  dict for {name net} $nets {
    if {[llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} continue
    for {set step 0} {$step < 2} {incr step} {
      set slew [net_load_slew $net]
      if {$slew <= $::env(ECO_MAX_SLEW_PS)} break
      set master [$driver getMaster]
      if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor] || ![dict exists $::faster $flavor]} break
      set new [flavor_master $master [dict get $::faster $flavor]]
      if {$new eq "NULL" || [$new getWidth] != [$master getWidth]} break
      set pins [check_pins $::sta_inst([$driver getName])]
      record_slacks $pins
      set load_hold [net_load_hold $net]
      $driver swapMaster $new
      if {[net_load_slew $net] < $slew && [slew_swap_holds $pins] \
          && [net_load_hold $net] >= min($::hold_margin, $load_hold)} {
        if {![dict exists $::swaps [$driver getName]]} { dict set ::swaps [$driver getName] [$master getName] }
        incr swapped
        puts [format "eco: net %s: %s to %s, %.1f -> %.1f ps" $name [$master getName] [$new getName] \
          $slew [net_load_slew $net]]
      } else {
        $driver swapMaster $master
        break
      }
    }
  }
  puts "eco: $swapped faster flavors on slow nets"
}
mend_slew_flavors
puts "eco flavors: [dict size $::swaps] cells to faster flavors"
eco_report "func swapped" {slow fast} 0
write_db $build/5_3_eco_flavors.odb
