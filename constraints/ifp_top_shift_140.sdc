set mode shift

# speed grade 140 MHz (specification, section "Speed grades"): scan shift
# at 25 MHz as in the 130 MHz grade

# every clock shifts at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sensor_clk -period 40.0 [get_ports sensor_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# scan shift holds the enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ifp_top_io.sdc
