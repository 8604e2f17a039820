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
set abstracts [expr {[info exists env(ABSTRACTS)] ? $env(ABSTRACTS) : ""}]
set started [orig_clock seconds]

# The style is chosen before any cell is read, because choosing it later
# marks every cell for a complete check again, in small pieces.
drc style drc(full)
drc euclidean on
if {[drc list style] ne "drc(full)"} {
  fail "the kit's tech file has no style drc(full)"
}

# abstracts first
set abstract_cells {}
foreach lef $abstracts {
  if {![file readable $lef]} {
    fail "cannot read $lef"
  }
  set before [cellname list allcells]
  lef read $lef
  foreach cell [cellname list allcells] {
    if {[lsearch -exact $before $cell] < 0} {
      lappend abstract_cells $cell
    }
  }
}

# The abstracts hold no fill, but the partition's fill on TopMetal1 and
# TopMetal2 lies under the top's own straps, so it is painted in. The kit
# locks the fill types against painting by hand.
units microns
set painted 0
if {[info exists env(ABSTRACT_FILL)] && $env(ABSTRACT_FILL) ne ""} {
  if {[catch {open $env(ABSTRACT_FILL)} fill]} {
    fail "cannot read $env(ABSTRACT_FILL)"
  }
  tech unlock m6fill
  tech unlock m7fill
  set loaded ""
  while {[gets $fill line] >= 0} {
    lassign [split $line "\t"] cell type rect
    if {[lsearch -exact $abstract_cells $cell] < 0 || [llength $rect] != 4} {
      fail "$env(ABSTRACT_FILL) names no abstract in: $line"
    }
    if {$cell ne $loaded} {
      load $cell
      set loaded $cell
    }
    box values {*}$rect
    paint $type
    incr painted
  }
  close $fill
}

# Cells that exist already keep their abstract, so the GDS adds only the
# level's own shapes and the standard cells. The router's via cells fail
# the minimum area rules alone, so they are flattened into their wires.
if {![file readable $env(GDS)]} {
  fail "cannot read $env(GDS)"
}
gds noduplicates yes
gds flatglob VIA_*
gds drccheck no
gds read $env(GDS)
if {[cellname list exists $level] eq "0"} {
  fail "$env(GDS) holds no cell $level"
}
foreach cell $abstract_cells {
  if {[cellname list exists $cell] ne "0" && [lindex [cellname property $cell LEFview] 0] ne "TRUE"} {
    fail "$cell was read from the GDS, not from its abstract"
  }
}
set read [expr {[orig_clock seconds] - $started}]

# whole check
load $level
units microns
select top cell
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
foreach cell $abstract_cells {
  puts $out "ABSTRACT\t$cell"
}
puts $out "FILL\t$painted"
puts $out "TIME\tread\t$read"
puts $out "TIME\tcheck\t$checked"

# Magic keeps the errors of each cell in that cell. Those of any cell
# below the level are named by a check of that cell alone.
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

# The level's own error tiles are read from the cell as saved. Naming a
# rule checks the area again with the whole halo, about as long as the
# first check of that area, so only tiles that are not an abstract's own
# error are named, in groups.
load $level
cellname writeable $level true
save [file join [file dirname $env(MARKERS)] $level]
set mag [file join [file dirname $env(MARKERS)] $level.mag]
set python [expr {[info exists env(PYTHON)] ? $env(PYTHON) : "python3"}]
set limit [expr {[info exists env(NAMED_LIMIT)] ? $env(NAMED_LIMIT) : 20}]
if {[catch {exec $python [file join [file dirname [info script]] magic_count.py] select $env(MARKERS) $mag $limit} groups]} {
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
}

puts $out "END\t[expr {[orig_clock seconds] - $started}]"
close $out
quit -noprompt
