// One correlator lane: four gated window bins summed into a pass accumulator
module mng_lane (
  input  logic             clk,
  input  logic [3:0][15:0] window_bins,
  input  logic [3:0]       gate,
  input  logic             restart,
  input  logic             copy,
  input  logic [27:0]      result_in,
  output logic [27:0]      result
);

  logic [3:0][15:0] addend;
  logic [15:0]      sum_1;
  logic [16:0]      carry_1;
  logic [16:0]      sum_2;
  logic [17:0]      carry_2;
  logic [17:0]      taps_sum;
  logic [18:0]      acc_step;
  logic [17:0]      acc_low;
  logic [9:0]       acc_high;
  logic             acc_carry;
  logic [9:0]       high_step;

  // chip and pass mask
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      addend[i] = gate[i] ? window_bins[i] : 16'd0;
    end
  end

  // two carry-save levels, then one 18-bit add into the tap sum register
  assign sum_1 = addend[0] ^ addend[1] ^ addend[2];
  assign carry_1 = {(addend[0] & addend[1]) | (addend[0] & addend[2]) | (addend[1] & addend[2]), 1'b0};
  assign sum_2 = 17'(sum_1) ^ carry_1 ^ 17'(addend[3]);
  assign carry_2 = {(17'(sum_1) & carry_1) | (17'(sum_1) & 17'(addend[3])) | (carry_1 & 17'(addend[3])), 1'b0};

  always_ff @(posedge clk) begin
    taps_sum <= 18'(sum_2) + carry_2;
  end

  // The accumulator is split at bit 18 and the carry between the halves goes in
  // a cycle later, so the value is {acc_high, acc_low} + acc_carry * 2^18. The
  // copy adds the pending carry through the same increment as the high half.
  // Restart selects after the adder to keep its fanout off the carry path.
  assign acc_step = {1'b0, acc_low} + {1'b0, taps_sum};
  assign high_step = acc_high + 10'(acc_carry);

  always_ff @(posedge clk) begin
    acc_low <= restart ? taps_sum : acc_step[17:0];
    acc_carry <= !restart && acc_step[18];
    acc_high <= restart ? 10'd0 : high_step;
  end

  // result copy and scan chain
  always_ff @(posedge clk) begin
    result <= copy ? {high_step, acc_low} : result_in;
  end

endmodule
