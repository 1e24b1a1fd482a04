// Mangerite-ALT top-level testbench

`timescale 1ns/1ps

module mangerite_alt_tb;
  import mng_model::*;

  // Ports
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
  logic        rec_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrParam = 12'h004;
  localparam logic [11:0] AddrCtrl = 12'h008;
  localparam logic [11:0] AddrPeriod = 12'h00C;
  localparam logic [11:0] AddrCodeSel = 12'h010;
  localparam logic [11:0] AddrIntEpochs = 12'h014;
  localparam logic [11:0] AddrThreshold = 12'h018;
  localparam logic [11:0] AddrMinExcess = 12'h01C;
  localparam logic [11:0] AddrWindow = 12'h020;
  localparam logic [11:0] AddrStatus = 12'h040;
  localparam logic [11:0] AddrUpdateCycles = 12'h044;
  localparam logic [11:0] AddrDiscarded = 12'h048;
  localparam logic [11:0] AddrRecordsLost = 12'h04C;
  localparam logic [11:0] AddrPhotons = 12'h050;
  localparam logic [11:0] AddrCode = 12'h800;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam real ResetNs = 140.0;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 8.70;
  real ts_period = 10.00;

  // Clocks: clk_cfg rises on every second clk_core rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.37);
    forever begin
      clk_ts = 1'b1;
      #(ts_period / 2.0);
      clk_ts = 1'b0;
      #(ts_period / 2.0);
    end
  end

  // Check bookkeeping: one summary line per check name at the end
  int check_total[string];
  int check_failed[string];
  string check_order[$];

  function automatic void plan(string name);
    if (!check_total.exists(name)) begin
      check_total[name] = 0;
      check_failed[name] = 0;
      check_order.push_back(name);
    end
  endfunction

  function automatic void check(string name, bit ok, string detail = "");
    plan(name);
    check_total[name]++;
    if (!ok) begin
      check_failed[name]++;
      if (check_failed[name] <= 6)
        $display("%0.1f ns: MISMATCH %s: %s", $realtime, name, detail);
    end
  endfunction

  function automatic void finish_run();
    int failures;
    failures = 0;
    foreach (check_order[i]) begin
      string name;
      name = check_order[i];
      if (check_total[name] == 0) begin
        $display("CHECK %-28s did not run", name);
        failures++;
      end else if (check_failed[name] != 0) begin
        $display("CHECK %-28s %0d of %0d failed", name, check_failed[name], check_total[name]);
        failures++;
      end else begin
        $display("CHECK %-28s %0d passed", name, check_total[name]);
      end
    end
    if (failures == 0 && check_order.size() > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d checks failed", test_name, failures);
    $finish;
  endfunction

  // Cycle waits
  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge clk_cfg);
  endtask

  task automatic ts_cycles(int n);
    repeat (n) @(posedge clk_ts);
  endtask

  // Register shadow, updated when a write is answered OKAY
  int unsigned reg_enable = 0;
  int unsigned reg_period = 2048;
  int unsigned reg_code_sel = 0;
  int unsigned reg_int_epochs = 16;
  int unsigned reg_threshold = 16;
  int unsigned reg_min_excess = 256;
  int unsigned reg_window = 0;
  bit window_written = 1'b0;
  code_memory_t code_shadow;
  int unsigned param_lanes = 32;
  int unsigned param_passes = 8;

  longint unsigned cfg_cycle = 0;
  bit monitor_off = 1'b0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit b_backpressure_ok = 1'b1;
  bit r_backpressure_ok = 1'b1;

  always @(posedge clk_cfg)
    cfg_cycle <= cfg_cycle + 1;

  // A code write answered SLVERR after rst_core_n fell while it was in flight may or
  // may not have been written, so the word holds either value until it is read back
  realtime core_reset_fell = -1.0e9;
  bit write_met_core_reset = 1'b0;
  bit code_unsettled[CodeWords];
  logic [15:0] code_candidate[CodeWords];

  always @(negedge rst_core_n)
    core_reset_fell = $realtime;

  initial
    foreach (code_unsettled[word])
      code_unsettled[word] = 1'b0;

  function automatic void unsettle_code(logic [11:0] address, logic [31:0] data,
                                        logic [3:0] strobe);
    int unsigned word;
    word = (address - AddrCode) >> 2;
    code_candidate[word] = code_shadow[word];
    if (strobe[0])
      code_candidate[word][7:0] = data[7:0];
    if (strobe[1])
      code_candidate[word][15:8] = data[15:8];
    code_unsettled[word] = code_candidate[word] != code_shadow[word];
  endfunction

  // Read-back of a code word; an unsettled word takes the value read
  function automatic bit code_read_matches(int unsigned word, logic [31:0] data);
    bit ok;
    ok = data[31:16] == 0 &&
         (data[15:0] == code_shadow[word] || (code_unsettled[word] && data[15:0] == code_candidate[word]));
    if (code_unsettled[word])
      code_shadow[word] = data[15:0];
    code_unsettled[word] = 1'b0;
    return ok;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] merged;
    int unsigned value;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address >= AddrCode) begin
      int unsigned word;
      word = (address - AddrCode) >> 2;
      if (strobe[0]) begin
        code_shadow[word][7:0] = data[7:0];
        code_candidate[word][7:0] = data[7:0];
      end
      if (strobe[1]) begin
        code_shadow[word][15:8] = data[15:8];
        code_candidate[word][15:8] = data[15:8];
      end
      code_unsettled[word] = code_unsettled[word] && code_candidate[word] != code_shadow[word];
      return;
    end
    case ({address[11:2], 2'b00})
      AddrCtrl: begin
        merged = (32'(reg_enable) & ~mask) | (data & mask);
        if (reg_enable == 1 && merged[0] == 1'b0)
          on_disable();
        reg_enable = merged[0];
      end
      AddrPeriod: begin
        merged = (32'(reg_period) & ~mask) | (data & mask);
        value = merged[11:0];
        reg_period = (value < 256) ? 256 : (value > 2048) ? 2048 : value;
      end
      AddrCodeSel: begin
        merged = (32'(reg_code_sel) & ~mask) | (data & mask);
        reg_code_sel = merged[1:0];
      end
      AddrIntEpochs: begin
        merged = (32'(reg_int_epochs) & ~mask) | (data & mask);
        value = merged[15:0];
        reg_int_epochs = (value == 0) ? 1 : value;
      end
      AddrThreshold: begin
        merged = (32'(reg_threshold) & ~mask) | (data & mask);
        reg_threshold = merged[15:0];
      end
      AddrMinExcess: begin
        merged = (32'(reg_min_excess) & ~mask) | (data & mask);
        reg_min_excess = merged[27:0];
      end
      AddrWindow: begin
        merged = (32'(reg_window) & ~mask) | (data & mask);
        reg_window = merged[10:0];
        window_written = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // Expected read value of a register the bench can predict, or -1
  function automatic longint expected_register(logic [11:0] address);
    case ({address[11:2], 2'b00})
      AddrId: return 32'h4D414C54;
      AddrCtrl: return reg_enable;
      AddrPeriod: return reg_period;
      AddrCodeSel: return reg_code_sel;
      AddrIntEpochs: return reg_int_epochs;
      AddrThreshold: return reg_threshold;
      AddrMinExcess: return reg_min_excess;
      AddrWindow: return reg_window;
      default: begin
        if (address >= AddrCode)
          return code_shadow[(address - AddrCode) >> 2];
        if (address == AddrParam || address[11:2] == AddrStatus[11:2] ||
            address[11:2] == AddrUpdateCycles[11:2] || address[11:2] == AddrDiscarded[11:2] ||
            address[11:2] == AddrRecordsLost[11:2] || address[11:2] == AddrPhotons[11:2])
          return -1;
        return 0;
      end
    endcase
  endfunction

  function automatic bit core_resource(logic [11:0] address);
    return address >= AddrCode || address[11:2] == AddrStatus[11:2] ||
           address[11:2] == AddrUpdateCycles[11:2] || address[11:2] == AddrDiscarded[11:2] ||
           address[11:2] == AddrRecordsLost[11:2] || address[11:2] == AddrPhotons[11:2];
  endfunction

  // Bench drives and samples 1 ns after a rising edge, so a value read there is the
  // one the design sees at the next edge
  task automatic cfg_tick();
    @(posedge clk_cfg);
    #1;
  endtask

  // AXI4-Lite write; done is 0 when no response came within the timeout
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response, output bit done,
                           output longint unsigned accepted, input int bready_delay = 0,
                           input int timeout = 400, input bit immediate = 1'b0);
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    bit handshake;
    int waited;
    logic [1:0] first_response;
    bit seen;
    realtime accepted_edge;

    while (write_busy)
      @(posedge clk_cfg);
    write_busy = 1'b1;
    write_met_core_reset = 1'b0;
    done = 1'b0;
    response = 2'bxx;
    accepted = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    if (!immediate)
      cfg_tick();
    if (rst_cfg_n && !monitor_off)
      check("axi_stray_response", s_axi_bvalid !== 1'b1, "bvalid high with no write outstanding");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    waited = 0;
    while (!(address_done && data_done)) begin
      address_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
      data_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
      cfg_tick();
      if (address_handshake) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > timeout && !(address_done && data_done)) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
    end
    accepted = cfg_cycle;
    accepted_edge = $realtime - 1.0;

    // Response, with bready held low for a while
    seen = 1'b0;
    first_response = 2'b00;
    repeat (bready_delay) begin
      if (seen && !(s_axi_bvalid === 1'b1 && s_axi_bresp == first_response))
        b_backpressure_ok = 1'b0;
      if (s_axi_bvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        first_response = s_axi_bresp;
      end
      cfg_tick();
    end
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      handshake = s_axi_bvalid === 1'b1;
      if (handshake)
        response = s_axi_bresp;
      else if (seen)
        b_backpressure_ok = 1'b0;
      cfg_tick();
      if (handshake)
        break;
      waited++;
      if (waited > timeout) begin
        s_axi_bready = 1'b0;
        write_busy = 1'b0;
        return;
      end
    end
    if (seen && response != first_response)
      b_backpressure_ok = 1'b0;
    s_axi_bready = 1'b0;
    done = 1'b1;
    write_met_core_reset = core_reset_fell > accepted_edge && core_reset_fell <= $realtime - 1.0;
    if (response == RespOkay)
      apply_write(address, data, strobe);
    else if (response == RespSlverr && write_met_core_reset && address >= AddrCode)
      unsettle_code(address, data, strobe);
    write_busy = 1'b0;
  endtask

  // AXI4-Lite read
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done,
                          output longint unsigned accepted, input int rready_delay = 0,
                          input int timeout = 400, input bit immediate = 1'b0);
    int waited;
    bit seen;
    bit handshake;
    logic [33:0] first;

    while (read_busy)
      @(posedge clk_cfg);
    read_busy = 1'b1;
    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    accepted = 0;
    if (!immediate)
      cfg_tick();
    if (rst_cfg_n && !monitor_off)
      check("axi_stray_response", s_axi_rvalid !== 1'b1, "rvalid high with no read outstanding");
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      handshake = s_axi_arready === 1'b1;
      cfg_tick();
      if (handshake)
        break;
      waited++;
      if (waited > timeout) begin
        s_axi_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    accepted = cfg_cycle;

    seen = 1'b0;
    first = '0;
    repeat (rready_delay) begin
      if (seen && !(s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} == first))
        r_backpressure_ok = 1'b0;
      if (s_axi_rvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        first = {s_axi_rresp, s_axi_rdata};
      end
      cfg_tick();
    end
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      handshake = s_axi_rvalid === 1'b1;
      if (handshake) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end else if (seen) begin
        r_backpressure_ok = 1'b0;
      end
      cfg_tick();
      if (handshake)
        break;
      waited++;
      if (waited > timeout) begin
        s_axi_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
    end
    if (seen && {response, data} != first)
      r_backpressure_ok = 1'b0;
    s_axi_rready = 1'b0;
    done = 1'b1;
    read_busy = 1'b0;
  endtask

  // Plain register access, expected to answer OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    axi_write(address, data, strobe, response, done, accepted);
    check("axi_okay", done && response == RespOkay,
          $sformatf("write 0x%03h done %0d resp %0d", address, done, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    axi_read(address, data, response, done, accepted);
    check("axi_okay", done && response == RespOkay,
          $sformatf("read 0x%03h done %0d resp %0d", address, done, response));
  endtask

  task automatic read_expect(string name, input logic [11:0] address);
    logic [31:0] data;
    longint want;
    int unsigned word;
    reg_read(address, data);
    word = (address - AddrCode) >> 2;
    if (address >= AddrCode && code_unsettled[word]) begin
      string detail;
      detail = $sformatf("code word %0d read 0x%08h, want 0x%04h or 0x%04h", word, data,
                         code_shadow[word], code_candidate[word]);
      check(name, code_read_matches(word, data), detail);
      return;
    end
    want = expected_register(address);
    check(name, want < 0 || data == 32'(want),
          $sformatf("0x%03h read 0x%08h want 0x%08h", address, data, want));
  endtask

  // Another reading of the interface for one set; -1 keeps the set's own value
  typedef struct {
    string name;
    longint window;
    longint threshold;
    longint min_excess;
  } reading_t;

  // One integration period as the bench expects the design to see it
  class Integration;
    int unsigned counts[MaxPeriod];
    int unsigned period = 2048;
    int unsigned code_sel = 0;
    int unsigned int_epochs = 16;
    int unsigned threshold = 16;
    int unsigned min_excess = 256;
    int unsigned epochs = 0;
    longint unsigned photons = 0;
    longint unsigned swap_cycle = 0;
    longint unsigned seen_cycle = 0;
    bit overrun = 1'b0;
    bit window_set = 1'b0;
    int unsigned window_value = 0;
    code_memory_t code;
    int unsigned uncertain[$];
    bit dropped = 1'b0;
    bit records_lost = 1'b0;
    int id = 0;
    string rule = "";
    reading_t readings[$];
  endclass

  // Photon words; the tag says what the bench expects of a word near a reset
  typedef struct packed {
    logic        valid;
    logic        epoch;
    logic [23:0] stamp;
    logic [1:0]  tag;
  } word_t;

  localparam logic [1:0] TagNormal = 2'd0;
  localparam logic [1:0] TagIgnored = 2'd1;
  localparam logic [1:0] TagMaybeCounted = 2'd2;
  localparam logic [1:0] TagMaybeDiscarded = 2'd3;

  word_t word_queue[$];
  logic [1:0] tag_override = TagNormal;
  bit spacing_check = 1'b1;
  string record_group = "record";
  bit driver_hold = 1'b0;
  bit words_ignored = 1'b0;

  Integration current;
  Integration pending[$];
  int integration_count = 0;
  bit core_ready = 1'b0;
  bit epoch_valid = 1'b0;
  logic [23:0] epoch_time = '0;
  bit search_running = 1'b0;
  bit queue_backed = 1'b0;
  realtime idle_since = 0;
  realtime last_held_marker = -1.0e9;
  bit chain_unknown = 1'b1;
  int unsigned chain_window = 0;
  longint unsigned discard_count = 0;
  int discard_uncertain = 0;
  longint unsigned discard_at_record = 0;
  bit photons_lost_unknown = 1'b0;
  longint unsigned photons_sent = 0;
  longint unsigned unverified_photons = 0;
  int records_received = 0;
  int records_matched = 0;
  int stray_markers = 0;
  decision_t last_decision = '{default: 0};
  logic [63:0] last_record = '0;
  bit last_record_overrun = 1'b0;
  Integration last_reported;

  // PHOTONS as the bench expects it, a range because photons near a reset may or
  // may not have been folded
  longint unsigned photons_low = 0;
  longint unsigned photons_high = 0;
  bit photons_follow = 1'b0;
  int reset_count = 0;

  function automatic Integration new_integration();
    Integration it;
    it = new();
    foreach (it.counts[b])
      it.counts[b] = 0;
    it.period = reg_period;
    it.code_sel = reg_code_sel;
    it.int_epochs = reg_int_epochs;
    it.threshold = reg_threshold;
    it.min_excess = reg_min_excess;
    it.id = integration_count++;
    return it;
  endfunction

  function automatic void do_swap();
    Integration ended;
    ended = current;
    ended.code = code_shadow;
    ended.swap_cycle = cfg_cycle;

    // Sets whose record must tell the interface from another reading of it
    if (chain_unknown && !window_written) begin
      ended.rule = "reset_window";
      ended.readings.push_back('{"the tracked start", chain_window, -1, -1});
      ended.readings.push_back('{"start 0", 0, -1, -1});
    end
    if (ended.threshold != reg_threshold || ended.min_excess != reg_min_excess) begin
      ended.rule = "settings_latched";
      ended.readings.push_back('{"the settings at its swap", -1, reg_threshold, reg_min_excess});
    end

    ended.window_set = window_written || chain_unknown;
    ended.window_value = reg_window;
    window_written = 1'b0;
    chain_unknown = 1'b0;
    pending.push_back(ended);
    search_running = 1'b1;
    current = new_integration();
  endfunction

  function automatic void on_disable();
    current = null;
    core_ready = 1'b0;
    epoch_valid = 1'b0;
  endfunction

  function automatic void on_core_reset();
    current = null;
    pending.delete();
    core_ready = 1'b0;
    epoch_valid = 1'b0;
    search_running = 1'b0;
    chain_unknown = 1'b1;
    discard_count = 0;
    discard_uncertain = 0;
    discard_at_record = 0;
    photons_lost_unknown = 1'b0;
    photons_low = 0;
    photons_high = 0;
  endfunction

  function automatic void on_cfg_reset();
    if (reg_enable != 0)
      on_disable();
    reg_enable = 0;
    reg_period = 2048;
    reg_code_sel = 0;
    reg_int_epochs = 16;
    reg_threshold = 16;
    reg_min_excess = 256;
    reg_window = 0;
    window_written = 1'b0;
  endfunction

  // What the design does with a word, as the bench predicts it
  function automatic void account(word_t w);
    int unsigned bin;
    if (w.tag == TagIgnored)
      return;
    if (w.tag == TagMaybeDiscarded) begin
      discard_uncertain++;
      photons_lost_unknown = 1'b1;
      return;
    end
    if (w.tag == TagMaybeCounted) begin
      if (!w.epoch && current != null && core_ready)
        current.uncertain.push_back(fold(w.stamp, epoch_time, current.period));
      return;
    end
    check("bench_word_timing", !words_ignored, "untagged word inside a reset window");
    if (w.epoch) begin
      if (!core_ready) begin
        stray_markers++;
        return;
      end
      epoch_valid = 1'b1;
      epoch_time = w.stamp;
      if (current == null) begin
        current = new_integration();
        return;
      end
      current.epochs++;
      if (current.epochs >= current.int_epochs) begin
        if (search_running) begin
          current.overrun = 1'b1;
          last_held_marker = $realtime;
        end else begin
          check("bench_marker_spacing", !spacing_check || $realtime - idle_since > 1500.0,
                "swap marker too soon after the previous record");
          do_swap();
        end
      end
    end else begin
      if (!core_ready || !epoch_valid || current == null) begin
        discard_count++;
        return;
      end
      bin = fold(w.stamp, epoch_time, current.period);
      current.counts[bin]++;
      current.photons = count_photons(current.photons, 1);
      photons_sent++;
    end
  endfunction

  // Photon driver, one word per clk_ts cycle from the queue
  always @(posedge clk_ts) begin
    word_t w;
    if (!driver_hold) begin
      w = '0;
      if (word_queue.size() != 0)
        w = word_queue.pop_front();
      if (w.valid && tag_override != TagNormal)
        w.tag = tag_override;
      ph_valid <= w.valid;
      ph_epoch <= w.epoch;
      ph_time <= w.stamp;
      if (w.valid)
        account(w);
    end
  end

  // A word driven by the test itself, sampled at the next clk_ts rising edge
  task automatic direct_word(word_t w);
    @(negedge clk_ts);
    ph_valid = w.valid;
    ph_epoch = w.epoch;
    ph_time = w.stamp;
    if (w.valid)
      account(w);
    @(posedge clk_ts);
    #0.1;
    ph_valid = 1'b0;
    ph_epoch = 1'b0;
  endtask

  // Record prediction, with every subset of the uncertain photons allowed
  histogram_t work_counts;
  code_memory_t work_code;

  function automatic decision_t predict(Integration it, int unsigned subset, int reading = -1);
    int unsigned window;
    int unsigned threshold;
    int unsigned min_excess;
    window = it.window_set ? it.window_value : chain_window;
    threshold = it.threshold;
    min_excess = it.min_excess;
    if (reading >= 0) begin
      if (it.readings[reading].window >= 0)
        window = it.readings[reading].window;
      if (it.readings[reading].threshold >= 0)
        threshold = it.readings[reading].threshold;
      if (it.readings[reading].min_excess >= 0)
        min_excess = it.readings[reading].min_excess;
    end
    foreach (work_counts[b])
      work_counts[b] = it.counts[b];
    foreach (it.uncertain[i])
      if (subset[i])
        work_counts[it.uncertain[i]]++;
    work_code = it.code;
    return search(work_counts, it.period, work_code, it.code_sel, window, threshold, min_excess);
  endfunction

  function automatic string record_text(logic [63:0] r);
    return $sformatf("det %0d rec %0d edge %0d ovr %0d sat %0d plost %0d rlost %0d range %0d signal %0d background %0d",
                     r[63], r[62], r[61], r[60], r[59], r[58], r[57], r[56:46], r[45:23], r[22:0]);
  endfunction

  function automatic void compare_record(logic [63:0] got, bit photons_lost);
    Integration it;
    decision_t d;
    logic [63:0] want;
    logic [63:0] first_want;
    bit matched;
    int subsets;

    while (pending.size() != 0 && pending[0].dropped) begin
      it = pending.pop_front();
      d = predict(it, 0);
      chain_window = d.next_window;
    end
    records_received++;
    last_record = got;
    if (pending.size() == 0) begin
      check(record_group, 1'b0, $sformatf("unexpected record: %s", record_text(got)));
      return;
    end
    it = pending.pop_front();
    matched = 1'b0;
    subsets = 1 << it.uncertain.size();
    for (int s = 0; s < subsets && !matched; s++) begin
      d = predict(it, s);
      want = record(d, it.overrun, photons_lost, it.records_lost);
      if (photons_lost_unknown)
        want[58] = got[58];
      if (s == 0)
        first_want = want;
      if (got == want)
        matched = 1'b1;
    end
    // The record must differ under every other reading
    if (it.rule != "") begin
      string followed;
      bit apart;
      followed = "neither";
      if (matched)
        followed = "the interface";
      apart = 1'b1;
      foreach (it.readings[i]) begin
        logic [63:0] other;
        other = record(predict(it, 0, i), it.overrun, photons_lost, it.records_lost);
        if (photons_lost_unknown)
          other[58] = got[58];
        if (other == first_want)
          apart = 1'b0;
        if (!matched && other == got)
          followed = it.readings[i].name;
      end
      check(it.rule, matched, $sformatf("set %0d got %s, which follows %s", it.id,
                                        record_text(got), followed));
      check("bench_readings_apart", apart,
            $sformatf("set %0d gives one record under every reading that %s checks", it.id,
                      it.rule));
    end

    if (!matched)
      d = predict(it, 0);
    chain_window = d.next_window;
    last_decision = d;
    last_reported = it;
    last_record_overrun = it.overrun;
    photons_lost_unknown = 1'b0;
    $display("%0.1f ns: record %0d (P %0d, code %0d, h0 %0d, %0d photons): %s", $realtime, it.id,
             it.period, it.code_sel, d.window_start, it.photons, record_text(got));
    check(record_group, matched, $sformatf("set %0d got %s, want %s", it.id, record_text(got),
                                       record_text(first_want)));
    if (matched)
      records_matched++;
    else
      unverified_photons += it.photons;
  endfunction

  // Record monitor
  bit core_reset_window = 1'b0;
  bit head_known = 1'b0;
  logic [63:0] head = '0;
  bit head_photons_lost = 1'b0;
  int reset_cycles = 0;

  always @(posedge clk_core) begin
    if (monitor_off) begin
      head_known = 1'b0;
    end else if (core_reset_window) begin
      head_known = 1'b0;
      reset_cycles++;
      if (reset_cycles > 4 && !rst_core_n)
        check("reset_rec_valid_low", rec_valid === 1'b0, "rec_valid high during rst_core_n");
    end else begin
      reset_cycles = 0;
      if (rec_valid === 1'b1) begin
        if (!head_known) begin
          head_known = 1'b1;
          head = rec_data;
          head_photons_lost = discard_count + longint'(discard_uncertain) != discard_at_record;
          discard_at_record = discard_count + longint'(discard_uncertain);
          if (!queue_backed) begin
            check("bench_marker_spacing", !spacing_check || $realtime - last_held_marker > 300.0,
                  "held swap marker too close to the record");
            photons_seen();
            search_running = 1'b0;
            idle_since = $realtime;
          end
        end else begin
          check("record_stable", rec_data === head, "rec_data changed while rec_valid waited");
        end
        if (rec_ready) begin
          compare_record(rec_data, head_photons_lost);
          head_known = 1'b0;
        end
      end else if (head_known) begin
        check("record_stable", 1'b0, "rec_valid fell before the record was taken");
        head_known = 1'b0;
      end
    end
  end

  // PHOTONS
  function automatic void photons_offered(Integration it);
    photons_low = it.photons;
    photons_high = count_photons(it.photons, it.uncertain.size());
  endfunction

  // A record at the port with an empty queue was offered in the cycle before or earlier
  function automatic void photons_seen();
    foreach (pending[i])
      if (!pending[i].dropped) begin
        pending[i].seen_cycle = cfg_cycle;
        photons_offered(pending[i]);
        return;
      end
  endfunction

  // While a search runs its record may be offered before the bench sees it
  function automatic bit photons_allowed(longint unsigned value);
    Integration next;
    if (value >= photons_low && value <= photons_high)
      return 1'b1;
    if (!search_running || pending.size() == 0)
      return 1'b0;
    next = pending[0];
    return value >= next.photons && value <= count_photons(next.photons, next.uncertain.size());
  endfunction

  function automatic string photons_text(logic [31:0] value);
    if (photons_low == photons_high)
      return $sformatf("PHOTONS %0d want %0d", value, photons_low);
    return $sformatf("PHOTONS %0d want %0d to %0d", value, photons_low, photons_high);
  endfunction

  task automatic check_photons(string name);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    axi_read(AddrPhotons, data, response, done, accepted);
    check(name, done && response == RespOkay && photons_allowed(data),
          $sformatf("%s, done %0d resp %0d", photons_text(data), done, response));
  endtask

  // With photons_follow set, PHOTONS is read after every record that the port
  // takes. A read that a reset meets is not judged.
  initial begin
    int seen;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    int resets;
    seen = 0;
    forever begin
      wait (records_received != seen);
      seen = records_received;
      if (photons_follow && !queue_backed && rst_core_n && rst_cfg_n) begin
        resets = reset_count;
        axi_read(AddrPhotons, data, response, done, accepted);
        if (resets == reset_count && rst_core_n && rst_cfg_n)
          check(last_record_overrun ? "photons_overrun" : "photons_record", done && response == RespOkay && photons_allowed(data),
                $sformatf("after record %0d: %s, done %0d resp %0d", records_received, photons_text(data),
                          done, response));
      end
    end
  end

  // PHOTONS read at the first clk_cfg edge after a reset ends and again five cycles
  // later. After rst_core_n the first read may still answer SLVERR with data 0.
  task automatic photons_after_reset(string name, bit core);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    longint unsigned released;
    released = cfg_cycle;
    axi_read(AddrPhotons, data, response, done, accepted, 0, 40, 1'b1);
    check(name, done && ((response == RespOkay && photons_allowed(data)) ||
                         (core && response == RespSlverr && data == 0 && accepted <= released + 4)),
          $sformatf("first read, accepted %0d cycles after the release: %s, done %0d resp %0d",
                    accepted - released, photons_text(data), done, response));
    cfg_cycles(5);
    axi_read(AddrPhotons, data, response, done, accepted, 0, 40, 1'b1);
    check(name, done && response == RespOkay && photons_allowed(data),
          $sformatf("read %0d cycles after the release: %s, done %0d resp %0d", accepted - released,
                    photons_text(data), done, response));
  endtask

  // Resets
  task automatic pulse_resets(bit core, bit cfg, bit ts, real length = ResetNs,
                             bit traffic = 1'b0);
    if (core)
      core_reset_window = 1'b1;
    if (core || ts)
      words_ignored = 1'b1;
    reset_count++;
    if (core)
      on_core_reset();
    if (cfg)
      on_cfg_reset();
    if (ts)
      epoch_valid = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    if (ts)
      rst_ts_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ts_n = 1'b1;
    if (traffic)
      tag_override = TagMaybeDiscarded;
    fork
      begin
        core_cycles(2);
        core_reset_window = 1'b0;
      end
      begin
        ts_cycles(1);
        #1;
        words_ignored = 1'b0;
      end
    join
  endtask

  task automatic wait_ready(int timeout_us = 150);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      cfg_cycles(4);
      reg_read(AddrStatus, status);
    end while (!status[0] && $realtime < limit);
    check("ready", status[0] === 1'b1, "STATUS.ready never set");
    core_ready = 1'b1;
  endtask

  task automatic read_param();
    logic [31:0] param;
    reg_read(AddrParam, param);
    param_lanes = param[7:0];
    param_passes = param[11:8];
    check("param", param_lanes >= 24 && param_lanes <= 40 &&
          param_passes == (256 + param_lanes - 1) / param_lanes && param[31:12] == 0,
          $sformatf("PARAM 0x%08h", param));
  endtask

  task automatic load_codes(int first_code = 0, int last_code = 3);
    for (int word = 128 * first_code; word < 128 * (last_code + 1); word++)
      reg_write(AddrCode + 12'(4 * word), 32'($urandom_range(0, 65535)));
  endtask

  task automatic configure(int unsigned period, int unsigned code_sel, int unsigned int_epochs,
                           int unsigned threshold = 16, int unsigned min_excess = 256);
    reg_write(AddrPeriod, period);
    reg_write(AddrCodeSel, code_sel);
    reg_write(AddrIntEpochs, int_epochs);
    reg_write(AddrThreshold, threshold);
    reg_write(AddrMinExcess, min_excess);
  endtask

  task automatic enable_and_wait(int unsigned window);
    reg_write(AddrCtrl, 1);
    wait_ready();
    reg_write(AddrWindow, window);
  endtask

  // Power-up: all three resets, then the code memory and the settings
  task automatic start_up(int unsigned period, int unsigned code_sel, int unsigned int_epochs,
                          int unsigned window, int unsigned threshold = 16,
                          int unsigned min_excess = 256, bit load = 1'b1);
    pulse_resets(1'b1, 1'b1, 1'b1, 200.0);
    cfg_cycles(4);
    read_param();
    if (load)
      load_codes();
    configure(period, code_sel, int_epochs, threshold, min_excess);
    set_generator(period, code_sel);
    enable_and_wait(window);
  endtask

  // Photon generator
  logic [23:0] gen_epoch = 24'h2A5F31;
  int unsigned gen_period = 2048;
  int unsigned gen_code = 0;
  int unsigned gen_ones[$];

  function automatic void set_generator(int unsigned period, int unsigned code_sel);
    gen_period = period;
    gen_code = code_sel;
    gen_ones.delete();
    for (int unsigned j = 0; j < period; j++)
      if (chip(code_shadow, code_sel, j))
        gen_ones.push_back(j);
    if (gen_ones.size() == 0)
      gen_ones.push_back(0);
  endfunction

  function automatic logic [23:0] stamp_for(int unsigned bin);
    return 24'(gen_epoch + bin + gen_period * $urandom_range(0, 3));
  endfunction

  function automatic int unsigned signal_bin(int unsigned range);
    return (range + gen_ones[$urandom_range(0, gen_ones.size() - 1)]) % gen_period;
  endfunction

  function automatic void push_photon(int unsigned bin, logic [1:0] tag = TagNormal);
    word_queue.push_back({1'b1, 1'b0, stamp_for(bin), tag});
  endfunction

  function automatic void push_idle(int count);
    repeat (count)
      word_queue.push_back('0);
  endfunction

  function automatic void push_marker(logic [1:0] tag = TagNormal);
    gen_epoch = 24'(gen_epoch + gen_period * 5 + $urandom_range(0, 99));
    word_queue.push_back({1'b1, 1'b1, gen_epoch, tag});
  endfunction

  function automatic void push_traffic(int words, int density, int signal, int unsigned range);
    repeat (words) begin
      if ($urandom_range(0, 99) < density) begin
        if ($urandom_range(0, 99) < signal)
          push_photon(signal_bin(range));
        else
          push_photon($urandom_range(0, gen_period - 1));
      end else begin
        push_idle(1);
      end
    end
  endfunction

  function automatic bit marker_queued();
    foreach (word_queue[i])
      if (word_queue[i].valid && word_queue[i].epoch)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain_queue();
    while (word_queue.size() != 0)
      @(posedge clk_ts);
    ts_cycles(2);
  endtask

  // Push the next marker and an epoch of traffic. A marker that would swap waits,
  // with filler traffic, until the last search has ended, unless a hold is wanted.
  task automatic epoch_step(int words, int density, int signal, int unsigned range,
                            bit allow_hold = 1'b0, bit filler = 1'b1);
    realtime limit;
    limit = $realtime + 200000.0;
    forever begin
      while (word_queue.size() > 8 || marker_queued())
        @(posedge clk_ts);
      if (allow_hold || current == null || current.epochs + 1 < current.int_epochs)
        break;
      if (!search_running && $realtime - idle_since > 2000.0)
        break;
      if ($realtime > limit) begin
        check("record_timeout", 1'b0, "no record while waiting to swap");
        break;
      end
      if (filler)
        push_traffic(16, density, signal, range);
      else
        push_idle(16);
    end
    push_marker();
    push_traffic(words, density, signal, range);
  endtask

  task automatic wait_records(int count, int timeout_us = 200);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (records_received < count && $realtime < limit)
      core_cycles(8);
    check("record_timeout", records_received >= count,
          $sformatf("%0d records of %0d after %0d us", records_received, count, timeout_us));
  endtask

  // End of every run: everything that was searched came out
  task automatic final_checks();
    drain_queue();
    core_cycles(16);
    check("records_complete", pending.size() == 0 || queue_backed,
          $sformatf("%0d searched sets without a record", pending.size()));
    check("bench_stray_markers", stray_markers == 0,
          $sformatf("%0d markers sent while not ready", stray_markers));
  endtask

  // Update time against the budget of the interface
  task automatic check_update_cycles(string name, int unsigned period, output int unsigned cycles);
    logic [31:0] value;
    int unsigned stream;
    reg_read(AddrUpdateCycles, value);
    cycles = value[15:0];
    stream = param_passes * ((period + 3) / 4);
    check(name, cycles > stream && cycles - stream <= 104 &&
          (param_lanes != 32 || period != 2048 || cycles <= 4200),
          $sformatf("UPDATE_CYCLES %0d at P %0d, %0d passes of %0d cycles", cycles, period,
                    param_passes, (period + 3) / 4));
  endtask

  // PHOTONS polled with back-to-back reads, so that some reads meet its update
  typedef struct {
    longint unsigned accepted;
    logic [31:0] value;
    bit okay;
  } photons_poll_t;

  photons_poll_t photons_polls[$];
  bit polling = 1'b0;
  int polls_at_update = 0;

  task automatic poll_photons();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    while (polling) begin
      axi_read(AddrPhotons, data, response, done, accepted);
      photons_polls.push_back('{accepted, data, done && response == RespOkay});
      // Leave the read channel free for a cycle, so the test's own reads get in
      cfg_cycles(2);
    end
  endtask

  // Every poll so far against the record of one set. A read gives the count before
  // or the new count, never another value. The record cannot be offered before
  // UPDATE_CYCLES after the bench drove the swap marker, so earlier reads give the
  // count before, and reads from the second clk_cfg cycle after the record came out
  // give the new one.
  function automatic void judge_polls(longint unsigned previous, Integration it,
                                      int unsigned update_cycles);
    longint unsigned earliest;
    photons_poll_t poll;
    bit ok;
    earliest = it.swap_cycle + update_cycles / 2;
    while (photons_polls.size() != 0) begin
      poll = photons_polls.pop_front();
      ok = poll.okay && (poll.value == previous || poll.value == it.photons);
      if (poll.accepted + 1 < earliest)
        ok = ok && poll.value == previous;
      else if (poll.accepted >= it.seen_cycle + 2)
        ok = ok && poll.value == it.photons;
      else
        polls_at_update++;
      check("photons_read_update", ok,
            $sformatf("set %0d: read accepted at clk_cfg cycle %0d gives %0d, want %0d before cycle %0d and %0d from cycle %0d",
                      it.id, poll.accepted, poll.value, previous, earliest, it.photons,
                      it.seen_cycle + 2));
    end
  endfunction

  // Sustained workload at P = 2,048
  task automatic test_workload();
    logic [31:0] discarded_before;
    logic [31:0] discarded_after;
    int unsigned cycles;
    longint unsigned lost;
    longint unsigned first_photons;
    plan("record");
    plan("update_cycles");
    plan("lost_photons");
    plan("photons_read_update");
    start_up(2048, 1, 8, 1000);
    plan("photons_record");
    photons_follow = 1'b1;
    reg_read(AddrDiscarded, discarded_before);
    polling = 1'b1;
    fork
      poll_photons();
    join_none

    // Set 0, then set 1 while set 0 is searched, both at full rate
    for (int e = 0; e < 9; e++)
      epoch_step(500, 100, 20, 1040);
    for (int e = 0; e < 8; e++)
      epoch_step(e == 7 ? 0 : 500, 100, 20, 1040);
    drain_queue();
    wait_records(1);
    check_update_cycles("update_cycles", 2048, cycles);
    if (last_reported != null) begin
      judge_polls(0, last_reported, cycles);
      first_photons = last_reported.photons;
    end
    wait_records(2);
    check_update_cycles("update_cycles", 2048, cycles);
    reg_read(AddrDiscarded, discarded_after);
    polling = 1'b0;
    while (read_busy)
      @(posedge clk_cfg);
    if (last_reported != null)
      judge_polls(first_photons, last_reported, cycles);
    $display("%0d PHOTONS reads fell between the earliest offer and the record at the port",
             polls_at_update);

    lost = longint'(discarded_after - discarded_before) + unverified_photons;
    check("lost_photons", lost == 0,
          $sformatf("%0d discarded, %0d in unmatched records", discarded_after - discarded_before,
                    unverified_photons));
    $display("FIGURE update_cycles %0d", cycles);
    $display("FIGURE update_passes %0d", param_passes);
    $display("FIGURE period_bins %0d", 2048);
    $display("FIGURE lost_photons %0d", lost);
  endtask

  // Wait until no marker is queued, then a little longer, so that a register
  // write cannot meet the core taking a marker
  task automatic settle();
    while (marker_queued())
      @(posedge clk_ts);
    ts_cycles(20);
  endtask

  // Photons through rst_core_n: ignored in the reset, uncertain at its edges
  task automatic core_reset_in_traffic(real length = ResetNs);
    tag_override = TagIgnored;
    ts_cycles(4);
    pulse_resets(1'b1, 1'b0, 1'b0, length, 1'b1);
    ts_cycles(4);
    tag_override = TagNormal;
  endtask

  // Dirty SRAMs, rst_core_n in traffic, then the first two records
  task automatic test_random_start();
    int target;
    plan("record_after_reset");
    start_up(2048, 0, 2, 600);
    plan("photons_record");
    photons_follow = 1'b1;

    // Fill set 0, swap, fill set 1 while set 0 is searched
    for (int e = 0; e < 5; e++)
      epoch_step(400, 100, 30, 700);
    push_traffic(3000, 100, 30, 700);
    ts_cycles(600);
    core_reset_in_traffic();
    drain_queue();

    // Clean run after the clear
    record_group = "record_after_reset";
    target = records_received + 2;
    wait_ready();
    reg_write(AddrWindow, 1800);
    set_generator(2048, 0);
    for (int e = 0; e < 5; e++)
      epoch_step(e == 4 ? 0 : 300, 60, 25, 1900);
    wait_records(target);
  endtask

  // Code memory before the first enable, byte strobes, and between updates
  task automatic test_code();
    logic [31:0] data;
    logic [15:0] previous;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    plan("code_readback");
    plan("code_strobes");
    plan("code_during_search");
    plan("record");
    plan("power_up_registers");
    plan("code_read_behind_write");
    pulse_resets(1'b1, 1'b1, 1'b1, 200.0);
    cfg_cycles(4);
    read_param();
    power_up_registers();

    // Before any enable
    load_codes();
    for (int word = 0; word < 512; word++) begin
      reg_read(AddrCode + 12'(4 * word), data);
      check("code_readback", data == {16'h0, code_shadow[word]},
            $sformatf("word %0d read 0x%08h want 0x%04h", word, data, code_shadow[word]));
    end

    // Byte strobes, and bits above 15 ignored
    for (int trial = 0; trial < 24; trial++) begin
      int unsigned word;
      logic [3:0] strobe;
      word = $urandom_range(0, 511);
      strobe = 4'(trial);
      previous = code_shadow[word];
      reg_write(AddrCode + 12'(4 * word), $urandom, strobe);
      reg_read(AddrCode + 12'(4 * word), data);
      check("code_strobes", data == {16'h0, code_shadow[word]},
            $sformatf("word %0d strobe %b read 0x%08h want 0x%04h (was 0x%04h)", word, strobe,
                      data, code_shadow[word], previous));
    end

    // Searches with code 2, its words rewritten between updates
    configure(512, 2, 2);
    set_generator(512, 2);
    enable_and_wait(100);
    plan("photons_record");
    photons_follow = 1'b1;
    for (int e = 0; e < 3; e++)
      epoch_step(300, 50, 30, 200);
    wait_records(1);
    settle();
    for (int word = 256; word < 288; word++) begin
      reg_write(AddrCode + 12'(4 * word), 32'($urandom_range(0, 65535)));
      reg_read(AddrCode + 12'(4 * word), data);
      check("code_readback", data == {16'h0, code_shadow[word]},
            $sformatf("between updates word %0d read 0x%08h", word, data));
    end
    set_generator(512, 2);
    for (int e = 0; e < 2; e++)
      epoch_step(300, 50, 30, 200);

    // Accesses to another code while the search runs
    for (int word = 384; word < 400; word++) begin
      reg_write(AddrCode + 12'(4 * word), 32'($urandom_range(0, 65535)), 4'b0011);
      axi_read(AddrCode + 12'(4 * word), data, response, done, accepted);
      check("code_during_search", done && response == RespOkay && data == {16'h0, code_shadow[word]},
            $sformatf("word %0d done %0d resp %0d read 0x%08h want 0x%04h", word, done, response,
                      data, code_shadow[word]));
    end
    for (int e = 0; e < 2; e++)
      epoch_step(e == 1 ? 0 : 300, 50, 30, 200);
    wait_records(3);
    code_read_behind_write();
  endtask

  // P, code select, THRESHOLD and MIN_EXCESS changed in mid-integration
  task automatic test_reconfig();
    plan("record");
    plan("status_window");
    plan("settings_latched");
    start_up(2048, 0, 3, 1900, 16, 256);
    plan("photons_record");
    photons_follow = 1'b1;

    // Set 0 at P 2,048 with code 0; the registers change under it
    epoch_step(300, 100, 70, 1950);
    epoch_step(300, 100, 70, 1950);
    settle();
    reg_write(AddrPeriod, 1000);
    reg_write(AddrCodeSel, 2);
    epoch_step(300, 100, 40, 1950);
    epoch_step(300, 100, 40, 1950);

    // Set 1 at P 1,000 with code 2. Set 0 detects at 1,950, so set 1 searches
    // from (1950 - 128) mod 1000 = 822 without a WINDOW write.
    set_generator(1000, 2);
    epoch_step(300, 100, 40, 900);
    settle();
    reg_write(AddrPeriod, 301);
    reg_write(AddrCodeSel, 3);
    epoch_step(300, 100, 40, 900);
    epoch_step(300, 100, 40, 900);
    wait_records(1);
    begin
      logic [31:0] status;
      reg_read(AddrStatus, status);
      check("status_window", status[26:16] == last_decision.next_window,
            $sformatf("STATUS window %0d want %0d", status[26:16], last_decision.next_window));
    end
    epoch_step(300, 100, 40, 900);

    // Set 2 at P 301 with code 3
    set_generator(301, 3);
    for (int e = 0; e < 3; e++)
      epoch_step(e == 2 ? 0 : 300, 100, 40, 100);
    wait_records(3);

    // Sets 3 to 6 keep the THRESHOLD and MIN_EXCESS of their start. Each write
    // turns the detection of a strong peak on or off, so the record shows which
    // value the search used.
    for (int n = 0; n < 4; n++) begin
      epoch_step(1000, 100, 80, 100);
      settle();
      case (n)
        0: reg_write(AddrMinExcess, 32'h0FFF_FFFF);
        1: reg_write(AddrMinExcess, 256);
        2: reg_write(AddrThreshold, 65535);
        default: reg_write(AddrThreshold, 16);
      endcase
      epoch_step(600, 100, 80, 100);
      epoch_step(n == 3 ? 0 : 600, 100, 80, 100);
    end
    wait_records(7);
  endtask

  // Repeat hits on one bin, back to back and across swap markers
  function automatic void push_repeats(int unsigned bin);
    for (int distance = 1; distance <= 4; distance++) begin
      repeat (12) begin
        push_photon(bin);
        for (int k = 1; k < distance; k++)
          push_photon((bin + 1 + k) % gen_period);
      end
    end
    repeat (40)
      push_photon(bin);
  endfunction

  task automatic swap_with_repeats(int unsigned bin, int lead, int gap, int trail);
    while (word_queue.size() > 0 || search_running || $realtime - idle_since < 2500.0)
      @(posedge clk_ts);
    repeat (lead)
      push_photon(bin);
    repeat (gap)
      push_photon((bin + 7) % gen_period);
    push_marker();
    repeat (trail)
      push_photon(bin);
    push_repeats(bin);
    push_traffic(100, 70, 30, 60);
  endtask

  task automatic test_repeat();
    plan("record");
    start_up(512, 1, 1, 0);
    plan("photons_record");
    photons_follow = 1'b1;
    epoch_step(0, 0, 0, 0);
    push_repeats(17);
    push_repeats(18);
    push_traffic(200, 100, 20, 60);
    for (int gap = 0; gap < 4; gap++)
      swap_with_repeats(17 + gap, 3, gap, 3);
    swap_with_repeats(300, 1, 0, 1);
    drain_queue();
    wait_records(5);
    while (search_running || $realtime - idle_since < 2500.0)
      @(posedge clk_ts);
    push_marker();
    wait_records(6);
  endtask

  // P = 2,047 and other periods that are not a multiple of four
  task automatic test_p2047();
    int unsigned cycles;
    int unsigned periods[4] = '{2047, 257, 1023, 2046};
    int unsigned window_bins;
    plan("record");
    plan("update_cycles");
    start_up(2047, 3, 2, 100);
    plan("photons_record");
    photons_follow = 1'b1;
    epoch_step(400, 100, 30, 150);
    for (int n = 0; n < 4; n++) begin
      if (n > 0) begin
        wait_records(n);
        check_update_cycles("update_cycles", periods[n - 1], cycles);
        if (n == 1)
          $display("FIGURE update_cycles_p2047 %0d", cycles);
      end
      epoch_step(400, 100, 30, 150);
      settle();
      if (n < 3)
        reg_write(AddrPeriod, periods[n + 1]);
      reg_write(AddrWindow, 20 * n + 3);
      if (n < 3)
        set_generator(periods[n + 1], 3);
      epoch_step(n == 3 ? 0 : 400, 100, 30, 150);
    end
    wait_records(4);
    check_update_cycles("update_cycles", periods[3], cycles);

    // Odd periods with dense bins around the wrap. Each set is reused two swaps
    // later, so a word cleared early or left dirty shows in a record.
    for (int p = 0; p < 2; p++) begin
      int unsigned period;
      int unsigned target;
      period = (p == 0) ? 1023 : 257;
      epoch_step(200, 100, 30, 150);
      settle();
      reg_write(AddrPeriod, period);
      epoch_step(200, 100, 30, 150);
      set_generator(period, 3);
      target = records_received;
      for (int step = 0; step < 14; step++) begin
        epoch_step(200, 100, 30, 150);
        for (int unsigned b = period - 8; b < period + 8; b++)
          repeat (12 + b % 7)
            push_photon(b % period);
        settle();
        reg_write(AddrWindow, (2 * period - 259 + step) % period);
        epoch_step(step == 13 ? 0 : 200, 100, 30, 150);
      end
      wait_records(target + 15);
    end

    // Window starts that move the wrap of P through the group where the final-pass
    // clears begin. The bin stream of a search is PASSES x P bins plus one window
    // of W bins, and its last P bins are cleared, so the clears begin near bin
    // h0 + W mod P. Bins 0 to 3 are heavy, so that a stale or early-cleared word
    // after the wrap moves the background.
    window_bins = 4 * ((param_lanes + 6) / 4);
    record_group = "record_clear_start";
    plan(record_group);
    for (int p = 0; p < 3; p++) begin
      int unsigned period;
      int unsigned target;
      period = (p == 0) ? 1023 : (p == 1) ? 1021 : 257;
      epoch_step(200, 100, 30, 150);
      settle();
      reg_write(AddrPeriod, period);
      epoch_step(200, 100, 30, 150);
      set_generator(period, 3);
      target = records_received;
      for (int step = 0; step < 16; step++) begin
        epoch_step(200, 100, 30, 150);
        for (int unsigned b = period - 8; b < period + 8; b++)
          repeat (12 + b % 7 + (b >= period && b < period + 4 ? 30 : 0))
            push_photon(b % period);
        settle();
        reg_write(AddrWindow, period - window_bins - 8 + step);
        epoch_step(step == 15 ? 0 : 200, 100, 30, 150);
      end
      wait_records(target + 17);
    end
    record_group = "record";
  endtask

  // Swaps held back by a search that outlasts the integration period
  task automatic test_overrun();
    logic [31:0] status;
    int ended;
    plan("record");
    plan("status_held");
    start_up(2048, 0, 2, 500);
    plan("photons_record");
    plan("photons_overrun");
    photons_follow = 1'b1;

    // Set 0 has a clear surface at 560, so set 1 must search from 432
    epoch_step(600, 100, 70, 560);
    epoch_step(600, 100, 70, 560);
    epoch_step(300, 100, 40, 600);
    settle();
    reg_write(AddrIntEpochs, 400);

    // Set 1 is due after two markers but set 0 is still searched
    for (int e = 0; e < 25; e++)
      epoch_step(100, 100, 40, 600, 1'b1);
    settle();
    reg_read(AddrStatus, status);
    check("status_held", status[4] === 1'b1 && status[3] === 1'b1,
          $sformatf("STATUS 0x%08h while the swap is held", status));

    // Photon-free markers every 200 ns across the end of the search, so the
    // marker that finally swaps does not change any count
    spacing_check = 1'b0;
    while (search_running)
      epoch_step(20, 0, 0, 0, 1'b1);
    repeat (50)
      epoch_step(20, 0, 0, 0, 1'b1);
    spacing_check = 1'b1;

    // Set 2, then photon-free markers past its end
    for (int e = 0; e < 20; e++)
      epoch_step(100, 60, 40, 600, 1'b1);
    ended = integration_count;
    while (integration_count == ended)
      epoch_step(20, 0, 0, 0, 1'b1);
    repeat (100)
      epoch_step(20, 0, 0, 0, 1'b1);
    wait_records(3);
    check("status_held", last_record_overrun == 1'b0, "set 2 marked overrun");
  endtask

  // Background, empty folds and surfaces at the window edges
  int unsigned fill_counts[MaxPeriod];

  function automatic void fill_surface(int unsigned period, int unsigned per_bin,
                                       int unsigned range, int unsigned repeats,
                                       int unsigned extra);
    for (int unsigned b = 0; b < period; b++)
      fill_counts[b] = per_bin;
    for (int unsigned i = 0; i < gen_ones.size(); i++) begin
      fill_counts[(range + gen_ones[i]) % period] += repeats;
      if (i < extra)
        fill_counts[(range + gen_ones[i]) % period] += 1;
    end
  endfunction

  // Choose a surface that detects, but would not with an off-peak count of 253
  task automatic tune_edge_surface(int unsigned period, int unsigned window, int unsigned peak,
                                   int unsigned threshold, int unsigned min_excess,
                                   output int unsigned repeats, output int unsigned extra);
    decision_t d;
    longint unsigned wrong_background;
    longint unsigned wrong_excess;
    bit found;
    found = 1'b0;
    repeats = 8;
    extra = 0;
    for (int unsigned r = 0; r < 12 && !found; r++) begin
      for (int unsigned x = 0; x < gen_ones.size() && !found; x += 2) begin
        fill_surface(period, 80, (window + peak) % period, r, x);
        foreach (work_counts[b])
          work_counts[b] = (b < period) ? fill_counts[b] : 0;
        work_code = code_shadow;
        d = search(work_counts, period, work_code, gen_code, window, threshold, min_excess);
        wrong_background = d.off_peak_sum / 253;
        wrong_excess = d.correlation_peak > wrong_background ?
                       d.correlation_peak - wrong_background : 0;
        if (d.detection && d.peak == peak &&
            !(wrong_excess > min_excess && wrong_excess * wrong_excess >= threshold * wrong_background)) begin
          found = 1'b1;
          repeats = r;
          extra = x;
        end
      end
    end
    check("edge_surface_tuned", found, $sformatf("no surface found for hypothesis %0d", peak));
  endtask

  // Least peak that passes the significance test, where one less does not
  task automatic tune_threshold_surface(int unsigned period, int unsigned window, int unsigned peak,
                                        int unsigned threshold, int unsigned min_excess,
                                        output int unsigned repeats);
    decision_t d;
    bit found;
    found = 1'b0;
    repeats = 1;
    for (int unsigned r = 16; r < 2000 && !found; r += 1) begin
      fill_surface(period, 1, (window + peak) % period, r, 0);
      foreach (work_counts[b])
        work_counts[b] = (b < period) ? fill_counts[b] : 0;
      work_code = code_shadow;
      d = search(work_counts, period, work_code, gen_code, window, threshold, min_excess);
      if (d.detection && d.peak == peak) begin
        found = d.excess * d.excess < longint'(threshold) * d.background * 21 / 20;
        repeats = r;
      end
    end
    check("edge_surface_tuned", found && repeats > 16,
          $sformatf("no surface near the threshold, %0d repeats", repeats));
  endtask

  task automatic push_fill(int unsigned period);
    int unsigned shuffled[$];
    for (int unsigned b = 0; b < period; b++)
      repeat (fill_counts[b])
        shuffled.push_back(b);
    shuffled.shuffle();
    foreach (shuffled[i]) begin
      push_photon(shuffled[i]);
      if (word_queue.size() > 256)
        @(posedge clk_ts);
    end
  endtask

  task automatic swap_when_idle();
    while (word_queue.size() > 0 || search_running || $realtime - idle_since < 2500.0)
      @(posedge clk_ts);
    push_marker();
  endtask

  task automatic test_background();
    int unsigned repeats;
    int unsigned extra;
    int unsigned window;
    plan("record");
    plan("edge_surface_tuned");
    start_up(256, 0, 1, 40, 16, 50);
    plan("photons_record");
    photons_follow = 1'b1;

    // Background only
    epoch_step(0, 0, 0, 0);
    for (int unsigned b = 0; b < 256; b++)
      fill_counts[b] = $urandom_range(25, 35);
    push_fill(256);

    // Empty fold
    swap_when_idle();

    // Surface at hypothesis 0 of a window written now
    swap_when_idle();
    settle();
    window = 77;
    reg_write(AddrWindow, window);
    tune_edge_surface(256, window, 0, 16, 50, repeats, extra);
    fill_surface(256, 80, window, repeats, extra);
    push_fill(256);

    // Surface at hypothesis 255 of the recentered window
    swap_when_idle();
    window = (window + 256 - 128) % 256;
    tune_edge_surface(256, window, 255, 16, 50, repeats, extra);
    fill_surface(256, 80, (window + 255) % 256, repeats, extra);
    push_fill(256);

    // THRESHOLD 65,535 with a sparse code, so that a peak of a few thousand photons
    // brings the excess squared to THRESHOLD x background. The first set detects
    // with the least peak that does, the second misses by one photon a chip.
    settle();
    for (int word = 128; word < 144; word++)
      reg_write(AddrCode + 12'(4 * word), 32'(1) << ((word * 7) % 16));
    reg_write(AddrCodeSel, 1);
    reg_write(AddrThreshold, 65535);
    set_generator(256, 1);
    tune_threshold_surface(256, 30, 100, 65535, 50, repeats);
    swap_when_idle();
    settle();
    reg_write(AddrWindow, 30);
    fill_surface(256, 1, 130, repeats, 0);
    push_fill(256);
    swap_when_idle();
    settle();
    reg_write(AddrWindow, 30);
    fill_surface(256, 1, 130, repeats - 1, 0);
    push_fill(256);
    reg_write(AddrThreshold, 16);
    reg_write(AddrCodeSel, 0);

    // Empty fold again, then the last swap
    swap_when_idle();
    swap_when_idle();
    wait_records(7);
  endtask

  // Saturation, the record queue, time wrap and photons before the first epoch
  task automatic wait_search_done();
    logic [31:0] status;
    do begin
      cfg_cycles(20);
      reg_read(AddrStatus, status);
    end while (status[3]);
    #2000;
    search_running = 1'b0;
    idle_since = $realtime - 3000.0;
  endtask

  // The photon FIFO holds 16 words. With clk_core slowed far below clk_ts, a burst
  // of 16 words fills it before the first word is read, and every word must still
  // arrive. The photons come before the first epoch, so DISCARDED counts each one. The
  // single word after each burst moves the pointers on by one, so the eight bursts
  // start at every pointer position modulo 8.
  task automatic fifo_depth_bursts();
    real run_period;
    logic [31:0] count_before;
    logic [31:0] count_after;
    plan("fifo_depth");
    run_period = core_period;
    drain_queue();
    @(posedge clk_core);
    core_period = 120.0;
    core_cycles(4);
    for (int round = 0; round < 8; round++) begin
      reg_read(AddrDiscarded, count_before);
      repeat (16)
        push_photon($urandom_range(0, 255));
      drain_queue();
      core_cycles(24);
      reg_read(AddrDiscarded, count_after);
      check("fifo_depth", count_after == count_before + 16,
            $sformatf("burst %0d of 16 words: DISCARDED grew by %0d", round, count_after - count_before));
      push_photon($urandom_range(0, 255));
      drain_queue();
      core_cycles(8);
    end
    @(posedge clk_core);
    core_period = run_period;
    core_cycles(4);
  endtask

  task automatic test_limits();
    logic [31:0] value;
    int base;
    plan("record");
    plan("discarded");
    plan("records_lost");
    plan("photons_saturated");
    plan("photons_queued");
    plan("photons_dropped");
    start_up(256, 1, 1, 10);
    photons_follow = 1'b1;

    // Photons before the first epoch are counted, and the times wrap
    gen_epoch = 24'hFFFE00;
    for (int i = 0; i < 37; i++)
      push_photon($urandom_range(0, 255));
    drain_queue();
    core_cycles(20);
    reg_read(AddrDiscarded, value);
    check("discarded", value == 37, $sformatf("DISCARDED %0d want 37", value));
    fifo_depth_bursts();
    gen_epoch = 24'hFFFF00;
    push_marker();
    push_traffic(400, 100, 50, 30);
    for (int i = 0; i < 76000; i++) begin
      push_photon(i % 8 == 0 ? $urandom_range(0, 255) : 200);
      if (word_queue.size() > 256)
        @(posedge clk_ts);
    end
    swap_when_idle();
    push_traffic(200, 100, 50, 30);
    wait_records(1);

    // Bin 200 saturated, and every hit on it still counts
    check("photons_saturated", last_record[59] === 1'b1, "the first record has no saturated bin");
    check_photons("photons_saturated");

    // Records held back until the queue overflows
    rec_ready = 1'b0;
    queue_backed = 1'b1;
    base = pending.size();
    for (int n = 0; n < 6; n++) begin
      while (word_queue.size() > 0)
        @(posedge clk_ts);
      wait_search_done();
      if (n > 0) begin
        photons_offered(pending[pending.size() - 1]);
        check_photons(n < 5 ? "photons_queued" : "photons_dropped");
      end
      push_marker();
      push_traffic(200, 80, 50, 30);
    end
    while (word_queue.size() > 0)
      @(posedge clk_ts);
    wait_search_done();
    photons_offered(pending[pending.size() - 1]);
    check_photons("photons_dropped");
    base = records_received;
    reg_read(AddrRecordsLost, value);
    check("records_lost", value == 2, $sformatf("RECORDS_LOST %0d want 2", value));
    pending[pending.size() - 2].dropped = 1'b1;
    pending[pending.size() - 1].dropped = 1'b1;
    @(posedge clk_core);
    #1;
    rec_ready = 1'b1;
    wait_records(base + 4);
    core_cycles(50);
    check("records_lost", records_received == base + 4,
          $sformatf("%0d records after the queue drained, want 4", records_received - base));

    // Records leaving the queue leave PHOTONS at the last dropped set
    check_photons("photons_dropped");
    queue_backed = 1'b0;
    idle_since = $realtime;

    // The next queued record carries the flag
    #3000;
    push_marker();
    while (marker_queued())
      @(posedge clk_ts);
    ts_cycles(2);
    pending[pending.size() - 1].records_lost = 1'b1;
    wait_records(base + 5);
    reg_read(AddrRecordsLost, value);
    check("records_lost", value == 2, $sformatf("RECORDS_LOST %0d want 2", value));
  endtask

  // Register slave
  task automatic write_read_expect(string name, logic [11:0] address, logic [31:0] data,
                                   logic [3:0] strobe = 4'hF);
    reg_write(address, data, strobe);
    read_expect(name, address);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] param;
    logic [1:0] response;
    logic [1:0] read_response;
    bit done;
    bit read_done;
    longint unsigned write_accepted;
    longint unsigned read_accepted;
    logic [11:0] read_only[7] = '{AddrId, AddrParam, AddrStatus, AddrUpdateCycles, AddrDiscarded,
                                  AddrRecordsLost, AddrPhotons};
    logic [11:0] unmapped[8] = '{12'h024, 12'h030, 12'h03C, 12'h054, 12'h07C, 12'h100, 12'h400,
                                 12'h7FC};
    int unsigned periods[12] = '{0, 1, 100, 255, 256, 257, 1000, 2047, 2048, 2049, 3000, 4095};
    plan("axi_reset_values");
    plan("axi_read_write");
    plan("axi_clamp");
    plan("axi_unmapped");
    plan("axi_read_only");
    plan("axi_strobes");
    plan("axi_address_bits");
    plan("axi_same_cycle");
    plan("axi_backpressure");
    pulse_resets(1'b1, 1'b1, 1'b1, 200.0);
    cfg_cycles(4);

    // Reset values
    read_param();
    reg_read(AddrParam, param);
    foreach (read_only[i])
      if (read_only[i] != AddrParam) begin
        reg_read(read_only[i], data);
        check("axi_reset_values", data == (read_only[i] == AddrId ? 32'h4D414C54 : 32'h0),
              $sformatf("0x%03h reads 0x%08h", read_only[i], data));
      end
    for (logic [11:0] address = AddrCtrl; address <= AddrWindow; address += 4)
      read_expect("axi_reset_values", address);

    // Read and write, fields only
    for (int trial = 0; trial < 4; trial++) begin
      write_read_expect("axi_read_write", AddrCodeSel, $urandom);
      write_read_expect("axi_read_write", AddrThreshold, $urandom);
      write_read_expect("axi_read_write", AddrMinExcess, $urandom);
      write_read_expect("axi_read_write", AddrWindow, $urandom);
      write_read_expect("axi_read_write", AddrIntEpochs, $urandom_range(1, 65535));
    end
    write_read_expect("axi_read_write", AddrCtrl, 32'hFFFF_FFFE);
    write_read_expect("axi_read_write", AddrThreshold, 32'hFFFF_FFFF);
    write_read_expect("axi_read_write", AddrMinExcess, 32'hFFFF_FFFF);

    // Clamping
    foreach (periods[i])
      write_read_expect("axi_clamp", AddrPeriod, periods[i]);
    write_read_expect("axi_clamp", AddrIntEpochs, 0);
    write_read_expect("axi_clamp", AddrIntEpochs, 1);
    write_read_expect("axi_clamp", AddrIntEpochs, 65535);

    // Unmapped offsets and read-only registers answer OKAY and keep nothing
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom, 4'hF, response, done, write_accepted);
      check("axi_unmapped", done && response == RespOkay,
            $sformatf("write 0x%03h done %0d resp %0d", unmapped[i], done, response));
      axi_read(unmapped[i], data, response, done, read_accepted);
      check("axi_unmapped", done && response == RespOkay && data == 0,
            $sformatf("read 0x%03h done %0d resp %0d data 0x%08h", unmapped[i], done, response, data));
    end
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF, response, done, write_accepted);
      check("axi_read_only", done && response == RespOkay,
            $sformatf("write 0x%03h done %0d resp %0d", read_only[i], done, response));
      reg_read(read_only[i], data);
      // STATUS shows the written WINDOW as the next window start
      if (read_only[i] == AddrStatus) begin
        check("axi_read_only", (data & ~32'h07FF_0000) == 0 &&
              (data[26:16] == reg_window || data[26:16] == reg_window % reg_period),
              $sformatf("STATUS reads 0x%08h after a write, WINDOW %0d", data, reg_window));
      end else begin
        check("axi_read_only", data == (read_only[i] == AddrId ? 32'h4D414C54 :
                                        read_only[i] == AddrParam ? param : 32'h0),
              $sformatf("0x%03h reads 0x%08h after a write", read_only[i], data));
      end
    end

    // Byte strobes
    for (int trial = 0; trial < 16; trial++) begin
      write_read_expect("axi_strobes", AddrMinExcess, $urandom, 4'(trial));
      write_read_expect("axi_strobes", AddrThreshold, $urandom, 4'(trial));
      write_read_expect("axi_strobes", AddrWindow, $urandom, 4'(trial));
      write_read_expect("axi_strobes", AddrPeriod, $urandom_range(0, 4095), 4'(trial) & 4'b0001);
    end

    // Address bits 1:0 are ignored
    reg_write(AddrThreshold | 12'h3, 32'h0000_1234);
    read_expect("axi_address_bits", AddrThreshold | 12'h1);
    read_expect("axi_address_bits", AddrThreshold);
    reg_write(AddrCode + 12'h0FE, 32'h0000_BEEF);
    read_expect("axi_address_bits", AddrCode + 12'h0FC);
    read_expect("axi_address_bits", AddrCode + 12'h0FD);

    // A write and a read offered together: the write goes first
    for (int trial = 0; trial < 6; trial++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = (trial % 2 == 0) ? AddrMinExcess : AddrCode + 12'(4 * $urandom_range(0, 511));
      value = 32'($urandom_range(0, 65535));
      fork
        axi_write(address, value, 4'hF, response, done, write_accepted);
        axi_read(address, data, read_response, read_done, read_accepted);
      join
      check("axi_same_cycle", done && read_done && response == RespOkay && read_response == RespOkay &&
            data == 32'(expected_register(address)) && read_accepted > write_accepted,
            $sformatf("0x%03h read 0x%08h want 0x%08h, write at %0d, read at %0d", address, data,
                      expected_register(address), write_accepted, read_accepted));
    end

    // Back-pressure on B and R
    b_backpressure_ok = 1'b1;
    r_backpressure_ok = 1'b1;
    for (int delay = 1; delay <= 6; delay++) begin
      logic [11:0] address;
      address = (delay % 2 == 0) ? AddrWindow : AddrCode + 12'(4 * delay);
      axi_write(address, $urandom, 4'hF, response, done, write_accepted, delay);
      check("axi_backpressure", done && response == RespOkay, "write under back-pressure");
      axi_read(address, data, response, done, read_accepted, delay + 1);
      check("axi_backpressure", done && response == RespOkay &&
            data == 32'(expected_register(address)),
            $sformatf("read 0x%03h under back-pressure 0x%08h", address, data));
    end
    check("axi_backpressure", b_backpressure_ok, "bvalid or bresp changed while bready was low");
    check("axi_backpressure", r_backpressure_ok, "rvalid or rdata changed while rready was low");

    // A code write offered while a code read is still in progress, to another word
    // and to the same word, then both words read back
    plan("axi_code_overlap");
    for (int trial = 0; trial < 16; trial++) begin
      int unsigned first;
      int unsigned second;
      logic [15:0] old_value;
      logic [31:0] value;
      logic [31:0] readback;
      first = 64 + 2 * trial;
      second = (trial % 2 == 0) ? first + 1 : first;
      reg_write(AddrCode + 12'(4 * first), 32'($urandom_range(0, 65535)));
      reg_write(AddrCode + 12'(4 * second), 32'($urandom_range(0, 65535)));
      old_value = code_shadow[first];
      value = 32'($urandom_range(0, 65535));
      fork
        axi_read(AddrCode + 12'(4 * first), data, read_response, read_done, read_accepted);
        begin
          cfg_cycles(trial / 2);
          axi_write(AddrCode + 12'(4 * second), value, 4'hF, response, done, write_accepted,
                    trial % 3);
        end
      join
      check("axi_code_overlap", done && read_done && response == RespOkay &&
            read_response == RespOkay &&
            data == {16'h0, (second == first && write_accepted < read_accepted) ? value[15:0] : old_value},
            $sformatf("word %0d read 0x%08h, was 0x%04h, write 0x%04h to word %0d, read at %0d, write at %0d",
                      first, data, old_value, value[15:0], second, read_accepted, write_accepted));
      reg_read(AddrCode + 12'(4 * second), readback);
      check("axi_code_overlap", readback == {16'h0, value[15:0]},
            $sformatf("word %0d reads 0x%08h after the overlapped write of 0x%04h", second,
                      readback, value[15:0]));
      read_expect("axi_code_overlap", AddrCode + 12'(4 * first));
    end
  endtask

  // Requests driven on the clk_cfg edge
  //
  // These requests change at the rising edge itself rather than 1 ns after it, so a flop
  // can take either the old or the new value at that edge, and Verilator's order differs
  // between the RTL and the netlists. We sample ready 1 ns after an edge and change a
  // request only at the edge after the one that takes it, where both orders give the
  // same transfer and only a slave that splits one request over two edges loses it.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } edge_write_t;

  // Writes in order, each put on the bus at the edge after the one that takes the
  // write before it
  task automatic edge_write_channel(string name, edge_write_t writes[$], output realtime taken[$]);
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    int waited;
    taken.delete();
    foreach (writes[i]) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = writes[i].address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = writes[i].data;
      s_axi_wstrb = writes[i].strobe;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done)) begin
        #1;
        address_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
        data_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
        @(posedge clk_cfg);
        waited++;
        if (address_handshake && data_handshake)
          taken.push_back($realtime);
        if (address_handshake || data_handshake)
          @(posedge clk_cfg);
        if (address_handshake) begin
          address_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (data_handshake) begin
          data_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (address_handshake != data_handshake)
          check(name, 1'b0, $sformatf("write %0d to 0x%03h: address and data taken at different edges",
                                      i, writes[i].address));
        if (address_handshake && data_handshake)
          apply_write(writes[i].address, writes[i].data, writes[i].strobe);
        if (waited > 60 && !(address_done && data_done)) begin
          check(name, 1'b0, $sformatf("write %0d to 0x%03h never taken", i, writes[i].address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          return;
        end
      end
    end
  endtask

  // Reads in order; each read's expected value is taken at the edge after its transfer
  task automatic edge_read_channel(string name, logic [11:0] reads[$], output realtime taken[$],
                                   output longint want[$]);
    bit handshake;
    int waited;
    taken.delete();
    want.delete();
    foreach (reads[i]) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = reads[i];
      waited = 0;
      do begin
        #1;
        handshake = s_axi_arready === 1'b1;
        @(posedge clk_cfg);
        waited++;
        if (handshake) begin
          taken.push_back($realtime);
          @(posedge clk_cfg);
        end
        if (waited > 60 && !handshake) begin
          check(name, 1'b0, $sformatf("read %0d of 0x%03h never taken", i, reads[i]));
          s_axi_arvalid = 1'b0;
          return;
        end
      end while (!handshake);
      want.push_back(expected_register(reads[i]));
      s_axi_arvalid = 1'b0;
    end
  endtask

  // Responses, with bready or rready high throughout
  task automatic edge_responses(bit write, int count, output logic [33:0] answers[$]);
    int waited;
    bit handshake;
    logic [33:0] answer;
    answers.delete();
    waited = 0;
    while (answers.size() < count && waited < 400) begin
      #1;
      handshake = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
      answer = write ? {s_axi_bresp, 32'd0} : {s_axi_rresp, s_axi_rdata};
      @(posedge clk_cfg);
      if (handshake)
        answers.push_back(answer);
      waited++;
    end
  endtask

  // Writes and reads offered together from the current edge
  task automatic edge_burst(string name, edge_write_t writes[$], logic [11:0] reads[$]);
    realtime write_taken[$];
    realtime read_taken[$];
    longint want[$];
    logic [33:0] write_answers[$];
    logic [33:0] read_answers[$];
    while (write_busy || read_busy)
      @(posedge clk_cfg);
    write_busy = 1'b1;
    read_busy = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    fork
      edge_write_channel(name, writes, write_taken);
      edge_read_channel(name, reads, read_taken, want);
      edge_responses(1'b1, writes.size(), write_answers);
      edge_responses(1'b0, reads.size(), read_answers);
    join
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    check(name, write_answers.size() == writes.size() && read_answers.size() == reads.size(),
          $sformatf("%0d of %0d write and %0d of %0d read responses", write_answers.size(),
                    writes.size(), read_answers.size(), reads.size()));
    foreach (write_answers[i])
      check(name, write_answers[i][33:32] == RespOkay,
            $sformatf("write %0d to 0x%03h answered %0d", i, writes[i].address, write_answers[i][33:32]));
    foreach (read_answers[i]) begin
      if (i >= want.size())
        break;
      check(name, read_answers[i][33:32] == RespOkay && (want[i] < 0 || read_answers[i][31:0] == 32'(want[i])),
            $sformatf("read %0d of 0x%03h answered %0d data 0x%08h want 0x%08h", i, reads[i],
                      read_answers[i][33:32], read_answers[i][31:0], want[i]));
    end
    foreach (write_taken[i])
      foreach (read_taken[j])
        check(name, write_taken[i] != read_taken[j],
              $sformatf("write %0d and read %0d taken at the same edge", i, j));
    write_busy = 1'b0;
    read_busy = 1'b0;
  endtask

  // Every writable register once in random order, CTRL.enable set or cleared, and
  // code words with both data bytes
  function automatic void edge_writes_all(output edge_write_t writes[$], input bit enable,
                                          input int code_words);
    logic [11:0] registers[$];
    edge_write_t write;
    writes.delete();
    for (logic [11:0] address = AddrCtrl; address <= AddrWindow; address += 4)
      registers.push_back(address);
    registers.shuffle();
    foreach (registers[i]) begin
      write.address = registers[i];
      write.data = $urandom;
      write.strobe = ($urandom_range(0, 2) == 0) ? 4'($urandom) : 4'hF;
      if (registers[i] == AddrCtrl) begin
        write.data[0] = enable;
        write.strobe[0] = 1'b1;
      end
      writes.push_back(write);
    end
    repeat (code_words) begin
      write.address = AddrCode + 12'(4 * $urandom_range(0, 511));
      write.data = $urandom;
      write.strobe = 4'($urandom) | 4'b0011;
      writes.insert($urandom_range(0, writes.size()), write);
    end
  endfunction

  // Read-back of every register and word of a burst, and CTRL.enable by its effect
  task automatic edge_readback(string name, edge_write_t writes[$]);
    logic [31:0] status;
    for (logic [11:0] address = AddrCtrl; address <= AddrWindow; address += 4)
      read_expect(name, address);
    foreach (writes[i])
      if (writes[i].address >= AddrCode)
        read_expect(name, writes[i].address);
    if (reg_enable) begin
      wait_ready();
    end else begin
      cfg_cycles(8);
      reg_read(AddrStatus, status);
      check("axi_edge_enable", status[0] == 1'b0, $sformatf("STATUS 0x%08h with enable clear", status));
    end
  endtask

  task automatic test_axi_edge();
    edge_write_t writes[$];
    logic [11:0] reads[$];
    logic [11:0] readable[$];
    plan("axi_edge_after_reset");
    plan("axi_edge_back_to_back");
    plan("axi_edge_readback");
    plan("axi_edge_enable");
    readable.push_back(AddrId);
    for (logic [11:0] address = AddrCtrl; address <= AddrWindow; address += 4)
      readable.push_back(address);

    // Writes from the first edge after the power-up resets
    edge_writes_all(writes, 1'b1, 0);
    fork
      pulse_resets(1'b1, 1'b1, 1'b1, 200.0);
      begin
        @(posedge rst_cfg_n);
        @(posedge clk_cfg);
        edge_burst("axi_edge_after_reset", writes, reads);
      end
    join
    read_param();
    edge_readback("axi_edge_readback", writes);

    // Back-to-back writes, with reads of the same registers offered at the same edges
    for (int round = 0; round < 6; round++) begin
      edge_writes_all(writes, round % 2 == 1, 2);
      reads.delete();
      repeat (8)
        reads.push_back(readable[$urandom_range(0, readable.size() - 1)]);
      @(posedge clk_cfg);
      edge_burst("axi_edge_back_to_back", writes, reads);
      edge_readback("axi_edge_readback", writes);
    end

    // rst_cfg_n alone and with rst_core_n, writes offered from the edge before the
    // release to the third edge after it
    for (int round = 0; round < 10; round++) begin
      bit core;
      int offset;
      core = round >= 5;
      offset = round % 5 - 1;
      edge_writes_all(writes, round % 2 == 0, 0);
      reads.delete();
      @(posedge clk_cfg);
      #1;
      fork
        pulse_resets(core, 1'b1, 1'b0);
        begin
          if (offset < 0) begin
            cfg_cycles(8);
          end else begin
            @(posedge rst_cfg_n);
            cfg_cycles(offset + 1);
          end
          edge_burst("axi_edge_after_reset", writes, reads);
        end
      join
      edge_readback("axi_edge_readback", writes);
    end
  endtask

  // Enable cleared and set again while a search runs
  task automatic test_enable();
    logic [31:0] value;
    int base;
    bit record_first;
    plan("record");
    plan("enable_clear_waits");
    plan("enable_wait_off");
    plan("discarded");
    plan("photons_disable");
    plan("photons_record");
    plan("enable_ready_time");
    plan("enable_ready_after_wait");
    start_up(2048, 0, 2, 300);
    photons_follow = 1'b1;

    // A search runs when rst_cfg_n drops the enable
    epoch_step(600, 100, 70, 350);
    epoch_step(600, 100, 70, 350);
    epoch_step(200, 100, 40, 350);
    drain_queue();
    #5000;
    base = records_received;
    pulse_resets(1'b0, 1'b1, 1'b0);
    cfg_cycles(3);
    configure(2048, 0, 2);
    reg_write(AddrCtrl, 1);
    check("enable_clear_waits", records_received == base, "record came before the enable was set");
    wait_ready();
    record_first = records_received == base + 1;
    check("enable_clear_waits", record_first, "STATUS.ready before the running search ended");
    reg_write(AddrWindow, 1500);

    // Clean sets after the enable clear
    set_generator(2048, 0);
    for (int e = 0; e < 3; e++)
      epoch_step(e == 2 ? 0 : 500, 100, 50, 1600);
    wait_records(base + 2);

    // Disable in mid-integration: the set is dropped and photons are counted
    reg_read(AddrDiscarded, value);
    epoch_step(300, 100, 50, 1600);
    drain_queue();
    settle();
    reg_write(AddrCtrl, 0);
    ts_cycles(10);
    push_traffic(50, 100, 50, 1600);
    drain_queue();
    core_cycles(20);
    begin
      logic [31:0] after;
      reg_read(AddrDiscarded, after);
      check("discarded", after == value + 50, $sformatf("DISCARDED %0d want %0d", after, value + 50));
    end
    check_photons("photons_disable");

    // Disable while a search runs: it still sends its record
    reg_write(AddrCtrl, 1);
    wait_ready();
    reg_write(AddrWindow, 1700);
    for (int e = 0; e < 3; e++)
      epoch_step(e == 2 ? 100 : 500, 100, 50, 1750);
    drain_queue();
    #2000;
    reg_write(AddrCtrl, 0);
    wait_records(base + 3);

    // The set after the discarded one counts from 0
    check_photons("photons_disable");
    reg_write(AddrCtrl, 1);
    wait_ready();
    reg_write(AddrWindow, 0);
    for (int e = 0; e < 3; e++)
      epoch_step(e == 2 ? 0 : 300, 80, 50, 100);
    wait_records(base + 4);

    // Enable set again while a search runs and cleared before the search ends.
    // The core must stay off once the search has finished: no ready, and
    // photons discarded and counted.
    for (int e = 0; e < 3; e++)
      epoch_step(e == 2 ? 100 : 500, 100, 50, 150);
    drain_queue();
    #2000;
    reg_write(AddrCtrl, 0);
    reg_write(AddrCtrl, 1);
    reg_write(AddrCtrl, 0);
    wait_records(base + 5);
    wait_search_done();
    begin
      logic [31:0] status;
      logic [31:0] discarded_before;
      logic [31:0] discarded_after;
      for (int poll = 0; poll < 8; poll++) begin
        cfg_cycles(100);
        reg_read(AddrStatus, status);
        check("enable_wait_off", status[0] === 1'b0 && status[3] === 1'b0,
              $sformatf("STATUS 0x%08h with the enable cleared during its wait", status));
      end
      reg_read(AddrDiscarded, discarded_before);
      push_traffic(50, 100, 50, 150);
      drain_queue();
      core_cycles(20);
      reg_read(AddrDiscarded, discarded_after);
      check("discarded", discarded_after == discarded_before + 50,
            $sformatf("DISCARDED %0d want %0d with the enable cleared during its wait",
                      discarded_after, discarded_before + 50));
    end
    enable_ready_time("enable_ready_after_wait");
    reg_write(AddrWindow, 0);
    for (int e = 0; e < 3; e++)
      epoch_step(e == 2 ? 0 : 300, 80, 50, 100);
    wait_records(base + 6);
    enable_ready_plain();
  endtask

  // AXI outputs stay low while rst_cfg_n is asserted, after its synchronizer
  int cfg_reset_cycles = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_cycles++;
      if (cfg_reset_cycles > 3)
        check("reset_axi_quiet", {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                                  s_axi_rvalid} === 5'b0, "AXI ready or valid high in rst_cfg_n");
    end else begin
      cfg_reset_cycles = 0;
    end
  end

  // Registers and counters right after a reset
  task automatic check_registers(string name);
    logic [31:0] data;
    for (logic [11:0] address = AddrCtrl; address <= AddrWindow; address += 4)
      read_expect(name, address);
    reg_read(AddrDiscarded, data);
    check(name, data >= discard_count && data <= discard_count + discard_uncertain,
          $sformatf("DISCARDED %0d want %0d to %0d", data, discard_count,
                    discard_count + discard_uncertain));
    reg_read(AddrRecordsLost, data);
    check(name, data == 0, $sformatf("RECORDS_LOST %0d", data));
    reg_read(AddrPhotons, data);
    check(name, photons_allowed(data), photons_text(data));
  endtask

  // Settings, enable and window for the reset runs
  task automatic restart(int unsigned window);
    configure(512, 0, 2, 16, 100);
    set_generator(512, 0);
    reg_write(AddrCtrl, 1);
    wait_ready();
    reg_write(AddrWindow, window);
  endtask

  // Two integrations and their records after a reset
  task automatic two_records(int unsigned range);
    int target;
    target = records_received + 2;
    for (int e = 0; e < 5; e++)
      epoch_step(e == 4 ? 0 : 250, 80, 60, range);
    wait_records(target);
  endtask

  // A reset pulse that ends 2 ns after a clk_ts edge, with one word sampled at
  // the first clk_ts edge after the release
  task automatic aligned_pulse(bit core, bit cfg, bit ts, word_t first);
    while (word_queue.size() != 0)
      @(posedge clk_ts);
    @(posedge clk_ts);
    #2;
    fork
      pulse_resets(core, cfg, ts);
      begin
        #133;
        word_queue.push_back(first);
      end
    join
  endtask

  // Core resources answer SLVERR in rst_core_n, the rest OKAY
  task automatic slverr_in_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    logic [11:0] core_registers[6] = '{AddrStatus, AddrUpdateCycles, AddrDiscarded, AddrRecordsLost,
                                       AddrPhotons, AddrCode + 12'h010};
    logic [15:0] old_word;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 1500.0);
      begin
        #100;
        foreach (core_registers[i]) begin
          axi_read(core_registers[i], data, response, done, accepted);
          check("reset_slverr", done && response == RespSlverr && data == 0,
                $sformatf("read 0x%03h in rst_core_n: done %0d resp %0d data 0x%08h",
                          core_registers[i], done, response, data));
        end
      end
      begin
        #100;
        old_word = code_shadow[4];
        axi_write(AddrCode + 12'h010, ~32'(old_word), 4'hF, response, done, accepted);
        check("reset_slverr", done && response == RespSlverr,
              $sformatf("code write in rst_core_n: done %0d resp %0d", done, response));
        reg_write(AddrThreshold, 16);
      end
    join
    cfg_cycles(8);
    read_expect("reset_slverr", AddrCode + 12'h010);
    read_expect("reset_slverr", AddrThreshold);
    check_photons("photons_reset");
  endtask

  task automatic test_resets();
    word_t stray;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    int target;
    plan("record");
    plan("reset_effects");
    plan("reset_first_access");
    plan("reset_slverr");
    plan("reset_axi_quiet");
    plan("reset_code_sweep");
    plan("reset_window");
    plan("discarded");
    plan("photons_reset");

    // Random start state: no reset, random inputs, then all three together
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ts_n = 1'b1;
    monitor_off = 1'b1;
    tag_override = TagIgnored;
    fork
      repeat (400)
        word_queue.push_back({1'b1, 1'($urandom_range(0, 9) == 0), 24'($urandom), TagIgnored});
      repeat (12) begin
        logic [1:0] ignored_response;
        bit ignored_done;
        axi_write(12'(4 * $urandom_range(0, 9)), $urandom, 4'hF, ignored_response, ignored_done,
                  accepted, 0, 40);
      end
    join
    drain_queue();
    monitor_off = 1'b0;
    tag_override = TagNormal;
    pulse_resets(1'b1, 1'b1, 1'b1);
    cfg_cycles(6);
    check_registers("reset_effects");
    read_param();
    load_codes(0, 0);
    load_codes(3, 3);
    restart(200);

    // rst_core_n alone in traffic while a search runs, a word at the first edge after
    for (int e = 0; e < 3; e++)
      epoch_step(250, 80, 60, 300);
    push_traffic(300, 80, 60, 300);
    ts_cycles(150);
    tag_override = TagIgnored;
    drain_queue();
    tag_override = TagNormal;
    stray = {1'b1, 1'b0, 24'h000123, TagIgnored};
    aligned_pulse(1'b1, 1'b0, 1'b0, stray);
    cfg_cycles(6);
    check_registers("reset_effects");
    check("reset_effects", reg_enable == 1, "enable lost");
    push_traffic(5, 100, 0, 0);
    drain_queue();
    wait_ready();
    reg_write(AddrWindow, 100);
    reg_read(AddrDiscarded, data);
    check("discarded", data == discard_count, $sformatf("DISCARDED %0d want %0d", data, discard_count));
    two_records(150);

    // A record waits at the port when rst_core_n comes: rec_valid falls and the
    // record is never offered again
    @(posedge clk_core);
    #1;
    rec_ready = 1'b0;
    queue_backed = 1'b1;
    epoch_step(200, 80, 60, 150);
    epoch_step(0, 0, 0, 0);
    for (int wait_cycles = 0; wait_cycles < 4000 && rec_valid !== 1'b1; wait_cycles++)
      @(posedge clk_core);
    core_cycles(20);
    check("reset_effects", rec_valid === 1'b1, "no record waiting before rst_core_n");

    // AXI during rst_core_n, and in the first clk_cfg cycle after it
    slverr_in_core_reset();
    @(posedge clk_core);
    #1;
    rec_ready = 1'b1;
    queue_backed = 1'b0;
    @(posedge clk_cfg);
    #1;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0);
      begin
        #(ResetNs + 0.5);
        fork
          begin
            axi_read(AddrPeriod, data, response, done, accepted, 0, 40, 1'b1);
            check("reset_first_access", done && response == RespOkay && data == reg_period,
                  $sformatf("PERIOD read after rst_core_n: done %0d resp %0d data %0d", done,
                            response, data));
          end
          begin
            logic [31:0] core_data;
            logic [1:0] core_response;
            bit core_done;
            longint unsigned core_accepted;
            axi_read(AddrDiscarded, core_data, core_response, core_done, core_accepted, 0, 40,
                     1'b0);
            check("reset_first_access", core_done && core_data == 0 &&
                  (core_response == RespOkay || core_response == RespSlverr),
                  $sformatf("DISCARDED read after rst_core_n: done %0d resp %0d data %0d",
                            core_done, core_response, core_data));
          end
        join
      end
    join
    wait_ready();
    reg_write(AddrWindow, 400);

    // rst_ts_n alone while a set accumulates and another is searched
    for (int e = 0; e < 3; e++)
      epoch_step(250, 80, 60, 450);
    push_traffic(400, 100, 60, 450);
    ts_cycles(100);
    @(posedge clk_ts);
    #2;
    tag_override = TagMaybeCounted;
    repeat (4) begin
      @(posedge clk_ts);
      #2;
    end
    fork
      pulse_resets(1'b0, 1'b0, 1'b1);
      begin
        repeat (2) begin
          @(posedge clk_ts);
          #2;
        end
        tag_override = TagIgnored;
        repeat (13) begin
          @(posedge clk_ts);
          #2;
        end
        tag_override = TagNormal;
      end
    join
    drain_queue();
    reg_read(AddrDiscarded, data);
    check("discarded", data == discard_count,
          $sformatf("DISCARDED %0d want %0d after rst_ts_n", data, discard_count));
    target = records_received + 2;
    for (int e = 0; e < 4; e++)
      epoch_step(e == 3 ? 0 : 250, 80, 60, 450);
    wait_records(target);

    // rst_core_n between searches. WINDOW (400) was last written before several
    // swaps that recentered on 450, and the first search after the reset must
    // start at WINDOW again, where a strong peak at 450 sits at hypothesis 50.
    drain_queue();
    wait_records(records_received + pending.size());
    while (search_running)
      @(posedge clk_core);
    reg_read(AddrStatus, data);
    check("bench_window_apart", data[26:16] != 0,
          $sformatf("STATUS 0x%08h: the tracked window start before rst_core_n is already 0", data));
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_ready();
    target = records_received + 1;
    for (int e = 0; e < 3; e++)
      epoch_step(600, 100, 80, 450);
    tracked_window_after_reset();
    wait_records(target);

    // rst_cfg_n alone in traffic while a search runs; a read offered in it waits
    for (int e = 0; e < 3; e++)
      epoch_step(250, 80, 60, 450);
    push_traffic(600, 80, 60, 450);
    ts_cycles(100);
    tag_override = TagMaybeDiscarded;
    fork
      pulse_resets(1'b0, 1'b1, 1'b0);
      begin
        #60;
        axi_read(AddrPeriod, data, response, done, accepted, 0, 60);
        check("reset_first_access", done && response == RespOkay && data == 2048,
              $sformatf("read offered in rst_cfg_n: done %0d resp %0d data %0d", done, response,
                        data));
      end
      begin
        ts_cycles(30);
        tag_override = TagNormal;
      end
    join
    check_registers("reset_effects");
    drain_queue();
    wait_records(records_received + pending.size());
    restart(50);
    two_records(100);

    // rst_cfg_n alone in traffic between searches keeps PHOTONS. The set that
    // accumulates is dropped with the enable.
    push_traffic(300, 80, 60, 100);
    ts_cycles(100);
    tag_override = TagMaybeDiscarded;
    fork
      pulse_resets(1'b0, 1'b1, 1'b0);
      begin
        #(ResetNs + 0.5);
        photons_after_reset("photons_reset", 1'b0);
      end
      begin
        ts_cycles(30);
        tag_override = TagNormal;
      end
    join

    // All three together in traffic
    push_traffic(300, 80, 60, 100);
    ts_cycles(100);
    tag_override = TagIgnored;
    pulse_resets(1'b1, 1'b1, 1'b1, ResetNs, 1'b1);
    ts_cycles(4);
    tag_override = TagNormal;
    drain_queue();
    cfg_cycles(6);
    check_registers("reset_effects");
    restart(300);
    two_records(350);

    // Each reset in each cycle of a code access, on code 3, which no search here uses
    for (int k = 0; k < 6; k++) begin
      longint unsigned reset_cycle;
      longint unsigned write_done_cycle;
      bit in_flight;
      int unsigned word;
      logic [15:0] old_value;
      logic [31:0] value;
      word = 400 + k;
      old_value = code_shadow[word];
      value = 32'($urandom_range(0, 65535));
      fork
        begin
          axi_write(AddrCode + 12'(4 * word), value, 4'hF, response, done, accepted, 0, 200);
          write_done_cycle = cfg_cycle;
          in_flight = write_met_core_reset;
          check("reset_code_sweep", done && (response == RespOkay || response == RespSlverr),
                $sformatf("code write with rst_core_n after %0d cycles: done %0d resp %0d", k,
                          done, response));
        end
        begin
          cfg_cycles(k);
          #0.5;
          reset_cycle = cfg_cycle;
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      // Either value after SLVERR with rst_core_n falling in flight, else exactly one
      cfg_cycles(8);
      reg_read(AddrCode + 12'(4 * word), data);
      check("reset_code_sweep", code_read_matches(word, data),
            $sformatf("code write 0x%04h over 0x%04h, accepted at clk_cfg cycle %0d, rst_core_n at %0d (%s), answered %0d at %0d, word reads 0x%04h",
                      value[15:0], old_value, accepted, reset_cycle,
                      in_flight ? "in flight" : "not in flight", response, write_done_cycle,
                      data[15:0]));
      code_shadow[word] = data[15:0];
      fork
        begin
          axi_read(AddrCode + 12'(4 * word), data, response, done, accepted, 0, 200);
          check("reset_code_sweep", done && ((response == RespOkay && data == code_shadow[word]) ||
                                             (response == RespSlverr && data == 0)),
                $sformatf("code read with rst_core_n after %0d cycles: done %0d resp %0d data 0x%08h",
                          k, done, response, data));
        end
        begin
          cfg_cycles(k);
          #0.5;
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      cfg_cycles(8);
    end
    for (int k = 0; k < 6; k++) begin
      int unsigned word;
      logic [15:0] old_value;
      logic [31:0] value;
      word = 420 + k;
      old_value = code_shadow[word];
      value = 32'($urandom_range(0, 65535));
      fork
        begin
          axi_write(AddrCode + 12'(4 * word), value, 4'hF, response, done, accepted, 0, 40);
          check("reset_code_sweep", !done || response == RespOkay,
                $sformatf("code write with rst_cfg_n after %0d cycles: resp %0d", k, response));
        end
        begin
          cfg_cycles(k);
          #0.5;
          pulse_resets(1'b0, 1'b1, 1'b0);
        end
      join
      cfg_cycles(6);
      // Read twice: the first read after the abandoned write must not be stale
      begin
        logic [31:0] first;
        reg_read(AddrCode + 12'(4 * word), first);
        reg_read(AddrCode + 12'(4 * word), data);
        check("reset_code_sweep", first == data,
              $sformatf("first code read after rst_cfg_n in a code write gives 0x%04h, the word holds 0x%04h",
                        first[15:0], data[15:0]));
      end
      check("reset_code_sweep", data == old_value || data == value[15:0],
            $sformatf("code write 0x%04h over 0x%04h with rst_cfg_n after %0d cycles (done %0d): reads 0x%04h",
                      value[15:0], old_value, k, done, data[15:0]));
      code_shadow[word] = data[15:0];
      value = $urandom;
      $display("%0.1f ns: code word %0d written with 0x%04h after the rst_cfg_n sweep step %0d",
               $realtime, word + 50, value[15:0], k);
      write_read_expect("reset_code_sweep", AddrCode + 12'(4 * (word + 50)), value);
    end
    for (int k = 0; k < 4; k++) begin
      int unsigned word;
      word = 440 + k;
      fork
        begin
          axi_write(AddrCode + 12'(4 * word), $urandom, 4'hF, response, done, accepted, 0, 200);
          check("reset_code_sweep", done && response == RespOkay,
                $sformatf("code write with rst_ts_n after %0d cycles: done %0d resp %0d", k, done,
                          response));
        end
        begin
          cfg_cycles(k);
          #0.5;
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join
      read_expect("reset_code_sweep", AddrCode + 12'(4 * word));
    end

    // rst_ts_n and rst_core_n in each cycle of a FIFO transfer
    restart(0);
    reg_write(AddrIntEpochs, 1);
    target = records_received + 5;
    for (int k = 0; k < 4; k++) begin
      epoch_step(200, 80, 60, 60);
      drain_queue();
      word_queue.push_back({1'b1, 1'b0, stamp_for(60), TagMaybeCounted});
      word_queue.push_back({1'b1, 1'b0, stamp_for(61), TagMaybeCounted});
      ts_cycles(k + 1);
      #3;
      tag_override = TagIgnored;
      fork
        pulse_resets(1'b0, 1'b0, 1'b1);
        begin
          #(ResetNs + 0.5);
          photons_after_reset("photons_reset", 1'b0);
        end
      join
      tag_override = TagNormal;
      while (search_running || $realtime - idle_since < 2500.0)
        @(posedge clk_ts);
    end
    epoch_step(200, 80, 60, 60);
    epoch_step(0, 0, 0, 0);
    wait_records(target, 100);
    for (int k = 0; k < 3; k++) begin
      push_traffic(20, 100, 50, 60);
      ts_cycles(10 + 3 * k);
      #1;
      tag_override = TagIgnored;
      fork
        pulse_resets(1'b1, 1'b0, 1'b0, ResetNs, 1'b1);
        begin
          #(ResetNs + 0.5);
          photons_after_reset("photons_reset", 1'b1);
        end
      join
      drain_queue();
      tag_override = TagNormal;
    end
    wait_ready();
    reg_write(AddrIntEpochs, 2);
    reg_write(AddrWindow, 20);
    two_records(70);
  endtask

  // Core registers right after the power-up reset, before any traffic. A gated flop
  // that saw no clock edge in that reset would still hold its power-up state.
  task automatic power_up_registers();
    logic [31:0] data;
    logic [11:0] core_registers[5] = '{AddrStatus, AddrUpdateCycles, AddrDiscarded, AddrRecordsLost,
                                       AddrPhotons};
    foreach (core_registers[i]) begin
      reg_read(core_registers[i], data);
      check("power_up_registers", data == 0,
            $sformatf("0x%03h reads 0x%08h after the power-up reset", core_registers[i], data));
    end
  endtask

  // A code write and a code read offered together outside a search. The read waits
  // behind the write and must answer as long after the write's response as a read
  // alone answers after its acceptance.
  task automatic code_read_behind_write();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    longint unsigned write_answered;
    longint unsigned read_accepted;
    longint unsigned read_answered;
    int unsigned alone;
    for (int trial = 0; trial < 4; trial++) begin
      int unsigned write_word;
      int unsigned read_word;
      logic [31:0] value;
      write_word = 300 + 2 * trial;
      read_word = write_word + 1;
      value = 32'($urandom_range(0, 65535));

      axi_read(AddrCode + 12'(4 * read_word), data, response, done, accepted);
      alone = int'(cfg_cycle - 1 - accepted);
      check("code_read_behind_write", done && response == RespOkay && code_read_matches(read_word, data),
            $sformatf("word %0d alone: done %0d resp %0d read 0x%08h", read_word, done, response, data));

      fork
        begin
          axi_write(AddrCode + 12'(4 * write_word), value, 4'hF, response, done, accepted);
          write_answered = cfg_cycle - 1;
          check("code_read_behind_write", done && response == RespOkay,
                $sformatf("write of word %0d: done %0d resp %0d", write_word, done, response));
        end
        begin
          logic [1:0] read_response;
          bit read_done;
          axi_read(AddrCode + 12'(4 * read_word), data, read_response, read_done, read_accepted);
          read_answered = cfg_cycle - 1;
          check("code_read_behind_write", read_done && read_response == RespOkay &&
                code_read_matches(read_word, data),
                $sformatf("word %0d behind a write: done %0d resp %0d read 0x%08h", read_word,
                          read_done, read_response, data));
        end
      join
      check("bench_code_overlap", read_accepted < write_answered,
            $sformatf("the read was accepted at clk_cfg cycle %0d, after the write's response at %0d",
                      read_accepted, write_answered));
      check("code_read_behind_write", read_answered == write_answered + alone,
            $sformatf("read answered %0d clk_cfg cycles after the write's response, a read alone %0d after its acceptance",
                      read_answered - write_answered, alone));
      read_expect("code_read_behind_write", AddrCode + 12'(4 * write_word));
    end
  endtask

  // STATUS read accepted at exactly clk_cfg cycle target
  task automatic status_at(longint unsigned target, output logic [31:0] status);
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    while (read_busy)
      cfg_tick();
    while (cfg_cycle + 2 < target)
      cfg_tick();
    axi_read(AddrStatus, status, response, done, accepted, 0, 40, 1'b1);
    check("bench_read_timing", done && response == RespOkay && accepted == target,
          $sformatf("STATUS read accepted at clk_cfg cycle %0d, wanted %0d (done %0d resp %0d)",
                    accepted, target, done, response));
  endtask

  // Enable written with nothing running: STATUS.ready is first seen by a read
  // accepted EnableReadyCycles after the write
  localparam int EnableReadyCycles = 258;

  task automatic enable_ready_time(string name);
    logic [31:0] status;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    axi_write(AddrCtrl, 1, 4'hF, response, done, accepted);
    check("axi_okay", done && response == RespOkay,
          $sformatf("write 0x%03h done %0d resp %0d", AddrCtrl, done, response));
    status_at(accepted + EnableReadyCycles - 1, status);
    check(name, status[0] === 1'b0,
          $sformatf("STATUS 0x%08h %0d clk_cfg cycles after the enable", status, EnableReadyCycles - 1));
    wait_ready();
  endtask

  task automatic enable_ready_plain();
    logic [31:0] status;
    logic [1:0] response;
    bit done;
    longint unsigned accepted;
    reg_write(AddrCtrl, 0);
    wait_search_done();
    enable_ready_time("enable_ready_time");
    reg_write(AddrCtrl, 0);
    axi_write(AddrCtrl, 1, 4'hF, response, done, accepted);
    check("axi_okay", done && response == RespOkay,
          $sformatf("write 0x%03h done %0d resp %0d", AddrCtrl, done, response));
    status_at(accepted + EnableReadyCycles, status);
    check("enable_ready_time", status[0] === 1'b1,
          $sformatf("STATUS 0x%08h %0d clk_cfg cycles after the enable", status, EnableReadyCycles));
    wait_ready();
  endtask

  // During the first search after rst_core_n, STATUS shows the tracked window start,
  // which that reset set to 0
  task automatic tracked_window_after_reset();
    logic [31:0] status;
    realtime limit;
    while (marker_queued())
      @(posedge clk_ts);
    limit = $realtime + 20000.0;
    do begin
      cfg_cycles(2);
      reg_read(AddrStatus, status);
    end while (!status[3] && $realtime < limit);
    check("reset_window", status[3] === 1'b1 && status[26:16] == 0,
          $sformatf("STATUS 0x%08h in the first search after rst_core_n", status));
  endtask

  // Run selection
  real watchdog_us = 2000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "random_start": test_random_start();
      "code": test_code();
      "reconfig": test_reconfig();
      "repeat": test_repeat();
      "p2047": test_p2047();
      "overrun": test_overrun();
      "background": test_background();
      "limits": test_limits();
      "axi": begin
        test_axi();
        test_axi_edge();
      end
      "enable": test_enable();
      "resets": test_resets();
      default: check("known_test", 1'b0, $sformatf("no test named %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    check("watchdog", 1'b0, $sformatf("run still going after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
