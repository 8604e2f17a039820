set mode func

# speed grade 140 MHz (specification, section "Speed grades"): core_clk
# at 7.142 ns with 3% setup uncertainty; the other clocks as at 130 MHz

# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# sensor bus clock
create_clock -name sensor_clk -period 10.0 [get_ports sensor_clk]
set_clock_uncertainty -setup 0.300 [get_clocks sensor_clk]
set_clock_uncertainty -hold 0.050 [get_clocks sensor_clk]

# register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks reg_clk]

# scan controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ifp_top_io.sdc
