# Port slacks of the block at one corner, read either from the hand-off
# netlist with its parasitics (flat) or from the block's Liberty view placed
# as one instance in a top level (view).
#
# Both runs take the functional mode's view SDC with two changes: each port
# delay counts from the clock at the block's clock port instead of at a
# register's clock pin, since a top level has no register of the block to
# refer to; and the view run leaves out the derates, which write_timing_model
# does not carry into the view and which a top level would apply to its own
# cells, not to the block's. Clocks are propagated in both runs, as in a top
# level with its tree built.
#
# env: READBACK_KIND (flat|view), VIEW_CORNER (slow|typical|fast), VIEWS (the
# views folder), VIEW_LIB and TOP_NETLIST (view run), PLATFORM_DIR, OUT
set kind $::env(READBACK_KIND)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set tag [dict get {slow SS fast FF typical TT} $corner]
# get_property gives slacks in the command units
set_cmd_units -time ps

# port constraints
set fh [open $views/wte_func_views.sdc]
set text [read $fh]
close $fh
set sdc {}
set converted 0
foreach line [split $text \n] {
  if {[regexp {^source .*sdc\.tcl} $line]} continue
  if {$kind eq "view" && [regexp {^set_timing_derate} $line]} continue
  incr converted [regsub -all {\[at_mean_arrival (\w+)\]} $line {[list -clock \1]} line]
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $line]} {
    error "readback: unconverted clock reference: $line"
  }
  lappend sdc $line
}
if {$converted != 2} {
  error "readback: $converted clock references converted in $views/wte_func_views.sdc, 2 expected"
}
set sdc_file $::env(OUT).sdc
set fh [open $sdc_file w]
puts $fh [join $sdc \n]
close $fh

if {$kind eq "flat"} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $views/wte.v
  link_design wte
  read_spef $views/wte_$corner.spef
} elseif {$kind eq "view"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design wte_top
} else {
  error "readback: READBACK_KIND is $kind, not flat or view"
}
set ::clock_tree_built 1
# A constraint that matches nothing only warns, so the warnings are caught.
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $messages]
if {$unmatched} {
  error "readback: $unmatched constraints of $sdc_file match nothing"
}

# One line a port bit and check: the worst slack in ps, or "none" where no
# constrained path starts or ends at it. A port whose net reaches no pin in
# the block (an ignored bit) has no path, whatever slack the tool gives it.
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set fh [open $::env(OUT) w]
set count 0
foreach name [lsort $names] {
  set port [get_ports $name]
  set connected 1
  if {$kind eq "flat" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    set connected 0
  }
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {!$connected || $slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
      set slack none
    } else {
      set slack [format %.2f $slack]
      incr count
    }
    puts $fh "$name [get_property $port direction] $check $slack"
  }
}
close $fh
puts "readback $kind $corner: $count constrained port checks written to $::env(OUT)"
