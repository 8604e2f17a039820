source [file dirname [info script]]/view.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares that an ECO's change list names are reported as used
set used {}
if {[info exists ::env(SPARES_USED)]} {
  set list_file [open $::env(SPARES_USED)]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^\s*(spare\S+)} $line -> name]} {
      lappend used $name
    }
  }
  close $list_file
}

set out [open $::env(REPORT) w]
puts $out "spare cells of $level, from $build/$stage.def"
puts $out "position: lower left corner in um, as placed"
puts $out ""
puts $out [format "%-24s %-18s %10s %10s %-6s %s" name master x y orient state]
set counts [dict create]
set free 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set state [expr {$name in $used ? "used" : "free"}]
  if {$state eq "free" && ![string match sg13g2_tie* $master]} {
    dict incr counts $master
    incr free
  }
  puts $out [format "%-24s %-18s %10.2f %10.2f %-6s %s" $name $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient] $state]
}
puts $out ""
puts $out "free spares other than ties: $free"
dict for {master count} $counts {
  puts $out [format "  %-18s %d" $master $count]
}
close $out
puts "spares: $free free, report in $::env(REPORT)"
