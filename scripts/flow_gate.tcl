set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
set build $::env(BUILD_DIR)/$level
set reports $build/reports
set failures 0

proc result {status name text} {
  global failures
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-6s %-10s %s" $status $name $text]
}

# inputs; a missing one fails the gate
foreach file [list $::env(KIT_DIR)/kit.tcl $::env(FLOW_DIR)/$level/setup.tcl $build/$stage.def \
    $reports/[expr {$stage eq "eco" ? "route" : $stage}]_drc.rpt $reports/${stage}_timing.rpt] {
  if {![file readable $file]} {
    puts "flow gate: cannot read $file"
    exit 1
  }
}

source $::env(KIT_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level/setup.tcl
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef [concat $kit(macro_lefs) $design(extra_lefs)] {
  read_lef $lef
}
read_def $build/$stage.def
set block [ord::get_db_block]

# router markers; after the ECO those of detailed routing and of each ECO
# pass that routed again (shift mode, then the functional mode), since a
# pass that meets its margins leaves the wires as they were
if {$stage eq "eco"} {
  set drc_reports [list route_drc.rpt]
  foreach name {eco_shift_drc.rpt eco_drc.rpt} {
    if {[file exists $reports/$name]} {
      lappend drc_reports $name
    }
  }
} else {
  set drc_reports [list ${stage}_drc.rpt]
}
foreach name $drc_reports {
  set drc [open $reports/$name]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  result [expr {$markers == 0 ? "PASS" : "FAIL"}] drc "$markers markers in $name"
}

# signal nets with two or more pins must carry wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    lappend unrouted [$net getName]
  }
}
result [expr {[llength $unrouted] == 0 ? "PASS" : "FAIL"}] unrouted \
  "[llength $unrouted] signal nets without wires [lrange $unrouted 0 4]"

# every supply pin of every instance on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_supplies] == 0 ? "PASS" : "FAIL"}] supply \
  "[llength $open_supplies] supply pins not on a supply net [lrange $open_supplies 0 4]"

# the flow's own slack after this stage
set timing [open $reports/${stage}_timing.rpt]
set text [read $timing]
close $timing
if {![regexp -line {^worst slack max (\S+)} $text -> setup] || ![regexp -line {^worst slack min (\S+)} $text -> hold]} {
  puts "flow gate: no worst slack lines in ${stage}_timing.rpt"
  exit 1
}
result [expr {$setup >= 0 ? "PASS" : "FAIL"}] setup "worst setup slack $setup ns"
result [expr {$hold >= 0 ? "PASS" : "FAIL"}] hold "worst hold slack $hold ns"

# after the ECO and after a metal-only change, hold in shift mode from the
# flow's report of the final database
if {$stage in {eco metal}} {
  set name ${stage}_shift_timing.rpt
  if {![file readable $reports/$name]} {
    puts "flow gate: cannot read $reports/$name"
    exit 1
  }
  set timing [open $reports/$name]
  set text [read $timing]
  close $timing
  if {![regexp -line {^worst slack min (\S+)} $text -> shift_hold]} {
    puts "flow gate: no worst hold slack line in $name"
    exit 1
  }
  result [expr {$shift_hold >= 0 ? "PASS" : "FAIL"}] shift_hold "worst hold slack in shift mode $shift_hold ns"
}

exit [expr {$failures > 0}]
