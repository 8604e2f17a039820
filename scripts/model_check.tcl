# Model check of the hand-off views: the top's final netlist is timed with
# each partition read as its hand-off Liberty model and abstract, and with the
# top's own SPEF, the way chip integration will time the block. Its worst
# setup and hold through the partitions' pins, and between the top's own
# registers, are set against the flat view of the same layouts (the report of
# scripts/check_flat_timing.tcl for the same mode and corner, timed with the
# hand-off constraints and SPEF, so that only the models differ).
#
# One mode and corner a session (MODE, CORNER), since with several corners
# loaded the clock latencies mix. Inputs: VIEWS (the hand-off folder, with
# ifp_partition/ and ifp_top/), FLAT_REPORT (the flat timing report), REPORT.
# The check fails when an input is missing or unreadable, or when the flat
# report lacks a figure, with no item named; it fails the item slack when the
# model view has a negative slack, and the items setup and hold when the
# model's slack of that kind through the partition pins is more than LIMIT ns
# (default 0.020) better than the flat view's, which would hide misses at the
# top.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# An input that cannot be read names no item, so that it never passes as a
# listed miss.
proc fail {text} {
  puts "model check: cannot check: $text"
  exit 1
}

set root [pwd]
set build [setting BUILD_DIR $root/build]
set kit_dir [setting KIT_DIR $build/kit]
set views [setting VIEWS $build/views]
set mode [setting MODE func]
set corner [setting CORNER slow]
set limit [setting LIMIT 0.020]
set top ifp_top
set partition ifp_partition
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set flat_report [setting FLAT_REPORT $build/$top/reports/flat_timing_${mode}_$corner.rpt]
set report_file [setting REPORT $views/$top/model_check_${mode}_$corner.rpt]

set netlist $views/$top/$top.v
set spef $views/$top/${top}_$corner.spef
set sdc $views/$top/${top}_$mode.sdc
set lib $views/$partition/[expr {$mode eq "func" ? "${partition}_$corner" : "${partition}_${mode}_$corner"}].lib
set lef $views/$partition/$partition.lef
foreach file [list $kit_dir/kit.tcl $netlist $spef $sdc $lib $lef $flat_report] {
  if {![file readable $file]} {
    fail "cannot read $file, so $mode at $corner was not checked"
  }
}
source $kit_dir/kit.tcl
if {![info exists kit(libs,$corner)]} {
  fail "the kit has no corner $corner"
}

# the flat view's figures: the worst of the groups through partition pins,
# and the whole view's worst between registers
set flat [dict create]
set in_table 0
set handle [open $flat_report]
while {[gets $handle line] >= 0} {
  if {[string match "paths through partition pins*" $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [string trim $line] eq ""} {
    set in_table 0
    continue
  }
  if {$in_table} {
    if {![regexp {^(.*\S)\s+(-?[0-9.]+|-)\s+([0-9]+)\s+(-?[0-9.]+|-)\s+([0-9]+)$} $line -> group setup - hold -]} {
      fail "cannot read the line '$line' of $flat_report"
    }
    foreach kind {setup hold} value [list $setup $hold] {
      if {$value ne "-" && (![dict exists $flat pins,$kind] || $value < [dict get $flat pins,$kind])} {
        dict set flat pins,$kind $value
      }
    }
  }
  if {[regexp {^\s+(setup|hold): (-?[0-9.]+) ns between registers} $line -> kind value]} {
    dict set flat registers,$kind $value
  }
}
close $handle
foreach key {pins,setup pins,hold registers,setup registers,hold} {
  if {![dict exists $flat $key]} {
    fail "$flat_report gives no figure for [string map {, { }} $key]"
  }
}

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro_lef $kit(macro_lefs) {
  read_lef $macro_lef
}
read_lef $lef
foreach kit_lib $kit(libs,$corner) {
  read_liberty $kit_lib
}
read_liberty $lib
read_verilog $netlist
link_design $top

foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $partition} {
    fail "$top has no instance $instance of $partition"
  }
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc worst_slack {delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set pins {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ni {core_clk scan_en test_mode}} {
      lappend pins $pin
    }
  }
}
set top_registers {}
foreach register [all_registers] {
  if {[get_property $register ref_name] ne $partition} {
    lappend top_registers $register
  }
}

set faults [dict create]
set rows {}
foreach delay {max min} kind {setup hold} {
  set through [worst_slack $delay -through $pins]
  set between [worst_slack $delay -from $top_registers -to $top_registers]
  if {$through eq "" || $between eq ""} {
    fail "the model view has no $kind path through the partition pins or between the top's registers"
  }
  foreach value [list $through $between] what {"through the partition pins" "between the top's registers"} {
    if {$value < 0} {
      dict lappend faults slack [format "%s slack %.3f ns %s" $kind $value $what]
    }
  }
  set difference [expr {$through - [dict get $flat pins,$kind]}]
  if {$difference > $limit} {
    dict lappend faults $kind [format "%s through the partition pins %.3f ns better than flat, over %.3f ns" $kind $difference $limit]
  }
  lappend rows [list "$kind through partition pins" $through [dict get $flat pins,$kind] $difference]
  lappend rows [list "$kind, whole view" [worst_slack $delay] [dict get $flat registers,$kind] ""]
  set figure($kind) $through
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "model check of $top, $mode mode at the $corner corner"
puts $out "model view: $netlist with $lib and $lef, parasitics $spef, constraints $sdc"
puts $out "flat view: $flat_report"
puts $out ""
puts $out [format "%-34s %10s %10s %10s" "worst slack (ns)" model flat difference]
foreach row $rows {
  lassign $row what model flat_value difference
  if {$difference eq ""} {
    puts $out [format "%-34s %10.3f %10.3f %10s" $what $model $flat_value "-"]
  } else {
    puts $out [format "%-34s %10.3f %10.3f %+10.3f" $what $model $flat_value $difference]
  }
}
puts $out ""
puts $out "The whole view's model figure is the worst path of the top, through partition"
puts $out "pins included; the flat figure is the worst between registers of the flat view,"
puts $out "inside the partitions included, so the two need not match."
close $out
report_checks -through $pins -path_delay max >> $report_file
report_checks -through $pins -path_delay min >> $report_file

foreach row $rows {
  lassign $row what model flat_value difference
  puts "model check: [format "%-30s model %7.3f ns, flat %7.3f ns" $what $model $flat_value]"
}
set summary [format "%s at %s, through partition pins setup %.3f ns (flat %.3f), hold %.3f ns (flat %.3f)" \
  $mode $corner $figure(setup) [dict get $flat pins,setup] $figure(hold) [dict get $flat pins,hold]]
# one line per item, PASS or FAIL, for scripts/listed.sh
foreach item {slack setup hold} {
  if {[dict exists $faults $item]} {
    puts "FAIL $item $summary: [join [dict get $faults $item] {, }]"
  } else {
    puts "PASS $item $summary"
  }
}
if {[dict size $faults]} {
  exit 1
}
