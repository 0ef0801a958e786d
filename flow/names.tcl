# Verilog keeps cells and nets in one name space, and a SPEF node of a net
# that shares its name with a cell reads as a pin of that cell, which leaves
# the net unannotated. The clock tree names each of its nets as the cell
# that drives it, so every net that shares its name with a cell gets the
# suffix _net; no constraint names these nets.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    set name "[$net getName]_net"
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
      error "no free name for net [$net getName]"
    }
    $net rename $name
    incr renamed
  }
  puts "$renamed nets renamed that shared a cell's name"
}
