# Gives a chain flop of the correlator a spare's name in a placed DEF
s/\bu_corr\.busy\$_DFFE_PN0P_\b/spare_corr_90_flop_0/g
