set work $::env(CLOCK_ACTIVITY_DIR)
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]

# An instance that shares its name with a net, as the reg_clk delay stages
# do, is illegal in Verilog, so such instances are renamed in this copy.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}
write_verilog $work/wte.v

# nets to count: the clock nets and the clock gates' enables
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach name {ENA SE} {
    set net [[$inst findITerm $name] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
  }
}

# Verilog reference of a database net: a bit of a port bus, a plain name or
# an escaped name, which ends at a space
proc net_reference {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name]} {
    return $name
  }
  return "\\[string map {\\ {}} $name] "
}

# Each net counts its changes between 0 and 1 and the time it spends high.
set names [lsort [dict keys $nets]]
set file [open $work/activity_count.sv w]
puts $file "module activity_count;"
puts $file "  localparam int NETS = [llength $names];"
puts $file "  longint toggles \[NETS\];"
puts $file "  realtime high_ns \[NETS\];"
puts $file "  realtime rise_ns \[NETS\];"
puts $file "  logic last \[NETS\];"
puts $file ""
puts $file "  task automatic note(int i, logic value);"
puts $file "    if (value === 1'b1 && last\[i\] === 1'b0) begin"
puts $file "      toggles\[i\]++;"
puts $file "      rise_ns\[i\] = \$realtime;"
puts $file "    end else if (value === 1'b0 && last\[i\] === 1'b1) begin"
puts $file "      toggles\[i\]++;"
puts $file "      high_ns\[i\] += \$realtime - rise_ns\[i\];"
puts $file "    end"
puts $file "    last\[i\] = value;"
puts $file "  endtask"
puts $file ""
set index 0
foreach name $names {
  puts $file "  always @(activity_top.bench.dut.[net_reference $name]) note($index, activity_top.bench.dut.[net_reference $name]);"
  incr index
}
puts $file ""
puts $file "  final begin"
puts $file "    int file;"
puts $file "    file = \$fopen(\"activity.tsv\", \"w\");"
puts $file "    \$fwrite(file, \"duration_ns %0.3f\\n\", \$realtime);"
set index 0
foreach name $names {
  puts $file "    \$fwrite(file, \"[string map {\\ {} % %%} $name]\\t%0d\\t%0.3f\\n\", toggles\[$index\], high_ns\[$index\] + (last\[$index\] === 1'b1 ? \$realtime - rise_ns\[$index\] : 0.0));"
  incr index
}
puts $file "    \$fclose(file);"
puts $file "  end"
puts $file "endmodule"
puts $file ""
puts $file "module activity_top;"
puts $file "  wte_tb bench ();"
puts $file "  activity_count count ();"
puts $file "endmodule"
close $file
puts "[llength $names] nets counted"
