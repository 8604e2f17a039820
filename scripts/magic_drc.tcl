crashbackups stop
drc off

proc fail {text} {
  puts "magic_drc: FAIL $text"
  exit 1
}

foreach name {LEVEL GDS MARKERS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $env(LEVEL)
set started [orig_clock seconds]

# The style is chosen before any cell is read, because choosing it later
# marks every cell for a complete check again, in small pieces.
drc style drc(full)
drc euclidean on
if {[drc list style] ne "drc(full)"} {
  fail "the kit's tech file has no style drc(full)"
}

# The router's via cells fail the minimum area rules alone, so they are
# flattened into their wires.
if {![file readable $env(GDS)]} {
  fail "cannot read $env(GDS)"
}
gds flatglob VIA_*
gds drccheck no
gds read $env(GDS)
if {[cellname list exists $level] eq "0"} {
  fail "$env(GDS) holds no cell $level"
}
set read [expr {[orig_clock seconds] - $started}]

# whole check, or one of several strips of it side by side
load $level
units microns
select top cell
set strip ""
if {[info exists env(SLICE)] && $env(SLICE) ne ""} {
  lassign $env(SLICE) index count
  lassign [box values] left bottom right top
  set width [expr {($right - $left) / double($count)}]
  set strip [list [expr {$left + $index * $width}] [expr {$left + ($index + 1) * $width}]]
  box values [expr {[lindex $strip 0] - 20}] $bottom [expr {[lindex $strip 1] + 20}] $top
}
box grow c 10um
set area [box values]
drc check
drc catchup
set checked [expr {[orig_clock seconds] - $started}]

# lambda per micron, the unit of the saved cell
box values 0 0 1 1
units lambda
set lambda [lindex [box values] 2]
units microns

set out [open $env(MARKERS) w]
puts $out "LEVEL\t$level\t$env(GDS)"
puts $out "STYLE\t[drc list style]"
puts $out "LAMBDA\t$lambda"
if {$strip ne ""} {
  puts $out "SLICE\t$env(SLICE)\t[join $strip { }]"
}
puts $out "TIME\tread\t$read"
puts $out "TIME\tcheck\t$checked"

# errors of the cells below the level, named by a check of each cell alone
box values {*}$area
set counts [drc listall count]
foreach pair $counts {
  lassign $pair cell count
  puts $out "COUNT\t$cell\t$count"
}
foreach pair $counts {
  lassign $pair cell count
  if {$cell eq $level} {
    continue
  }
  load $cell
  select top cell
  box grow c 10um
  foreach {reason boxes} [drc listall why] {
    foreach marker $boxes {
      puts $out "OWN\t$cell\t$marker\t$reason"
    }
  }
}
flush $out

# The level's error tiles are read from the cell as saved and named by a
# second check of the area around each group of them.
load $level
cellname writeable $level true
save [file join [file dirname $env(MARKERS)] $level]
set mag [file join [file dirname $env(MARKERS)] $level.mag]
set python [expr {[info exists env(PYTHON)] ? $env(PYTHON) : "python3"}]
if {[catch {exec $python [file join [file dirname [info script]] magic_count.py] select $env(MARKERS) $mag} groups]} {
  close $out
  fail "the level's errors were not sorted: $groups"
}
foreach group [split $groups "\n"] {
  if {[llength $group] != 4} {
    continue
  }
  box values {*}$group
  foreach {reason boxes} [drc listall why] {
    foreach marker $boxes {
      puts $out "REASON\t$marker\t$reason"
    }
  }
  flush $out
}

puts $out "END\t[expr {[orig_clock seconds] - $started}]"
close $out
quit -noprompt
