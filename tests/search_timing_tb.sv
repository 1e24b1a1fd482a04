// Search timing of the RTL at one lane count: for each period P and window start
// h0 it runs one search on an empty set and prints the clk_core cycle of each step,
// counted from the cycle that takes the swap marker. It fails when a record comes
// before the searched set is clear, when the search stays busy after the cycle
// that follows the record, or when UPDATE_CYCLES is off that count.
`timescale 1ns/1ps
module search_timing_tb #(
  parameter int LANES = 24
) ();

  localparam logic [11:0] AddrCtrl = 12'h008;
  localparam logic [11:0] AddrPeriod = 12'h00C;
  localparam logic [11:0] AddrIntEpochs = 12'h014;
  localparam logic [11:0] AddrWindow = 12'h020;
  localparam int Passes = (256 + LANES - 1) / LANES;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_ts = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_ts_n = 1'b0;
  logic        ph_valid = 1'b0;
  logic [23:0] ph_time = '0;
  logic        ph_epoch = 1'b0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [9:0]  scan_out;

  mangerite_alt #(.LANES(LANES)) dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_ts        (clk_ts),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_ts_n      (rst_ts_n),
    .ph_valid      (ph_valid),
    .ph_time       (ph_time),
    .ph_epoch      (ph_epoch),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (1'b1),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // Clocks as in the bench: clk_cfg rises on every second clk_core rising edge
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #4.35;
      clk_core = 1'b0;
      #4.35;
    end
  end

  initial begin
    #1.37;
    forever begin
      clk_ts = 1'b1;
      #5.0;
      clk_ts = 1'b0;
      #5.0;
    end
  end

  // Step stamps, sampled in the middle of each clk_core cycle
  longint cycle = 0;
  longint swap_at = -1;
  longint start_at;
  longint run_at;
  longint first_take_at;
  longint last_take_at;
  longint copy_at;
  longint result_at;
  longint cleared_at;
  longint done_at;
  longint push_at;
  longint idle_at;
  int     failures = 0;

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (dut.u_seq.swap) begin
      swap_at <= cycle;
      start_at <= -1;
      run_at <= -1;
      first_take_at <= -1;
      last_take_at <= -1;
      copy_at <= -1;
      result_at <= -1;
      cleared_at <= -1;
      done_at <= -1;
      push_at <= -1;
      idle_at <= -1;
    end else if (swap_at >= 0) begin
      if (dut.u_seq.search_start)
        start_at <= cycle;
      if (run_at < 0 && dut.u_corr.state == 3'd5)
        run_at <= cycle;
      if (first_take_at < 0 && dut.u_corr.take)
        first_take_at <= cycle;
      if (dut.u_corr.take && dut.u_corr.take_last)
        last_take_at <= cycle;
      if (dut.u_corr.result_copy)
        copy_at <= cycle;
      if (dut.u_corr.res_valid && dut.u_corr.res_index == 8'd255)
        result_at <= cycle;
      if (dut.u_corr.cleared)
        cleared_at <= cycle;
      if (dut.u_seq.sf_done)
        done_at <= cycle;
      if (dut.u_seq.rec_push)
        push_at <= cycle;
      if (idle_at < 0 && push_at >= 0 && dut.u_seq.search_phase == 2'd0)
        idle_at <= cycle;
    end
  end

  // AXI write, driven away from the clk_cfg edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge clk_cfg);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wready)
        data_done = 1'b1;
      @(negedge clk_cfg);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    while (!s_axi_bvalid)
      @(negedge clk_cfg);
    @(negedge clk_cfg);
  endtask

  task automatic send_marker();
    @(negedge clk_ts);
    ph_valid = 1'b1;
    ph_epoch = 1'b1;
    ph_time = ph_time + 24'd1000;
    @(negedge clk_ts);
    ph_valid = 1'b0;
    ph_epoch = 1'b0;
  endtask

  task automatic fail(string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  // One search: the set searched at the next swap has period period, and the
  // swap takes window start start and gives the next set period next_period
  task automatic search(int period, int start, int next_period);
    longint cycles;
    longint stream;
    axi_write(AddrWindow, 32'(start));
    axi_write(AddrPeriod, 32'(next_period));
    repeat (4)
      @(negedge clk_cfg);
    while (!dut.u_seq.swap_ready)
      @(negedge clk_core);
    send_marker();
    fork
      begin
        while (!(swap_at >= 0 && idle_at >= 0 && cycle > idle_at + 2))
          @(negedge clk_core);
      end
      begin
        repeat (20000)
          @(negedge clk_core);
      end
    join_any
    disable fork;
    if (idle_at < 0) begin
      fail($sformatf("P %0d h0 %0d: no search ended within 20000 cycles of the marker", period, start));
      return;
    end
    cycles = push_at - swap_at;
    stream = longint'(Passes) * ((period + 3) / 4);
    $display("SEARCH lanes %0d P %0d h0 %0d update %0d start %0d run %0d first_take %0d last_take %0d copy %0d result %0d cleared %0d done %0d push %0d idle %0d overhead %0d",
             LANES, period, start, dut.u_seq.update_cycles, start_at - swap_at, run_at - swap_at,
             first_take_at - swap_at, last_take_at - swap_at, copy_at - swap_at, result_at - swap_at,
             cleared_at - swap_at, done_at - swap_at, cycles, idle_at - swap_at, cycles - stream);
    if (dut.u_corr.period_q != 12'(period) || dut.u_corr.start_q != 11'(start))
      fail($sformatf("P %0d h0 %0d: the search ran with P %0d and h0 %0d", period, start,
                     dut.u_corr.period_q, dut.u_corr.start_q));
    if (cleared_at < 0 || cleared_at > done_at)
      fail($sformatf("P %0d h0 %0d: set cleared at %0d, after the decision at %0d", period, start,
                     cleared_at - swap_at, done_at - swap_at));
    if (push_at != done_at + 1 || idle_at != push_at + 1)
      fail($sformatf("P %0d h0 %0d: record at %0d and idle at %0d after the decision at %0d", period, start,
                     push_at - swap_at, idle_at - swap_at, done_at - swap_at));
    if (longint'(dut.u_seq.update_cycles) != cycles)
      fail($sformatf("P %0d h0 %0d: UPDATE_CYCLES %0d against %0d counted", period, start,
                     dut.u_seq.update_cycles, cycles));
    swap_at = -1;
  endtask

  // Window starts of one period: both ends and the wraps near them
  int starts_base[$] = '{0, 1, 2, 3, -1, -2, -3, -4};

  function automatic void starts_of(int period, bit every, output int starts[$]);
    starts = {};
    if (every) begin
      for (int h = 0; h < period; h++)
        starts.push_back(h);
      return;
    end
    foreach (starts_base[i])
      starts.push_back(starts_base[i] >= 0 ? starts_base[i] : period + starts_base[i]);
    starts.push_back(period - LANES - 2);
    starts.push_back(period / 2);
  endfunction

  initial begin
    int first_period = 256;
    int last_period = 2048;
    bit every = 1'b0;
    int plan[$][2];
    int starts[$];
    void'($value$plusargs("first=%d", first_period));
    void'($value$plusargs("last=%d", last_period));
    every = $test$plusargs("every_start");
    for (int p = first_period; p <= last_period; p++) begin
      starts_of(p, every, starts);
      foreach (starts[i])
        plan.push_back('{p, starts[i]});
    end

    #200;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ts_n = 1'b1;
    #200;
    axi_write(AddrIntEpochs, 32'd1);
    axi_write(AddrPeriod, 32'(plan[0][0]));
    axi_write(AddrCtrl, 32'd1);
    while (!dut.u_seq.status[0])
      @(negedge clk_core);

    // The first marker starts set 0, and every later one is a swap
    send_marker();
    foreach (plan[i])
      search(plan[i][0], plan[i][1], (i + 1 < plan.size()) ? plan[i + 1][0] : 2048);
    $display("%s search timing at %0d lanes: %0d searches, P %0d to %0d, %0d failed",
             failures == 0 ? "PASS" : "FAIL", LANES, plan.size(), first_period, last_period, failures);
    $finish;
  end

endmodule
