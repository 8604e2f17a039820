set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set sensor [at_mean_arrival sensor_clk]
set register [at_mean_arrival reg_clk]

# port delays in shift mode are a quarter of the 40 ns shift period
if {$mode eq "shift"} {
  set axi_in 10.0
  set axi_out 10.0
  set stream_in 10.0
  set stream_out 10.0
  set register_in 10.0
  set register_out 10.0
  set sensor_in 10.0
  set sensor_out 10.0
} else {
  set axi_in 3.1
  set axi_out 3.1
  set stream_in 3.5
  set stream_out 3.5
  set register_in 20.0
  set register_out 20.0
  set sensor_in 4.0
  set sensor_out 4.5
}

# axi4 read manager
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core -max $axi_in $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max $axi_out $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# axi4-stream
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max $stream_in $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max $stream_out $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max $register_in $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $register_out $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# pass-through sensor bus
set_input_delay {*}$sensor -max $sensor_in [get_ports {sensor_in[*]}]
set_input_delay {*}$sensor -min 0.0 [get_ports {sensor_in[*]}]
set_output_delay {*}$sensor -max $sensor_out [get_ports {sensor_out[*]}]
set_output_delay {*}$sensor -min 0.0 [get_ports {sensor_out[*]}]

# scan chains, 0 to 17 on core_clk, 18 on sensor_clk, 19 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set core_scan_period [get_property [get_clocks core_clk] period]
set_input_delay {*}$core -max [expr {0.25 * $core_scan_period}] [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max [expr {0.25 * $core_scan_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set sensor_scan_period [get_property [get_clocks sensor_clk] period]
set_input_delay {*}$sensor -max [expr {0.25 * $sensor_scan_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$sensor -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$sensor -max [expr {0.25 * $sensor_scan_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$sensor -min 0.0 [get_ports {scan_out[18]}]
set register_scan_period [get_property [get_clocks reg_clk] period]
set_input_delay {*}$register -max [expr {0.25 * $register_scan_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max [expr {0.25 * $register_scan_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[19]}]

# resets
if {$mode eq "shift"} {
  # test mode bypasses the synchronizers, so each reset pin is a plain input of its own domain
  set_input_delay {*}$core -max 10.0 [get_ports core_rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
  set_input_delay {*}$sensor -max 10.0 [get_ports sensor_rst_n]
  set_input_delay {*}$sensor -min 0.0 [get_ports sensor_rst_n]
  set_input_delay {*}$register -max 10.0 [get_ports reg_rst_n]
  set_input_delay {*}$register -min 0.0 [get_ports reg_rst_n]
} else {
  # reset assertion is asynchronous and reaches only the synchronizer flops, so it is bounded to one period of its domain
  set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports core_rst_n]
  # no hold check on an asynchronous assertion
  set_false_path -hold -from [get_ports core_rst_n]
  # sensor reset assertion, bounded as above
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports sensor_rst_n]
  # no hold check on an asynchronous assertion
  set_false_path -hold -from [get_ports sensor_rst_n]
  # register port reset assertion, bounded as above
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
  # no hold check on an asynchronous assertion
  set_false_path -hold -from [get_ports reg_rst_n]
}

# register port crossings
# Each exception names the registers on both sides of one crossing, so that
# any other path between reg_clk and core_clk is timed and shows. In shift
# mode every clock runs at the shift period, which then bounds the crossings.
if {$mode eq "shift"} {
  set crossing_bound 40.0
} else {
  set crossing_bound [get_property [get_clocks core_clk] period]
}

# request
set request [get_cells u_regport.request*]
set request_first_stage [get_cells u_regport.u_request_sync.first_stage*]
# the request is a level that stays until the acknowledge returns, so one core period bounds its way to the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to $request_first_stage
# the synchronizer's first stage takes any arrival time, so hold is not checked
set_false_path -hold -from $request -to $request_first_stage

# held request fields
set held_fields [get_cells {u_regport.hold_address* u_regport.hold_data* u_regport.hold_write*}]
set core_registers [get_cells u_regport.u_core.*]
# the held fields are stable for two synchronizer cycles before the core samples them, so one core period bounds them
set_max_delay $crossing_bound -ignore_clock_latency -from $held_fields -to $core_registers
# the held fields cannot change near the core's sampling edge, so hold is not checked
set_false_path -hold -from $held_fields -to $core_registers

# acknowledge
set acknowledge [get_cells u_regport.u_core.acknowledge*]
set acknowledge_first_stage [get_cells u_regport.u_acknowledge_sync.first_stage*]
# the acknowledge is a level that stays until the request falls, bounded as the request
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_first_stage
# the synchronizer's first stage takes any arrival time, so hold is not checked
set_false_path -hold -from $acknowledge -to $acknowledge_first_stage

# read data
set core_read_data [get_cells u_regport.u_core.read_data*]
set read_data [get_cells u_regport.reg_rdata*]
# the core's read data has no reset, loads a core cycle before the acknowledge rises under one register's enable, which a core reset only lowers, and is held until the request is seen low, so one core period bounds it
set_max_delay $crossing_bound -ignore_clock_latency -from $core_read_data -to $read_data
# the read data cannot change near the register side's loading edge, so hold is not checked
set_false_path -hold -from $core_read_data -to $read_data

