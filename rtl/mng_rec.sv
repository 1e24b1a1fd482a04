// Record queue
//
// Up to four records wait for the formatter: one in the head register, which
// drives rec_valid and rec_data straight from flops, and up to three behind it in
// a ring of four slots. A record pushed while four are queued and none leaves in
// that cycle is dropped and counted, and the next record that is queued carries
// the records-lost flag (bit 57).
//
// rec_ready arrives late in the cycle, so only the head, the ring pointers and the
// lost flags depend on it. A push behind the head is always written into the
// ring slot after the last one in use, whether or not the head leaves, which is
// why the ring has a spare slot.
module mng_rec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  output logic [15:0] records_lost
);

  logic             head_valid;
  logic [63:0]      head_data;
  logic [3:0][63:0] slot_data;
  logic [1:0]       read_index;
  logic [1:0]       ring_count;
  logic             ring_empty;
  logic             full;
  logic             lost_pending;
  logic             dropped;
  logic [63:0]      queued_data;
  logic [63:0]      head_stay;
  logic [63:0]      head_take;
  logic             slot_write;
  logic [1:0]       write_index;
  logic [3:0]       slot_load;
  logic [3:0]       slot_clock_en;
  logic [3:0]       slot_clk;
  logic             head_clock_en;
  logic             head_clk;

  assign ring_empty = (ring_count == 2'd0);
  assign full = head_valid && (ring_count == 2'd3);

  always_comb begin
    queued_data = push_data;
    queued_data[57] = lost_pending;
  end

  // Ring slots, written on every push behind the head, each clocked only for its
  // write. The slots also load in reset, which is harmless because a slot is read
  // only after a write.
  assign slot_write = push && head_valid;
  assign write_index = read_index + ring_count;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_load[s] = slot_write && (write_index == 2'(s));
    assign slot_clock_en[s] = slot_load[s] || !rst_n;

    mng_clock_gate u_cg_slot (
      .clk     (clk),
      .enable  (slot_clock_en[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_data[s] <= queued_data;
    end
  end

  // Head, with both candidates formed from flops
  assign head_stay = head_valid ? head_data : queued_data;
  assign head_take = ring_empty ? queued_data : slot_data[read_index];

  // An empty head only copies queued_data, whose push data is new only in a push
  // cycle, so the head is clocked in every push cycle and while it holds a record.
  // rec_ready is left out of the enable because it arrives late in the cycle.
  assign head_clock_en = head_valid || push || !rst_n;

  mng_clock_gate u_cg_head (
    .clk     (clk),
    .enable  (head_clock_en),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= rec_ready ? head_take : head_stay;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_index <= '0;
      ring_count <= '0;
    end else if (head_valid && rec_ready) begin
      head_valid <= !ring_empty || push;
      if (!ring_empty) begin
        read_index <= read_index + 2'd1;
        ring_count <= ring_count - 2'd1 + 2'(push);
      end
    end else begin
      head_valid <= head_valid || push;
      if (push && head_valid && !full) begin
        ring_count <= ring_count + 2'd1;
      end
    end
  end

  // Lost records
  //
  // The counter counts a drop one cycle late, from a flag, to keep its carry chain
  // off the rec_ready path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      dropped <= 1'b0;
      records_lost <= '0;
    end else begin
      dropped <= push && full && !rec_ready;
      if (push) begin
        lost_pending <= full && !rec_ready;
      end
      if (dropped && !(&records_lost)) begin
        records_lost <= records_lost + 16'd1;
      end
    end
  end

  assign rec_valid = head_valid;
  assign rec_data = head_data;

endmodule
