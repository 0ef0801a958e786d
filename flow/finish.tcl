source flow/names.tcl
set build $::env(BUILD)
read_db $build/5_4_vt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
# Only plain fillers go in, because decap cells placed after routing can
# break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# names
rename_shared_nets

# database, DEF and netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v

# picture of the signal routing
# The supply nets and the routing obstructions on the reserved M7 tracks
# would cover everything else.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $build/final.png

# abstract
# write_abstract_lef merges the bloated M7 wires into one obstruction over
# the whole block, so its M7 obstruction is replaced by one between every
# pair of reserved tracks, ending at the edges of the wires on the tracks
# beside them. The reserved tracks are where the floorplan put its routing
# obstructions.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] < 2} {
  error "no reserved M7 tracks found"
}
set pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set track_pitch [expr {$pitch / 3}]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set edges [list [$die xMin]]
foreach center $reserved {
  lappend edges [expr {$center - $track_pitch + $half_width}] [expr {$center + $track_pitch - $half_width}]
}
lappend edges [$die xMax]
set rects {}
foreach {left right} $edges {
  if {$right > $left} {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
}

file mkdir $build/views
write_abstract_lef $build/views/wte_merged.lef
set input [open $build/views/wte_merged.lef]
set output [open $build/views/wte.lef w]
set section ""
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(OBS|PIN|END)\M} $line -> section]} { set layer "" }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$section eq "OBS" && $layer eq "M7" && [regexp {^\s*RECT} $line]} continue
  puts $output $line
  if {$section eq "OBS" && [regexp {^\s*LAYER\s+M7\s*;} $line]} {
    puts $output [join $rects \n]
  }
}
close $input
close $output
file delete $build/views/wte_merged.lef

# The abstract is read back, and no M7 obstruction may cross a reserved track.
set input [open $build/views/wte.lef]
set layer ""
set crossed 0
set m7_rects 0
while {[gets $input line] >= 0} {
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$layer ne "M7" || ![regexp {RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> left right]} continue
  incr m7_rects
  foreach center $reserved {
    set x [expr {double($center) / $dbu}]
    if {$x > $left - 1e-4 && $x < $right + 1e-4} { incr crossed }
  }
}
close $input
if {$m7_rects == 0 || $crossed} {
  error "abstract has $m7_rects M7 rectangles, $crossed across reserved tracks"
}
puts "abstract: [llength $reserved] reserved M7 tracks free, $m7_rects M7 obstructions"
