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
    $reports/${stage}_drc.rpt $reports/${stage}_timing.rpt] {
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

# router markers
set drc [open $reports/${stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
result [expr {$markers == 0 ? "PASS" : "FAIL"}] drc "$markers markers in ${stage}_drc.rpt"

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

exit [expr {$failures > 0}]
