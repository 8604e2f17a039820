set level $::env(LEVEL)
set flow $::env(FLOW_DIR)
set build $::env(BUILD_DIR)/$level
source $::env(KIT_DIR)/kit.tcl
source $flow/$level/setup.tcl
file mkdir $build/reports

proc read_physical_views {} {
  global kit design
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach lef [concat $kit(macro_lefs) $design(extra_lefs)] {
    read_lef $lef
  }
}

proc read_timing_views {corner} {
  global kit design
  foreach lib $kit(libs,$corner) {
    read_liberty $lib
  }
  foreach lib $design(extra_libs,$corner) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global kit
  read_sdc $::env(SDC)
  source $kit(setrc)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc load_stage {stage corner} {
  global build
  read_timing_views $corner
  read_db $build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

# instances of macros whose master and name match the patterns; the name is
# matched as the netlist spells it, without the escapes of the database
proc find_macros {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc find_macro {master_pattern name_pattern} {
  set found [find_macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $master_pattern $name_pattern, expected one"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# lower left corner at x y, snapped to the site and row grid
proc place_memory {inst x y orientation} {
  global design
  set x [snap $x $design(site_width)]
  set y [snap $y $design(row_height)]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc apply_kit_rules {} {
  global kit
  set_placement_padding -masters $kit(padded_masters) -left 1 -right 1
  set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)
}

proc report_stage_timing {stage} {
  global build
  set out $build/reports/${stage}_timing.rpt
  report_worst_slack -max > $out
  report_tns >> $out
  report_worst_slack -min >> $out
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $out
  report_checks -path_delay min -group_path_count 3 >> $out
  puts [format "%s: wns %.3f tns %.3f hold %.3f" $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# The flops that capture a memory's read data go right at its output pins,
# on the pin side, since the slow read leaves little time for wire. A flop
# with a load enable is reached through the gates that hold its value.
proc place_capture_registers {} {
  global design
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {round(($design(halo) + 1.0) * $dbu)}]
  set moved 0
  foreach memory [find_macros RM_IHPSG13_*] {
    set box [$memory getBBox]
    foreach iterm [$memory getITerms] {
      if {![string match {?_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $gap - round($design(row_height) * $dbu)}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      foreach inst [capture_cells [$iterm getNet] $memory] {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "place: $moved cells of the read data registers moved to their memory pins"
}

# the flops that a read data net reaches through at most two gates, and those gates
proc capture_cells {net memory {depth 2}} {
  set cells {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {$inst eq $memory || ![$sink isInputSignal]} {
      continue
    }
    if {[[$sink getMTerm] getName] eq "D"} {
      lappend cells $inst
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set beyond [capture_cells [$output getNet] $memory [expr {$depth - 1}]]
        if {[llength $beyond] > 0} {
          lappend cells $inst {*}$beyond
        }
      }
    }
  }
  return [lsort -unique $cells]
}
