create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk 1.0 [get_ports {d[*] core_rst_n scan_in[*]}]
set_output_delay -clock core_clk 1.0 [get_ports {q[*] scan_out[*]}]
set_load 0.010 [all_outputs]

# a heavy clock net behind the deepest buffer skews its flops
set_load 1.0 [get_nets clk_deep]
