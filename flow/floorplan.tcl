set build $::env(BUILD)
read_db $build/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# The outline is the specification's (section Floorplan), fixed at RTL
# freeze: the frozen netlist's cells and macros at 54% of the core, three
# wide by two high, CORE_SITES sites by CORE_ROWS rows. It is not computed
# again from a later netlist: release 1.1's assertion gate changed ABC's
# mapping (103,994 cells against 103,023), and a core computed from it grew
# to 241.81 x 161.73 um, a die of 40,870 um2 against the specification's
# 40,675 um2. The utilization of the current netlist is printed and bounded.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
  error [format "utilization %.2f%% is more than a point from %s%%" $utilization $::env(CORE_UTILIZATION)]
}

# The core edge sits on a multiple of 2.16 um, where the rows meet the M2
# track pattern and the SRAM pins meet the M4 tracks.
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by layer
set pixel_srams {}
set key_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {g_layer\\?\[(\d+)\\?\]} [$inst getName] -> layer]} continue
  if {$master eq "fakeram_256x128"} { lappend pixel_srams [list $layer $inst] }
  if {$master eq "fakeram7_256x32"} { lappend key_srams [list $layer $inst] }
}
set pixel_srams [lsort -integer -index 0 $pixel_srams]
set key_srams [lsort -integer -index 0 $key_srams]
set layers [llength $pixel_srams]
if {$layers == 0 || [llength $key_srams] != $layers} {
  error "found $layers pixel SRAMs and [llength $key_srams] key SRAMs"
}
set pixel_width [expr {[[[lindex $pixel_srams 0 1] getMaster] getWidth] / double($dbu)}]
set key_width [expr {[[[lindex $key_srams 0 1] getMaster] getWidth] / double($dbu)}]

# Each layer's strip is its pixel SRAM, a channel between halos and its key
# SRAM. A key SRAM and the next pixel SRAM stand back to back, two halos apart.
set strip [expr {$pixel_width + $key_width + $::env(CHANNEL_WIDTH) + 2 * $halo}]
set needed [expr {$layers * $strip + ($layers - 1) * 2 * $halo}]
if {$needed > $core_width} {
  error [format "macro row needs %.2f um, core is %.2f um wide" $needed $core_width]
}
set channel [expr {floor(($::env(CHANNEL_WIDTH) + ($core_width - $needed) / $layers) / $site_width) * $site_width}]
puts [format "macro row %.2f um, channels %.2f um between halos" $needed $channel]

set x $core_x0
set gaps {}
set macros {}
for {set layer 0} {$layer < $layers} {incr layer} {
  set pixel [lindex $pixel_srams $layer 1]
  set key [lindex $key_srams $layer 1]
  lappend macros $pixel $key
  place_macro -macro_name [$pixel getName] -location [list $x $core_y0] -orientation MY -exact
  set x [expr {$x + $pixel_width + 2 * $halo + $channel}]
  if {$layer == $layers - 1} {
    set x [expr {$core_x1 - $key_width}]
  }
  place_macro -macro_name [$key getName] -location [list $x $core_y0] -orientation R0 -exact
  set x [expr {$x + $key_width}]
  if {$layer < $layers - 1} {
    lappend gaps [list $x [expr {$x + 2 * $halo}] [[$key getBBox] yMax]]
  }
  set x [expr {$x + 2 * $halo}]
}

# keep-outs
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
foreach gap $gaps {
  lassign $gap x0 x1 top
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {$top + $halo_dbu}]
}

# rows, taps and end caps
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# Pins sit on tracks of M4 (west and east) and M5 (north), clear of the
# reserved M7 tracks.
proc pin_tracks {first last offset pitch} {
  set tracks {}
  for {set k [expr {int(ceil(($first - $offset) / $pitch))}]} \
      {$offset + $k * $pitch <= $last} {incr k} {
    lappend tracks [expr {$offset + $k * $pitch}]
  }
  return $tracks
}

proc place_spread {pins layer edge_x tracks} {
  set step [expr {[llength $tracks] / [llength $pins]}]
  if {$step < 2} {
    error "[llength $pins] pins do not fit [llength $tracks] tracks of $layer"
  }
  set index [expr {$step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $edge_x [lindex $tracks $index]] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    incr index $step
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

set pins_bottom [expr {$core_y0 + [[[lindex $pixel_srams 0 1] getMaster] getHeight] / double($dbu) + $halo + 1.0}]
set pins_top [expr {$core_y1 - 1.0}]
set side_tracks [pin_tracks $pins_bottom $pins_top 0.012 0.048]

set west_pins [concat [port_names fetch_t*] [port_names fetch_space*]]
place_spread $west_pins M4 0.12 $side_tracks
set east_pins [port_names pixel_*]
place_spread $east_pins M4 [expr {$die_x1 - 0.12}] $side_tracks

# The scan ports stand at the top of the strip that their chain serves. The
# other north pins fill the slots nearest the middle in their listed order,
# with core_clk at the middle.
set north_pitch 0.48
set north_y [expr {$die_y1 - 0.12}]
set middle [expr {0.012 + round(($die_x1 / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $north_y] \
  -pin_size {0.024 0.24} -force_to_die_boundary
set taken [list $middle]
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set center [expr {$core_x0 + ($chain + 0.5) * $core_width / $chains}]
  set track [expr {0.012 + round(($center - 0.012) / $north_pitch) * $north_pitch}]
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] x [list $track [expr {$track + $north_pitch}]] {
    place_pin -pin_name $pin -layer M5 -location [list $x $north_y] \
      -pin_size {0.024 0.24} -force_to_die_boundary
    lappend taken $x
  }
}
set north_pins [concat core_rst_n frame_sync scan_en reg_clk reg_rst_n reg_req reg_write reg_ack \
  [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_rdata*]]
set slots {}
for {set step 1} {[llength $slots] < [llength $north_pins]} {incr step} {
  foreach x [list [expr {$middle - $step * $north_pitch}] [expr {$middle + $step * $north_pitch}]] {
    if {$x <= $core_x0 || $x >= $core_x1} {
      error "north edge is full"
    }
    set free 1
    foreach used $taken {
      if {abs($x - $used) < 0.9 * $north_pitch} { set free 0 }
    }
    if {$free} { lappend slots $x }
  }
}
set slots [lsort -real [lrange $slots 0 [expr {[llength $north_pins] - 1}]]]
foreach pin $north_pins x $slots {
  place_pin -pin_name $pin -layer M5 -location [list $x $north_y] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a side: $unplaced"
}

# The top level owns every third M7 track over the whole block for the other
# outputs' pixel buses. Each obstruction is half a wire wide on the track's
# center line, which takes the track from the router, because pdngen keeps
# 40 nm from an M7 obstruction and would find no room for straps on the
# tracks beside it.
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 4}]
set die_top [expr {round($die_y1 * $dbu)}]
foreach {center kept1 kept2} [[$block findTrackGrid $m7] getGridX] {
  odb::dbObstruction_create $block $m7 [expr {$center - $half_width}] 0 \
    [expr {$center + $half_width}] $die_top
}

report_design_area
write_db $build/2_1_floorplan.odb
