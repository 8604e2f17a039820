proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

set root [pwd]
set build [setting BUILD_DIR $root/build]
set kit_dir [setting KIT_DIR $build/kit]
set flow_dir [setting FLOW_DIR $root/flow]
set level [setting LEVEL ifp_top]

# The setup is read first, since it sets variables of its own (corner among
# them).
set ::env(BUILD_DIR) $build
foreach file [list $kit_dir/kit.tcl $flow_dir/$level/setup.tcl] {
  if {![file readable $file]} {
    fail "cannot read $file, so the flat view of $level was not built"
  }
}
source $kit_dir/kit.tcl
source $flow_dir/$level/setup.tcl

set signoff_dir [setting SIGNOFF_DIR $build/signoff_runs]
set stage [setting STAGE eco]
set mode [setting MODE func]
set corner [setting CORNER slow]
set top $design(top)
set sdc [setting SDC $root/constraints/${top}_$mode.sdc]
set partitions [setting PARTITIONS [dict keys $design(partition_chains)]]
if {[llength $partitions] == 0} {
  fail "$level has no partitions, so it has no flat view"
}

# Sign-off extracts each level once and writes a SPEF for every corner, with
# the capacitance scaled for that corner. Those files are read when they are
# at least as new as the level's netlist. Otherwise the flow's one extraction
# is read at both corners, and the report says so.
source $root/flow/lib/corners.tcl

proc parasitics_of {level netlist} {
  global signoff_dir corner build stage
  set found [glob -nocomplain $signoff_dir/$level/parasitics/${corner}_*.spef]
  if {[llength $found] == 1 && [file exists $netlist]
      && [file mtime [lindex $found 0]] >= [file mtime $netlist]} {
    return [list [lindex $found 0] "sign-off's extraction for the $corner corner"]
  }
  set spef $build/$level/$stage.spef
  if {![file readable $spef]} {
    fail "cannot read $spef, so the flat view of $::mode at $corner was not built"
  }
  return [list [corner_spef $spef $corner] "the flow's extraction with the $corner corner's capacitance, since sign-off wrote none for $corner after the netlist"]
}

# The partition is a level of its own, named as its module, which the top's
# netlist gives for the first partition instance.
set top_netlist [setting TOP_NETLIST $build/$level/$stage.v]
if {![file readable $top_netlist]} {
  fail "cannot read $top_netlist, so the flat view of $mode at $corner was not built"
}
set channel [open $top_netlist]
set found [regexp -line "^\\s*(\\S+)\\s+\\\\?[lindex $partitions 0]\\s*\\(" [read $channel] -> partition]
close $channel
if {!$found} {
  fail "$top_netlist has no instance [lindex $partitions 0]"
}
set partition_netlist [setting PARTITION_NETLIST $build/$partition/$stage.v]
if {[info exists ::env(TOP_SPEF)]} {
  set top_parasitics [list $::env(TOP_SPEF) "given in TOP_SPEF"]
} else {
  set top_parasitics [parasitics_of $level $top_netlist]
}
if {[info exists ::env(PARTITION_SPEF)]} {
  set partition_parasitics [list $::env(PARTITION_SPEF) "given in PARTITION_SPEF"]
} else {
  set partition_parasitics [parasitics_of $partition $partition_netlist]
}
set top_spef [lindex $top_parasitics 0]
set partition_spef [lindex $partition_parasitics 0]

# inputs
foreach file [list $kit_dir/kit.tcl $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file, so the flat view of $mode at $corner was not built"
  }
}
if {![info exists kit(libs,$corner)]} {
  fail "the kit has no corner $corner"
}

# One corner a session, because with several loaded the clock latencies of
# the corners mix.
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
  read_lef $lef
}
foreach lib $kit(libs,$corner) {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist

# The partitions must stay hierarchical instances, since read_spef -path
# annotates one instance and needs its ports.
link_design -hier $top

# partition instances
set instances {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module ne $partition && ![string match ${partition}_* $module]} {
    fail "[get_full_name $cell] in $top is a $module, not a $partition"
  }
  lappend instances [get_full_name $cell]
}
if {[lsort $instances] ne [lsort $partitions]} {
  set named [expr {[info exists ::env(PARTITIONS)] ? "PARTITIONS" : "the setup of $level"}]
  fail "$level holds the partitions \{[lsort $instances]\}, but $named names \{$partitions\}"
}

# parasitics, then the constraints, whose port budgets use the clock arrival
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc write_inputs {out} {
  global top_netlist partition_netlist top_parasitics partition_parasitics partitions sdc
  puts $out "netlists: $top_netlist, $partition_netlist for $partitions"
  puts $out "parasitics of the top: [lindex $top_parasitics 0] ([lindex $top_parasitics 1])"
  puts $out "parasitics of each partition: [lindex $partition_parasitics 0] ([lindex $partition_parasitics 1])"
  puts $out "constraints: $sdc"
}
