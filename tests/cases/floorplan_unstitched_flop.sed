# Gives the first spare flop of group 26 a plain name in a placed DEF, so that it is a scan flop on no chain
s/\bspare_[a-z0-9]*_26_flop_0\b/flop_from_spare_26/g
