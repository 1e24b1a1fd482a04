# A spare flop with a plain name: the constraint check must stop on its unclocked pin
$spare_flop rename flop_from_spare
check_constrained
