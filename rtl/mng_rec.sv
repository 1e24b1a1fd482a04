// Record queue
//
// Four records wait for the formatter in a shift queue whose head drives
// rec_valid and rec_data straight from flops. A record pushed while four are
// queued and none leaves in that cycle is dropped and counted, and the next
// record that is queued carries the records-lost flag (bit 57).
module mng_rec (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  output logic [15:0] records_lost
);

  logic [3:0]       entry_valid;
  logic [3:0][63:0] entry_data;
  logic             take;
  logic             drop;
  logic             lost_pending;
  logic [3:0]       shifted_valid;
  logic [3:0][63:0] shifted_data;
  logic [63:0]      queued_data;
  logic [3:0]       free_slot;

  assign take = entry_valid[0] && rec_ready;
  assign drop = push && entry_valid[3] && !take;

  always_comb begin
    queued_data = push_data;
    queued_data[57] = lost_pending;
  end

  // Shift on take, then write the push into the first free entry
  always_comb begin
    if (take) begin
      shifted_valid = {1'b0, entry_valid[3:1]};
      shifted_data = {entry_data[3], entry_data[3:1]};
    end else begin
      shifted_valid = entry_valid;
      shifted_data = entry_data;
    end
  end

  assign free_slot = ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (push) begin
      entry_valid <= shifted_valid | free_slot;
    end else begin
      entry_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && free_slot[i]) begin
        entry_data[i] <= queued_data;
      end else begin
        entry_data[i] <= shifted_data[i];
      end
    end
  end

  // Lost records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      records_lost <= '0;
    end else begin
      if (drop) begin
        lost_pending <= 1'b1;
      end else if (push) begin
        lost_pending <= 1'b0;
      end
      if (drop && !(&records_lost)) begin
        records_lost <= records_lost + 16'd1;
      end
    end
  end

  assign rec_valid = entry_valid[0];
  assign rec_data = entry_data[0];

endmodule
