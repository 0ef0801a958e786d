create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Both shift clocks come from the tester's one source, so paths between them
# are timed as synchronous, the lockup latches of the chains included.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free in this mode, so the enable tree and the capture paths
# are timed as well as the chains

# neighbors and variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so their cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# fetch stream
set fetch_inputs [get_ports {fetch_tvalid fetch_tdata[*] fetch_tdest[*] fetch_tuser fetch_tlast}]
set fetch_outputs [get_ports {fetch_tready fetch_space[*]}]
set_input_delay {*}$core_outside -max 425 $fetch_inputs
set_input_delay {*}$core_outside -min 0 $fetch_inputs
set_output_delay {*}$core_outside -max 425 $fetch_outputs
set_output_delay {*}$core_outside -min 0 $fetch_outputs

# pixel stream
set pixel_inputs [get_ports pixel_tready]
set pixel_outputs [get_ports {pixel_tvalid pixel_tdata[*] pixel_tuser pixel_tlast}]
set_input_delay {*}$core_outside -max 375 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 375 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# frame sync
set_input_delay {*}$core_outside -max 518 [get_ports frame_sync]
set_input_delay {*}$core_outside -min 0 [get_ports frame_sync]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 5000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 5000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# Each reset pin is asynchronous and reaches only reset synchronizers, so it
# is bounded by one core period like a crossing.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# An asynchronous pin has no clock edge to hold against.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
