# Extraction with the kit's nominal rules, written once for each corner. The slow
# corner takes 12% more wire capacitance (maximum RC) and the fast corner 12% less
# (minimum RC), the spread of the sign-off corners, by the SPEF's capacitance unit.
set rc_corners {typ 1 slow 1.12 fast 0.88}

proc write_corner_spefs {prefix} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  set stream [open ${prefix}_typ.spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} $::rc_corners {
    if {$corner eq "typ"} continue
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 51 "no capacitance unit of 1 PF in ${prefix}_typ.spef"
    }
    set stream [open ${prefix}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
}
