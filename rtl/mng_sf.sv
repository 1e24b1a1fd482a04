// Surface finder. While the results of a search stream in, it keeps the peak, its
// neighbours and the sum of all 256 results. After the last one it takes the
// background as the mean of the off-peak results by a constant reciprocal, squares
// the excess of the peak in the digit-serial squarer while threshold times
// background is formed alongside, and decides the detection and the next window.
module mng_sf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] period,
  input  logic [10:0] window_start,
  input  logic [15:0] threshold,
  input  logic [27:0] min_excess,
  input  logic        res_valid,
  input  logic [7:0]  res_index,
  input  logic [27:0] res_value,
  output logic        done,
  output logic        detection,
  output logic        recentered,
  output logic        at_edge,
  output logic [10:0] range,
  output logic [22:0] signal,
  output logic [22:0] background,
  output logic [10:0] next_window
);

  // M253 = ceil(2^39 / 253) exceeds 2^39 / 253 by 5/253, and 5 * 2^36 < 2^39, so
  // floor(O * M253 / 2^39) = floor(O / 253) for every O below 2^36.
  localparam logic [31:0] RECIPROCAL_253 = 32'd2172947881;
  // M127 = ceil(2^41 / 127) exceeds 2^41 / 127 by 63/127, and 63 * 2^35 < 2^41, so
  // floor(floor(O / 2) * M127 / 2^41) = floor(O / 254) for every O below 2^36.
  localparam logic [34:0] RECIPROCAL_127 = 35'd17315143745;
  localparam int SPLIT_253 = 24;
  localparam int SPLIT_127 = 27;

  logic [11:0] period_q;
  logic [10:0] start_q;
  logic [15:0] threshold_q;
  logic [27:0] min_excess_q;

  logic [27:0] previous;
  logic [27:0] peak;
  logic [7:0]  peak_index;
  logic [27:0] left;
  logic [27:0] right;
  logic        right_wait;
  logic [35:0] sum;
  logic        new_peak;

  logic [4:0]  stage;
  logic [35:0] others;
  logic        peak_edge;
  logic [11:0] hit;
  logic [10:0] range_q;
  logic [11:0] back_range;
  logic [10:0] moved_window;
  logic        moves;
  logic [3:0]  carry_253;
  logic [2:0]  carry_127;
  logic [27:0] background_q;
  logic [27:0] excess;
  logic [29:0] background_3;
  logic [43:0] product;
  logic [15:0] threshold_shift;
  logic [3:0]  product_step;
  logic        square_done;
  logic [55:0] square;
  logic        detect;

  logic [SPLIT_253+3:0] low_253;
  logic [SPLIT_127+2:0] low_127;
  logic [43:0] high_253;
  logic [43:0] high_127;
  logic [27:0] quotient_253;
  logic [27:0] quotient_127;
  logic [27:0] excess_d;

  always_ff @(posedge clk) begin
    if (start) begin
      period_q <= period;
      start_q <= window_start;
      threshold_q <= threshold;
      min_excess_q <= min_excess;
    end
  end

  // running peak, neighbours and sum; the first maximum wins
  assign new_peak = res_index == 8'd0 || res_value > peak;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      previous <= res_value;
      sum <= (res_index == 8'd0) ? 36'(res_value) : sum + 36'(res_value);
      if (new_peak) begin
        peak <= res_value;
        peak_index <= res_index;
        left <= (res_index == 8'd0) ? 28'd0 : previous;
        right <= 28'd0;
        right_wait <= 1'b1;
      end else if (right_wait) begin
        right <= res_value;
        right_wait <= 1'b0;
      end
    end
  end

  // decision pipeline, one bit per stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (start) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], res_valid && res_index == 8'd255};
    end
  end

  // off-peak sum and range
  assign hit = 12'(start_q) + 12'(peak_index);
  assign back_range = 12'(range_q) - 12'd128;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      others <= sum - 36'(peak) - 36'(left) - 36'(right);
      peak_edge <= peak_index == 8'd0 || peak_index == 8'd255;
      range_q <= 11'((hit >= period_q) ? hit - period_q : hit);
    end
    if (stage[1]) begin
      moved_window <= 11'(back_range[11] ? back_range + period_q : back_range);
    end
    if (stage[2]) begin
      moves <= moved_window != start_q;
    end
  end

  // reciprocal, low partial products in the first cycle and the rest in the second
  always_comb begin
    low_253 = '0;
    high_253 = '0;
    for (int i = 0; i < 32; i++) begin
      if (RECIPROCAL_253[i]) begin
        low_253 = low_253 + (SPLIT_253+4)'(((68'(others) << i) & ((68'd1 << SPLIT_253) - 68'd1)));
        high_253 = high_253 + 44'((68'(others) << i) >> SPLIT_253);
      end
    end
    low_127 = '0;
    high_127 = '0;
    for (int i = 0; i < 35; i++) begin
      if (RECIPROCAL_127[i]) begin
        low_127 = low_127 + (SPLIT_127+3)'(((70'(others[35:1]) << i) & ((70'd1 << SPLIT_127) - 70'd1)));
        high_127 = high_127 + 44'((70'(others[35:1]) << i) >> SPLIT_127);
      end
    end
    quotient_253 = 28'((high_253 + 44'(carry_253)) >> (39 - SPLIT_253));
    quotient_127 = 28'((high_127 + 44'(carry_127)) >> (41 - SPLIT_127));
    excess_d = (peak > background_q) ? peak - background_q : 28'd0;
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      carry_253 <= 4'(low_253 >> SPLIT_253);
      carry_127 <= 3'(low_127 >> SPLIT_127);
    end
    if (stage[2]) begin
      background_q <= peak_edge ? quotient_127 : quotient_253;
    end
    if (stage[3]) begin
      excess <= excess_d;
      background_3 <= {2'd0, background_q} + {1'b0, background_q, 1'b0};
    end
  end

  // threshold times background, two threshold bits a cycle
  always_ff @(posedge clk) begin
    if (stage[4]) begin
      product <= '0;
      threshold_shift <= threshold_q;
      product_step <= 4'd8;
    end else if (product_step != 4'd0) begin
      product_step <= product_step - 4'd1;
      threshold_shift <= threshold_shift << 2;
      case (threshold_shift[15:14])
        2'd1: product <= (product << 2) + 44'(background_q);
        2'd2: product <= (product << 2) + 44'({background_q, 1'b0});
        2'd3: product <= (product << 2) + 44'(background_3);
        default: product <= product << 2;
      endcase
    end
  end

  mng_square u_square (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (stage[3]),
    .operand (excess_d),
    .done    (square_done),
    .result  (square)
  );

  // test and record fields
  assign detect = excess > min_excess_q && square >= 56'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      detection <= 1'b0;
      recentered <= 1'b0;
      at_edge <= 1'b0;
      range <= '0;
      signal <= '0;
      background <= '0;
      next_window <= '0;
    end else begin
      done <= square_done;
      if (square_done) begin
        detection <= detect;
        recentered <= detect && moves;
        at_edge <= peak_edge;
        range <= range_q;
        signal <= (excess > 28'h7fffff) ? 23'h7fffff : excess[22:0];
        background <= (background_q > 28'h7fffff) ? 23'h7fffff : background_q[22:0];
        next_window <= detect ? moved_window : start_q;
      end
    end
  end

endmodule
