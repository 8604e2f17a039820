# Model check of the hand-off views: the top's final netlist is timed with
# each partition read as its hand-off Liberty model and abstract, and with the
# top's own SPEF, the way chip integration will time the block. The slack of
# every partition pin (each instance's pin, the worst setup and the worst hold
# path through it) and of every path group between the top's own registers
# and ports is set against the flat view of the same layouts (the report of
# scripts/check_flat_timing.tcl for the same mode and corner, timed with the
# hand-off constraints and SPEF, so that only the models differ), one by one,
# not only each view's worst.
#
# One mode and corner a session (MODE, CORNER), since with several corners
# loaded the clock latencies mix. Inputs: LEVEL (a level with partitions,
# ifp_top by default), VIEWS (the hand-off folder, with a folder for the level
# and one for its partition), FLAT_REPORT (the flat timing report), REPORT.
# Pins are matched by instance and name, so a mirrored partition is compared
# as any other.
# The check fails when an input is missing or unreadable, when a line of the
# flat report's tables cannot be read, or when the flat report lacks a figure,
# a pin or a group of the model view (or names one the model view has not),
# with no item named. It fails the item slack when the model view has a
# negative slack through the partition pins or between the top's registers,
# and the items setup and hold when the model's slack of that kind at any
# partition pin or in any of the top's own path groups is more than LIMIT ns
# (default 0.020) better than the flat view's, or when the model has no path
# where the flat view has one, since such a model would hide misses at the
# top. A model slack more than LIMIT worse than flat is safe for the top: it
# is listed in the report as pessimistic and fails nothing.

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
set flow_dir [setting FLOW_DIR $root/flow]
set level [setting LEVEL ifp_top]

# The setup is read first, since it sets variables of its own (views and
# corner among them).
set ::env(BUILD_DIR) $build
foreach file [list $kit_dir/kit.tcl $flow_dir/$level/setup.tcl] {
  if {![file readable $file]} {
    fail "cannot read $file, so $level was not checked"
  }
}
source $kit_dir/kit.tcl
source $flow_dir/$level/setup.tcl
set top $design(top)
set partitions [dict keys $design(partition_chains)]
if {[llength $partitions] == 0} {
  fail "$level has no partitions to check"
}

set views [setting VIEWS $build/views]
set mode [setting MODE func]
set corner [setting CORNER slow]
set limit [setting LIMIT 0.020]
set untimed {core_clk scan_en test_mode}
set flat_report [setting FLAT_REPORT $build/$level/reports/flat_timing_${mode}_$corner.rpt]
set report_file [setting REPORT $views/$level/model_check_${mode}_$corner.rpt]

# The partition's views are those of its own level, named as its module,
# which the level's netlist gives for the first partition instance.
set netlist $views/$level/$level.v
if {![file readable $netlist]} {
  fail "cannot read $netlist, so $mode at $corner was not checked"
}
set channel [open $netlist]
set found [regexp -line "^\\s*(\\S+)\\s+\\\\?[lindex $partitions 0]\\s*\\(" [read $channel] -> partition]
close $channel
if {!$found} {
  fail "$netlist has no instance [lindex $partitions 0]"
}
set spef $views/$level/${level}_$corner.spef
set sdc $views/$level/${level}_$mode.sdc
set lib $views/$partition/[expr {$mode eq "func" ? "${partition}_$corner" : "${partition}_${mode}_$corner"}].lib
set lef $views/$partition/$partition.lef
foreach file [list $spef $sdc $lib $lef $flat_report] {
  if {![file readable $file]} {
    fail "cannot read $file, so $mode at $corner was not checked"
  }
}
if {![string is double -strict $limit] || $limit < 0} {
  fail "LIMIT $limit is no tolerance in ns"
}
if {![info exists kit(libs,$corner)]} {
  fail "the kit has no corner $corner"
}

# The flat view's figures: the worst of the interface groups through
# partition pins and the whole view's worst between registers, which are
# shown beside the model's; then the slack of each partition pin and of each
# of the top's own path groups, which are compared. Every line of those two
# tables must read, and each ends in a line with its count.
set number {-?[0-9]+\.[0-9]+}
set flat [dict create]
set flat_pins [dict create]
set flat_pin_group [dict create]
set flat_groups [dict create]
set table ""
set seen_tables {}
set handle [open $flat_report]
while {[gets $handle line] >= 0} {
  switch -- $table {
    interfaces {
      if {[string trim $line] eq ""} {
        set table ""
        continue
      }
      if {![regexp {^(.*\S)\s+(-?[0-9.]+|-)\s+([0-9]+)\s+(-?[0-9.]+|-)\s+([0-9]+)$} $line -> group setup - hold -]} {
        fail "cannot read the line '$line' of $flat_report"
      }
      foreach kind {setup hold} value [list $setup $hold] {
        if {$value ne "-" && (![dict exists $flat pins,$kind] || $value < [dict get $flat pins,$kind])} {
          dict set flat pins,$kind $value
        }
      }
      continue
    }
    pins {
      if {[regexp {^end of partition pins: ([0-9]+)$} $line -> count]} {
        if {$count != [dict size $flat_pins]} {
          fail "$flat_report counts $count partition pins but lists [dict size $flat_pins]"
        }
        lappend seen_tables pins
        set table ""
        continue
      }
      if {[string trim $line] eq ""} {
        fail "the pin table of $flat_report ends without its count line"
      }
      if {![regexp "^(\\S+/\\S+)\\s+($number|-)\\s+($number|-)\\s+(\\S.*)\$" $line -> pin setup hold interface]} {
        fail "cannot read the line '$line' of the pin table of $flat_report"
      }
      if {[dict exists $flat_pins $pin]} {
        fail "$flat_report lists the pin $pin twice"
      }
      dict set flat_pins $pin [dict create setup $setup hold $hold]
      dict set flat_pin_group $pin $interface
      continue
    }
    groups {
      if {[regexp {^end of the top's own path groups: ([0-9]+)$} $line -> count]} {
        if {$count != [dict size $flat_groups]} {
          fail "$flat_report counts $count of the top's path groups but lists [dict size $flat_groups]"
        }
        lappend seen_tables groups
        set table ""
        continue
      }
      if {[string trim $line] eq ""} {
        fail "the path group table of $flat_report ends without its count line"
      }
      if {![regexp "^(\\S.*\\S)\\s+($number|-)\\s+($number|-)\$" $line -> group setup hold]} {
        fail "cannot read the line '$line' of the path group table of $flat_report"
      }
      if {[dict exists $flat_groups $group]} {
        fail "$flat_report lists the path group $group twice"
      }
      dict set flat_groups $group [dict create setup $setup hold $hold]
      continue
    }
  }
  if {[string match "paths through partition pins*" $line]} {
    set table interfaces
  } elseif {[regexp {^slack of each partition pin\s+setup ns\s+hold ns\s+interface$} $line]} {
    if {"pins" in $seen_tables} {
      fail "$flat_report holds two pin tables"
    }
    set table pins
  } elseif {[regexp {^slack of the top's own path groups\s+setup ns\s+hold ns$} $line]} {
    if {"groups" in $seen_tables} {
      fail "$flat_report holds two path group tables"
    }
    set table groups
  } elseif {[regexp {^\s+(setup|hold): (-?[0-9.]+) ns between registers} $line -> kind value]} {
    dict set flat registers,$kind $value
  }
}
close $handle
if {$table eq "pins" || $table eq "groups"} {
  fail "the $table table of $flat_report has no end line, so it may be cut short"
}
foreach key {pins,setup pins,hold registers,setup registers,hold} {
  if {![dict exists $flat $key]} {
    fail "$flat_report gives no figure for [string map {, { }} $key]"
  }
}
foreach what {pins groups} text {"slack of each partition pin" "slack of the top's own path groups"} {
  if {$what ni $seen_tables} {
    fail "$flat_report has no table '$text'; it must be written by this checkout's scripts/check_flat_timing.tcl"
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

# the model's pins, each in the flat report and none there that is not here
set pins {}
set pin_names {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ni $untimed} {
      lappend pins $pin
      lappend pin_names [get_full_name $pin]
      set pin_object([get_full_name $pin]) $pin
    }
  }
}
set missing {}
foreach name $pin_names {
  if {![dict exists $flat_pins $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$flat_report lacks [llength $missing] of the model view's partition pins: [lrange [lsort -dictionary $missing] 0 9]"
}
set extra {}
dict for {name -} $flat_pins {
  if {$name ni $pin_names} {
    lappend extra $name
  }
}
if {[llength $extra]} {
  fail "$flat_report lists [llength $extra] partition pins that the model view has not: [lrange [lsort -dictionary $extra] 0 9]"
}

set top_registers {}
foreach register [all_registers] {
  if {[get_property $register ref_name] ne $partition} {
    lappend top_registers $register
  }
}

# the model's slack of each pin and of each of the top's own path groups
# (from its registers and data inputs to its registers and outputs, as flat)
set model_pins [dict create]
foreach pin $pins name $pin_names {
  foreach delay {max min} kind {setup hold} {
    set value [worst_slack $delay -through $pin]
    dict set model_pins $name $kind [expr {$value eq "" ? "-" : $value}]
  }
}
set model_groups [dict create]
foreach delay {max min} kind {setup hold} {
  foreach end [find_timing_paths -from [concat $top_registers [all_inputs -no_clocks]] \
      -to [concat $top_registers [all_outputs]] -path_delay $delay -group_path_count 1] {
    set name [sta::PathEnd_path_group_name $end]
    set slack [get_property $end slack]
    if {![dict exists $model_groups $name $kind] || $slack < [dict get $model_groups $name $kind]} {
      dict set model_groups $name $kind $slack
    }
  }
}
dict for {name -} $flat_groups {
  if {![dict exists $model_groups $name]} {
    dict set model_groups $name [dict create]
  }
}
dict for {name -} $model_groups {
  if {![dict exists $flat_groups $name]} {
    fail "$flat_report gives no slack for the top's path group $name of the model view"
  }
}

# One comparison: model and flat slack of a pin or group, "-" for no path.
# Returns the difference (model less flat, positive where the model is
# optimistic), "lost" where the model has no path that flat has, "new" where
# the model has a path that flat has not, and "" where neither has one.
proc difference {model flat_value} {
  if {$model eq "-" && $flat_value eq "-"} {
    return ""
  }
  if {$model eq "-"} {
    return lost
  }
  if {$flat_value eq "-"} {
    return new
  }
  return [expr {$model - $flat_value}]
}

set faults [dict create]
foreach kind {setup hold} {
  set compared($kind) 0
  set no_path($kind) 0
  set optimistic($kind) {}
  set pessimistic($kind) {}
  set worst($kind) ""
}
set all_rows {}
proc compare {what name kind model flat_value} {
  global limit compared no_path optimistic pessimistic worst
  set diff [difference $model $flat_value]
  if {$diff eq ""} {
    incr no_path($kind)
    return ""
  }
  incr compared($kind)
  set row [list $kind $what $name $model $flat_value $diff]
  if {$diff eq "lost"} {
    lappend optimistic($kind) $row
  } elseif {$diff eq "new"} {
    lappend pessimistic($kind) $row
  } else {
    if {$diff > $limit} {
      lappend optimistic($kind) $row
    } elseif {$diff < -$limit} {
      lappend pessimistic($kind) $row
    }
    if {$worst($kind) eq "" || $diff > [lindex $worst($kind) 5]} {
      set worst($kind) $row
    }
  }
  return $diff
}
foreach name [lsort -dictionary $pin_names] {
  set row [list $name [dict get $flat_pin_group $name]]
  foreach kind {setup hold} {
    set model [dict get $model_pins $name $kind]
    set flat_value [dict get $flat_pins $name $kind]
    lappend row $model $flat_value [compare pin $name $kind $model $flat_value]
  }
  lappend all_rows $row
}
set group_rows {}
foreach name [lsort [dict keys $model_groups]] {
  set row [list $name]
  foreach kind {setup hold} {
    set model [expr {[dict exists $model_groups $name $kind] ? [dict get $model_groups $name $kind] : "-"}]
    set flat_value [dict get $flat_groups $name $kind]
    lappend row $model $flat_value [compare "path group" $name $kind $model $flat_value]
  }
  lappend group_rows $row
}

# worst through the pins and between the top's registers, as before, for the
# item slack and the summary
proc min_of {values} {
  set result ""
  foreach value $values {
    if {$value ne "-" && ($result eq "" || $value < $result)} {
      set result $value
    }
  }
  return $result
}
set rows {}
foreach delay {max min} kind {setup hold} {
  set through [min_of [lmap name $pin_names {dict get $model_pins $name $kind}]]
  set between [worst_slack $delay -from $top_registers -to $top_registers]
  if {$through eq "" || $between eq ""} {
    fail "the model view has no $kind path through the partition pins or between the top's registers"
  }
  foreach value [list $through $between] what {"through the partition pins" "between the top's registers"} {
    if {$value < 0} {
      dict lappend faults slack [format "%s slack %.3f ns %s" $kind $value $what]
    }
  }
  lappend rows [list "$kind through partition pins" $through [dict get $flat pins,$kind] [expr {$through - [dict get $flat pins,$kind]}]]
  lappend rows [list "$kind, whole view" [worst_slack $delay] [dict get $flat registers,$kind] ""]
  set figure($kind) $through
  set figure($kind,between) $between
}

proc figure {value} {
  if {$value eq "-" || $value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}
proc signed {diff} {
  if {$diff eq ""} {
    return "-"
  }
  if {$diff eq "lost"} {
    return "no path"
  }
  if {$diff eq "new"} {
    return "flat none"
  }
  if {abs($diff) < 0.00005} {
    return "0.0000"
  }
  return [format %+.4f $diff]
}
proc describe {row} {
  lassign $row kind what name model flat_value diff
  if {$diff eq "lost"} {
    return [format "%s %s: no %s path in the model, %.3f ns flat" $what $name $kind $flat_value]
  }
  return [format "%s %s: model %.3f ns, flat %.3f ns (%+.4f)" $what $name $model $flat_value $diff]
}
# rows by their difference, a lost path the most optimistic and a path that
# flat has not the most pessimistic
proc by_difference {rows decreasing} {
  set keyed [lmap row $rows {
    set diff [lindex $row 5]
    list [expr {$diff eq "lost" ? 1e9 : ($diff eq "new" ? -1e9 : $diff)}] $row
  }]
  return [lmap pair [lsort -real [expr {$decreasing ? "-decreasing" : "-increasing"}] -index 0 $keyed] {lindex $pair 1}]
}
foreach kind {setup hold} {
  set count [llength $optimistic($kind)]
  if {$count} {
    set worst_row [lindex [by_difference $optimistic($kind) 1] 0]
    dict lappend faults $kind "the worst [describe $worst_row]"
  }
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "model check of $level, $mode mode at the $corner corner"
puts $out "model view: $netlist with $lib and $lef, parasitics $spef, constraints $sdc"
puts $out "flat view: $flat_report"
puts $out [format "tolerance: %.3f ns (LIMIT). A partition pin or path group whose slack in the model view is" $limit]
puts $out "more than that better than flat (optimistic), or that has no path in the model where flat"
puts $out "has one, fails the item of its kind (setup or hold); one more than that worse (pessimistic)"
puts $out "is listed and fails nothing. Differences are model less flat."
puts $out ""
puts $out [format "%-6s %-5s %-40s %9s %9s %10s %6s %6s" item result "worst optimistic pin or group" model flat difference over under]
foreach kind {setup hold} {
  set result [expr {[dict exists $faults $kind] ? "FAIL" : "PASS"}]
  if {$worst($kind) eq ""} {
    puts $out [format "%-6s %-5s %-40s %9s %9s %10s %6d %6d" $kind $result - - - - \
      [llength $optimistic($kind)] [llength $pessimistic($kind)]]
  } else {
    lassign $worst($kind) - what name model flat_value diff
    puts $out [format "%-6s %-5s %-40s %9.3f %9.3f %+10.4f %6d %6d" $kind $result $name $model $flat_value $diff \
      [llength $optimistic($kind)] [llength $pessimistic($kind)]]
  }
}
puts $out [format "%-6s %-5s %s" slack [expr {[dict exists $faults slack] ? "FAIL" : "PASS"}] \
  [format "model: setup %.3f ns, hold %.3f ns through the partition pins; setup %.3f ns, hold %.3f ns between the top's registers" \
    $figure(setup) $figure(hold) $figure(setup,between) $figure(hold,between)]]
foreach kind {setup hold} {
  puts $out [format "%s: %d pins and groups compared, %d without a %s path in either view" \
    $kind $compared($kind) $no_path($kind) $kind]
}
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
puts $out "The whole view's model figure is the worst path of the top, through partition"
puts $out "pins included; the flat figure is the worst between registers of the flat view,"
puts $out "inside the partitions included, so the two need not match."

proc over_table {out title rows} {
  puts $out ""
  puts $out "$title: [llength $rows]"
  if {[llength $rows] == 0} {
    return
  }
  puts $out [format "  %-6s %-10s %-36s %9s %9s %10s" kind "" "pin or group" model flat difference]
  foreach row $rows {
    lassign $row kind what name model flat_value diff
    puts $out [format "  %-6s %-10s %-36s %9s %9s %10s" $kind $what $name [figure $model] [figure $flat_value] [signed $diff]]
  }
}
foreach kind {setup hold} {
  over_table $out [format "%s, model more than %.3f ns better than flat (fails)" $kind $limit] [by_difference $optimistic($kind) 1]
}
foreach kind {setup hold} {
  over_table $out [format "%s, model more than %.3f ns worse than flat (pessimistic, passes)" $kind $limit] [by_difference $pessimistic($kind) 0]
}

puts $out ""
puts $out "the top's own path groups, from its registers and data inputs to its registers and outputs"
puts $out [format "%-40s %9s %9s %8s %9s %9s %8s" "path group" "setup" flat diff "hold" flat diff]
foreach row $group_rows {
  lassign $row name sm sf sd hm hf hd
  puts $out [format "%-40s %9s %9s %8s %9s %9s %8s" $name [figure $sm] [figure $sf] [signed $sd] [figure $hm] [figure $hf] [signed $hd]]
}

puts $out ""
puts $out "interfaces, the worst of their pins, and the worst difference at one of them"
puts $out [format "%-32s %9s %9s %8s %9s %9s %8s" interface "setup" flat "max diff" "hold" flat "max diff"]
set interfaces {}
dict for {name interface} $flat_pin_group {
  if {$interface ni $interfaces} {
    lappend interfaces $interface
  }
}
foreach interface $interfaces {
  set row [list $interface]
  foreach kind {setup hold} index {2 5} {
    set members [lsearch -all -inline -exact -index 1 $all_rows $interface]
    set diffs [lsearch -all -inline -not -exact [lmap member $members {lindex $member [expr {$index + 2}]}] ""]
    set numeric [lsearch -all -inline -regexp $diffs {^-?[0-9]}]
    lappend row [figure [min_of [lmap member $members {lindex $member $index}]]] \
      [figure [min_of [lmap member $members {lindex $member [expr {$index + 1}]}]]]
    if {[llength $numeric]} {
      lappend row [signed [tcl::mathfunc::max {*}$numeric]]
    } else {
      lappend row "-"
    }
  }
  puts $out [format "%-32s %9s %9s %8s %9s %9s %8s" {*}$row]
}

puts $out ""
puts $out "every partition pin, the worst path through it (ns)"
puts $out [format "%-36s %9s %9s %9s %9s %9s %9s" pin setup flat diff hold flat diff]
foreach row $all_rows {
  lassign $row name - sm sf sd hm hf hd
  puts $out [format "%-36s %9s %9s %9s %9s %9s %9s" $name [figure $sm] [figure $sf] [signed $sd] [figure $hm] [figure $hf] [signed $hd]]
}
puts $out ""
close $out
report_checks -through $pins -path_delay max >> $report_file
report_checks -through $pins -path_delay min >> $report_file
foreach kind {setup hold} delay {max min} {
  if {$worst($kind) ne "" && [lindex $worst($kind) 1] eq "pin"} {
    set out [open $report_file a]
    puts $out "\nworst optimistic $kind pin, in the model view: [lindex $worst($kind) 2]"
    close $out
    report_checks -through $pin_object([lindex $worst($kind) 2]) -path_delay $delay >> $report_file
  }
}

foreach row $rows {
  lassign $row what model flat_value difference
  puts "model check: [format "%-30s model %7.3f ns, flat %7.3f ns" $what $model $flat_value]"
}
foreach kind {setup hold} {
  if {$worst($kind) ne ""} {
    puts "model check: $kind, worst optimistic [describe $worst($kind)]"
  }
  puts [format "model check: %s, %d pins or groups more than %.3f ns optimistic, %d more than %.3f ns pessimistic (noted)" $kind [llength $optimistic($kind)] $limit [llength $pessimistic($kind)] $limit]
}
# one line per item, PASS or FAIL, for scripts/listed.sh
set summary [format "%s at %s, through partition pins setup %.3f ns (flat %.3f), hold %.3f ns (flat %.3f)" \
  $mode $corner $figure(setup) [dict get $flat pins,setup] $figure(hold) [dict get $flat pins,hold]]
if {[dict exists $faults slack]} {
  puts "FAIL slack $summary: [join [dict get $faults slack] {, }]"
} else {
  puts "PASS slack $summary"
}
foreach item {setup hold} {
  set text [format "%s %s at %s, %d partition pins and path groups compared, %d more than %.3f ns better in the model than flat, %d more than %.3f ns worse (noted)" \
    $item $mode $corner $compared($item) [llength $optimistic($item)] $limit [llength $pessimistic($item)] $limit]
  if {[dict exists $faults $item]} {
    puts "FAIL $text: [join [dict get $faults $item] {, }]"
  } elseif {$worst($item) ne ""} {
    puts "PASS $text, the worst [describe $worst($item)]"
  } else {
    puts "PASS $text"
  }
}
if {[dict size $faults]} {
  exit 1
}
