# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls
# Functional mode holds scan shift off and keeps the core reset on its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
# 5% on every cell and net, and 10% on the SRAMs, whose timing views are typical only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# stream inputs
set stream_data_in [get_ports {s0_axis_tdata[*] s0_axis_tvalid s0_axis_tlast s0_axis_tuser s1_axis_tdata[*] s1_axis_tvalid s1_axis_tlast s1_axis_tuser}]
set_input_delay {*}$core_edge -max 400 $stream_data_in
set_input_delay {*}$core_edge -min 0 $stream_data_in

set stream_ready_in [get_ports {m0_axis_tready m1_axis_tready}]
set_input_delay {*}$core_edge -max 445 $stream_ready_in
set_input_delay {*}$core_edge -min 0 $stream_ready_in

# stream outputs
set stream_out [get_ports {m0_axis_tdata[*] m0_axis_tvalid m0_axis_tlast m0_axis_tuser m1_axis_tdata[*] m1_axis_tvalid m1_axis_tlast m1_axis_tuser s0_axis_tready s1_axis_tready}]
set_output_delay {*}$core_edge -max 356 $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out

# AHB-Lite slave and interrupt
# hresetn is released synchronously to hclk, so it takes the address phase budget.
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric_edge -max 2000 $fabric_in
set_input_delay {*}$fabric_edge -min 0 $fabric_in

set fabric_out [get_ports {hrdata[*] hreadyout hresp irq_done}]
set_output_delay {*}$fabric_edge -max 2000 $fabric_out
set_output_delay {*}$fabric_edge -min 0 $fabric_out

# scan ports, chains 0 to 6 on clk and chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 400 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 356 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

set_input_delay {*}$fabric_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]

# core reset
# rst_n is asserted asynchronously. Its paths through the reset synchronizer's clears to the
# stream handshake gates and to the fabric side's copy are bounded to one core period, and hold
# is not checked because the release is synchronized.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous. Every path between them ends on a synchronizer's first stage
# or is the request's copy of the shadow set, held still while its request crosses, so only a
# bound of one core period on the wire and logic is kept, and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The fabric reset enters the core's synchronizer straight from its port, so its bound adds
# the port's 2 ns budget to the one core period.
set_max_delay 2889 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
