// Radix-4 digit-serial squarer, as in "A Fixed-Point Digit Serial Squaring
// Algorithm Using an Arbitrary Radix Number System", chapter 5. Each cycle takes
// the lowest radix-4 digit d of the remaining operand a = 4a' + d, adds the
// partial square 8a'd + d^2 to the running carry and shifts four result bits out
// to the top of the result register, so 28 bits take 14 cycles.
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
  logic [26:0] carry;
  logic [25:0] upper;
  logic [29:0] left_term;
  logic [29:0] right_term;
  logic [30:0] partial;
  logic [30:0] total;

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

  assign partial = {1'b0, left_term} + {1'b0, right_term};
  assign total = partial + {4'd0, carry};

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
      carry <= '0;
    end else if (running) begin
      rest <= {2'd0, upper};
      carry <= total[30:4];
      result <= {total[3:0], result[55:4]};
    end
  end

endmodule
