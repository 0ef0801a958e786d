# ECO on the routed database, second session: the functional mode; the wires
# of every net that either session changed are destroyed
# The parasitics are those of the routed wires with the reserved tracks
# filled; nets made or changed since have estimates, and the margins cover
# them.
source flow/common.tcl
source flow/eco_common.tcl
source flow/clock_leaves.tcl
set build $::env(BUILD)
read_db $build/5_3_eco_flavors.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
load_timing {slow fast} constraints/wte_func.sdc
eco_read_parasitics $build/eco_parasitics
eco_report "func flavors" {slow fast} 0
set before [eco_snapshot]
eco_start_routing

# Cells are changed only where the routed database misses, since any change
# routes the whole die again (eco_route.tcl). The misses are read on these
# wires first:
# - slew over ECO_ROUTED_SLEW_PS, the bound for a net that keeps its wires
#   (the swap ECO stops at 315 ps, and sign-off read 4.5 ps more at FF than
#   at SS on tree-2's worst net);
# - a setup miss at SS of more than ECO_SWAP_SETUP_PS, since the swap ECO
#   (eco_vt.tcl) closes smaller ones with faster flavors (close-1b's
#   -17.0 ps with two);
# - a hold miss in either corner, since flavors mended little of close-1b's
#   hold;
# - a net that the shift session left without wires (a cell that it
#   changed).
proc eco_func_misses {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
    [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
  return [list $setup $hold]
}
set_max_transition $::env(ECO_ROUTED_SLEW_PS) [current_design]
set slow_pins [llength [eco_slew_violators]]
lassign [eco_func_misses] worst_setup worst_hold
set unrouted [eco_unrouted]
set reroute [expr {$slow_pins > 0 || $worst_setup < -$::env(ECO_SWAP_SETUP_PS) || $worst_hold < 0 || $unrouted > 0}]
puts [format "eco func: on the routed wires %d pins over %s ps, setup %.1f ps at SS, hold %.1f ps, %d nets without wires: %s" \
  $slow_pins $::env(ECO_ROUTED_SLEW_PS) $worst_setup $worst_hold $unrouted \
  [expr {$reroute ? "cells change and the whole die is routed again" : "no cell changes"}]]

# Slew to the Liberty limits, with a margin (ECO_MAX_SLEW_PS), once the die
# is routed again. close-1's first sign-off run found one net of 82 loads
# behind a BUFx10 at 346 ps at SS and 367 ps at FF against 320 ps, which the
# global route's estimates had kept under the limit; these parasitics read
# 346.7 ps on it. repair_design judges its own estimates instead of these
# parasitics: on close-1 it buffered 7 other nets and left this one. Each
# net with a pin over the margin is therefore split here: a copy of its
# driver, fed from the same nets, takes the half of its loads on the far
# side of their longer spread. The margin covers what a new route moves
# (tree-2: up to +46.8 ps), so it applies only where the die is routed
# again; a net that keeps its wires is held to ECO_ROUTED_SLEW_PS above.
if {$reroute} {
  set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
  eco_split_slow_nets eco
}

# A setup miss at SS of no more than ECO_SWAP_SETUP_PS is left to the swap
# ECO; hold misses are repaired here. Where a repair runs, it repairs to the
# margins, which cover the estimates of the nets that it makes.
lassign [eco_func_misses] worst_setup worst_hold
set repair_setup [expr {$worst_setup < -$::env(ECO_SWAP_SETUP_PS)}]
set repair_hold [expr {$worst_hold < 0}]
puts [format "eco func: setup %.1f ps at SS (%s), hold %.1f ps (%s)" $worst_setup \
  [expr {$repair_setup ? "repaired" : ($worst_setup < 0 ? "left to the swap ECO" : "met")}] $worst_hold \
  [expr {$repair_hold ? "repaired" : "met"}]]

# Setup is repaired with scan_en held low, hold with it free, as at global
# route. Buffers are neither removed nor their pins swapped, since that would
# change nets without changing a cell.
if {$repair_setup} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  eco_useful_skew $::env(ECO_SETUP_MARGIN)
  unset_case_analysis [get_ports scan_en]
}
if {$repair_hold} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
  set_dont_use [get_lib_cells */HB*]
}
eco_report "func repaired" {slow fast} 0
puts "eco func repaired: [llength [eco_slew_violators]] pins over [expr {$reroute ? $::env(ECO_MAX_SLEW_PS) : $::env(ECO_ROUTED_SLEW_PS)}] ps"

eco_legalize $before
eco_end_routing $build/reports/5_3_eco_func_congestion.rpt
eco_unroute $before
global_connect
check_supplies

# The nets without wires are routed in a session of their own (eco_route.tcl).
puts "eco: [eco_unrouted] nets without wires"
write_db $build/5_3_eco_unrouted.odb
