proc load_timing {corners sdc} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set corner_tags {slow SS fast FF typical TT}
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT RVT SLVT} {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                         OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
      }
    }
    foreach macro {fakeram_256x128 fakeram7_256x32} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)

  # A constraint that matches nothing only warns in OpenSTA, so the warnings
  # are caught and the stage stops.
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $messages]
  if {$unmatched} {
    error "$sdc: $unmatched constraints match nothing"
  }

  # The flow leaves scan_en free, so that its tree is buffered and repaired
  # like any other net. Only the sign-off modes hold it by case analysis.
  unset_case_analysis [get_ports scan_en]

  # wire parasitics
  # Clock wires are estimated on M5, where the tree is routed, instead of the
  # platform's mean of the lower layers.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "timing setup is incomplete"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on their supply net"
  }
}
