set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# every flop becomes its scan twin under the same name, with the scan enable
# wired and the scan data left open for stitching
proc scan_replace {enable} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: $swapped flops replaced"
  return $swapped
}

# Synthesis ties the test enable of the clock gates that it infers to a
# constant, so they would stop the shift clock. Each such gate takes the scan
# enable instead: the gate is open in shift, and with scan_en low it works
# as the RTL's enable, which the register proofs hold it to. The RTL's own
# gates keep test_mode.
proc connect_gate_test_enables {enable test_mode} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set test_net [port_net $test_mode]
  set moved 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || ![string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$pin getNet] ne $test_net && [$pin getNet] ne $enable_net} {
      $pin disconnect
      $pin connect $enable_net
      incr moved
    }
  }
  puts "scan: $moved inferred clock gates given the scan enable as test enable"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that clocks an instance pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop is a first synchronizer stage when its data comes from a port, a
# tie cell or a flop of another clock, through buffers and inverters too.
# A chain must not end on one.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_*df* $master]} {
      return [expr {[clock_source [$source findITerm CLK]] ne $clock}]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# chains: a list of {index clock}; the flops of each clock are ordered along
# the rows and cut into equal parts
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [expr {round($::design(row_height) * $dbu)}]
  array set flops {}
  foreach inst [$block getInsts] {
    # spare flops have their clock and reset tied off, so they join no chain
    # until an ECO puts one to use and stitches it in metal
    if {[string match spare* [$inst getName]]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      set clock [clock_source [$inst findITerm CLK]]
      lassign [$inst getLocation] x y
      set band [expr {$y / (4 * $row)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend flops($clock) [list $band $key $inst]
    }
  }
  foreach {index clock} [join $chains] {
    lappend per_clock($clock) $index
  }
  foreach clock [array names flops] {
    if {![info exists per_clock($clock)]} {
      error "scan: [llength $flops($clock)] flops on clock '$clock' have no chain"
    }
  }
  foreach clock [array names per_clock] {
    if {![info exists flops($clock)]} {
      error "scan: no flop on clock $clock for chains $per_clock($clock)"
    }
    set ordered {}
    foreach entry [lsort -command compare_scan_places $flops($clock)] {
      lappend ordered [lindex $entry 2]
    }
    set count [llength $per_clock($clock)]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set index [lindex $per_clock($clock) $part]
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      stitch_chain $index $clock [lrange $ordered $first $last]
    }
  }
}

proc compare_scan_places {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}

proc stitch_chain {index clock members} {
  set block [ord::get_db_block]

  # move a first synchronizer stage away from the end of the chain
  set end [expr {[llength $members] - 1}]
  for {set i $end} {$i >= 0 && [first_stage [lindex $members $i] $clock]} {incr i -1} {}
  if {$i < 0} {
    error "scan: chain $index holds only first synchronizer stages"
  }
  if {$i != $end} {
    set tail [lindex $members $i]
    set members [linsert [lreplace $members $i $i] end $tail]
  }

  # The RTL leaves the scan input open, so the port buffers passed it by. It
  # gets a buffer of its own here, as every other input has one.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::design(port_buffer)] "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_chain_$index"]
  [$buffer findITerm A] connect [port_net "scan_in\[$index\]"]
  [$buffer findITerm X] connect $previous
  lassign [[lindex $members 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells scan_in_buffer_$index]

  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      $q connect $previous
    }
  }

  lassign [[lindex $members end] getLocation] x y
  drive_scan_out $index $previous $x $y
  puts "scan: chain $index on $clock, [llength $members] flops"
}

# The RTL ties the scan output, and synthesis may share that tie with other
# constant outputs, so the port leaves its net for one of its own, driven by
# a buffer at x y. A port buffer or tie left without loads goes.
proc drive_scan_out {index from x y} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unloaded $old
  }
  set out [odb::dbNet_create $block "scan_out_chain_$index"]
  $port connect $out
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::design(port_buffer)] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells scan_out_buffer_$index]
}

proc remove_unloaded {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Chains through a partition: the top's scan output k takes the partition's
# scan output k - first, for each partition and the first chain it carries.
proc join_partition_chains {partitions} {
  set block [ord::get_db_block]
  foreach {name first} $partitions {
    set partition [$block findInst $name]
    if {$partition eq "NULL"} {
      error "scan: no partition $name"
    }
    foreach iterm [$partition getITerms] {
      if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        continue
      }
      set index [expr {$first + $bit}]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
        $iterm connect $net
      }
      lassign [$iterm getAvgXY] found x y
      drive_scan_out $index $net $x [expr {[[$partition getBBox] yMin] - round(2 * $::design(row_height) * [$block getDbUnitsPerMicron])}]
      puts "scan: chain $index through $name"
    }
  }
}
