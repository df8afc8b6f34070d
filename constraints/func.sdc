# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional mode, so the scan multiplexers and clock gate test pins stay closed
set_case_analysis 0 [get_ports scan_en]

# derates and transition limits
source build/constraints/derates.sdc

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk, west: request and response streams
set west_in [get_ports {req_valid req_data[*] req_last rsp_ready}]
set west_out [get_ports {req_ready rsp_valid rsp_data[*] rsp_last}]
set_input_delay {*}$core -max 445 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 445 $west_out
set_output_delay {*}$core -min 0 $west_out

# clk, east: submission stream and descriptor-store read port
set east_in [get_ports {sq_ready dsr_valid dsr_addr[*]}]
set east_out [get_ports {sq_valid sq_data[*] dsr_ready dsr_rvalid dsr_rdata[*]}]
set_input_delay {*}$core -max 555 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 555 $east_out
set_output_delay {*}$core -min 0 $east_out

# clk, north: completions and credit return
set north_in [get_ports {cq_valid cq_data[*]}]
set north_out [get_ports cq_credit]
set_input_delay {*}$core -max 720 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 720 $north_out
set_output_delay {*}$core -min 0 $north_out

# clk, south: scan ports, which only shift in mode shift, at 40% of the core period
# scan_in[0] feeds the ring_clk flops at the head of chain 0, so it is timed against ring_clk.
set scan_core_in {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 444 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ring_clk, south: register ring at 40% of the ring period
set ring_in [get_ports {ring_node_id[*] ring_in_valid ring_in_frame[*] scan_in[0]}]
set ring_out [get_ports {ring_out_valid ring_out_frame[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
# rst_n and ring_rst_n are asynchronous and reach only the reset synchronizers. The bound of one core period
# keeps the release within a cycle of the first stage, and hold has no meaning for an asynchronous edge.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_clk and clk crossing
# The two clocks are asynchronous and meet only at the ring handshake synchronizers. The bound of one core period
# keeps the handshake's request and its held data within one cycle of each other at the destination.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
