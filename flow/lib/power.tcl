source $::env(FLOW_DIR)/lib/common.tcl
load_stage floorplan slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $flow/$level/power.tcl
pdngen
if {[info procs after_pdngen] ne ""} {
  after_pdngen
}
source $flow/lib/reserve.tcl

save_stage power
