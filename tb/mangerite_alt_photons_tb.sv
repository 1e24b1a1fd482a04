// PHOTONS saturation, directed, from a photon count preloaded in simulation
`timescale 1ns/1ps

module mangerite_alt_photons_tb;

  localparam logic [11:0] AddrCtrl = 12'h008;
  localparam logic [11:0] AddrPeriod = 12'h00C;
  localparam logic [11:0] AddrIntEpochs = 12'h014;
  localparam logic [11:0] AddrStatus = 12'h040;
  localparam logic [11:0] AddrPhotons = 12'h050;
  localparam logic [11:0] AddrCode = 12'h800;
  localparam logic [31:0] PhotonMax = 32'hFFFF_FFFF;
  localparam int Period = 256;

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
  logic rec_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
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

  int failures = 0;
  int checks = 0;

  task automatic check(input bit ok, input string detail);
    checks++;
    if (!ok) begin
      failures++;
      $display("%0t MISMATCH %s", $realtime, detail);
    end
  endtask

  // AXI4-Lite, one transfer at a time, driven 1 ns after a clk_cfg edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_cfg);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 100) begin
      @(posedge clk_cfg);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= #1 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= #1 1'b0;
      #1;
      waited++;
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
      @(posedge clk_cfg);
      #1;
      waited++;
    end
    check(waited < 100 && s_axi_bresp === 2'b00,
          $sformatf("write 0x%03h: %0d cycles, bresp %b", address, waited, s_axi_bresp));
    @(posedge clk_cfg);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_cfg);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < 100) begin
      @(posedge clk_cfg);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= #1 1'b0;
      #1;
      waited++;
    end
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < 100) begin
      @(posedge clk_cfg);
      #1;
      waited++;
    end
    data = s_axi_rdata;
    check(waited < 100 && s_axi_rresp === 2'b00,
          $sformatf("read 0x%03h: %0d cycles, rresp %b", address, waited, s_axi_rresp));
    @(posedge clk_cfg);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Photon port, one word per clk_ts cycle
  logic [23:0] epoch_time = 24'h3C0000;

  task automatic send_word(input bit epoch, input logic [23:0] stamp);
    @(negedge clk_ts);
    ph_valid = 1'b1;
    ph_epoch = epoch;
    ph_time = stamp;
  endtask

  task automatic idle(input int cycles);
    @(negedge clk_ts);
    ph_valid = 1'b0;
    ph_epoch = 1'b0;
    repeat (cycles)
      @(negedge clk_ts);
  endtask

  task automatic send_marker();
    epoch_time = epoch_time + 24'(5 * Period + 17);
    send_word(1'b1, epoch_time);
  endtask

  // Half of the photons hit bin 40 back to back, the rest spread over the period
  task automatic send_photons(input int count);
    for (int i = 0; i < count; i++)
      send_word(1'b0, epoch_time + 24'(i % 2 == 0 ? 40 : (7 * i) % Period));
  endtask

  int records = 0;

  always @(posedge clk_core)
    if (rec_valid === 1'b1 && rec_ready)
      records++;

  task automatic wait_record(input int count);
    int waited;
    waited = 0;
    while (records < count && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    check(records >= count, $sformatf("record %0d did not come", count));
  endtask

  // The preload is a simulation shortcut, not a port stimulus, because 2^32 photons
  // would take 43 s of input. It is placed at a clk_core falling edge with the fold
  // idle. read_slang flattens the design, so dut.u_seq.photon_count is the escaped
  // name below in the Verilog that Icarus reads.
  task automatic preload(input logic [31:0] value, input int set_index);
    idle(100);
    @(negedge clk_core);
    dut.\u_seq.photon_count  = value;
    $display("%0t NOTE set %0d: the photon count is preloaded in simulation, dut.u_seq.photon_count = 0x%08h",
             $realtime, set_index, value);
  endtask

  task automatic expect_photons(input logic [31:0] want, input string what);
    logic [31:0] value;
    axi_read(AddrPhotons, value);
    check(value === want, $sformatf("%s: PHOTONS 0x%08h want 0x%08h", what, value, want));
    $display("%0t %s: PHOTONS 0x%08h", $realtime, what, value);
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("FAIL photons saturation: still running after 400 us");
    $finish;
  end

  initial begin
    logic [31:0] status;
    int polls;
    $timeformat(-9, 1, " ns", 0);
    #200;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ts_n = 1'b1;
    repeat (10)
      @(posedge clk_cfg);

    // Code 0 over P = 256 is words 0 to 15; the records themselves are not judged here
    for (int word = 0; word < 16; word++)
      axi_write(AddrCode + 12'(4 * word), 32'(16'hA5C3 ^ (16'(word) * 16'h1357)));
    axi_write(AddrPeriod, Period);
    axi_write(AddrIntEpochs, 2);
    axi_write(AddrCtrl, 1);
    polls = 0;
    do begin
      axi_read(AddrStatus, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    check(status[0] === 1'b1, "STATUS.ready never set");
    expect_photons(0, "before the first record");

    // Set 0: 5 below the top, then 5 photons reach it and 35 more must not move it
    send_marker();
    send_photons(40);
    preload(PhotonMax - 5, 0);
    send_photons(30);
    send_marker();
    send_photons(10);
    send_marker();
    idle(10);
    wait_record(1);
    repeat (4)
      @(posedge clk_cfg);
    expect_photons(PhotonMax, "set 0, preloaded 5 below the top, 40 more photons");

    // Set 1: 14 photons after a preload 16 below the top stop 2 short of it
    send_photons(20);
    preload(PhotonMax - 16, 1);
    send_photons(14);
    send_marker();
    send_marker();
    idle(10);
    wait_record(2);
    repeat (4)
      @(posedge clk_cfg);
    expect_photons(PhotonMax - 2, "set 1, preloaded 16 below the top, 14 more photons");

    // Set 2 counts from 0 without a preload
    send_photons(33);
    send_marker();
    send_marker();
    idle(10);
    wait_record(3);
    repeat (4)
      @(posedge clk_cfg);
    expect_photons(33, "set 2, 33 photons, no preload");

    if (failures == 0)
      $display("PASS photons saturation: %0d checks, %0d records", checks, records);
    else
      $display("FAIL photons saturation: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
