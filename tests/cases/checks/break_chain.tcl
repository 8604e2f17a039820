# usage: env IN=LAYOUT OUT=COPY.def FAULTS="long cut ring" [LEVEL=LEVEL] \
#   openroad -exit -no_init tests/cases/checks/break_chain.tcl
set root [pwd]
foreach {name folder} {BUILD_DIR build KIT_DIR build/kit FLOW_DIR flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $root/$folder
  }
}
set faults [expr {[info exists ::env(FAULTS)] ? $::env(FAULTS) : ""}]
if {![info exists ::env(IN)] || ![info exists ::env(OUT)] || ![llength $faults]} {
  puts stderr "break_chain: IN, OUT and FAULTS must be set"
  exit 1
}
foreach fault $faults {
  if {$fault ni {long cut ring}} {
    puts stderr "break_chain: unknown fault $fault, wanted long, cut or ring"
    exit 1
  }
}

# layout
if {[file extension $::env(IN)] eq ".odb"} {
  read_db $::env(IN)
} else {
  source $::env(KIT_DIR)/kit.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach lef [concat $kit(macro_lefs) $design(extra_lefs)] {
    read_lef $lef
  }
  read_def $::env(IN)
}
set block [ord::get_db_block]
set db [ord::get_db]

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# repeaters in a row in front of a net, nearest first
proc run_before {net} {
  set run {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![is_repeater $inst] || $input eq "NULL" || [$input getNet] eq "NULL" || $inst in $run} {
      break
    }
    lappend run $inst
    set net [$input getNet]
  }
  return $run
}

proc element_name {element} {
  if {[string match *dbBTerm* $element]} {
    return [$element getName]
  }
  return "[[$element getInst] getName]/[[$element getMTerm] getName]"
}

# the chain element with the longest run of repeaters in front of it
proc longest_run {} {
  global block
  set elements {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ifp_partition"} {
      foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend elements $iterm
        }
      }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      lappend elements [$inst findITerm SCD]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend elements $bterm
    }
  }

  set best {}
  set best_length 0
  foreach element $elements {
    if {[$element getNet] eq "NULL"} {
      continue
    }
    set run [run_before [$element getNet]]
    if {[llength $run] > $best_length} {
      set best [list $element $run]
      set best_length [llength $run]
    }
  }
  if {$best_length == 0} {
    puts stderr "break_chain: no chain element behind a repeater"
    exit 1
  }
  lassign $best element run
  puts "break_chain: [llength $run] repeaters in a row before [element_name $element], last [[lindex $run 0] getName]"
  return $best
}

proc add_cell {master name input output x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [output_of $inst] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

foreach fault $faults {
  lassign [longest_run] element run
  set last [lindex $run 0]
  set net [$element getNet]
  lassign [$last getLocation] x y

  switch $fault {
    long {
      # Ten buffers and an inverter go between the last repeater and the
      # element, so the run passes eight and the chain turns inverted.
      $element disconnect
      set previous $net
      for {set i 0} {$i < 11} {incr i} {
        set next [odb::dbNet_create $block chain_long_net_$i]
        add_cell [expr {$i < 10 ? "sg13g2_buf_1" : "sg13g2_inv_1"}] chain_long_$i $previous $next $x $y
        set previous $next
      }
      $element connect $previous
      puts "long: 11 repeaters put before [element_name $element]"
    }
    cut {
      # A port taken off its net would drop out of the DEF, so a port is
      # cut at the repeater's output instead.
      if {[string match *dbBTerm* $element]} {
        [output_of $last] disconnect
        puts "cut: output of [$last getName] taken off [$net getName] before [element_name $element]"
      } else {
        $element disconnect
        puts "cut: [element_name $element] taken off [$net getName] behind [$last getName]"
      }
    }
    ring {
      # A buffer from the element's net back to the last repeater's input
      # closes a ring, which gives that input net a second driver.
      set input [[$last findITerm A] getNet]
      add_cell sg13g2_buf_1 chain_ring $net $input $x $y
      puts "ring: chain_ring drives [$input getName] from [$net getName]"
    }
  }
}

write_def $::env(OUT)
