# A chain flop without its clock and with a spare's name: the constraint check must stop
set flop [$block findInst {u_corr.busy$_DFFE_PN0P_}]
[$flop findITerm CLK] disconnect
$flop rename spare_corr_90_flop_0
check_constrained
