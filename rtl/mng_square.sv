// Radix-4 digit-serial squarer, as in "A Fixed-Point Digit Serial Squaring
// Algorithm Using an Arbitrary Radix Number System", chapter 5. Each cycle takes
// the lowest radix-4 digit d of the remaining operand a = 4a' + d, adds the
// partial square 8a'd + d^2 to the running carry and shifts four result bits out
// to the top of the result register, so 28 bits take 14 cycles. The running carry
// is kept as a sum row, a carry row and the carry out of the last four bits, so a
// cycle holds only two carry-save levels and a 4-bit add.
module mng_square (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] operand,
  output logic        done,
  output logic [55:0] result
);

  logic        running;
  logic [3:0]  step;
  logic [27:0] rest;
  logic [26:0] carry_sum;
  logic [27:0] carry_row;
  logic        digit_carry;
  logic [25:0] upper;
  logic [29:0] left_term;
  logic [29:0] right_term;
  logic [30:0] sum_1;
  logic [30:0] carry_1;
  logic [30:0] sum_2;
  logic [31:0] carry_2;
  logic [4:0]  digit;

  // partial square of the lowest digit, from the quaternary table
  assign upper = rest[27:2];

  always_comb begin
    left_term = 30'd0;
    right_term = 30'd0;
    case (rest[1:0])
      2'd1: begin
        left_term = {1'b0, upper, 3'b001};
      end
      2'd2: begin
        left_term = {upper, 4'b0100};
      end
      2'd3: begin
        left_term = {upper, 4'b0100};
        right_term = {1'b0, upper, 3'b101};
      end
      default: begin
        left_term = 30'd0;
      end
    endcase
  end

  // partial square plus running carry, kept exact so that no row ever wraps
  assign sum_1 = 31'(left_term ^ right_term ^ 30'(carry_sum));
  assign carry_1 = {(left_term & right_term) | (left_term & 30'(carry_sum)) | (right_term & 30'(carry_sum)), 1'b0};
  assign sum_2 = sum_1 ^ carry_1 ^ 31'(carry_row);
  assign carry_2 = {(sum_1 & carry_1) | (sum_1 & 31'(carry_row)) | (carry_1 & 31'(carry_row)), 1'b0};
  assign digit = 5'(sum_2[3:0]) + 5'(carry_2[3:0]) + 5'(digit_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 4'd0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'd13) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rest <= operand;
      carry_sum <= '0;
      carry_row <= '0;
      digit_carry <= 1'b0;
    end else if (running) begin
      rest <= {2'd0, upper};
      carry_sum <= sum_2[30:4];
      carry_row <= carry_2[31:4];
      digit_carry <= digit[4];
      result <= {digit[3:0], result[55:4]};
    end
  end

endmodule
