# Marker gate in u_seq without its reset term. The accumulating set's index (STATUS[2])
# then keeps its power-up state through a reset that is low from the start.
s/^\( *assign marker_clock_en = marker\) || !rst_n;/\1;/
