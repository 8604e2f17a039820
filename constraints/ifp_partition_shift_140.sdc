set mode shift

# speed grade 140 MHz (specification, section "Speed grades"): scan shift
# at 25 MHz as in the 130 MHz grade

# scan shift at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# scan shift holds the enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ifp_partition_io.sdc
