# Gives a clocked correlator flop a spare's name
read_db $::env(LAYOUT_IN)
set flop [[ord::get_db_block] findInst {u_corr.busy$_DFFE_PN0P_}]
$flop rename spare_corr_90_flop_0
puts "Renamed u_corr.busy\$_DFFE_PN0P_ to [$flop getName]"
write_db $::env(LAYOUT_OUT)
