// Four-state check that no control output is unknown after each reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real RESET_NS = 140.0;
  localparam real SETTLE_NS = 12000.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_ts = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_ts_n = 1'b0;
  logic ph_valid = 1'b0;
  logic [23:0] ph_time = '0;
  logic ph_epoch = 1'b0;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [9:0] scan_out;

  mangerite_alt dut (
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
    .rec_ready     (rec_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // Clocks: clk_core and clk_cfg rise together, clk_ts runs apart
  initial begin
    #4.35;
    forever begin
      clk_core = 1'b1;
      #4.35;
      clk_core = 1'b0;
      #4.35;
    end
  end

  initial begin
    #4.35;
    forever begin
      clk_cfg = 1'b1;
      #8.7;
      clk_cfg = 1'b0;
      #8.7;
    end
  end

  initial begin
    #1.3;
    forever begin
      clk_ts = 1'b1;
      #5.0;
      clk_ts = 1'b0;
      #5.0;
    end
  end

  // Photon traffic, an epoch marker every 64 words
  int word_count = 0;
  always @(posedge clk_ts) begin
    ph_valid <= #0.5 ($urandom % 4) != 0;
    ph_epoch <= #0.5 (word_count % 64) == 0;
    ph_time <= #0.5 $urandom;
    word_count <= word_count + 1;
  end

  always @(posedge clk_core) rec_ready <= #0.5 ($urandom % 3) != 0;

  // Activity, printed at the end
  int responses = 0;
  int records = 0;
  always @(posedge clk_cfg) if (s_axi_bvalid === 1'b1 && s_axi_bready) responses++;
  always @(posedge clk_core) if (rec_valid === 1'b1 && rec_ready) records++;

  // Control outputs sampled mid-cycle, once the first reset has ended
  localparam int PHASES = 9;
  string names [PHASES];
  int unknown [PHASES];
  int phase = 0;
  int phases = 0;
  bit checking = 1'b0;
  int reported = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      logic [5:0] controls;
      controls = {rec_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
      if ($isunknown(controls)) begin
        unknown[phase]++;
        if (reported < 10) begin
          $display("%0t %s: rec_valid %b awready %b wready %b bvalid %b arready %b rvalid %b", $realtime, names[phase],
                   rec_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
          reported++;
        end
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge clk_cfg);
    #0.5;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 64) begin
      @(posedge clk_cfg);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= #0.5 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= #0.5 1'b0;
      #1;
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) @(posedge clk_cfg);
  endtask

  task automatic configure();
    axi_write(12'h00c, 32'd256);
    axi_write(12'h014, 32'd1);
    axi_write(12'h008, 32'd1);
  endtask

  task automatic begin_phase(input string name);
    names[phases] = name;
    unknown[phases] = 0;
    phase = phases;
    phases++;
  endtask

  task automatic pulse(input bit core, input bit cfg, input bit ts, input string name);
    begin_phase({"during ", name});
    if (core) rst_core_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    if (ts) rst_ts_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ts_n = 1'b1;
    begin_phase({"after ", name});
  endtask

  int failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Power-up: every reset asserted together from time zero
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ts_n = 1'b1;
    begin_phase("after all resets at power-up");
    checking = 1'b1;
    configure();
    #(SETTLE_NS);

    pulse(1, 0, 0, "rst_core_n alone");
    #(SETTLE_NS);
    pulse(0, 1, 0, "rst_cfg_n alone");
    configure();
    #(SETTLE_NS);
    pulse(0, 0, 1, "rst_ts_n alone");
    #(SETTLE_NS);
    pulse(1, 1, 1, "all resets together");
    configure();
    #(SETTLE_NS);

    for (int index = 0; index < phases; index++) begin
      if (unknown[index]) failures++;
      $display("%s  %-34s %0d mid-cycle samples with a control output unknown", unknown[index] ? "FAIL" : "PASS",
               names[index], unknown[index]);
    end
    // A run in which the gated units never ran (a cell model whose clock is not driven) proves nothing
    if (responses != 9 || records == 0) begin
      $display("FAIL  activity: %0d of 9 AXI write responses, %0d records taken", responses, records);
      failures++;
    end else begin
      $display("PASS  activity: %0d AXI write responses, %0d records taken", responses, records);
    end
    if (failures) $fatal(1, "X check: %0d failed", failures);
    $display("X check: all passed");
    $finish;
  end

endmodule
