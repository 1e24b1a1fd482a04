# Discard counter gate in u_seq without its reset term. DISCARDED then keeps its
# power-up state through a reset that is low from the start.
s/^\( *assign discard_clock_en = discard\) || !rst_n;/\1;/
