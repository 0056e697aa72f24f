# Llama-HOU functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan shift is off in functional use, which holds every scan flop on its D input and leaves each
# clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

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

# traversal port
set_input_delay {*}$core -max 500 [get_ports {trav_valid trav_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {trav_valid trav_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {trav_ready trav_handle_valid trav_handle[*]}]
set_output_delay {*}$core -min 0 [get_ports {trav_ready trav_handle_valid trav_handle[*]}]

# shader port
set_input_delay {*}$core -max 450 [get_ports {shader_req_valid shader_req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {shader_req_valid shader_req_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {shader_req_ready shader_rsp_valid shader_rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {shader_req_ready shader_rsp_valid shader_rsp_data[*]}]

# invoke port
set_input_delay {*}$core -max 450 [get_ports {invoke_valid[*] invoke_data0[*] invoke_data1[*]}]
set_input_delay {*}$core -min 0 [get_ports {invoke_valid[*] invoke_data0[*] invoke_data1[*]}]
set_output_delay {*}$core -max 450 [get_ports invoke_ready]
set_output_delay {*}$core -min 0 [get_ports invoke_ready]

# launch port
set_input_delay {*}$core -max 550 [get_ports launch_ready]
set_input_delay {*}$core -min 0 [get_ports launch_ready]
set_output_delay {*}$core -max 550 [get_ports {launch_valid[*] launch_data0[*] launch_data1[*]}]
set_output_delay {*}$core -min 0 [get_ports {launch_valid[*] launch_data0[*] launch_data1[*]}]

# memory port
set_input_delay {*}$core -max 610 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag[*] mem_rsp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag[*] mem_rsp_data[*]}]
set_output_delay {*}$core -max 610 [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*]}]

# register port
set_input_delay {*}$register -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata[*]}]

# scan ports, chains 0 to 6 on core_clk and chain 7 on reg_clk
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

# Scan data moves only in shift mode, where the shift clock times its setup. We keep the hold checks
# here so that the first and last flop of each chain are repaired in the functional flow as well.
set_false_path -setup -from [get_ports scan_in*]
# Scan data moves only in shift mode, where the shift clock times its setup.
set_false_path -setup -to [get_ports scan_out*]

# clock crossings
# The register handshake and the configuration words it carries cross through two-flop synchronizers.
# We bound each crossing to one core clock period so that the data settles before the synchronized
# request or acknowledge, and drop hold, which has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Status and the acknowledge return to the register domain through a synchronizer, bounded as above.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Each raw reset is asynchronous and reaches only the first stage of its reset synchronizer. We bound
# that wire to one core clock period, which keeps the synchronizer next to the pin.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n reg_rst_n}]
# The reset pins are asynchronous, so no hold relation exists at the synchronizer.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
