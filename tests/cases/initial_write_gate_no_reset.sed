# AXI write gate without its reset term. The configuration registers behind u_cg_write
# then see no clock edge while rst_cfg_n is asserted and keep their power-up state.
s/^\( *assign write_clock_en = s_axi_awready\) || !rst_n;/\1;/
