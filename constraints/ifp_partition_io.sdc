if {![info exists driving_cell] || $driving_cell} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# budgets from the top: the beat bus takes most of its cycle on the wire from the steering register
if {$mode eq "shift"} {
  set beat_in 10.0
  set port_in 10.0
  set port_out 10.0
} else {
  set beat_in 5.0
  set port_in 4.0
  set port_out 4.0
}

# returned beats
set beat_inputs [get_ports {beat_valid beat_data[*] beat_step[*]}]
set_input_delay {*}$core -max $beat_in $beat_inputs
set_input_delay {*}$core -min 0.0 $beat_inputs

# spectrum port, table writes, configuration, synchronized reset and scan
set other_inputs [get_ports {spec_ready tbl_write tbl_addr[*] tbl_data[*] cfg_zpd_step[*] cfg_bin_shift[*] core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $port_in $other_inputs
set_input_delay {*}$core -min 0.0 $other_inputs

set partition_outputs [get_ports {fill_ready spec_valid spec_data[*] spec_last spec_tag[*] busy scan_out[*]}]
set_output_delay {*}$core -max $port_out $partition_outputs
set_output_delay {*}$core -min 0.0 $partition_outputs
