# Wire capacitance at each corner. The kit's extraction rules hold one
# model; sign-off times the slow corner with its capacitance times 1.12 and
# the fast corner with 0.88, and so do the routed ECO, the timing views and
# the hand-off parasitics.
array set cap_scale {slow 1.12 typ 1 fast 0.88}

# A copy of an extracted SPEF with the corner's capacitance, made by its
# capacitance unit, or the file itself at the typical corner.
proc corner_spef {spef corner} {
  global cap_scale
  if {$cap_scale($corner) == 1} {
    return $spef
  }
  set in [open $spef]
  set text [read $in]
  close $in
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $cap_scale($corner) PF" text] != 1} {
    error "corners: $spef has no capacitance unit of 1 PF to scale"
  }
  set name [file rootname $spef]_$corner.spef
  set out [open $name w]
  puts -nonewline $out $text
  close $out
  return $name
}
