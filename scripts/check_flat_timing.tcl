set check "flat timing"
source [file join [file dirname [info script]] flat_view.tcl]
set report_file [setting REPORT $build/$level/reports/flat_timing_${mode}_$corner.rpt]

# partition pins by interface
set groups {
  "beat bus" {beat_valid beat_data[*] beat_step[*]}
  "fill_ready" {fill_ready}
  "spectrum port" {spec_valid spec_data[*] spec_last spec_tag[*] spec_ready}
  "table and configuration writes" {tbl_write tbl_addr[*] tbl_data[*] cfg_zpd_step[*] cfg_bin_shift[*]}
  "scan chains" {scan_in[*] scan_out[*]}
  "reset and status" {core_rst_n busy}
}

# The clock is timed as the clock, and scan_en and test_mode are constant in
# both modes.
set untimed {core_clk scan_en test_mode}

# every partition pin in one group
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    set matches 0
    foreach pattern [concat $untimed {*}[dict values $groups]] {
      incr matches [string match [string map {\[ \\[ \] \\]} $pattern] $name]
    }
    if {$matches != 1} {
      fail "partition pin $name is in $matches groups"
    }
  }
}

proc group_pins {patterns} {
  global partitions
  set pins {}
  foreach instance $partitions {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $instance/$pattern]
    }
  }
  return $pins
}

proc path_ends {pins delay} {
  return [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# worst slack and endpoints of each group
set rows {}
set faults {}
foreach {group patterns} $groups {
  set pins [group_pins $patterns]
  set row [list $group]
  foreach delay {max min} kind {setup hold} {
    set endpoints [dict create]
    set worst ""
    foreach end [path_ends $pins $delay] {
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set count [dict size $endpoints]
    if {$count == 0} {
      lappend faults "$group has no $kind path"
      lappend row "-" 0
      continue
    }
    if {$worst < 0} {
      lappend faults [format "%s %s slack %.3f ns" $group $kind $worst]
    }
    lappend row [format %.3f $worst] $count
  }
  lappend rows $row
}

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

# The top's port budgets count from the mean clock arrival at the top's own
# registers. Flat, that mean takes in the partitions' registers, which the
# tree reaches later, so paths at the top's ports are shown here but judged by
# sign-off at the top.
set registers [all_registers]
set whole {}
foreach delay {max min} kind {setup hold} {
  set register_slack [worst_slack $delay -from $registers -to $registers]
  set port_slack [concat [worst_slack $delay -from [all_inputs]] [worst_slack $delay -to [all_outputs]]]
  if {$register_slack eq "" || [llength $port_slack] != 2} {
    fail "the flat view has no $kind path between registers or at the ports"
  }
  if {$register_slack < 0} {
    lappend faults [format "%s slack %.3f ns between registers" $kind $register_slack]
  }
  set port_slack [tcl::mathfunc::min {*}$port_slack]
  lappend whole [format "%s: %.3f ns between registers, %.3f ns at the top's ports" $kind $register_slack $port_slack]
  set figure($kind) $register_slack
}

# The slack of each partition pin, the worst path through it, and of each
# path group between the top's own registers and ports, which the model check
# (scripts/model_check.tcl) sets against its own figures one by one. "-" is a
# pin or group without a path of that kind. Both tables end in a count line,
# so that the model check reads them whole or not at all.
proc pin_slack {pin delay} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [format %.4f $worst]
}

set pin_rows {}
foreach instance $partitions {
  set by_name [dict create]
  foreach pin [get_pins $instance/*] {
    dict set by_name [get_property $pin name] $pin
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set pin [dict get $by_name $name]
    if {$name in $untimed} {
      continue
    }
    set pin_group ""
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match [string map {\[ \\[ \] \\]} $pattern] $name]} {
          set pin_group $group
        }
      }
    }
    lappend pin_rows [list [get_full_name $pin] [pin_slack $pin max] [pin_slack $pin min] $pin_group]
  }
}

# the top's own paths: from its registers and data inputs to its registers
# and outputs, none of the partitions' registers at either end
set own_registers {}
foreach register [all_registers] {
  set name [get_full_name $register]
  set inside 0
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend own_registers $register
  }
}
set own_groups [dict create]
foreach delay {max min} kind {setup hold} {
  foreach end [find_timing_paths -from [concat $own_registers [all_inputs -no_clocks]] \
      -to [concat $own_registers [all_outputs]] -path_delay $delay -group_path_count 1] {
    set name [sta::PathEnd_path_group_name $end]
    set slack [get_property $end slack]
    if {![dict exists $own_groups $name $kind] || $slack < [dict get $own_groups $name $kind]} {
      dict set own_groups $name $kind $slack
    }
  }
}
if {[dict size $own_groups] == 0} {
  fail "the flat view has no path between the top's own registers and ports"
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "flat timing of $level, $mode mode at the $corner corner"
write_inputs $out
puts $out ""
puts $out [format "%-32s %9s %9s %9s %9s" "paths through partition pins" "setup ns" endpoints "hold ns" endpoints]
foreach row $rows {
  puts $out [format "%-32s %9s %9s %9s %9s" {*}$row]
}
puts $out ""
puts $out "whole view, worst slack"
foreach line $whole {
  puts $out "  $line"
}
puts $out ""
puts $out [format "%-36s %9s %9s  %s" "slack of each partition pin" "setup ns" "hold ns" interface]
foreach row $pin_rows {
  puts $out [format "%-36s %9s %9s  %s" {*}$row]
}
puts $out "end of partition pins: [llength $pin_rows]"
puts $out ""
puts $out [format "%-36s %9s %9s" "slack of the top's own path groups" "setup ns" "hold ns"]
dict for {name figures} $own_groups {
  set row [list $name]
  foreach kind {setup hold} {
    if {[dict exists $figures $kind]} {
      lappend row [format %.4f [dict get $figures $kind]]
    } else {
      lappend row "-"
    }
  }
  puts $out [format "%-36s %9s %9s" {*}$row]
}
puts $out "end of the top's own path groups: [dict size $own_groups]"
close $out

foreach {group patterns} $groups {
  set pins [group_pins $patterns]
  set out [open $report_file a]
  puts $out "\nworst paths through the $group"
  close $out
  report_checks -through $pins -path_delay max >> $report_file
  report_checks -through $pins -path_delay min >> $report_file
}
report_checks -path_delay max -group_path_count 3 >> $report_file
report_checks -path_delay min -group_path_count 3 >> $report_file
check_setup -verbose >> $report_file

foreach row $rows {
  puts "$check: [format "%-32s setup %7s ns %5d ends, hold %7s ns %5d ends" {*}$row]"
}
foreach line $whole {
  puts "$check: whole view $line"
}
set summary [format "%s at %s, setup %.3f ns, hold %.3f ns between registers" $mode $corner $figure(setup) $figure(hold)]
if {[llength $faults]} {
  fail "$summary: [join $faults {, }]"
}
puts "$check: PASS $summary"
