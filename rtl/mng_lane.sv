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
  logic [17:0]      taps_sum;
  logic [27:0]      acc;

  // chip and pass mask
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      addend[i] = gate[i] ? window_bins[i] : 16'd0;
    end
  end

  // the tap sum is registered so that neither add needs more than a cycle
  always_ff @(posedge clk) begin
    taps_sum <= 18'(addend[0]) + 18'(addend[1]) + 18'(addend[2]) + 18'(addend[3]);
  end

  // restart selects after the adder to keep its fanout off the carry path
  always_ff @(posedge clk) begin
    acc <= restart ? 28'(taps_sum) : acc + 28'(taps_sum);
  end

  // result copy and scan chain
  always_ff @(posedge clk) begin
    result <= copy ? acc : result_in;
  end

endmodule
