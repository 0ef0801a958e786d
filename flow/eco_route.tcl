# ECO on the routed database, third session: the detailed route of the nets
# whose wires the repairs destroyed.
#
# Held route. Given the whole database, the detailed router routes every net
# of the die again in its first pass, even where the wires are clean: close-1's
# ECO took 37 minutes and left 13,955 violations after that pass, for 1,064
# nets without wires. Every net that keeps its wires is therefore held: it is
# made special, and its wires are copied as special wires, which the router
# keeps as fixed shapes. The router then routes only the nets without wires.
# Afterwards the copies are removed and the held nets are ordinary again.
# Their own wires and their global route guides, which the router reads as
# unconnected on a special net (DRT-0218), are kept aside and put back.
source flow/common.tcl
source flow/eco_common.tcl
set build $::env(BUILD)
# A route can go on from the database that an earlier run wrote after a
# round (ECO_ROUTE_ROUND, the round to start with).
set first_round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 1}]
if {$first_round > 1} {
  read_db $build/5_3_eco_round[expr {$first_round - 1}].odb
} else {
  read_db $build/5_3_eco_unrouted.odb
}
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Patches. The router adds small rectangles to some wires (min-area and
# enclosure patches, 190,003 on close-1's final database). dbWirePathItr does
# not return them, and Tcl cannot read them from the wire's decoder, so they
# are read from a DEF of the database: without them the held copies missed
# those shapes, and the first sign-off run of close-1 found M2.S.6, M3.S.6
# and M4.S.2 corner and edge spacing markers against them around the ECO's
# routes (166 in 85 of 425 windows).
proc eco_read_patches {file} {
  array unset ::eco_patches
  set tech [ord::get_db_tech]
  write_def $file
  set input [open $file]
  set in_nets 0
  set name ""
  set count 0
  while {[gets $input line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} { set in_nets 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    set trimmed [string trimleft $line]
    if {[string match "- *" $trimmed]} {
      set name [lindex [split $trimmed " "] 1]
      continue
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {(?:NEW|ROUTED) (\S+) [^(]*\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y dx0 dy0 dx1 dy1]} {
      error "eco: patch line not read: $line"
    }
    lappend ::eco_patches($name) [list [$tech findLayer $layer] \
      [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    incr count
  }
  close $input
  file delete $file
  puts "eco: $count patches read on [array size ::eco_patches] nets"
}

proc eco_hold_net {net} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        # a via's origin is the path's point
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  if {[info exists ::eco_patches([$net getName])]} {
    foreach patch $::eco_patches([$net getName]) {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      incr shapes
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set ::eco_guides([$net getName]) $guides
  $net clearGuides
  $net setSpecial
  set ::eco_held([$net getName]) $net
  # The router drops the ordinary wire of a special net, so the wire is kept
  # apart from its net until the route is done.
  set wire [$net getWire]
  $wire detach
  set ::eco_wires([$net getName]) $wire
  return $shapes
}

proc eco_release_net {net} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach guide $::eco_guides([$net getName]) {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
  $::eco_wires([$net getName]) attach $net
  unset ::eco_guides([$net getName])
  unset ::eco_held([$net getName])
  unset ::eco_wires([$net getName])
}

# The router can stop on a pin that has no access point (DRT-1231), where a
# held wire of a neighbour covers what the pin needs. The nets of that cell
# and of the cells that touch it are then released, their wires destroyed,
# and the route run again. The pin is named only in the router's message, so
# the messages are captured.
proc eco_detailed_route {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The router stops with a segmentation fault as it writes the new access
    # points over those of the first route, so the old ones are removed.
    foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    set unconnected [regexp -all -inline {Guide is not connected to design for net (\S+)} $log]
    if {$attempt == 5 || (![llength $pins] && ![llength $unconnected])} {
      error $message
    }
    set cells {}
    foreach {line pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "DRT-1231 on $pin_name, which names no pin"
      }
      lappend cells [$iterm getInst]
    }
    # A net whose guides reach its pins can still fail to connect them
    # (DRT-0218) where held wires cover the pins' access, so the nets around
    # its cells are released too.
    foreach {line net_name} $unconnected {
      set net [$block findNet [string trimright $net_name .]]
      if {$net eq "NULL"} {
        error "DRT-0218 on $net_name, which names no net"
      }
      foreach iterm [$net getITerms] { lappend cells [$iterm getInst] }
    }
    set released {}
    foreach inst [concat $cells [eco_neighbours $cells]] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![info exists ::eco_held([$net getName])]} continue
        eco_release_net $net
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
      }
    }
    puts "eco: route stopped on a pin without access or an unconnected guide, nets released and unrouted: $released"
  }
}

# Violations that the router leaves against a held wire can only be mended by
# moving that wire, so every net that the report names is routed again in the
# next round, with every other net held.
proc eco_violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# A net routed again after a round gets one guide on each routing layer over
# the box of its pins and 2 um around, since the global route's guides of
# some of these nets no longer reach all their pins (DRT-0218).
proc eco_box_guides {net} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set box [odb::Rect]
  $box init [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]
  $net clearGuides
  set tech [ord::get_db_tech]
  set layers {M1 M2 M3 M4 M5 M6 M7}
  for {set index 0} {$index < [llength $layers]} {incr index} {
    set layer [$tech findLayer [lindex $layers $index]]
    set above [$tech findLayer [lindex $layers [expr {min($index + 1, [llength $layers] - 1)}]]]
    set guide [odb::dbGuide_create $net $layer $above $box 0]
    $guide setIsConnectedToTerm [expr {$index == 0}]
  }
}

# boxes of the violations in the router's report, in database units
proc eco_violation_boxes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line match x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
  close $file
  return $boxes
}

# Held wires around a violation leave the nets in it no other way: close-1's
# second round, with only the named nets free, went from 2,863 to 687
# violations in five passes. Every net on a cell within 3 um of a violation
# is therefore routed again in the next round as well, on its own guides.
proc eco_nets_near {boxes} {
  set block [ord::get_db_block]
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] < $x0 - $margin || [$cell xMin] > $x1 + $margin ||
          [$cell yMax] < $y0 - $margin || [$cell yMin] > $y1 + $margin} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
      break
    }
  }
  return [dict values $nets]
}

# close-1's violations after its first round all lay in the register file
# (x 110-150 um, y 140-156 um), where 922 scan flops, 721 hold buffers,
# 236 BUFx12 clock buffers and 67 clock gates fill 85% of a 40 x 20 um
# window, and where the 48 gated clocks' trunks (gate to root buffer, root
# buffer to leaves, 80 nets) each take twice the spacing. Held wires leave
# those trunks no room, and each round freed them again. A net routed again
# after a round therefore drops the clock trunk rule: its spacing is the
# default one, which the deck requires, and its coupling is read by the
# extraction of every later timing run.
#
# From the third round on, the nets on every cell beside a pin of those nets
# are routed again as well. close-1b's third round stopped on 5 of its 665
# nets with DRT-0218 ("Pin ... not covered by guide", though their box guides
# cover the pins), at pins far from the violations, where the held wires and
# patches around the pin left the router no access; the router then grew to
# 49 GB until the kernel ended it. The first two rounds keep the sets with
# which close-1b ran them.
proc eco_next_round {report next_round} {
  set violated [eco_violation_nets $report]
  set near [eco_nets_near [eco_violation_boxes $report]]
  puts "eco: violations on [llength $violated] nets, [llength $near] nets on cells beside them"
  set nets [concat $near $violated]
  if {$next_round >= 3} {
    set cells {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { dict set cells [$inst getName] $inst }
      }
    }
    set extra {}
    foreach inst [concat [dict values $cells] [eco_neighbours [dict values $cells]]] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set extra [$net getName] $net
      }
    }
    foreach net $nets { dict unset extra [$net getName] }
    puts "eco: [dict size $extra] more nets on the cells at and beside their pins"
    set nets [concat $nets [dict values $extra]]
  }
  set trunks 0
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr trunks
    }
  }
  puts "eco: $trunks of them leave the clock trunk rule"
  # The nets around the violations get box guides as well: with their own
  # guides kept, close-1b's second round stopped on 189 nets with DRT-0218
  # and its router grew to 47.9 GB, until the kernel ended it.
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    eco_box_guides $net
  }
}

if {$first_round > 1} {
  eco_next_round $build/reports/5_3_eco_drc_round[expr {$first_round - 1}].rpt $first_round
}
for {set round $first_round} {[set unrouted [eco_unrouted]]} {incr round} {
  if {$round > $::env(ECO_ROUTE_ROUNDS)} {
    error "eco: $unrouted nets still without wires after [expr {$round - 1}] rounds"
  }
  set shapes 0
  eco_read_patches $build/eco_patches.def
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr shapes [eco_hold_net $net]
  }
  puts "eco: round $round, $unrouted nets without wires, [array size ::eco_held] routed nets held,\
    $shapes shapes copied as special wires"
  set report $build/reports/5_3_eco_drc_round$round.rpt
  # The last round gets the router's later passes too, since no round after
  # it can free what it leaves: close-1b's third round stood at 51, 28, 25,
  # 25 and 11 violations in its last passes.
  eco_detailed_route $report [expr {$round == $::env(ECO_ROUTE_ROUNDS) ?
    $::env(ECO_ROUTE_LAST_ITERATIONS) : $::env(ECO_ROUTE_ITERATIONS)}]
  foreach net [array names ::eco_held] { eco_release_net $::eco_held($net) }
  file copy -force $report $build/reports/5_3_eco_drc.rpt
  eco_next_round $report [expr {$round + 1}]
  write_db $build/5_3_eco_round$round.odb
}
write_db $build/5_3_eco.odb
