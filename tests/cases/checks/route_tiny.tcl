set root [pwd]
set out $root/build/checks/tiny
set name [expr {[info exists ::env(CASE)] ? $::env(CASE) : "route"}]
file mkdir $out
source $root/build/kit/kit.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lib $kit(libs,slow) {
  read_liberty $lib
}
read_verilog $root/tests/cases/checks/scan_tiny.v
link_design scan_tiny
create_clock -name core_clk -period 10 [get_ports core_clk]

initialize_floorplan -die_area {0 0 48 41.58} -core_area {4.8 3.78 43.2 37.8} -site $kit(site)
source $root/flow/lib/tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source $root/flow/lib/reserve.tcl

# the clock tree stays as drawn in the netlist
foreach net {core_clk clk_root clk_west clk_east clk_deep} {
  [[ord::get_db_block] findNet $net] setSigType CLOCK
}

set_placement_padding -masters $kit(padded_masters) -left 1 -right 1
global_placement -density 0.5
detailed_placement
check_placement

# The router here leaves the clock layer range unused, so the case "high"
# routes every net on the clock layers to give a layout that meets the rule.
if {$name eq "high"} {
  set_routing_layers -signal $kit(clock_layers) -clock $kit(clock_layers)
} else {
  set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
}
global_route
detailed_route -droute_end_iter 10
write_def $out/$name.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $out/$name.spef
write_verilog $out/$name.v
