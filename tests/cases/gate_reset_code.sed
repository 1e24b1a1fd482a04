# Code memory gate without its reset term: the enable flop in u_seq resets to 0. The
# code port's acknowledge can then keep its power-up state, and the first code access
# never starts.
s/^\( *code_clock_en <= \)1'b1;/\11'b0;/
