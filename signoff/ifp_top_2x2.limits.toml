# derivative in two rows of two (specification, derivative outline): the
# 130 MHz grade's clocks, port budgets and goals, and the outline that 62%
# utilization of the top's strip gives
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks: functional periods first, scan shift at 25 MHz for every clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = ["sensor_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets by interface
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["sensor_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["sensor_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# two partitions of 955.2 x 1251.18 um a row, 38.4 um apart (1948.8 um),
# and a strip between the rows in which release 3.0's routed top cells
# without spares (about 280,000 um2) fill 62% of the area that cells can
# use (core less the macros, their 8 um halos and the channels' placement
# blockages): about 92 rows (347.8 um), 1948.8 x 2850.1 um, 5.55 mm2; the
# bound leaves about six rows for routing
[[goal]]
figure = "die_area_um2"
max = 5600000

[[goal]]
figure = "bench_frames_per_s"
min = 395

# power at the typical corner on the bench's workload (specification, power
# budget): four partitions at their budget and the top's own 21.2 mW less 8%
[[goal]]
figure = "power_mw"
max = 90.0
