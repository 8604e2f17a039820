set root [pwd]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "ifp_top"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$root/build/kit"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]

# One extraction for both corners is taken when the flow wrote no file per
# corner; the report says which file was read.
proc parasitics_of {level} {
  global root stage corner
  set file $root/build/$level/${stage}_$corner.spef
  return [expr {[file exists $file] ? $file : "$root/build/$level/$stage.spef"}]
}
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$root/build/ifp_top/$stage.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : [parasitics_of ifp_top]}]
set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "$root/build/ifp_partition/$stage.v"}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : [parasitics_of ifp_partition]}]
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : "u_partition0 u_partition1 u_partition2 u_partition3"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/${top}_$mode.sdc"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$root/build/$top/reports/flat_timing_${mode}_$corner.rpt"}]

proc fail {text} {
  puts "flat timing: FAIL $text"
  exit 1
}

# inputs
set needed [list $kit_dir/kit.tcl $top_netlist $top_spef $sdc]
if {[llength $partitions]} {
  lappend needed $partition_netlist $partition_spef
}
foreach file $needed {
  if {![file readable $file]} {
    fail "cannot read $file, so $mode at $corner was not timed"
  }
}
source $kit_dir/kit.tcl
if {![info exists kit(libs,$corner)]} {
  fail "the kit has no corner $corner"
}

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
  read_lef $lef
}
foreach lib $kit(libs,$corner) {
  read_liberty $lib
}
if {[llength $partitions]} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design $top
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $top"
  }
}

# The port budgets are set at the mean clock arrival, which needs the
# parasitics, and the SDC's loads need them read again afterwards.
proc read_parasitics {} {
  global top_spef partition_spef partitions
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
}
read_parasitics
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [format "%s at %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns (%s with %d partitions)" \
  $mode $corner $setup $tns $hold $top [llength $partitions]]

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "flat timing of $top, $mode at $corner"
puts $out "netlists: $top_netlist $partition_netlist"
puts $out "parasitics: $top_spef, $partition_spef on $partitions"
puts $out $summary
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -format end >> $report_file
report_checks -path_delay max -group_path_count 3 >> $report_file
report_checks -path_delay min -group_path_count 3 >> $report_file
check_setup -verbose >> $report_file

if {$setup < 0 || $hold < 0} {
  fail $summary
}
puts "flat timing: PASS $summary"
