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

# one corner, or several as scenes of one session
proc read_timing_views {corners} {
  global kit design
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $kit(libs,$corner) $design(extra_libs,$corner)] {
      read_liberty {*}$scene $lib
    }
  }
}

proc read_constraints {} {
  global kit
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $kit(setrc)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc load_stage {stage corners} {
  global build kit
  read_timing_views $corners
  read_db $build/$stage.odb
  read_constraints
  apply_kit_rules
  set_dont_use $kit(dont_use)
}

# The kit's estimate rules store a tenth of the technology LEF's via
# resistance in the database, which the extractor would take. Each cut layer
# gets the LEF's value back first, as sign-off's extraction reads it.
proc extract_wires {} {
  global kit
  set tech [ord::get_db_tech]
  set file [open $kit(tech_lef)]
  set layer ""
  set cut 0
  set restored {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      dict set restored $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  if {[dict size $restored] == 0} {
    error "extract_wires: $kit(tech_lef) gives no cut layer resistance"
  }
  set text {}
  dict for {name ohms} $restored {
    lappend text "$name $ohms"
  }
  puts "extract_wires: cut layer resistance [join $text {, }] ohm"
  extract_parasitics -ext_model_file $kit(rcx_rules)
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

proc pin_of {iterm} {
  return [get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc late_arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# clock pins of the flops that capture the read data of one memory port (A or B)
proc capture_clock_pins {memory port} {
  set pins {}
  foreach iterm [$memory getITerms] {
    if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach inst [capture_cells [$iterm getNet] $memory] {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend pins $clock
      }
    }
  }
  return $pins
}

proc earliest_arrival {iterms} {
  set earliest {}
  foreach iterm $iterms {
    set arrival [late_arrival $iterm]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# A memory's clock pin moves up its tree, one buffer level at a time, while
# it stays at most limit ns ahead of the earliest of its capture registers.
proc advance_memory_clock {memory limit} {
  foreach clock_pin [$memory getITerms] {
    set name [[$clock_pin getMTerm] getName]
    if {![regexp {^([AB])_CLK$} $name -> port] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set captures [capture_clock_pins $memory $port]
    if {[llength $captures] == 0} {
      continue
    }
    set capture [earliest_arrival $captures]
    set start [late_arrival $clock_pin]
    while 1 {
      set net [$clock_pin getNet]
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upstream
      estimate_parasitics -placement
      if {$capture - [late_arrival $clock_pin] > $limit} {
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        break
      }
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
    puts [format "clock: %s/%s from %.3f to %.3f ns ahead of its capture registers" [$memory getName] $name \
      [expr {$capture - $start}] [expr {$capture - [late_arrival $clock_pin]}]]
  }
}

# Each memory port's clock against its capture registers, with the worst
# setup and hold slack at that port's own inputs, which a lead takes from
# and gives to.
proc report_memory_clocks {file_name} {
  set out [open $file_name w]
  foreach memory [find_macros RM_IHPSG13_*] {
    foreach clock_pin [$memory getITerms] {
      if {![regexp {^([AB])_CLK$} [[$clock_pin getMTerm] getName] -> port] || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set setup ""
      set hold ""
      foreach iterm [$memory getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_* $name] || $name eq "${port}_CLK" || ![$iterm isInputSignal]
            || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [pin_of $iterm]
        foreach {kind property} {setup slack_max hold slack_min} {
          set slack [get_property $pin $property]
          if {[string is double -strict $slack] && ([set $kind] eq "" || $slack < [set $kind])} {
            set $kind $slack
          }
        }
      }
      set captures [capture_clock_pins $memory $port]
      set line [format "%s/%s_CLK arrival %.3f ns" [$memory getName] $port [late_arrival $clock_pin]]
      if {[llength $captures] > 0} {
        set capture [earliest_arrival $captures]
        append line [format ", earliest capture register %.3f ns, %.3f ns ahead" $capture \
          [expr {$capture - [late_arrival $clock_pin]}]]
      }
      foreach kind {setup hold} {
        append line [expr {[set $kind] eq "" ? ", $kind at its inputs not timed" \
          : [format ", %s at its inputs %.3f ns" $kind [set $kind]]}]
      }
      puts $out $line
    }
  }
  close $out
}

# bands: a list of {patterns x_min x_max}; cells whose names match are moved
# across into their band, at the height where the placer left them
proc keep_in_bands {bands} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {patterns x_min x_max} $bands {
    set low [expr {round($x_min * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set high [expr {round($x_max * $dbu) - [[$inst getMaster] getWidth]}]
          lassign [$inst getLocation] x y
          if {$x < $low || $x > $high} {
            $inst setLocation [expr {min(max($x, $low), $high)}] $y
            incr moved
          }
          break
        }
      }
    }
    puts "place: $moved cells of $patterns moved into x $x_min to $x_max um"
  }
}

# boxes: a list of {patterns x_min y_min x_max y_max}; cells whose names
# match are moved to the nearest place inside their box
proc keep_in_boxes {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {patterns x_min y_min x_max y_max} $boxes {
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set master [$inst getMaster]
          lassign [$inst getLocation] x y
          set new_x [expr {min(max($x, round($x_min * $dbu)), round($x_max * $dbu) - [$master getWidth])}]
          set new_y [expr {min(max($y, round($y_min * $dbu)), round($y_max * $dbu) - [$master getHeight])}]
          if {$new_x != $x || $new_y != $y} {
            $inst setLocation $new_x $new_y
            incr moved
          }
          break
        }
      }
    }
    puts "place: $moved cells of $patterns moved into x $x_min to $x_max um, y $y_min to $y_max um"
  }
}

# Timing repair removes buffers that gain it nothing, port buffers on paths
# that case analysis turns off among them, so the buffer on every port stays
# by dont_touch.
proc keep_port_buffers {} {
  global design
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $design(port_buffer)} {
        set_dont_touch [get_cells [list [$inst getName]]]
        incr kept
      }
    }
  }
  puts "place: $kept port buffers kept"
}

# Each port buffer is moved to its pin, so that the pin's net stays short.
# The partition's hand-off model takes an input's net as one capacitance at
# the pin and an output's as the buffer's own load, which misreads a long net
# at the top either way.
proc place_port_buffers {} {
  global design
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || $direction ni {INPUT OUTPUT} || [$bterm getName] eq $design(clock_port)} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] ne $design(port_buffer) || [$inst isFixed]} {
        continue
      }
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "place: $moved port buffers moved to their pins"
}
