# Bypasses the correlator's clock gate by moving its loads onto the gate's own clock input
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set gate [$block findInst u_cg_corr.u_cell]
set gated [[$gate findITerm GCLK] getNet]
set clock [[$gate findITerm CLK] getNet]
set moved 0
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] eq $gate} continue
  $iterm disconnect
  $iterm connect $clock
  incr moved
}
puts "Moved $moved loads of [$gated getName] to [$clock getName]"
write_db $::env(LAYOUT_OUT)
