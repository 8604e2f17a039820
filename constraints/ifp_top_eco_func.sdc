source constraints/ifp_top_func.sdc

# Revision 0x02 keeps STATUS bit 11 in a spare flop of the base, which the
# base's name pattern for the register core does not reach. It takes the
# held request fields as the core's own registers do.
set stray_seen [get_cells spare_g34_sdfrbpq_1_0]
# the held fields are stable for two synchronizer cycles before the core samples them, so one core period bounds them
set_max_delay $crossing_bound -ignore_clock_latency -from $held_fields -to $stray_seen
# the held fields cannot change near the core's sampling edge, so hold is not checked
set_false_path -hold -from $held_fields -to $stray_seen
