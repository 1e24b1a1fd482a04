// Surface finder. While the results of a search stream in, it keeps the peak and
// the sum of the off-peak results, both sums held as two halves whose carry goes
// in a cycle later. After the last result the off-peak sum is multiplied by a
// constant reciprocal, reduced to two rows in one cycle and added in three short
// steps to give the background. The excess of the peak is squared in the
// digit-serial squarer while threshold times background is formed alongside, and
// then the detection and the next window are decided.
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
  // The 253 product is taken four times over, so both quotients are bits 68:41
  localparam int PRODUCT = 69;
  localparam int SEGMENT = 23;
  localparam int QUOTIENT_LOW = 41;
  localparam int ROWS = $countones(RECIPROCAL_253) + 1;
  localparam int ROWS_127 = $countones(RECIPROCAL_127) + 1;

  typedef logic [PRODUCT-1:0] row_t;

  logic [11:0] period_q;
  logic [10:0] start_q;
  logic [15:0] threshold_q;
  logic [27:0] min_excess_q;

  logic        first;
  logic        new_peak;
  logic [27:0] peak;
  logic [7:0]  peak_index;
  logic        right_wait;
  logic [17:0] sum_low;
  logic [17:0] sum_high;
  logic        sum_carry;
  logic [17:0] prior_low;
  logic [17:0] prior_high;
  logic        prior_carry;
  logic [17:0] others_low;
  logic [17:0] others_high;
  logic        others_carry;
  logic [18:0] sum_step;
  logic [18:0] others_step;

  logic [5:0]  stage;
  logic        edge_hit;
  logic        peak_edge;
  logic [11:0] hit;
  logic [10:0] range_q;
  logic [11:0] back_range;
  logic [10:0] moved_window;
  logic        moves;
  logic [35:0] others;
  row_t        rows_253 [ROWS];
  row_t        rows_127 [ROWS];
  row_t        recip_sum;
  row_t        recip_carry;
  logic [SEGMENT:0] low_total;
  logic [SEGMENT:0] middle_total;
  logic [SEGMENT-1:0] top_total;
  logic        low_carry;
  logic        middle_carry;
  logic [SEGMENT*2-QUOTIENT_LOW-1:0] quotient_low;
  logic [27:0] background_q;
  logic [5:0]  excess_low;
  logic [23:0] excess_high;
  logic [27:0] difference;
  logic        negative;
  logic [27:0] excess;

  logic [15:0] threshold_shift;
  logic [3:0]  product_step;
  logic [43:0] product;
  logic [43:0] product_carry;
  logic [43:0] product_row;
  logic [43:0] product_double;
  logic [43:0] product_sum_1;
  logic [43:0] product_carry_1;
  logic [43:0] product_sum_2;
  logic [43:0] product_carry_2;
  logic [22:0] resolve_low;
  logic [21:0] resolve_high;
  logic        resolve_carry;
  logic        square_done;
  logic [55:0] square;
  logic        detect;

  // Wallace reduction of the first count rows to a sum row and a carry row
  function automatic logic [1:0][PRODUCT-1:0] reduce_rows(input row_t rows [ROWS], input int count);
    row_t level [ROWS];
    row_t next [ROWS];
    int   size;
    int   used;
    level = rows;
    next = rows;
    size = count;
    while (size > 2) begin
      used = 0;
      for (int i = 0; i + 2 < size; i += 3) begin
        next[used] = level[i] ^ level[i+1] ^ level[i+2];
        next[used+1] = ((level[i] & level[i+1]) | (level[i] & level[i+2]) | (level[i+1] & level[i+2])) << 1;
        used += 2;
      end
      for (int i = size - size % 3; i < size; i++) begin
        next[used] = level[i];
        used++;
      end
      level = next;
      size = used;
    end
    return {level[1], level[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      period_q <= period;
      start_q <= window_start;
      threshold_q <= threshold;
      min_excess_q <= min_excess;
    end
  end

  // running peak, sum and off-peak sum; the first maximum wins
  assign first = res_index == 8'd0;
  assign new_peak = first || res_value > peak;
  assign sum_step = {1'b0, sum_low} + 19'(res_value[17:0]);
  assign others_step = {1'b0, others_low} + 19'(res_value[17:0]);

  // A new peak at result i leaves the sum of results 0 to i-2 as the off-peak
  // sum, which is the sum as it stood before result i-1 (prior_*). The result
  // right after the peak is skipped, and every later one is added.
  always_ff @(posedge clk) begin
    if (res_valid) begin
      if (first) begin
        sum_low <= res_value[17:0];
        sum_high <= 18'(res_value[27:18]);
        sum_carry <= 1'b0;
        prior_low <= '0;
        prior_high <= '0;
        prior_carry <= 1'b0;
      end else begin
        sum_low <= sum_step[17:0];
        sum_high <= sum_high + 18'(res_value[27:18]) + 18'(sum_carry);
        sum_carry <= sum_step[18];
        prior_low <= sum_low;
        prior_high <= sum_high;
        prior_carry <= sum_carry;
      end
      if (new_peak) begin
        peak <= res_value;
        peak_index <= res_index;
        right_wait <= 1'b1;
        others_low <= first ? 18'd0 : prior_low;
        others_high <= first ? 18'd0 : prior_high;
        others_carry <= !first && prior_carry;
      end else if (right_wait) begin
        right_wait <= 1'b0;
      end else begin
        others_low <= others_step[17:0];
        others_high <= others_high + 18'(res_value[27:18]) + 18'(others_carry);
        others_carry <= others_step[18];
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
      stage <= {stage[4:0], res_valid && res_index == 8'd255};
    end
  end

  // range and next window
  assign edge_hit = peak_index == 8'd0 || peak_index == 8'd255;
  assign hit = 12'(start_q) + 12'(peak_index);
  assign back_range = 12'(range_q) - 12'd128;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      peak_edge <= edge_hit;
      range_q <= 11'((hit >= period_q) ? hit - period_q : hit);
    end
    if (stage[1]) begin
      moved_window <= 11'(back_range[11] ? back_range + period_q : back_range);
    end
    if (stage[2]) begin
      moves <= moved_window != start_q;
    end
  end

  // reciprocal rows; the off-peak carry is one more row of the constant
  assign others = {others_high, others_low};

  always_comb begin
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      if (RECIPROCAL_253[i]) begin
        rows_253[count] = row_t'(others) << (i + 2);
        count++;
      end
    end
    rows_253[ROWS-1] = others_carry ? row_t'(RECIPROCAL_253) << 20 : '0;
    count = 0;
    for (int i = 0; i < 35; i++) begin
      if (RECIPROCAL_127[i]) begin
        rows_127[count] = row_t'(others[35:1]) << i;
        count++;
      end
    end
    rows_127[ROWS_127-1] = others_carry ? row_t'(RECIPROCAL_127) << 17 : '0;
    for (int i = ROWS_127; i < ROWS; i++) begin
      rows_127[i] = '0;
    end
  end

  // reduce in the first cycle, then add in three segments with the carry registered
  assign low_total = {1'b0, recip_sum[SEGMENT-1:0]} + {1'b0, recip_carry[SEGMENT-1:0]};
  assign middle_total = {1'b0, recip_sum[2*SEGMENT-1:SEGMENT]} + {1'b0, recip_carry[2*SEGMENT-1:SEGMENT]} + (SEGMENT+1)'(low_carry);
  assign top_total = recip_sum[3*SEGMENT-1:2*SEGMENT] + recip_carry[3*SEGMENT-1:2*SEGMENT] + SEGMENT'(middle_carry);

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      {recip_carry, recip_sum} <= edge_hit ? reduce_rows(rows_127, ROWS_127) : reduce_rows(rows_253, ROWS);
    end
    if (stage[1]) begin
      low_carry <= low_total[SEGMENT];
    end
    if (stage[2]) begin
      middle_carry <= middle_total[SEGMENT];
      quotient_low <= middle_total[SEGMENT-1:QUOTIENT_LOW-SEGMENT];
    end
    if (stage[3]) begin
      background_q <= 28'({top_total, quotient_low});
      excess_low <= {1'b0, peak[4:0]} - {1'b0, quotient_low};
    end
  end

  // Excess of the peak, with its low bits taken a cycle early from the quotient. The
  // clamp to zero comes after the register to keep its fanout off the borrow chain.
  assign excess_high = {1'b0, peak[27:5]} - {1'b0, background_q[27:5]} - 24'(excess_low[5]);
  assign excess = negative ? 28'd0 : difference;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      difference <= {excess_high[22:0], excess_low[4:0]};
      negative <= excess_high[23];
    end
  end

  // threshold times background in carry-save form, two threshold bits a cycle
  assign product_row = threshold_shift[14] ? 44'(background_q) : 44'd0;
  assign product_double = threshold_shift[15] ? 44'({background_q, 1'b0}) : 44'd0;
  assign product_sum_1 = (product << 2) ^ (product_carry << 2) ^ product_row;
  assign product_carry_1 = (((product << 2) & (product_carry << 2)) | ((product << 2) & product_row) | ((product_carry << 2) & product_row)) << 1;
  assign product_sum_2 = product_sum_1 ^ product_carry_1 ^ product_double;
  assign product_carry_2 = ((product_sum_1 & product_carry_1) | (product_sum_1 & product_double) | (product_carry_1 & product_double)) << 1;

  // then the two rows are added in halves, the result replacing the sum row
  assign resolve_low = {1'b0, product[21:0]} + {1'b0, product_carry[21:0]};
  assign resolve_high = product[43:22] + product_carry[43:22] + 22'(resolve_carry);

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      product <= '0;
      product_carry <= '0;
      threshold_shift <= threshold_q;
      product_step <= 4'd10;
    end else if (product_step > 4'd2) begin
      product_step <= product_step - 4'd1;
      threshold_shift <= threshold_shift << 2;
      product <= product_sum_2;
      product_carry <= product_carry_2;
    end else if (product_step == 4'd2) begin
      product_step <= 4'd1;
      product[21:0] <= resolve_low[21:0];
      resolve_carry <= resolve_low[22];
    end else if (product_step == 4'd1) begin
      product_step <= 4'd0;
      product[43:22] <= resolve_high;
    end
  end

  // The squarer takes the difference before the clamp to zero, to keep the clamp's
  // fanout off its operand path. Its result then only matters when the excess is
  // positive, and a zero excess never passes the minimum excess test.
  mng_square u_square (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (stage[4]),
    .operand ({excess_high[22:0], excess_low[4:0]}),
    .done    (square_done),
    .result  (square)
  );

  // test and record fields
  assign detect = !negative && difference > min_excess_q && square >= 56'(product);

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
