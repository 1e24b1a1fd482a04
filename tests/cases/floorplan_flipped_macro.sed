# Flips the first north-row bank from R0 (N) to MX (FS) in a placed DEF
s/^\( *- u_hist1_b0[^ ]* RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
