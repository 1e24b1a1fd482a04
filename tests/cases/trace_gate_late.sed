# Surface finder gate enabled one cycle late: its enable passes one more clk_core flop,
# reset high as the regional enables are
/^  mng_clock_gate u_cg_sf (/i\
  logic sf_clock_en_late;\
\
  always_ff @(posedge clk_core or negedge core_rst_n) begin\
    if (!core_rst_n)\
      sf_clock_en_late <= 1'b1;\
    else\
      sf_clock_en_late <= sf_clock_en;\
  end\

s/^\( *\.enable *\)(sf_clock_en)/\1(sf_clock_en_late)/
