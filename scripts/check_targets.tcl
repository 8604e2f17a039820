set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set root [pwd]
foreach {name folder} {BUILD_DIR build KIT_DIR build/kit FLOW_DIR flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $root/$folder
  }
}
set kit_dir $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/$level/$stage.def"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::env(BUILD_DIR)/$level/reports/targets_$stage.rpt"}]

set failures 0
set lines {}

proc result {status name text} {
  global failures lines
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-12s %-16s %s" $status $name $text]
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures lines report_file level stage def_file
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out "floorplan and scan targets, $level at $stage"
  puts $out "layout: $def_file"
  puts $out ""
  foreach line $lines {
    puts $out $line
  }
  puts $out ""
  puts $out [expr {$failures ? "targets: $failures failed" : "targets: all met"}]
  close $out
  puts [expr {$failures ? "targets: $failures failed" : "targets: all met"}]
  exit [expr {$failures ? 1 : 0}]
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

source [file dirname [info script]]/free_area.tcl

# inputs
foreach file [list $kit_dir/kit.tcl $flow_dir/$level/setup.tcl $def_file] {
  if {![file readable $file]} {
    result FAIL inputs "cannot read $file"
    finish
  }
}
source $kit_dir/kit.tcl
source $flow_dir/$level/setup.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef [concat $kit(macro_lefs) $design(extra_lefs)] {
  if {![file readable $lef]} {
    result FAIL inputs "cannot read $lef"
    finish
  }
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  result FAIL inputs "read_def: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result FAIL inputs "no block in $def_file"
  finish
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
# the core as the floorplan set it; the rows' outline shrinks where macros cut them
set margin_x [expr {round($design(margin_x) * $dbu)}]
set margin_y [expr {round($design(margin_y) * $dbu)}]
set core [odb::new_Rect [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
  [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]]

# partitions are the instances that the setup's partition chains run through
set partition_names [dict keys $design(partition_chains)]
set partition_masters {}
foreach name $partition_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
set partition_masters [lsort -unique $partition_masters]
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $partition_masters} {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}
set halo [expr {round($design(halo) * $dbu)}]

proc halo_box {inst} {
  global halo
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# utilization
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match *fill* $name] || [string match *decap* $name] || [string match *tap* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
set areas [free_area $block $halo]
set free [dict get $areas free]
if {$free <= 0} {
  result FAIL utilization "no core area is left outside the macros, halos and placement blockages"
} else {
  set utilization [expr {100.0 * $cell_area / $free}]
  set square [expr {double($dbu) * $dbu}]
  set text [format "%.1f%% (%d cells, %.0f um2 over %.0f um2 of core less macros with %s um halos and placement blockages), target 62%%" \
    $utilization $cells [expr {$cell_area / $square}] [expr {$free / $square}] $design(halo)]
  append text [format "; core %.0f um2, macros with halos %.0f um2, %d blockages %.0f um2 (%.0f um2 outside the halos)" \
    [expr {[dict get $areas core] / $square}] [expr {[dict get $areas macros] / $square}] \
    [dict get $areas blockage_count] [expr {[dict get $areas blockages] / $square}] [expr {[dict get $areas beyond] / $square}]]
  if {$stage ne "place"} {
    result REPORT utilization "$text; the 55 to 65% band holds at placement only"
  } elseif {$utilization > 65.0 || $utilization < 55.0} {
    result FAIL utilization "$text, outside 55 to 65%"
  } else {
    result PASS utilization $text
  }
}

# keep-outs
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach macro [concat $macros $partitions] {
    if {[overlaps $box [halo_box $macro]]} {
      incr intruders
      if {$example eq ""} {
        set example "[$inst getName] in the halo of [$macro getName]"
      }
      break
    }
  }
}
set text "[llength $macros] macros and [llength $partitions] partitions with $design(halo) um halos"
if {$intruders} {
  result FAIL keep-outs "$intruders cells inside a halo, first $example"
} else {
  result PASS keep-outs "no cell inside a halo of $text"
}

# macro placement
set misplaced {}
foreach inst [concat $macros $partitions] {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend misplaced "$name orientation [$inst getOrient]"
  }
  if {![$inst isPlaced]} {
    lappend misplaced "$name not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misplaced "$name outside the core"
  }
}
set all [concat $macros $partitions]
for {set i 0} {$i < [llength $all]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $all]} {incr j} {
    set a [lindex $all $i]
    set b [lindex $all $j]
    if {[overlaps [box_list [$a getBBox]] [box_list [$b getBBox]]]} {
      lappend misplaced "[$a getName] overlaps [$b getName]"
    }
  }
}
if {[llength $all] == 0} {
  result FAIL macros "no macro in the layout"
} elseif {[llength $misplaced]} {
  result FAIL macros "[llength $misplaced] faults: [join [lrange $misplaced 0 4] {; }]"
} else {
  result PASS macros "[llength $all] macros inside the core, R0 or MX, none overlapping"
}

# pins by edge
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The specification's pin table under a section title gives each port's edge
# and order, the place of its group along the edge. A table row names a bus
# as name[high:low]; a row that starts blank continues the one above.
proc pin_table {file title} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines $title]
  if {$start < 0} {
    error "no section '$title' in $file"
  }
  set borders {}
  for {set i $start} {$i < [llength $lines] && [llength $borders] < 3} {incr i} {
    if {[regexp {^=+( +=+)+ *$} [lindex $lines $i]]} {
      lappend borders $i
    }
  }
  if {[llength $borders] < 3} {
    error "no table under '$title' in $file"
  }
  lassign $borders top middle bottom
  set starts [lmap run [regexp -all -indices -inline {=+} [lindex $lines $top]] {lindex $run 0}]
  set fields {}
  for {set i 0} {$i < [llength $starts]} {incr i} {
    set end [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}]] - 1 : "end"}]
    lappend fields [list [lindex $starts $i] $end]
  }
  set columns [lmap field $fields {string trim [string range [lindex $lines [expr {$top + 1}]] {*}$field]}]
  foreach column {port edge order} {
    if {[lsearch -exact $columns $column] < 0} {
      error "the table under '$title' has no $column column"
    }
  }
  set table {}
  for {set i [expr {$middle + 1}]} {$i < $bottom} {incr i} {
    set row [lmap field $fields {string trim [string range [lindex $lines $i] {*}$field]}]
    set port [lindex $row [lsearch -exact $columns port]]
    if {$port eq ""} {
      continue
    }
    set place [list [lindex $row [lsearch -exact $columns edge]] [lindex $row [lsearch -exact $columns order]]]
    if {[lindex $place 0] ni {south north west east} || ![string is integer -strict [lindex $place 1]]} {
      error "row '$port' under '$title' has edge '[lindex $place 0]' and order '[lindex $place 1]'"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set table "$base\[$bit\]" $place
      }
    } else {
      dict set table $port $place
    }
  }
  return $table
}

# Of pins sorted along an edge, as {offset order name}, those that break the
# order: all but one longest run whose order never decreases, so that a
# single moved pin is named rather than the group it moved across.
proc out_of_order {pins} {
  set tails {}
  set tail_orders {}
  set parents {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set order [lindex $pins $i 1]
    set low 0
    set high [llength $tail_orders]
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $tail_orders $middle] > $order} {
        set high $middle
      } else {
        set low [expr {$middle + 1}]
      }
    }
    lappend parents [expr {$low > 0 ? [lindex $tails [expr {$low - 1}]] : -1}]
    if {$low == [llength $tails]} {
      lappend tails $i
      lappend tail_orders $order
    } else {
      lset tails $low $i
      lset tail_orders $low $order
    }
  }
  set kept {}
  for {set i [lindex $tails end]} {$i ne "" && $i >= 0} {set i [lindex $parents $i]} {
    dict set kept $i 1
  }
  set moved {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {![dict exists $kept $i]} {
      lappend moved [lindex $pins $i]
    }
  }
  return $moved
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}
set misplaced {}
set unplaced 0
foreach bterm $signal_pins {
  if {[llength [$bterm getBPins]] == 0 || [[$bterm getBBox] dx] == 0} {
    incr unplaced
  }
}
set interface [expr {[info exists ::env(INTERFACE)] ? $::env(INTERFACE) : "$root/doc/interface.rst"}]
if {$unplaced} {
  result FAIL pins "$unplaced of [llength $signal_pins] signal pins have no shape"
} elseif {![info exists design(port_table)]} {
  result FAIL pins "the setup names no pin table (design(port_table))"
} elseif {[catch {pin_table $interface $design(port_table)} table]} {
  result FAIL pins "cannot read the pin table: $table"
} else {

  # edge and order against the table
  set by_edge {}
  foreach bterm $signal_pins {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {![dict exists $table $name]} {
      lappend misplaced "$name is not in the pin table"
      continue
    }
    lassign [dict get $table $name] wanted order
    if {$edge ne $wanted} {
      lappend misplaced "$name on the $edge edge, wanted $wanted"
      continue
    }
    set offset [lindex [pin_centre $bterm] [expr {$edge in {south north} ? 0 : 1}]]
    dict lappend by_edge $edge [list $offset $order $name]
  }
  foreach name [dict keys $table] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend misplaced "$name of the pin table is not in the layout"
    }
  }
  set groups {}
  dict for {edge pins} $by_edge {
    set pins [lsort -integer -index 0 $pins]
    foreach pin [out_of_order $pins] {
      lassign $pin offset order name
      lappend misplaced "$name (order $order) at [um $offset] um on the $edge edge is out of order"
    }
    set count [llength [lsort -unique [lmap pin $pins {lindex $pin 1}]]]
    lappend groups "$edge [llength $pins] in $count group[expr {$count == 1 ? "" : "s"}]"
  }

  # one field, centred, with the clock in its middle
  if {[info exists design(pin_field)]} {
    set xs {}
    foreach bterm $signal_pins {
      lappend xs [lindex [pin_centre $bterm] 0]
    }
    set xs [lsort -integer $xs]
    set west [lindex $xs 0]
    set east [lindex $xs end]
    set span [expr {$east - $west}]
    set limit [expr {round($design(pin_field) * $dbu)}]
    set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$span > $limit} {
      lappend misplaced "pin field [um $span] um wide, more than $design(pin_field) um"
    }
    if {abs(($west + $east) / 2 - $die_centre) > $limit / 20} {
      lappend misplaced "pin field centred at [um [expr {($west + $east) / 2}]] um, die centre at [um $die_centre] um"
    }
    set clock [$block findBTerm $design(clock_port)]
    if {$clock eq "NULL"} {
      lappend misplaced "no port $design(clock_port)"
    } elseif {abs([lindex [pin_centre $clock] 0] - ($west + $east) / 2) > $span / 20} {
      lappend misplaced "$design(clock_port) at [um [lindex [pin_centre $clock] 0]] um, outside the middle tenth of the field"
    }
  }
  if {[info exists design(east_pins_south_half)] && $design(east_pins_south_half)} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach bterm $signal_pins {
      if {[pin_edge $bterm] eq "east" && [lindex [pin_centre $bterm] 1] > $middle} {
        lappend misplaced "[$bterm getName] in the north half of the east edge"
      }
    }
  }
  if {[llength $misplaced]} {
    result FAIL pins "[llength $misplaced] faults: [join [lrange $misplaced 0 4] {; }]"
  } else {
    result PASS pins "[llength $signal_pins] pins on the edges and in the order of the pin table: [join $groups {, }]"
  }
}

# channels between neighbouring partitions of a row
if {[llength $partition_names]} {
  # a row: partitions whose heights overlap the lowest one's
  set rows {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions] {
    set first [lindex $rows end 0]
    if {$first ne "" && [[$inst getBBox] yMin] < [[$first getBBox] yMax]} {
      lset rows end [concat [lindex $rows end] [list $inst]]
    } else {
      lappend rows [list $inst]
    }
  }
  set widths {}
  set wide {}
  foreach row $rows {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set west [lindex $sorted [expr {$i - 1}]]
      set east [lindex $sorted $i]
      set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
      lappend widths [um $gap]
      if {$gap > 40 * $dbu} {
        lappend wide "[$west getName] to [$east getName] [um $gap] um"
      }
    }
  }
  set in_rows [expr {[llength $rows] > 1 ? " in [llength $rows] rows" : ""}]
  if {[llength $partitions] != [llength $partition_names]} {
    result FAIL channels "[llength $partitions] partitions, expected [llength $partition_names]"
  } elseif {[llength $wide]} {
    result FAIL channels "wider than 40 um: [join $wide {; }]"
  } else {
    result PASS channels "channels of $widths um between the partitions$in_rows, limit 40 um"
  }
}

# clock domain of a register pin, through buffers, inverters and clock gates
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
    set net [$input getNet]
  }
  return "unknown"
}

proc is_flop {master} {
  return [string match sg13g2_*df* [$master getName]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return 1
  }
  if {[string match sg13g2_inv_* $name]} {
    return -1
  }
  return 0
}

# the chain elements fed by a net through any number of buffers and
# inverters (scan data pins, partition scan inputs and scan output ports),
# and the loops and open ends met on the way
proc chain_sinks {net inverted visited_name} {
  global kit partition_masters
  upvar $visited_name visited
  set found {}
  set pending [list [list $net $inverted 0]]
  while {[llength $pending]} {
    set pending [lassign $pending next]
    lassign $next net inverted repeaters
    set name [$net getName]
    if {[info exists visited($name)]} {
      lappend found [list loop $name $inverted $repeaters]
      continue
    }
    set visited($name) 1

    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted $repeaters]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      # a net whose only load is an antenna diode is open
      if {$master ne $kit(antenna_cell)} {
        incr loads
      }
      if {$master in $partition_masters} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition $iterm $inverted $repeaters]
        }
        continue
      }
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list flop $inst $inverted $repeaters]
        continue
      }
      set kind [is_repeater $inst]
      if {$kind == 0} {
        continue
      }
      set flip [expr {$kind < 0 ? !$inverted : $inverted}]
      set driven 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $flip [expr {$repeaters + 1}]]
          set driven 1
        }
      }
      if {!$driven} {
        lappend found [list open [$inst getName] "has an open output" [expr {$repeaters + 1}]]
      }
    }
    if {$loads == 0} {
      lappend found [list open $name "has no load" $repeaters]
    }
  }
  return $found
}

proc repeater_count {number} {
  return [expr {$number == 1 ? "1 repeater" : "$number repeaters"}]
}

proc first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

# scan chains: the level's own, and one through each scan input of a
# partition, numbered on from the partition's first chain
set through_wanted [dict create]
set chain_faults {}
foreach {name first} $design(partition_chains) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend chain_faults "the setup's partition $name is not in the layout"
    continue
  }
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match {scan_in\[*\]} [$mterm getName]]} {
      incr inputs
    }
  }
  for {set k 0} {$k < $inputs} {incr k} {
    dict set through_wanted [expr {$first + $k}] "$name/scan_in\[$k\]"
  }
}
set chain_indices [lsort -integer -unique [concat [dict keys $design(scan_chains)] [dict keys $through_wanted]]]
set chain_count [llength $chain_indices]
set flops {}
# Spare flops have their clock and reset tied off and join no chain; one
# that an ECO put to use is listed in its change list and must be on a chain.
set used_spares {}
if {[info exists ::env(SPARES_USED)]} {
  if {![file readable $::env(SPARES_USED)]} {
    result FAIL inputs "cannot read the change list $::env(SPARES_USED)"
    finish
  }
  set list_file [open $::env(SPARES_USED)]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^\s*(spare\S+)} $line -> name]} {
      lappend used_spares $name
    }
  }
  close $list_file
}
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && [$inst getName] ni $used_spares} {
    continue
  }
  if {[is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
set stitched_claim [expr {[llength $design(scan_chains)] > 0 && $stage ni {floorplan power}}]
set any_stitched 0
foreach inst $flops {
  if {[is_scan_flop $inst] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set any_stitched 1
    break
  }
}
if {!$any_stitched && !$stitched_claim} {
  result "NOT CHECKED" chains "no scan data pin is connected yet and the flow stitches after $stage, so the chains were not checked"
} else {
  set faults $chain_faults
  array set chain_of {}
  set summary {}
  set longest_run 0
  set longest_chain ""
  foreach index $chain_indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "chain $index has no scan_in port net"
      continue
    }
    set net [$port getNet]
    set members {}
    set through {}
    set clocks {}
    set inverted 0
    set end ""
    array unset visited
    while {1} {
      set sinks {}
      set loops {}
      set opens {}
      foreach entry [chain_sinks $net $inverted visited] {
        switch [lindex $entry 0] {
          loop {lappend loops $entry}
          open {lappend opens $entry}
          default {lappend sinks $entry}
        }
      }
      set after "[llength $members] flops[expr {[llength $through] ? " and [join $through {, }]" : ""}]"
      if {[llength $loops]} {
        lassign [lindex $loops 0] kind name inverted repeaters
        lappend faults "chain $index loops after $after, $name is reached a second time [repeater_count $repeaters] past [$net getName]"
        break
      }
      if {[llength $sinks] != 1} {
        set names {}
        foreach sink $sinks {
          set object [lindex $sink 1]
          switch [lindex $sink 0] {
            port {lappend names $object}
            partition {lappend names [[$object getInst] getName]}
            default {lappend names [$object getName]}
          }
        }
        if {[llength $sinks] == 0} {
          set fault "chain $index stops after $after, [$net getName] feeds no scan pin or scan output"
          if {[llength $opens]} {
            lassign [lindex [lsort -integer -decreasing -index 3 $opens] 0] kind name what repeaters
            if {$repeaters} {
              append fault ", and the trace ends [repeater_count $repeaters] on, where $name $what"
            } else {
              append fault ", and $name $what"
            }
          }
          lappend faults $fault
        } else {
          lappend faults "chain $index splits after $after, [$net getName] feeds {$names}"
        }
        break
      }
      lassign [lindex $sinks 0] kind object inverted repeaters
      if {$repeaters > $longest_run} {
        set longest_run $repeaters
        set longest_chain $index
      }
      if {$kind eq "port"} {
        set end $object
        break
      } elseif {$kind eq "partition"} {
        set partition [$object getInst]
        set pin [[$object getMTerm] getName]
        set out_pin [string map {scan_in scan_out} $pin]
        set output [$partition findITerm $out_pin]
        lappend through "[$partition getName]/$pin"
        dict set clocks [clock_of [$partition findITerm core_clk]] 1
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          lappend faults "chain $index: [$partition getName]/$out_pin is open"
          break
        }
        set net [$output getNet]
      } else {
        set name [$object getName]
        if {[info exists chain_of($name)]} {
          lappend faults "chain $index: $name already on chain $chain_of($name)"
          break
        }
        set chain_of($name) $index
        lappend members $object
        dict set clocks [clock_of [$object findITerm CLK]] 1
        set q [$object findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
          set q [$object findITerm Q_N]
          set inverted [expr {!$inverted}]
        }
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
          lappend faults "chain $index: $name has no output net"
          break
        }
        set net [$q getNet]
      }
    }
    if {$end eq ""} {
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "chain $index ends on $end"
    }
    if {[dict size $clocks] != 1} {
      lappend faults "chain $index mixes clocks [dict keys $clocks]"
    }
    if {[llength $members] && [first_stage [lindex $members end]]} {
      lappend faults "chain $index ends on the synchronizer stage [[lindex $members end] getName]"
    }
    if {[llength $members] == 0 && [llength $through] == 0} {
      lappend faults "chain $index holds no flop"
    }
    if {[dict exists $through_wanted $index]} {
      set wanted [dict get $through_wanted $index]
      if {$through ne [list $wanted]} {
        lappend faults "chain $index runs through {$through}, expected $wanted"
      }
    } elseif {[llength $through]} {
      lappend faults "chain $index runs through a partition"
    }
    lappend summary "$index:[llength $members][expr {[llength $through] ? "+[join $through +]" : ""}]/[join [dict keys $clocks] ,][expr {$inverted ? "/inverted" : ""}]"
  }
  set missing 0
  set example ""
  foreach inst $flops {
    if {![info exists chain_of([$inst getName])]} {
      incr missing
      if {$example eq ""} {
        set example [$inst getName]
      }
    }
  }
  if {$missing} {
    lappend faults "$missing of [llength $flops] flops on no chain, first $example"
  }
  if {[llength $faults]} {
    result FAIL chains "[llength $faults] faults: [join [lrange $faults 0 5] {; }]"
  } else {
    set run [expr {$longest_run ? ", at most [repeater_count $longest_run] in a row (chain $longest_chain)" : ""}]
    result PASS chains "$chain_count chains hold all [llength $flops] flops once$run: [join $summary { }]"
  }
}

# spare cells: every planned one in its place with its master, and each
# that no ECO has used with its inputs on its own group's ties and its
# outputs open; every logic cell within reach of a group
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$::env(BUILD_DIR)/$level/reports/spares_plan.rpt"}]
if {![file readable $plan_file]} {
  result FAIL spares "cannot read the spare plan $plan_file"
} else {
  set faults {}
  set planned {}
  set groups [dict create]
  set kinds_of [dict create]
  set plan_in [open $plan_file]
  foreach line [split [read $plan_in] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 8} {
      lappend faults "unreadable plan line '$line'"
      continue
    }
    lappend planned $line
    lassign $line group name master x y orient grid_x grid_y
    dict set groups $group [list $grid_x $grid_y]
    dict lappend kinds_of $group $master
  }
  close $plan_in

  # the plan against the settings: one group at every grid point, each
  # with the kinds and counts set
  lassign $design(spare_area) area_x0 area_y0 area_x1 area_y1
  lassign $design(spare_pitch) pitch_x pitch_y
  set points 0
  for {set grid_y [expr {$area_y0 + $pitch_y / 2}]} {$grid_y < $area_y1} {set grid_y [expr {$grid_y + $pitch_y}]} {
    for {set grid_x [expr {$area_x0 + $pitch_x / 2}]} {$grid_x < $area_x1} {set grid_x [expr {$grid_x + $pitch_x}]} {
      incr points
    }
  }
  if {[dict size $groups] != $points} {
    lappend faults "[dict size $groups] groups planned for $points grid points"
  }
  dict for {group masters} $kinds_of {
    foreach {master count} $design(spare_kinds) {
      set have [llength [lsearch -all -exact $masters $master]]
      if {$have != $count} {
        lappend faults "$group has $have $master, set $count"
      }
    }
  }

  set unused 0
  set spare_cells {}
  foreach line $planned {
    lassign $line group name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    lappend spare_cells $name
    lassign [$inst getLocation] at_x at_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], planned $master"
    }
    if {[um $at_x] != [format %.2f $x] || [um $at_y] != [format %.2f $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name at [um $at_x] [um $at_y] [$inst getOrient], planned $x $y $orient"
    }
    if {$name in $used_spares || [string match sg13g2_tie* $master]} {
      continue
    }
    incr unused
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend faults "$name/$pin is not open"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is open"
        continue
      }
      set driver [driver_of $net]
      set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $wanted
          || ![string match ${group}_* [[$driver getInst] getName]]} {
        lappend faults "$name/$pin is not on a $wanted of $group"
      }
    }
  }
  foreach line $planned {
    lassign $line group name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_tie* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      if {$loads > $design(spare_tie_fanout)} {
        lappend faults "$name drives $loads pins, more than $design(spare_tie_fanout)"
      }
    }
  }

  # reach, from each logic cell's centre to the nearest group's centre
  set centres {}
  foreach group [dict keys $groups] {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach line $planned {
      if {[lindex $line 0] eq $group} {
        set x_sum [expr {$x_sum + [lindex $line 3]}]
        set y_sum [expr {$y_sum + [lindex $line 4]}]
        incr count
      }
    }
    lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare* [$inst getName]] || [$master getType] ne "CORE"
        || [regexp {fill|decap|antenna} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  if {$farthest > $design(spare_reach)} {
    lappend faults [format "%s is %.1f um from the nearest group, reach %.0f um" $farthest_cell $farthest $design(spare_reach)]
  }

  set text [format "%d groups, %d cells (%d used by an ECO), farthest logic cell %.1f um from a group (reach %.0f um)" \
    [dict size $groups] [llength $planned] [llength $used_spares] $farthest $design(spare_reach)]
  if {[llength $faults]} {
    result FAIL spares "[llength $faults] faults: [join [lrange $faults 0 5] {; }]; $text"
  } else {
    result PASS spares $text
  }
}

# routing layers, as set
proc layer_range {text} {
  global tech
  lassign [split $text -] low high
  if {$high eq ""} {
    set high $low
  }
  set low [$tech findLayer $low]
  set high [$tech findLayer $high]
  if {$low eq "NULL" || $high eq "NULL"} {
    return {}
  }
  return [list [$low getRoutingLevel] [$high getRoutingLevel]]
}
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal4 [[$tech findLayer Metal4] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set signal [layer_range $kit(signal_layers)]
set clock [layer_range $kit(clock_layers)]
if {$signal eq "" || $clock eq ""} {
  result FAIL layers "cannot read the layer ranges '$kit(signal_layers)' and '$kit(clock_layers)'"
} elseif {[lindex $signal 0] < $metal1 || [lindex $signal 1] > $metal5} {
  result FAIL layers "signal layers $kit(signal_layers) reach outside Metal1 to Metal5"
} elseif {[lindex $clock 0] < $metal4 || [lindex $clock 1] > $metal5} {
  result FAIL layers "clock layers $kit(clock_layers) reach outside Metal4 and Metal5"
} else {
  result PASS layers "set: signal $kit(signal_layers), clock $kit(clock_layers)"
}

# routing layers, as drawn; the clock nets are counted by the conformance check
set routed 0
set stray 0
set example ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $metal5 || [$layer getRoutingLevel] < $metal1} {
      incr stray
      if {$example eq ""} {
        set example "[$net getName] on [$layer getName]"
      }
    }
  }
}
if {$routed == 0} {
  result "NOT CHECKED" wires "no routed signal net in the layout at $stage"
} elseif {$stray} {
  result FAIL wires "$stray wires or vias of signal nets outside Metal1 to Metal5, first $example"
} else {
  result PASS wires "$routed routed signal nets on Metal1 to Metal5"
}

finish
