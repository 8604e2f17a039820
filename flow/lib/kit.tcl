set kit $::env(KIT_DIR)

set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
read_lef $tech_lef
read_lef $cell_lef

# cells with five or more signal pins get one site of padding per side
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals >= 5 && [$master getType] eq "CORE"} {
      lappend padded [$master getName]
    }
  }
}
if {[llength $padded] == 0} {
  error "no cell of the library has five signal pins; the query found nothing"
}

set macro_lefs {}
foreach macro $::env(KIT_MACROS) {
  lappend macro_lefs $kit/lef/$macro.lef
}
set corners {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}

set out [open $kit/kit.tcl w]
puts $out "set kit(tech_lef) $tech_lef"
puts $out "set kit(cell_lef) $cell_lef"
puts $out "set kit(macro_lefs) [list $macro_lefs]"
foreach {corner cells memories} $corners {
  set libs [list $kit/lib/sg13g2_stdcell_$cells.lib]
  foreach macro $::env(KIT_MACROS) {
    lappend libs $kit/lib/${macro}_$memories.lib
  }
  puts $out "set kit(libs,$corner) [list $libs]"
}
puts $out "set kit(setrc) $kit/setRC.tcl"
puts $out "set kit(rcx_rules) $kit/rcx_patterns.rules"
puts $out "set kit(site) CoreSite"
puts $out "set kit(signal_layers) Metal2-Metal5"
puts $out "set kit(clock_layers) Metal4-Metal5"
puts $out "set kit(power_layers) {Metal1 Metal5 TopMetal1 TopMetal2}"
puts $out "set kit(padded_masters) [list $padded]"
puts $out "set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}"
puts $out "set kit(clock_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}"
puts $out "set kit(fillers) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}"
puts $out "set kit(antenna_cell) sg13g2_antennanp"
puts $out "set kit(clock_gate) sg13g2_slgcp_1"
puts $out "set kit(reserved_layer) Metal4"
puts $out "set kit(reserved_every) 5"
puts $out "set kit(reserved_phase) 2"
close $out
puts "kit: [llength $padded] padded masters"
