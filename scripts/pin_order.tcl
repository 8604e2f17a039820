set level $::env(LEVEL)
set root [pwd]
foreach {name folder} {BUILD_DIR build KIT_DIR build/kit FLOW_DIR flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $root/$folder
  }
}
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/$level/eco.def"}]
set views $::env(VIEWS)
set view_file [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "$views/${level}_pin_order.txt"}]

proc refuse {text} {
  global view_file
  file delete $view_file
  puts "pin order: $text"
  exit 1
}

# inputs
set sdc_files {}
foreach mode {func shift} {
  lappend sdc_files $mode $views/${level}_$mode.sdc
}
foreach file [list $::env(KIT_DIR)/kit.tcl $::env(FLOW_DIR)/$level/setup.tcl $def_file {*}[dict values $sdc_files]] {
  if {![file readable $file]} {
    refuse "cannot read $file"
  }
}
source $::env(KIT_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# The written constraints must read without the sign-off installation: every
# command, bracketed ones included, must be plain SDC.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports group_path list
  set set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
  set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

# port names of a command, from its get_ports lists
proc ports_of {command} {
  set names {}
  foreach {whole list} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
    lappend names {*}$list
  }
  foreach {whole name} [regexp -all -inline {get_ports ([^\s\{\]]+)\]} $command] {
    lappend names $name
  }
  return $names
}

set budgets {}
set domains {}
foreach {mode file} $sdc_files {
  set channel [open $file]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  if {[string first /opt/signoff $text] >= 0} {
    refuse "$file names /opt/signoff"
  }
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [list [lindex [split $line] 0]]
    set unbraced [regsub -all {\{[^\{\}]*\}} $line {{}}]
    foreach {whole word} [regexp -all -inline {\[\s*([^\s\]]+)} $unbraced] {
      lappend words $word
    }
    foreach word $words {
      if {$word ni $sdc_commands} {
        refuse "$file uses '$word', which is not an SDC command"
      }
    }
    set command [lindex [split $line] 0]
    set value [lindex [regexp -inline {^\S+\s+(-?[\d.]+)\s} $line] 1]
    set clock [lindex [regexp -inline {\-clock \[get_clocks \{?([^\s\}\]]+)} $line] 1]
    foreach port [ports_of $line] {
      switch -- $command {
        create_clock {
          set period [lindex [regexp -inline {\-period ([\d.]+)} $line] 1]
          dict set budgets $port $mode [format "clock:%.3f" $period]
          dict set domains $port $mode [lindex [regexp -inline {\-name (\S+)} $line] 1]
        }
        set_input_delay - set_output_delay {
          if {[string match "* -max *" $line]} {
            set direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
            dict set budgets $port $mode [format "%s:%.3f" $direction $value]
            dict set domains $port $mode $clock
          }
        }
        set_max_delay {
          if {[regexp {\-from \[get_ports} $line] && ![dict exists $budgets $port $mode]} {
            dict set budgets $port $mode [format "max:%.3f" [lindex [regexp -inline {([\d.]+)$} $line] 1]]
          }
        }
        set_case_analysis {
          dict set budgets $port $mode "case:[lindex [split $line] 1]"
        }
      }
    }
  }
}

# the physical and timing views, then each SDC read as the integrator would
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef [concat $kit(macro_lefs) $design(extra_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs,slow) $design(extra_libs,slow)] {
  read_liberty $lib
}
if {[catch {read_def $def_file} message]} {
  refuse "read_def: $message"
}
foreach {mode file} $sdc_files {
  if {[catch {read_sdc $file} message]} {
    refuse "$file does not read: $message"
  }
}

# pins by edge, each edge in the order that the interface counts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [$box dx] == 0} {
    refuse "$name has no pin shape"
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } else {
    refuse "$name is not on an edge"
  }
  if {$edge in {south north}} {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {double([$box dx]) / $dbu}]
  } else {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set width [expr {double([$box dy]) / $dbu}]
  }
  set domain -
  foreach mode {func shift} {
    if {[dict exists $domains $name $mode]} {
      set domain [dict get $domains $name $mode]
      break
    }
  }
  set budget {}
  foreach mode {func shift} {
    lappend budget [expr {[dict exists $budgets $name $mode] ? [dict get $budgets $name $mode] : "-"}]
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list [lsearch {south east north west} $edge] $offset $edge $name $direction $layer $width $domain {*}$budget]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set out [open $view_file w]
puts $out "pin order of $level"
puts $out "layout: $def_file"
puts $out "budgets: [join [dict values $sdc_files] {, }]"
puts $out ""
puts $out "Offsets are in um from the die's south-west corner to the pin centre, west to east on the south"
puts $out "and north edges and south to north on the west and east edges. Budgets are in ns: the input"
puts $out "(in) or output (out) delay against the clock, a maximum delay from the pin (max), the period"
puts $out "of a clock pin (clock) or the value held by case analysis (case)."
puts $out ""
puts $out [format "%-6s %5s  %-22s %-6s %-6s %10s %6s  %-10s  %-12s %-12s" edge order pin dir layer offset width clock func shift]
set count 0
set edge_count {}
foreach row $rows {
  lassign $row index offset edge name direction layer width domain func shift
  dict incr edge_count $edge
  puts $out [format "%-6s %5d  %-22s %-6s %-6s %10.3f %6.3f  %-10s  %-12s %-12s" \
    $edge [dict get $edge_count $edge] $name $direction $layer $offset $width $domain $func $shift]
  incr count
}
close $out
puts "pin order: $count pins ([join [lmap {edge number} $edge_count {list $edge $number}] {, }]) written to $view_file"
