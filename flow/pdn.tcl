set build $::env(BUILD)
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M6 to M8 stacks land on M7 straps one track wide, VDD and VSS on the
# two tracks between reserved ones, so the top level keeps its tracks. The
# reserved tracks are those of index 0, 3, 6 and so on, and the straps repeat
# every 28 groups of three tracks. pdngen takes the offset to a strap's center.
set core_x0 [[$block getCoreArea] xMin]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set near_edge [lsearch -integer -sorted -bisect $m7_tracks [expr {$core_x0 + $dbu}]]
set first_kept [expr {$near_edge - $near_edge % 3 + 4}]
set m7_offset [expr {([lindex $m7_tracks $first_kept] - $core_x0) / double($dbu)}]
set m7_pitch [expr {([lindex $m7_tracks 3] - [lindex $m7_tracks 0]) * 28 / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER

# The M8 straps lie over every other pair of M6 straps, so that the stacks
# through M7 are direct.
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The straps keep 1 um from the pin edge of each SRAM.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -voltage_domains CORE -halo [list $halo $halo $halo $halo] \
  -cells {fakeram_256x128 fakeram7_256x32}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/2_2_pdn.odb
