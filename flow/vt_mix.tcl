read_db $::env(VT_MIX_ODB)

# Physical cells (taps, end caps, fill, decap) are left out of the mix.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
    error "[$inst getName] has no Vt flavor ([$master getName])"
  }
  dict incr counts [dict get {L LVT R RVT SL SLVT SRAM SRAM} $flavor]
  incr total
}

puts "Vt mix of $total cells in $::env(VT_MIX_ODB)"
dict for {flavor count} $counts {
  puts [format "  %-5s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / max(1, $total)}]]
}
set slvt_percent [expr {100.0 * [dict get $counts SLVT] / max(1, $total)}]
if {$slvt_percent > 32.0} {
  puts [format "FAIL: SLVT is %.2f%% of cells, above 32%%" $slvt_percent]
  exit 1
}
puts [format "PASS: SLVT is %.2f%% of cells, within 32%%" $slvt_percent]

# RVT floor, after the leakage-recovery ECO only
if {[info exists ::env(VT_RVT_MIN_PERCENT)]} {
  set rvt_percent [expr {100.0 * [dict get $counts RVT] / max(1, $total)}]
  if {$rvt_percent < $::env(VT_RVT_MIN_PERCENT)} {
    puts [format "FAIL: RVT is %.2f%% of cells, below %s%%" $rvt_percent $::env(VT_RVT_MIN_PERCENT)]
    exit 1
  }
  puts [format "PASS: RVT is %.2f%% of cells, at least %s%%" $rvt_percent $::env(VT_RVT_MIN_PERCENT)]
}
