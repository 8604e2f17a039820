# Worst paths of one level by class, at one corner and mode, on the level's
# routed database and extraction (runs record "The 140 MHz grade: analysis").
#
#   LEVEL=ifp_partition SDC=constraints/ifp_partition_func_140.sdc \
#   REPORT=FILE [CORNER=slow] [SLACK_MAX=1.0] <layout tool> scripts/path_classes.tcl
#
# Every setup endpoint with slack below SLACK_MAX is put into the first class
# whose start and end patterns match it, the last class taking the rest; the
# report gives each class's worst slack, its count of such endpoints and the
# full worst path.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/common.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 1.0}]
load_stage eco $corner
source $flow/lib/corners.tcl
read_spef [corner_spef $build/eco.spef $corner]

# name, start pattern, end pattern (port: a port of the level), by the
# level's module, so that every top of the same module takes the same classes
set classes(ifp_partition) {
  "SRAM read: lane banks"          *u_bank?.u_macro*          *
  "SRAM read: corner-turn banks"   *u_corner_turn.u_bank_?.u_macro* *
  "SRAM read: window table"        *u_window.u_table.u_macro* *
  "input ports: beat bus"          port:beat_*                *
  "input ports: spec_ready"        port:spec_ready            *
  "input ports: others"            port:*                     *
  "output ports"                   *                          port:*
  "SRAM inputs"                    *                          *u_macro*
  "butterfly and multipliers"      *u_fft*                    *
  "butterfly and multipliers"      *                          *u_fft*
  "phase rotation"                 *u_cordic*                 *
  "phase rotation"                 *                          *u_cordic*
  "spectrum reader"                *u_reader*                 *
  "spectrum reader"                *                          *u_reader*
  "scaling and output"             *u_scale*                  *
  "scaling and output"             *u_output*                 *
  "scaling and output"             *u_spectrum_port*          *
  "load and window"                *u_load*                   *
  "load and window"                *u_window*                 *
  "corner turn and pixel sums"     *u_corner_turn*            *
  "corner turn and pixel sums"     *                          *u_corner_turn*
  "other"                          *                          *
}
set classes(ifp_top) {
  "SRAM read: merge buffer"        *u_merge.u_buffer.u_macro* *
  "SRAM read: register table"      *u_gather.u_reg_table.u_macro* *
  "partition outputs"              *u_partition?/*            *
  "partition inputs"               *                          *u_partition?/*
  "input ports: AXI read"          port:m_axi_*               *
  "input ports: others"            port:*                     *
  "output ports: AXI read"         *                          port:m_axi_*
  "output ports: others"           *                          port:*
  "SRAM inputs"                    *                          *u_macro*
  "return path and gather"         *u_gather*                 *
  "return path and gather"         *u_id_table*               *
  "return path and gather"         *                          *u_gather*
  "merge"                          *u_merge*                  *
  "merge"                          *                          *u_merge*
  "other"                          *                          *
}

if {![info exists classes($design(top))]} {
  puts "path classes: no classes for $design(top), the module of $level"
  exit 1
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  return [get_full_name $pin]
}

proc class_of {start end} {
  global classes design
  foreach {name start_pattern end_pattern} $classes($design(top)) {
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "path classes of $level: corner $corner, constraints $::env(SDC), setup endpoints below $slack_max ns"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_max]
set worst [dict create]
set counts [dict create]
set failing [dict create]
foreach end $ends {
  set start [point_name [get_property $end startpoint]]
  set finish [point_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set class [class_of $start $finish]
  dict incr counts $class
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_property $end startpoint] [get_property $end endpoint]]
  }
}
puts $report [format "\n%-32s %9s %9s %9s" class worst_ns below failing]
set order {}
dict for {class entry} $worst {
  lappend order [list [lindex $entry 0] $class]
}
foreach item [lsort -real -index 0 $order] {
  set class [lindex $item 1]
  set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts $report [format "%-32s %9.3f %9d %9d" $class [lindex $item 0] [dict get $counts $class] $fails]
}
puts $report "endpoints below $slack_max ns: [llength $ends]"
close $report
foreach item [lsort -real -index 0 $order] {
  set class [lindex $item 1]
  lassign [dict get $worst $class] slack from to
  set path_report [open $::env(REPORT) a]
  puts $path_report "\n==== worst of class: $class ([format %.3f $slack] ns)"
  close $path_report
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
}
puts "path classes: [llength $ends] endpoints below $slack_max ns in [dict size $worst] classes"
