set check "skew"
source [file join [file dirname [info script]] flat_view.tcl]
set report_file [setting REPORT $build/$level/reports/skew_$corner.rpt]

# skew target for each clock domain
set limit 0.7

# The partitions run on core_clk alone, so only that domain must reach
# registers at every level.
set partition_clock core_clk
set levels [concat $level $partitions]

proc level_of {pin} {
  global level partitions
  foreach instance $partitions {
    if {[string match $instance/* [get_full_name $pin]]} {
      return $instance
    }
  }
  return $level
}

# Every flop counts. SRAM clock pins are left out because they are clocked
# early on purpose, and their range is printed beside.
set lines {}
set faults {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set memories {}
  set count [dict create]
  foreach where $levels {
    dict set count $where 0
  }
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late eq "" || $early eq ""} {
        lappend faults "$name has no arrival at [get_full_name $pin]"
        continue
      }
      set entry [list [get_full_name $pin] $late $early]
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend memories $entry
        continue
      }
      lappend flops $entry
      dict incr count [level_of $pin]
    }
  }

  set needed [expr {$name eq $partition_clock ? $levels : [list $level]}]
  foreach where $needed {
    if {[dict get $count $where] == 0} {
      lappend faults "$name reaches no register in $where"
    }
  }
  set seen [join [lmap where $levels {format "%s %d" $where [dict get $count $where]}] ", "]
  if {[llength $flops] == 0} {
    lappend lines "$name: no register reached"
    continue
  }

  set by_late [lsort -real -index 1 $flops]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set earliest [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
  set line [format "%s: skew %.3f ns over %d registers, late arrivals %.3f to %.3f ns, %.3f ns from the earliest early arrival" \
    $name $skew [llength $flops] [lindex $first 1] [lindex $last 1] [expr {[lindex $last 1] - $earliest}]]
  if {$skew > $limit} {
    append line ", over $limit ns"
    lappend faults [format "%s skew %.3f ns" $name $skew]
  }
  lappend lines $line
  lappend lines "  registers by level: $seen"
  lappend lines "  earliest [lindex $first 0], latest [lindex $last 0]"
  if {[llength $memories]} {
    set by_late [lsort -real -index 1 $memories]
    lappend lines [format "  %d SRAM clock pins, late arrivals %.3f to %.3f ns, not counted" \
      [llength $memories] [lindex $by_late 0 1] [lindex $by_late end 1]]
  }
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "clock skew per domain, $level flat with its partitions, $mode mode at the $corner corner, limit $limit ns"
write_inputs $out
puts $out ""
foreach line $lines {
  puts $out $line
  puts "$check: $line"
}
close $out

if {[llength $faults]} {
  fail "at $corner: [join $faults {, }]"
}
puts "$check: PASS at $corner"
