// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 25.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_ts = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic rec_valid;
  logic [63:0] rec_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Shift mode: scan_en and test_mode high, resets released, functional inputs idle
  mangerite_alt dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_ts        (clk_ts),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .rst_ts_n      (1'b1),
    .ph_valid      (1'b0),
    .ph_time       (24'd0),
    .ph_epoch      (1'b0),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // All three clocks at 50 ns
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_cfg = ~clk_cfg;
  always #(HALF_PERIOD) clk_ts = ~clk_ts;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  bit seen [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Delay at which the chain's output repeats its input over the last pattern bits, or -1
  function automatic int measured_delay(int chain, int cycles);
    for (int delay = 1; delay <= cycles - PATTERN_BITS; delay++) begin
      bit agrees = 1'b1;
      for (int cycle = cycles - PATTERN_BITS; cycle < cycles && agrees; cycle++) begin
        agrees = seen[chain][cycle] == sent[chain][cycle - delay];
      end
      if (agrees) return delay;
    end
    return -1;
  endfunction

  int longest;
  int cycles;
  int failures;
  int value;
  string option;
  int errors;
  int checked;
  int delay;

  initial begin
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      option = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(option, value) || value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "chain %0d: no length given (+length%0d=N)", chain, chain);
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
    end
    cycles = longest + PATTERN_BITS;

    // New bits enter on the falling edge, and each output is read there before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain] === 1'b1;
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // Every bit shifted in at least one chain length before the end must come out unchanged
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      checked = cycles - length[chain];
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length[chain]]) errors++;
      end
      if (errors == 0) begin
        $display("PASS  chain %0d: %0d flops, %0d bits out intact", chain, length[chain], checked);
      end else begin
        delay = measured_delay(chain, cycles);
        $display("FAIL  chain %0d: %0d flops expected, %0d of %0d bits wrong, output %s", chain, length[chain],
                 errors, checked, delay < 0 ? "matches the input at no delay" : $sformatf("follows the input %0d cycles late", delay));
        failures++;
      end
    end
    if (failures) $fatal(1, "Scan shift: %0d of %0d chains failed", failures, CHAINS);
    $display("Scan shift: all %0d chains passed, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
