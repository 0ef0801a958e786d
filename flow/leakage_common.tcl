source flow/common.tcl
set leakage_dir $::env(BUILD)/leakage
set parasitics_dir $leakage_dir/parasitics
set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set hold_margin $::env(LEAKAGE_HOLD_MARGIN)

# Each flavor may go to these, lowest leakage first.
set lower_flavors {SL {R L} L {R}}

proc load_mode {mode corners} {
  set ::clock_tree_built 1
  load_timing $corners constraints/wte_$mode.sdc
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc read_aggressor_parasitics {} {
  read_spef -max $::parasitics_dir/aggressors_late.spef
  read_spef -min $::parasitics_dir/aggressors_early.spef
}

proc slack_summary {label corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "%-28s %-5s setup wns %8.1f tns %9.1f   hold wns %8.1f tns %9.1f" $label $corner {*}$figures]
  }
}

proc is_clock_net {net} {
  return [expr {$net ne "NULL" && [info exists ::clock_nets([sta::sta_to_db_net $net])]}]
}

proc mark_clock_nets {} {
  foreach net [sta::find_all_clk_nets] {
    set ::clock_nets($net) 1
  }
}

# pins whose slack a swap can move
# These are the cell's own pins, the drivers of its inputs, whose load
# changes, and the outputs of every cell on its nets. OpenSTA keeps one slew
# for each pin, the worst over its input arcs, so a slower cell also slows
# the paths through the other inputs of the cells that it drives. A
# register's clock pin loads its leaf of the tree, so the other registers on
# that leaf are watched too, by their data and output pins.
proc check_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    if {[is_clock_net $net]} {
      foreach load [sta::net_load_pins $net] {
        if {[$load is_top_level_port]} continue
        foreach other [get_pins -of_objects [$load instance]] {
          if {![is_clock_net [$other net]]} { lappend pins $other }
        }
      }
      continue
    }
    lappend pins $pin {*}[sta::net_driver_pins $net]
    foreach load [sta::net_load_pins $net] {
      if {[$load is_top_level_port]} continue
      lappend pins {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
    }
  }
  return [lsort -unique $pins]
}

proc record_slacks {pins} {
  foreach pin $pins {
    if {![info exists ::original_setup($pin)]} {
      set ::original_setup($pin) [get_property $pin slack_max]
      set ::original_hold($pin) [get_property $pin slack_min]
    }
  }
}

# A pin may not fall below the margin, or below its slack in the closed
# database where that was already less.
proc slacks_hold {pins} {
  foreach pin $pins {
    if {[get_property $pin slack_max] < min($::setup_margin, $::original_setup($pin))} { return 0 }
    if {[get_property $pin slack_min] < min($::hold_margin, $::original_hold($pin))} { return 0 }
  }
  return 1
}

proc flavor_master {master flavor} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] _ASAP7_75t_$flavor name
  return [[ord::get_db] findMaster $name]
}

proc read_swaps {file} {
  set swaps {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    # Names keep their escaped brackets, so the line is not read as a list.
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
      lappend swaps $name $master
    }
  }
  close $input
  return $swaps
}

proc write_swaps {file swaps} {
  set output [open $file w]
  foreach {name master} [lsort -stride 2 -index 0 $swaps] {
    puts $output "$name $master"
  }
  close $output
}

# sta instances by database name
proc find_instances {names} {
  foreach name $names { set wanted($name) 1 }
  set found {}
  foreach inst [sta::network_leaf_instances] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[info exists wanted($name)]} { dict set found $name $inst }
  }
  if {[dict size $found] != [array size wanted]} {
    error "[expr {[array size wanted] - [dict size $found]}] swapped instances not found"
  }
  return $found
}
