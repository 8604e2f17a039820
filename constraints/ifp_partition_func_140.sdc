set mode func

# speed grade 140 MHz (specification, section "Speed grades"): core_clk
# at 7.142 ns with 3% setup uncertainty; the other clocks as at 130 MHz

# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# scan controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ifp_partition_io.sdc
