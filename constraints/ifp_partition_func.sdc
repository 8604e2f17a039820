set mode func

# core clock
create_clock -name core_clk -period 7.692 [get_ports core_clk]
set_clock_uncertainty -setup 0.231 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# scan controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ifp_partition_io.sdc
