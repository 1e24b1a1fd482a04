# Record gate in u_seq without its reset term. UPDATE_CYCLES and PHOTONS then keep
# their power-up state through a reset that is low from the start.
s/^\( *assign record_clock_en = sf_done || rec_push\) || !rst_n;/\1;/
