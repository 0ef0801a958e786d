# synthesized cells and macros
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(SYNTH_ODB)
set synthesized_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight]}]
}
odb::dbDatabase_destroy $synthesized

# final core
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}

# The outline is fixed at 54% for the synthesized cells and the macros. Cells
# added later by scan, the clock tree and repair raise the final figure, which
# is printed but has no limit.
set utilization [expr {100.0 * $synthesized_area / $core_area}]
set final [expr {100.0 * $placed_area / $core_area}]
set dbu [$block getDbUnitsPerMicron]
puts [format "core %.2f x %.2f um, synthesized cells and macros %.2f%%, final cells and macros %.2f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $utilization $final]
if {abs($utilization - 54.0) > 1.0} {
  puts [format "UTILIZATION FAIL: %.2f%% of the core, band 53%% to 55%%" $utilization]
  exit 1
}
puts [format "UTILIZATION PASS: %.2f%% of the core, band 53%% to 55%%" $utilization]
