// Port trace of mangerite_alt for the cycle-for-cycle comparison, one line per rising clock edge
module mng_trace_monitor (
  input logic        clk_core,
  input logic        clk_cfg,
  input logic        clk_ts,

  input logic        rec_valid,
  input logic [63:0] rec_data,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic [9:0]  scan_out
);

  string trace_name;
  int trace_file;
  longint unsigned core_edges = 0;
  longint unsigned cfg_edges = 0;
  longint unsigned ts_edges = 0;
  bit core_armed = 1'b1;
  bit cfg_armed = 1'b1;
  bit ts_armed = 1'b1;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_name))
      $fatal(1, "mng_trace_monitor: no +trace_file given");
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0)
      $fatal(1, "mng_trace_monitor: cannot open %s", trace_name);
    $fwrite(trace_file, "ports rec_valid rec_data s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp scan_out\n");
  end

  function automatic void write_edge(string clock, longint unsigned count);
    $fwrite(trace_file, "%s %0d %0.3f %h %h %h %h %h %h %h %h %h %h %h\n", clock, count, $realtime,
            $sampled(rec_valid), $sampled(rec_data), $sampled(s_axi_awready), $sampled(s_axi_wready),
            $sampled(s_axi_bvalid), $sampled(s_axi_bresp), $sampled(s_axi_arready), $sampled(s_axi_rvalid),
            $sampled(s_axi_rdata), $sampled(s_axi_rresp), $sampled(scan_out));
  endfunction

  // Every port is read with $sampled, the value it held just before the edge, so a
  // flop that the same edge loads and an input that the bench drives on the edge are
  // seen the same in both traces. One process writes all three clocks in a fixed
  // order, because clk_core and clk_cfg rise at the same time. A clock is armed again
  // by its falling edge, so that the rise of another clock while it is high is not
  // taken for its own.
  always @(posedge clk_core or posedge clk_cfg or posedge clk_ts) begin
    if (clk_core && core_armed) begin
      core_armed = 1'b0;
      core_edges++;
      write_edge("clk_core", core_edges);
    end
    if (clk_cfg && cfg_armed) begin
      cfg_armed = 1'b0;
      cfg_edges++;
      write_edge("clk_cfg", cfg_edges);
    end
    if (clk_ts && ts_armed) begin
      ts_armed = 1'b0;
      ts_edges++;
      write_edge("clk_ts", ts_edges);
    end
  end

  always @(negedge clk_core)
    core_armed = 1'b1;

  always @(negedge clk_cfg)
    cfg_armed = 1'b1;

  always @(negedge clk_ts)
    ts_armed = 1'b1;

  final begin
    $fwrite(trace_file, "end %0.3f\n", $realtime);
    $fclose(trace_file);
  end

endmodule

bind mangerite_alt mng_trace_monitor u_trace_monitor (
  .clk_core      (clk_core),
  .clk_cfg       (clk_cfg),
  .clk_ts        (clk_ts),
  .rec_valid     (rec_valid),
  .rec_data      (rec_data),
  .s_axi_awready (s_axi_awready),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_arready (s_axi_arready),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .scan_out      (scan_out)
);
