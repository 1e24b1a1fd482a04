// Fold unit
//
// Each accepted photon gets rel = time - epoch (mod 2^24) and then bin = rel mod P,
// where P is the period of the set that the photon is tagged for. The reduction
// runs as eight radix-4 steps, one per stage, each comparing the partial remainder
// with P, 2P and 3P at once. The bin is read on port B of its bank, and the
// saturated count is written on port A three edges after the read. The three
// writes still in flight (W1 to W3) are compared with the photon's set, bank and
// word one cycle ahead, and the newest match replaces the SRAM data.
module mng_fold (
  input  logic              clk,
  input  logic              rst_n,

  // FIFO output and tags from mng_seq
  input  logic              word_valid,
  input  logic [23:0]       word_time,
  input  logic              word_epoch,
  input  logic              photon_accept,
  input  logic              marker_accept,
  input  logic              accumulate_set,
  input  logic [1:0][11:0]  set_period,
  input  logic [1:0][13:0]  set_period3,

  // Read on port B of the tagged set
  output logic              read_valid,
  output logic              read_set,
  output logic [1:0]        read_bank,
  output logic [8:0]        read_word,
  input  logic [1:0][3:0][15:0] bank_data,

  // Write on port A
  output logic              write_valid,
  output logic              write_set,
  output logic [1:0]        write_bank,
  output logic [8:0]        write_word,
  output logic [15:0]       write_count,
  output logic              write_saturated,

  output logic              busy
);

  // One radix-4 step of the restoring reduction: remainder below 4P in, below P out
  function automatic logic [10:0] reduce_step(
    input logic [12:0] value,
    input logic [11:0] period,
    input logic [13:0] period3
  );
    logic [13:0] less1;
    logic [13:0] less2;
    logic [13:0] less3;
    less1 = {1'b0, value} - {2'b00, period};
    less2 = {1'b0, value} - {1'b0, period, 1'b0};
    less3 = {1'b0, value} - period3;
    if (!less3[13]) begin
      reduce_step = less3[10:0];
    end else if (!less2[13]) begin
      reduce_step = less2[10:0];
    end else if (!less1[13]) begin
      reduce_step = less1[10:0];
    end else begin
      reduce_step = value[10:0];
    end
  endfunction

  // Epoch
  logic [23:0] epoch;

  always_ff @(posedge clk) begin
    if (word_valid && word_epoch && marker_accept) begin
      epoch <= word_time;
    end
  end

  // Stage 1: time relative to the epoch and the first step
  //
  // The first step works on rel[23:14], whose borrow from the low bits arrives
  // late. We reduce both candidates (with and without the borrow) and pick one at
  // the end, so that the subtraction and the first step fit one cycle.
  logic        s1_valid;
  logic        s1_set;
  logic [10:0] s1_rem;
  logic [13:0] s1_low;
  logic [14:0] low_difference;
  logic [9:0]  high_difference;
  logic [9:0]  high_borrowed;
  logic [11:0] s0_period;
  logic [13:0] s0_period3;
  logic [10:0] high_rem;
  logic [10:0] high_borrowed_rem;

  assign low_difference = {1'b0, word_time[13:0]} - {1'b0, epoch[13:0]};
  assign high_difference = word_time[23:14] - epoch[23:14];
  assign high_borrowed = word_time[23:14] + ~epoch[23:14];
  assign s0_period = set_period[accumulate_set];
  assign s0_period3 = set_period3[accumulate_set];
  assign high_rem = reduce_step({3'b000, high_difference}, s0_period, s0_period3);
  assign high_borrowed_rem = reduce_step({3'b000, high_borrowed}, s0_period, s0_period3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid && !word_epoch && photon_accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_set <= accumulate_set;
    s1_rem <= low_difference[14] ? high_borrowed_rem : high_rem;
    s1_low <= low_difference[13:0];
  end

  // Stages 2 to 8: one step each, two bits of rel at a time
  localparam int STEPS = 7;

  logic [STEPS-1:0]       r_valid;
  logic [STEPS-1:0]       r_set;
  logic [STEPS-1:0][10:0] r_rem;
  logic [STEPS-1:0][13:0] r_low;
  logic [STEPS-1:0]       step_set;
  logic [STEPS-1:0][10:0] step_rem;
  logic [STEPS-1:0][13:0] step_low;

  always_comb begin
    step_set = {r_set[STEPS-2:0], s1_set};
    step_rem = {r_rem[STEPS-2:0], s1_rem};
    step_low = {r_low[STEPS-2:0], s1_low};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= '0;
    end else begin
      r_valid <= {r_valid[STEPS-2:0], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STEPS; i++) begin
      r_set[i] <= step_set[i];
      r_rem[i] <= reduce_step({step_rem[i], step_low[i][13:12]}, set_period[step_set[i]], set_period3[step_set[i]]);
      r_low[i] <= {step_low[i][11:0], 2'b00};
    end
  end

  // The last step stage holds the bin and drives the read address
  assign read_valid = r_valid[STEPS-1];
  assign read_set = r_set[STEPS-1];
  assign read_bank = r_rem[STEPS-1][1:0];
  assign read_word = r_rem[STEPS-1][10:2];

  // Read in flight, forwarding compare formed one cycle ahead
  logic        b_valid;
  logic [11:0] b_address;
  logic        c_valid;
  logic [11:0] c_address;
  logic [7:0]  c_bank_select;
  logic [2:0]  c_forward;
  logic [1:0]       w_valid;
  logic [1:0][11:0] w_address;
  logic [2:0][15:0] w_count;
  logic        w1_saturated;
  logic [2:0]  forward_next;

  always_comb begin
    forward_next[0] = c_valid && (c_address == b_address);
    forward_next[1] = !forward_next[0] && w_valid[0] && (w_address[0] == b_address);
    forward_next[2] = !forward_next[0] && !forward_next[1] && w_valid[1] && (w_address[1] == b_address);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      w_valid <= '0;
    end else begin
      b_valid <= r_valid[STEPS-1];
      c_valid <= b_valid;
      w_valid <= {w_valid[0], c_valid};
    end
  end

  always_ff @(posedge clk) begin
    b_address <= {read_set, read_bank, read_word};
    c_address <= b_address;
    c_forward <= forward_next;
    for (int i = 0; i < 8; i++) begin
      c_bank_select[i] <= (b_address[11:9] == i[2:0]) && (forward_next == 3'b000);
    end
  end

  // Increment loop: read register or newest write in flight, saturating add
  logic [15:0] count_base;
  logic [15:0] count_next;

  always_comb begin
    count_base = '0;
    for (int i = 0; i < 3; i++) begin
      count_base = count_base | ({16{c_forward[i]}} & w_count[i]);
    end
    for (int i = 0; i < 8; i++) begin
      count_base = count_base | ({16{c_bank_select[i]}} & bank_data[i/4][i%4]);
    end
  end

  assign count_next = (&count_base) ? count_base : count_base + 16'd1;

  always_ff @(posedge clk) begin
    w_address <= {w_address[0], c_address};
    w_count <= {w_count[1:0], count_next};
    w1_saturated <= &count_base[15:1];
  end

  assign write_valid = w_valid[0];
  assign write_set = w_address[0][11];
  assign write_bank = w_address[0][10:9];
  assign write_word = w_address[0][8:0];
  assign write_count = w_count[0];
  assign write_saturated = w_valid[0] && w1_saturated;

  assign busy = s1_valid || (|r_valid) || b_valid || c_valid || (|w_valid);

endmodule
