source flow/common.tcl
set build $::env(BUILD)
read_db $build/5_1_grt.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# detailed route
# The router stops after DETAIL_ROUTE_ITERATIONS passes, so a bounded run
# can write a database that still has violations, for the sign-off run to
# classify.
file mkdir $build/reports
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)

# The kit's LEFs carry no antenna rules, so the check finds nothing and no
# diode is inserted.
check_antennas -report_file $build/reports/5_2_antennas.rpt
write_db $build/5_2_route.odb
