proc report_shift_hold {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s shift hold %s: wns %.1f ps, tns %.1f ps" $stage $corner \
      [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}
