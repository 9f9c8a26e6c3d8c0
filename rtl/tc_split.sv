// Operand splitter

module tc_split (
  input  logic        clk,
  input  logic [31:0] operand,
  output logic        sign,
  output logic        is_zero,
  output logic        is_infinite,
  output logic        is_nan,
  output logic        is_normal,
  output logic [7:0]  hi_exponent,
  output logic [6:0]  hi_fraction,
  output logic        lo_nonzero,
  output logic [7:0]  lo_exponent,
  output logic [6:0]  lo_fraction
);

  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        exponent_zero;
  logic        exponent_ones;
  logic        fraction_zero;
  logic        normal;

  assign exponent = operand[30:23];
  assign fraction = operand[22:0];

  // Classify
  assign exponent_zero = exponent == 8'h00;
  assign exponent_ones = exponent == 8'hFF;
  assign fraction_zero = fraction == 23'd0;
  assign normal = !exponent_zero && !exponent_ones;

  // Leading zeros of the residual
  logic [15:0] residual;
  logic        residual_nonzero;
  logic [3:0]  leading_zeros;

  assign residual = fraction[15:0];
  assign residual_nonzero = residual != 16'd0;

  always_comb begin
    leading_zeros = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (residual[i]) leading_zeros = 4'(15 - i);
    end
  end

  // Normalize and round to eight significant bits
  // The leading one is dropped, so a carry out of the seven fraction bits is the carry of
  // the significand.
  logic [14:0] normalized;
  logic        round_up;
  logic        carry;
  logic [6:0]  rounded;

  assign normalized = 15'(residual << leading_zeros);
  assign round_up = normalized[7] && (normalized[8] || normalized[6:0] != 7'd0);
  assign carry = round_up && normalized[14:8] == 7'h7F;
  assign rounded = normalized[14:8] + {6'd0, round_up};

  // Exponent of the low part, formed for both outcomes of the rounding
  logic signed [9:0] exponent_down;
  logic signed [9:0] exponent_up;
  logic              in_range;

  assign exponent_down = $signed({2'b00, exponent}) - 10'sd8 - $signed({6'd0, leading_zeros});
  assign exponent_up = $signed({2'b00, exponent}) - 10'sd7 - $signed({6'd0, leading_zeros});
  assign in_range = carry ? exponent_up > 10'sd0 : exponent_down > 10'sd0;

  // Stage E2 registers
  always_ff @(posedge clk) begin
    sign <= operand[31];
    is_zero <= exponent_zero;
    is_infinite <= exponent_ones && fraction_zero;
    is_nan <= exponent_ones && !fraction_zero;
    is_normal <= normal;
    hi_exponent <= exponent;
    hi_fraction <= fraction[22:16];
    lo_nonzero <= normal && residual_nonzero && in_range;
    lo_exponent <= carry ? exponent_up[7:0] : exponent_down[7:0];
    lo_fraction <= rounded;
  end

endmodule
