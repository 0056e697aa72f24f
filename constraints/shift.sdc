# Llama-HOU scan shift mode (ps, fF)

# clocks
# Both clock pins carry the 100 MHz shift clock, each for its own chains.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Shift: every scan flop takes its SI input, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# drive, load and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# scan chains 0 to 6 on core_clk, chain 7 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 [get_ports scan_in[7]]
set_input_delay {*}$register -min 0 [get_ports scan_in[7]]
set_output_delay {*}$register -max 4000 [get_ports scan_out[7]]
set_output_delay {*}$register -min 0 [get_ports scan_out[7]]

# functional ports, held by the tester during shift and given the scan budget
set core_inputs [get_ports {trav_valid trav_data[*] shader_req_valid shader_req_data[*] invoke_valid[*]
  invoke_data0[*] invoke_data1[*] launch_ready mem_req_ready mem_rsp_valid mem_rsp_tag[*] mem_rsp_data[*]}]
set core_outputs [get_ports {trav_ready trav_handle_valid trav_handle[*] shader_req_ready shader_rsp_valid
  shader_rsp_data[*] invoke_ready launch_valid[*] launch_data0[*] launch_data1[*] mem_req_valid mem_req_addr[*]
  mem_req_tag[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata[*]}]

# clock crossings
# No chain crosses clocks, so only functional paths cross here, bounded as in functional mode.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no meaning between the two shift clocks, which are not aligned.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Functional paths from the core to the register domain, bounded as in functional mode.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between the two shift clocks, which are not aligned.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Each raw reset is asynchronous and reaches only the first stage of its reset synchronizer, bounded
# as in functional mode.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n reg_rst_n}]
# The reset pins are asynchronous, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
