set root [pwd]
set mode func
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
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$root/build/$top/reports/skew_$corner.rpt"}]
set limit 0.7

proc fail {text} {
  puts "skew: FAIL $text"
  exit 1
}

# inputs
set needed [list $kit_dir/kit.tcl $top_netlist $top_spef $sdc]
if {[llength $partitions]} {
  lappend needed $partition_netlist $partition_spef
}
foreach file $needed {
  if {![file readable $file]} {
    fail "cannot read $file, so the skew at $corner was not measured"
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
report_checks -path_delay max -group_path_count 1 > /dev/null

# Every flop counts, in the top and in each partition. SRAM clock pins are
# left out because they are clocked early on purpose; their spread is shown.
set out_lines {}
set faults 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set memories {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    if {[string match RM_IHPSG13_* $cell]} {
      lappend memories [list [get_full_name $pin] $late $early]
    } else {
      lappend flops [list [get_full_name $pin] $late $early]
    }
  }
  if {[llength $flops] == 0} {
    lappend out_lines "$name: no register reached"
    incr faults
    continue
  }
  set by_late [lsort -real -index 1 $flops]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set derated [expr {[lindex $last 1] - [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]}]
  set inside 0
  foreach instance $partitions {
    foreach flop $flops {
      if {[string match $instance/* [lindex $flop 0]]} {
        incr inside
      }
    }
  }
  set line [format "%s: skew %.3f ns over %d flops (%d in partitions), arrivals %.3f to %.3f ns, %.3f ns from the earliest early arrival" \
    $name $skew [llength $flops] $inside [lindex $first 1] [lindex $last 1] $derated]
  if {$skew > $limit} {
    append line ", over $limit ns"
    incr faults
  }
  lappend out_lines $line
  lappend out_lines "  earliest [lindex $first 0], latest [lindex $last 0]"
  if {[llength $memories]} {
    set by_late [lsort -real -index 1 $memories]
    lappend out_lines [format "  %d SRAM clock pins, arrivals %.3f to %.3f ns, not counted" \
      [llength $memories] [lindex $by_late 0 1] [lindex $by_late end 1]]
  }
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "clock skew per domain, $top flat with $partitions, $mode at $corner, limit $limit ns"
puts $out "netlists: $top_netlist $partition_netlist"
puts $out "parasitics: $top_spef, $partition_spef on $partitions"
foreach line $out_lines {
  puts $out $line
  puts "skew: $line"
}
close $out
if {$faults} {
  fail "$faults domains over the limit or without registers at $corner"
}
puts "skew: PASS at $corner"
