read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# reserved tracks
# The floorplan marks each reserved track with a full-height obstruction on
# its center line. The top level's wire there is a full M7 wire, so a shape of
# the block must stay one minimum spacing clear of that wire's edges.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
set tracks [[$block findTrackGrid $m7] getGridX]
set unmarked 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  if {[lsearch -sorted -integer $reserved [lindex $tracks $index]] < 0} { incr unmarked }
}
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

proc on_reserved {x_min x_max} {
  global reserved clearance
  set index [lsearch -sorted -integer -bisect $reserved [expr {$x_max + $clearance - 1}]]
  if {$index < 0} { return 0 }
  return [expr {[lindex $reserved $index] > $x_min - $clearance}]
}

proc via_hits {via x y} {
  global m7
  set hits 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7 && [on_reserved [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} {
      incr hits
    }
  }
  return $hits
}

# signal wires
set routed 0
set m7_shapes 0
set signal_hits 0
set signal_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set hits 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        incr hits [via_hits $via $x $y]
      } elseif {[$shape getTechLayer] eq $m7} {
        incr m7_shapes
        if {[on_reserved [$shape xMin] [$shape xMax]]} { incr hits }
      }
    }
  }
  if {$hits} {
    incr signal_hits $hits
    lappend signal_nets [$net getName]
  }
}

# supply wires
set supply_hits 0
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set hits 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        incr hits [via_hits $via {*}[$box getViaXY]]
      } elseif {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} {
        incr hits
      }
    }
  }
  if {$hits} {
    incr supply_hits $hits
    lappend supply_nets [$net getName]
  }
}

puts "[llength $reserved] reserved M7 tracks, $unmarked of every third track without an obstruction"
puts "$routed routed signal nets, $m7_shapes signal wire segments on M7"
puts "signal shapes on reserved tracks: $signal_hits, nets [lrange $signal_nets 0 9]"
puts "supply shapes on reserved tracks: $supply_hits, nets $supply_nets"
if {[llength $reserved] == 0 || $unmarked || $routed == 0} {
  puts "M7 TRACKS FAIL: reserved tracks missing or no routed signal nets in $::env(ROUTED_ODB)"
  exit 1
}
if {$signal_hits || $supply_hits} {
  puts "M7 TRACKS FAIL"
  exit 1
}
puts "M7 TRACKS PASS"
