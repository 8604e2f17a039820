# speed grade 140 MHz: core_clk at 7.142 ns with 3% setup uncertainty;
# everything else as the 130 MHz grade (specification, speed grades)
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 1210000

# power at the typical corner on the bench's workload with core_clk at
# 140 MHz (specification, speed grades): the 130 MHz grade's 17.6 mW at the
# same energy per workload, scaled by 140/130
[[goal]]
figure = "power_mw"
max = 18.9
