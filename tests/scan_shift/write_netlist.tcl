read_db $::env(PLACED_ODB)
write_verilog $::env(NETLIST)
