// Photon FIFO from clk_ts to clk_core
//
// Sixteen 25-bit words with Gray-coded pointers that cross through two-stage
// synchronizers. The write side registers the photon port and stores a word
// whenever there is room, dropping it when the FIFO is full. The read side pops
// a word in every cycle in which one is present and offers it from flops for one
// cycle, with no back-pressure.
module mng_ph_fifo (
  input  logic        scan_en,

  input  logic        clk_ts,
  input  logic        write_rst_n,
  input  logic        ph_valid,
  input  logic [23:0] ph_time,
  input  logic        ph_epoch,

  input  logic        clk_core,
  input  logic        read_rst_n,
  output logic        pop,
  output logic        word_valid,
  output logic [23:0] word_time,
  output logic        word_epoch
);

  // Packed rather than a memory, because synthesis maps no memory that is written
  // on sixteen clocks, and each word has a gated clock of its own
  logic [15:0][24:0] store;

  // Photon port registers
  logic        in_valid;
  logic [23:0] in_time;
  logic        in_epoch;

  always_ff @(posedge clk_ts or negedge write_rst_n) begin
    if (!write_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ph_valid;
    end
  end

  always_ff @(posedge clk_ts) begin
    in_time <= ph_time;
    in_epoch <= ph_epoch;
  end

  // Write pointer
  logic [4:0] write_ptr;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] write_ptr_next;
  logic       full;

  assign full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
  assign write_ptr_next = write_ptr + 5'd1;

  always_ff @(posedge clk_ts or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (in_valid && !full) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Store, each word clocked only when it is written
  //
  // The gates are also open in reset, where the words take whatever the port
  // holds. That is harmless, because a word is read only after it is written.
  logic [15:0] word_write;
  logic [15:0] word_clock_en;
  logic [15:0] word_clk;

  for (genvar w = 0; w < 16; w++) begin : g_word
    assign word_write[w] = in_valid && !full && (write_ptr[3:0] == 4'(w));
    assign word_clock_en[w] = word_write[w] || !write_rst_n;

    mng_clock_gate u_cg_word (
      .clk     (clk_ts),
      .enable  (word_clock_en[w]),
      .scan_en (scan_en),
      .gclk    (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      store[w] <= {in_epoch, in_time};
    end
  end

  // Read pointer
  logic [4:0] read_ptr;
  logic [4:0] read_gray;
  logic [4:0] write_gray_sync;
  logic [4:0] read_ptr_next;

  assign pop = (read_gray != write_gray_sync);
  assign read_ptr_next = read_ptr + 5'd1;

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop;
      if (pop) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

  // The stored word is read only after the synchronized write pointer shows it written
  always_ff @(posedge clk_core) begin
    if (pop) begin
      {word_epoch, word_time} <= store[read_ptr[3:0]];
    end
  end

  // Pointer crossings
  mng_sync #(.WIDTH(5)) u_sync_write_gray (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .in    (write_gray),
    .out   (write_gray_sync)
  );

  mng_sync #(.WIDTH(5)) u_sync_read_gray (
    .clk   (clk_ts),
    .rst_n (write_rst_n),
    .in    (read_gray),
    .out   (read_gray_sync)
  );

endmodule
