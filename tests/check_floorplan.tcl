set failures 0
proc check {name condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# flow settings
set halo $::env(MACRO_HALO)
check "utilization setting" {$::env(CORE_UTILIZATION) == 54} "$::env(CORE_UTILIZATION)%, target 54%"
check "aspect setting" {$::env(CORE_ASPECT_RATIO) == 1.5} "$::env(CORE_ASPECT_RATIO), target 3:2"
check "channel setting" {$::env(CHANNEL_WIDTH) >= 14} "$::env(CHANNEL_WIDTH) um between halos, at least 14"
check "scan chain setting" {$::env(SCAN_CHAINS) == 8} "$::env(SCAN_CHAINS) chains, target 8"
regexp {^M(\d)-M(\d)$} $::env(SIGNAL_LAYERS) -> signal_bottom signal_top
check "signal layers" {$signal_bottom >= 1 && $signal_top == 7} "$::env(SIGNAL_LAYERS), within M1 to M7 and up to M7"
check "supply layers" {$::env(SUPPLY_LAYERS) eq "M8-M9"} "$::env(SUPPLY_LAYERS), target M8-M9"

# utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
check "floorplan utilization" {abs($utilization - 54.0) <= 1.0} [format "%.2f%% of the core, band 53%% to 55%%" $utilization]
odb::dbDatabase_destroy $floorplan

# placed database
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
check "outline" {abs($aspect - 1.5) < 0.01} [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $aspect]
# The die is the specification's (section Floorplan), fixed at RTL freeze:
# 245.754 x 165.51 um, 40,675 um2 with its margin of 2.16 um.
check "die" {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == 245754 && [$die yMax] == 165510} \
  [format "die %.3f x %.3f um, specification 245.754 x 165.510 um" [um [$die dx]] [um [$die dy]]]
check "core" {[$core xMin] == 2160 && [$core yMin] == 2160 && [$core xMax] == 243594 && [$core yMax] == 163350} \
  [format "core from %.3f, %.3f to %.3f, %.3f um, specification 2.160, 2.160 to 243.594, 163.350 um" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# macros
set pixels [dict create]
set keys [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {g_layer\\?\[(\d+)\\?\]} [$inst getName] -> layer]} continue
  if {$master eq "fakeram_256x128"} { dict set pixels $layer $inst }
  if {$master eq "fakeram7_256x32"} { dict set keys $layer $inst }
}
set layers [dict size $pixels]
check "macro count" {$layers > 0 && [dict size $keys] == $layers} "$layers pixel and [dict size $keys] key SRAMs"

# The clock pin shows which edge an SRAM's pins face.
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[[$inst findITerm clk] getBBox] xMin]
  return [expr {$pin - [$box xMin] < [$box xMax] - $pin ? "west" : "east"}]
}

set previous ""
set top 0
for {set layer 0} {$layer < $layers} {incr layer} {
  foreach kind {pixel key} orient {MY R0} side {east west} {
    set inst [dict get [set ${kind}s] $layer]
    set box [$inst getBBox]
    set top [expr {max($top, [$box yMax])}]
    set name "$kind SRAM $layer"
    check "$name orientation" {[$inst getOrient] eq $orient} "[$inst getOrient], target $orient"
    check "$name pins" {[pin_side $inst] eq $side} "pins face [pin_side $inst], target $side"
    check "$name south edge" {[$box yMin] == [$core yMin]} "bottom at [um [$box yMin]] um, core edge at [um [$core yMin]] um"
    check "$name placement" {[$inst getPlacementStatus] in {FIRM LOCKED}} [$inst getPlacementStatus]
    set halo_box [$inst getHalo]
    set has_halo [expr {$halo_box ne "NULL" && [$halo_box xMin] >= $halo * 1000 && [$halo_box xMax] >= $halo * 1000
                        && [$halo_box yMin] >= $halo * 1000 && [$halo_box yMax] >= $halo * 1000}]
    check "$name halo" {$has_halo} "keep-out of at least $halo um on each side"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$kind eq "key"} {
        set channel [expr {$gap - 2 * $halo}]
        check "channel $layer" {$channel >= $::env(CHANNEL_WIDTH) - 0.001} [format "%.2f um of rows between halos" $channel]
      } else {
        check "back to back $layer" {abs($gap - 2 * $halo) < 0.001} [format "%.2f um between key SRAM %d and pixel SRAM %d" $gap [expr {$layer - 1}] $layer]
        set covered 0
        foreach blockage [$block getBlockages] {
          set area [$blockage getBBox]
          if {![$blockage isSoft] && [$area xMin] <= [[$previous getBBox] xMax] && [$area xMax] >= [$box xMin]
              && [$area yMin] <= [$core yMin] && [$area yMax] >= [[$previous getBBox] yMax]} {
            set covered 1
          }
        }
        check "gap blockage $layer" {$covered} "hard placement blockage over the gap"
      }
    }
    set previous $inst
  }
}
if {$layers > 0} {
  set first [[dict get $pixels 0] getBBox]
  set last [[dict get $keys [expr {$layers - 1}]] getBBox]
  check "west macro" {[$first xMin] == [$core xMin]} "pixel SRAM 0 at [um [$first xMin]] um, core edge at [um [$core xMin]] um"
  check "east macro" {[$last xMax] == [$core xMax]} "key SRAM [expr {$layers - 1}] ends at [um [$last xMax]] um, core edge at [um [$core xMax]] um"
}

# rows
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set short {}
set untapped {}
set blocked {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $::env(CHANNEL_WIDTH) * 1000} { lappend short [$row getName] }
  set tapped 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
  }
  if {!$tapped} { lappend untapped [$row getName] }
  foreach inst [concat [dict values $pixels] [dict values $keys]] {
    set keepout [$inst getBBox]
    set margin [expr {$halo * 1000}]
    if {[$box xMin] < [$keepout xMax] + $margin && [$box xMax] > [$keepout xMin] - $margin
        && [$box yMin] < [$keepout yMax] + $margin && [$box yMax] > [$keepout yMin] - $margin} {
      lappend blocked [$row getName]
    }
  }
}
set rows [llength [$block getRows]]
check "row length" {[llength $short] == 0} "[llength $short] of $rows rows shorter than $::env(CHANNEL_WIDTH) um"
check "row taps" {[llength $untapped] == 0} "[llength $untapped] of $rows rows without a tap"
check "row keep-out" {[llength $blocked] == 0} "[llength $blocked] rows inside a macro keep-out"

# pins
set misplaced {}
set wrong_layer {}
set macro_top [expr {$top + $halo * 1000}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      regexp {M(\d)} $layer -> level
      if {$supply} {
        if {$layer ne "M9"} { lappend wrong_layer "$name:$layer" }
        continue
      }
      if {$level > $signal_top || $layer eq "M7"} { lappend wrong_layer "$name:$layer" }
      if {[string match fetch_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] > $macro_top}]
      } elseif {[string match pixel_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] > $macro_top}]
      } else {
        set ok [expr {[$box yMax] == [$die yMax]}]
      }
      if {!$ok} { lappend misplaced $name }
    }
  }
}
check "pin sides" {[llength $misplaced] == 0} "fetch west and pixel east above the macros, the rest north; misplaced: [lrange $misplaced 0 9]"
check "pin layers" {[llength $wrong_layer] == 0} "signal pins below M7, supply pins on M9; wrong: [lrange $wrong_layer 0 9]"
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check "core_clk pin" {[$clock_box yMax] == [$die yMax] && abs($clock_x - $middle) <= 500} \
  [format "at %.2f um on the north edge, middle %.2f um" [um $clock_x] [um $middle]]

# routing layers
set high_signal 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      regexp {M(\d)} [[$shape getTechLayer] getName] -> level
      if {$level > $signal_top} { incr high_signal }
    }
  }
}
check "signal wires" {$high_signal == 0} "$high_signal signal wire shapes above M$signal_top"
foreach name {VDD VSS} {
  set layers_used {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend layers_used [[$shape getTechLayer] getName] }
    }
  }
  set layers_used [lsort -unique $layers_used]
  check "$name grid" {"M8" in $layers_used && "M9" in $layers_used} "straps on [join $layers_used {, }]"
}

# M7 reservation
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set obstructed [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set extra 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  set reserved [dict exists $obstructed [lindex $tracks $index]]
  if {$index % 3 == 0 && !$reserved} { incr missing }
  if {$index % 3 != 0 && $reserved} { incr extra }
}
set reserved_count [expr {([llength $tracks] + 2) / 3}]
check "M7 reservation" {$missing == 0 && $extra == 0} \
  "$missing of $reserved_count reserved tracks without a full-height obstruction, $extra kept tracks obstructed"
set crossing 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
      for {set index 0} {$index < [llength $tracks]} {incr index 3} {
        set x [lindex $tracks $index]
        if {$x > [$shape xMin] && $x < [$shape xMax]} { incr crossing }
      }
    }
  }
}
check "M7 supply straps" {$crossing == 0} "$crossing supply shapes on reserved tracks"

# scan chains
proc output_net {inst} {
  set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
  return [[$inst findITerm $pin] getNet]
}

# Buffers that placement added on a chain are passed through.
proc next_in_chain {net} {
  foreach step {0 1 2 3} {
    set next ""
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")} {
        return [$iterm getInst]
      }
      if {[string match BUF* $cell] && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

proc reaches_port {net port} {
  foreach step {0 1 2 3} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} { return 0 }
    set net $next
  }
  return 0
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set lockups_ok 1
  set clock ""
  while {$net ne "NULL"} {
    set inst [next_in_chain $net]
    if {$inst eq "" || $length > $scan_flops + 8} break
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set lockup $inst
    } else {
      set this_clock [clock_of $inst]
      if {$clock ne "" && $this_clock ne $clock && ($last eq "" || ![string match DLL* [[$last getMaster] getName]])} {
        set lockups_ok 0
      }
      set clock $this_clock
      incr length
    }
    set last $inst
    set net [output_net $inst]
  }
  set ends [expr {$last ne "" && [reaches_port [output_net $last] "scan_out\[$chain\]"]}]
  check "chain $chain" {$ends && $lockups_ok && $length > 0 && ![string match *sync_stage1* [$last getName]]} \
    "$length flops from scan_in\[$chain\] to scan_out\[$chain\], [expr {$lockups_ok ? {lockup latch at every clock change} : {clock change without a lockup latch}}]"
  lappend lengths $length
  incr stitched $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check "chain balance" {$spread <= 1} "lengths [lsort -integer -unique $lengths], spread $spread flops"
check "chain coverage" {$stitched == $scan_flops} "$stitched of $scan_flops scan flops on a chain"
set reset_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} { incr reset_flops }
}
puts "note: $reset_flops reset synchronizer flops stay out of the chains"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
