// BF16 product array

module tc_product_array (
  input  logic              clk,
  input  logic [3:0]        a_sign,
  input  logic [3:0]        a_zero,
  input  logic [3:0]        a_infinite,
  input  logic [3:0]        a_nan,
  input  logic [3:0]        a_normal,
  input  logic [3:0][7:0]   a_hi_exponent,
  input  logic [3:0][6:0]   a_hi_fraction,
  input  logic [3:0]        a_lo_nonzero,
  input  logic [3:0][7:0]   a_lo_exponent,
  input  logic [3:0][6:0]   a_lo_fraction,
  input  logic [3:0]        b_sign,
  input  logic [3:0]        b_zero,
  input  logic [3:0]        b_infinite,
  input  logic [3:0]        b_nan,
  input  logic [3:0]        b_normal,
  input  logic [3:0][7:0]   b_hi_exponent,
  input  logic [3:0][6:0]   b_hi_fraction,
  input  logic [3:0]        b_lo_nonzero,
  input  logic [3:0][7:0]   b_lo_exponent,
  input  logic [3:0][6:0]   b_lo_fraction,
  output logic [11:0][15:0] product,
  output logic [3:0]        pair_sign,
  output logic [11:0]       product_nonzero,
  output logic [11:0][9:0]  product_exponent,
  output logic [9:0]        product_max,
  output logic              special_nan,
  output logic              special_positive,
  output logic              special_negative
);

  // Factor pairs: hi x hi, hi x lo, lo x hi
  logic [11:0][7:0] left_significand;
  logic [11:0][7:0] right_significand;
  logic [11:0][7:0] left_exponent;
  logic [11:0][7:0] right_exponent;
  logic [11:0]      factors_nonzero;

  for (genvar k = 0; k < 4; k++) begin : factors
    assign left_significand[3*k]      = {1'b1, a_hi_fraction[k]};
    assign right_significand[3*k]     = {1'b1, b_hi_fraction[k]};
    assign left_exponent[3*k]         = a_hi_exponent[k];
    assign right_exponent[3*k]        = b_hi_exponent[k];
    assign factors_nonzero[3*k]       = a_normal[k] && b_normal[k];

    assign left_significand[3*k + 1]  = {1'b1, a_hi_fraction[k]};
    assign right_significand[3*k + 1] = {1'b1, b_lo_fraction[k]};
    assign left_exponent[3*k + 1]     = a_hi_exponent[k];
    assign right_exponent[3*k + 1]    = b_lo_exponent[k];
    assign factors_nonzero[3*k + 1]   = a_normal[k] && b_lo_nonzero[k];

    assign left_significand[3*k + 2]  = {1'b1, a_lo_fraction[k]};
    assign right_significand[3*k + 2] = {1'b1, b_hi_fraction[k]};
    assign left_exponent[3*k + 2]     = a_lo_exponent[k];
    assign right_exponent[3*k + 2]    = b_hi_exponent[k];
    assign factors_nonzero[3*k + 2]   = a_lo_nonzero[k] && b_normal[k];
  end

  // Products and exponent sums
  // A product exponent is held as E + 383, so every non-zero term lies in 131 to 893 and
  // zero terms take 0, below all of them.
  logic [11:0][15:0] product_next;
  logic [11:0][9:0]  exponent_next;

  for (genvar p = 0; p < 12; p++) begin : term
    assign product_next[p] = left_significand[p] * right_significand[p];
    assign exponent_next[p] = factors_nonzero[p]
                              ? {2'b00, left_exponent[p]} + {2'b00, right_exponent[p]} + 10'd129
                              : 10'd0;
  end

  // Largest product exponent
  // A low part is non-zero only for a normal operand, and its exponent lies at least 7 below that of
  // the high part, so the largest exponent of the twelve is always that of a hi x hi product.
  logic [9:0] pair_max_low;
  logic [9:0] pair_max_high;
  logic [9:0] max_next;

  assign pair_max_low = (exponent_next[0] >= exponent_next[3]) ? exponent_next[0] : exponent_next[3];
  assign pair_max_high = (exponent_next[6] >= exponent_next[9]) ? exponent_next[6] : exponent_next[9];
  assign max_next = (pair_max_low >= pair_max_high) ? pair_max_low : pair_max_high;

  // Special-value rules on the operands
  logic [3:0] pair_infinite;
  logic [3:0] pair_infinite_zero;
  logic       operand_nan;
  logic       infinite_positive;
  logic       infinite_negative;

  assign operand_nan = (a_nan != 4'd0) || (b_nan != 4'd0);
  assign pair_infinite = a_infinite | b_infinite;
  assign pair_infinite_zero = (a_infinite & b_zero) | (a_zero & b_infinite);
  assign infinite_positive = (pair_infinite & ~(a_sign ^ b_sign)) != 4'd0;
  assign infinite_negative = (pair_infinite & (a_sign ^ b_sign)) != 4'd0;

  // Stage E3 registers
  always_ff @(posedge clk) begin
    product <= product_next;
    pair_sign <= a_sign ^ b_sign;
    product_nonzero <= factors_nonzero;
    product_exponent <= exponent_next;
    product_max <= max_next;
    special_nan <= operand_nan || pair_infinite_zero != 4'd0;
    special_positive <= infinite_positive;
    special_negative <= infinite_negative;
  end

endmodule
