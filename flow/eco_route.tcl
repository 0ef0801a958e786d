# ECO on the routed database, third session: the detailed route after the
# repairs.
#
# Every signal wire is destroyed and the whole die is routed again on its
# global route guides, which the functional session updated for the nets it
# changed (global_route -start_incremental and -end_incremental).
#
# Close-1 routed only the nets without wires and held every other net as
# special wires (fixed shapes), in rounds. Its router ended with no
# violation, but sign-off's check of the same rules found 581 corner spacing
# violations between routed and held nets, which the router does not check
# against fixed shapes, and the rounds after the second rerouted clock trunks
# on box guides down to M2 and M3 (close-1b: 76.6 um of M2 and M3 on a trunk
# of 4.4 um, 64 ps on a leaf, hold and clock misses). A route of the whole
# die checks every net against ordinary wires and routes clock trunks with
# their rule and their own guides, as the main route did (close-1's main
# route: 2 h 29 min on 12 threads, peak 32.3 GB).
#
# Where the repairs changed no cell, every net keeps its wires and the
# database is written as it is, without a route (review of the release 1.1
# plan, C3).
source flow/common.tcl
source flow/eco_common.tcl
set build $::env(BUILD)
read_db $build/5_3_eco_unrouted.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

if {[eco_unrouted] == 0} {
  puts "eco: every net keeps its wires, no route needed"
  write_db $build/5_3_eco.odb
  exit
}

set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "eco: wires of $destroyed nets destroyed"
# A net with pins and no guide would be left unrouted by the router.
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets without global route guides: [lrange $unguided 0 9]"
}
# The router stops with a segmentation fault as it writes new access points
# over those of the first route, so the old ones are removed.
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
write_db $build/5_3_eco.odb
