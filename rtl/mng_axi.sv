// AXI4-Lite register slave
//
// The slave takes at most one request a cycle, deciding a cycle ahead so that
// every ready output comes from a flop, and prefers a complete write over a read.
// Register writes take effect when accepted and register reads return the value
// after every earlier accepted write. Code memory accesses wait in acceptance order
// for a four-phase level handshake with mng_corr, and core resources answer SLVERR
// while the core is in reset.
module mng_axi #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Registers
  output logic        enable,
  output logic [11:0] period,
  output logic [1:0]  code_sel,
  output logic [15:0] int_epochs,
  output logic [15:0] threshold,
  output logic [27:0] min_excess,
  output logic [10:0] window,
  output logic        window_write,

  // Core status
  input  logic [31:0] status,
  input  logic [15:0] update_cycles,
  input  logic [31:0] discarded,
  input  logic [15:0] records_lost,
  input  logic [31:0] photons,

  // Code memory access
  output logic        code_req,
  output logic        code_we,
  output logic [8:0]  code_addr,
  output logic [15:0] code_wdata,
  output logic [1:0]  code_wmask,
  input  logic        code_ack,
  input  logic [15:0] code_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam logic [31:0] PARAM_VALUE = {20'd0, 4'(PASSES), 8'(LANES)};

  // Register offsets, word address bits 11:2
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] PARAM = 10'h001;
  localparam logic [9:0] CTRL = 10'h002;
  localparam logic [9:0] PERIOD = 10'h003;
  localparam logic [9:0] CODE_SEL = 10'h004;
  localparam logic [9:0] INT_EPOCHS = 10'h005;
  localparam logic [9:0] THRESHOLD = 10'h006;
  localparam logic [9:0] MIN_EXCESS = 10'h007;
  localparam logic [9:0] WINDOW = 10'h008;
  localparam logic [9:0] STATUS = 10'h010;
  localparam logic [9:0] UPDATE_CYCLES = 10'h011;
  localparam logic [9:0] DISCARDED = 10'h012;
  localparam logic [9:0] RECORDS_LOST = 10'h013;
  localparam logic [9:0] PHOTONS = 10'h014;

  function automatic logic [31:0] merge(
    input logic [31:0] old_value,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  function automatic logic core_resource(input logic [9:0] word);
    core_resource = word[9] || (word == STATUS) || (word == UPDATE_CYCLES) || (word == DISCARDED) || (word == RECORDS_LOST) || (word == PHOTONS);
  endfunction

  // Core reset seen on this clock
  logic core_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !core_rst_n;
    end
  end

  // Acceptance, one request a cycle, write first
  logic       write_accept;
  logic       read_accept;
  logic       write_busy;
  logic       read_busy;
  logic       write_next;
  logic       read_next;
  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;
  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];
  assign write_next = s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !write_busy;
  assign read_next = s_axi_arvalid && !s_axi_arready && !read_busy && !write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= write_next;
      s_axi_wready <= write_next;
      s_axi_arready <= read_next;
    end
  end

  // Register file clocks
  //
  // A write is accepted only while awready is high, so that flop opens the gate of
  // the registers that load at a write acceptance, and the slave's own ports stay
  // out of the enables. The read data and address stay on clk: with arready in a
  // gate enable, Verilator evaluates that flop with the clock logic, where it
  // takes an arvalid driven at the same edge as the new value.
  logic write_clock_en;
  logic write_clk;
  logic engine_clock_en;
  logic engine_clk;

  assign write_clock_en = s_axi_awready || !rst_n;

  mng_clock_gate u_cg_write (
    .clk     (clk),
    .enable  (write_clock_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // Configuration registers, byte strobes applied before clamping
  logic [31:0] merged_period;
  logic [31:0] merged_code_sel;
  logic [31:0] merged_epochs;
  logic [31:0] merged_threshold;
  logic [31:0] merged_min_excess;
  logic [31:0] merged_window;

  assign merged_period = merge({20'd0, period}, s_axi_wdata, s_axi_wstrb);
  assign merged_code_sel = merge({30'd0, code_sel}, s_axi_wdata, s_axi_wstrb);
  assign merged_epochs = merge({16'd0, int_epochs}, s_axi_wdata, s_axi_wstrb);
  assign merged_threshold = merge({16'd0, threshold}, s_axi_wdata, s_axi_wstrb);
  assign merged_min_excess = merge({4'd0, min_excess}, s_axi_wdata, s_axi_wstrb);
  assign merged_window = merge({21'd0, window}, s_axi_wdata, s_axi_wstrb);

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      period <= 12'd2048;
      code_sel <= 2'd0;
      int_epochs <= 16'd16;
      threshold <= 16'd16;
      min_excess <= 28'd256;
      window <= 11'd0;
    end else begin
      if (write_accept) begin
        case (write_word)
          CTRL: begin
            if (s_axi_wstrb[0]) begin
              enable <= s_axi_wdata[0];
            end
          end
          PERIOD: begin
            if (merged_period[11:0] < 12'd256) begin
              period <= 12'd256;
            end else if (merged_period[11:0] > 12'd2048) begin
              period <= 12'd2048;
            end else begin
              period <= merged_period[11:0];
            end
          end
          CODE_SEL: begin
            code_sel <= merged_code_sel[1:0];
          end
          INT_EPOCHS: begin
            if (merged_epochs[15:0] == 16'd0) begin
              int_epochs <= 16'd1;
            end else begin
              int_epochs <= merged_epochs[15:0];
            end
          end
          THRESHOLD: begin
            threshold <= merged_threshold[15:0];
          end
          MIN_EXCESS: begin
            min_excess <= merged_min_excess[27:0];
          end
          WINDOW: begin
            window <= merged_window[10:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // One-cycle pulse for a WINDOW write that sets any of its bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= write_accept && (write_word == WINDOW) && (|s_axi_wstrb[1:0]);
    end
  end

  // Register read data
  logic [31:0] register_value;

  always_comb begin
    case (read_word)
      ID: register_value = 32'h4D414C54;
      PARAM: register_value = PARAM_VALUE;
      CTRL: register_value = {31'd0, enable};
      PERIOD: register_value = {20'd0, period};
      CODE_SEL: register_value = {30'd0, code_sel};
      INT_EPOCHS: register_value = {16'd0, int_epochs};
      THRESHOLD: register_value = {16'd0, threshold};
      MIN_EXCESS: register_value = {4'd0, min_excess};
      WINDOW: register_value = {21'd0, window};
      STATUS: register_value = status;
      UPDATE_CYCLES: register_value = {16'd0, update_cycles};
      DISCARDED: register_value = discarded;
      RECORDS_LOST: register_value = {16'd0, records_lost};
      PHOTONS: register_value = photons;
      default: register_value = 32'd0;
    endcase
  end

  // Code accesses wait here until the handshake with mng_corr has made them
  logic        code_write_wait;
  logic        code_read_wait;
  logic        read_first;
  logic [8:0]  write_code_addr;
  logic [15:0] write_code_data;
  logic [1:0]  write_code_mask;
  logic [8:0]  read_code_addr;
  logic        engine_busy;
  logic        engine_write;
  logic        engine_start_write;
  logic        engine_start_read;
  logic        engine_done;

  assign engine_start_write = !engine_busy && !code_ack && !core_down && code_write_wait && !(code_read_wait && read_first);
  assign engine_start_read = !engine_busy && !code_ack && !core_down && code_read_wait && !engine_start_write;
  assign engine_done = engine_busy && code_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_write <= 1'b0;
      code_req <= 1'b0;
    end else begin
      if (engine_start_write || engine_start_read) begin
        engine_busy <= 1'b1;
        engine_write <= engine_start_write;
        code_req <= 1'b1;
      end else if (engine_done || core_down) begin
        engine_busy <= 1'b0;
        code_req <= 1'b0;
      end
    end
  end

  assign engine_clock_en = (!engine_busy && (code_write_wait || code_read_wait)) || !rst_n;

  mng_clock_gate u_cg_engine (
    .clk     (clk),
    .enable  (engine_clock_en),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (engine_start_write) begin
      code_we <= 1'b1;
      code_addr <= write_code_addr;
      code_wdata <= write_code_data;
      code_wmask <= write_code_mask;
    end else if (engine_start_read) begin
      code_we <= 1'b0;
      code_addr <= read_code_addr;
    end
  end

  // Order of two waiting code accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else if (read_accept && read_word[9]) begin
      read_first <= !code_write_wait;
    end else if (write_accept && write_word[9]) begin
      read_first <= code_read_wait;
    end
  end

  // Write channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_write_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      if (write_accept) begin
        if (core_resource(write_word) && core_down) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= SLVERR;
        end else if (write_word[9]) begin
          code_write_wait <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= OKAY;
        end
      end else if (code_write_wait && ((engine_done && engine_write) || core_down)) begin
        code_write_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= core_down ? SLVERR : OKAY;
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      write_code_addr <= write_word[8:0];
      write_code_data <= s_axi_wdata[15:0];
      write_code_mask <= s_axi_wstrb[1:0];
    end
  end

  assign write_busy = code_write_wait || s_axi_bvalid;

  // Read channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_read_wait <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      if (read_accept) begin
        if (core_resource(read_word) && core_down) begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= SLVERR;
        end else if (read_word[9]) begin
          code_read_wait <= 1'b1;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= OKAY;
        end
      end else if (code_read_wait && ((engine_done && !engine_write) || core_down)) begin
        code_read_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= core_down ? SLVERR : OKAY;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Read data and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      if (core_resource(read_word) && core_down) begin
        s_axi_rdata <= '0;
      end else if (!read_word[9]) begin
        s_axi_rdata <= register_value;
      end
    end else if (code_read_wait && ((engine_done && !engine_write) || core_down)) begin
      s_axi_rdata <= core_down ? 32'd0 : {16'd0, code_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_code_addr <= read_word[8:0];
    end
  end

  assign read_busy = code_read_wait || s_axi_rvalid;

endmodule
