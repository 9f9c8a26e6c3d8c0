// Compressor tree, add, normalize and round

module tc_sum_round (
  input  logic              clk,
  input  logic [11:0][37:0] product_term,
  input  logic [36:0]       acc_term,
  input  logic [3:0]        pair_term_sign,
  input  logic              acc_term_sign,
  input  logic [3:0]        negative_count,
  input  logic [9:0]        max_exponent,
  input  logic [1:0]        special_class,
  output logic [41:0]       result
);

  localparam logic [1:0] ClassFinite   = 2'd0;
  localparam logic [1:0] ClassPositive = 2'd1;
  localparam logic [1:0] ClassNegative = 2'd2;

  function automatic logic [42:0] carry_of(input logic [42:0] x, input logic [42:0] y,
                                           input logic [42:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [2:0] leading_zeros_8(input logic [7:0] bits);
    logic [2:0] count;
    count = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) count = 3'(7 - i);
    end
    return count;
  endfunction

  // Zero flag and leading-zero count, by groups of eight
  function automatic logic [6:0] leading_zeros_42(input logic [41:0] value);
    logic [47:0]     padded;
    logic [5:0]      group_nonzero;
    logic            found;
    logic [5:0]      count;
    padded = {value, 6'd0};
    for (int g = 0; g < 6; g++) begin
      group_nonzero[g] = padded[47 - 8*g -: 8] != 8'd0;
    end
    found = 1'b0;
    count = 6'd0;
    for (int g = 0; g < 6; g++) begin
      if (group_nonzero[g] && !found) begin
        count = {3'(g), leading_zeros_8(padded[47 - 8*g -: 8])};
      end
      found = found || group_nonzero[g];
    end
    return {!found, count};
  endfunction

  // Rows of the sum
  // Each term enters as its ones' complement with bit 38 set to the inverted sign. A constant row,
  // added after the E5 registers, restores the sign extension and completes the two's complements.
  logic [12:0][42:0] row;

  for (genvar p = 0; p < 12; p++) begin : product_row
    assign row[p] = {4'd0, !pair_term_sign[p / 3], product_term[p]};
  end

  assign row[12] = {4'd0, !acc_term_sign, acc_term_sign, acc_term};

  // Carry-save tree, 13 rows to 9
  logic [8:0][42:0] level_1;

  for (genvar i = 0; i < 4; i++) begin : tree_1
    assign level_1[2*i]     = row[3*i] ^ row[3*i + 1] ^ row[3*i + 2];
    assign level_1[2*i + 1] = carry_of(row[3*i], row[3*i + 1], row[3*i + 2]);
  end

  assign level_1[8] = row[12];

  // 9 rows to 6
  logic [5:0][42:0] level_2;

  for (genvar i = 0; i < 3; i++) begin : tree_2
    assign level_2[2*i]     = level_1[3*i] ^ level_1[3*i + 1] ^ level_1[3*i + 2];
    assign level_2[2*i + 1] = carry_of(level_1[3*i], level_1[3*i + 1], level_1[3*i + 2]);
  end

  // 6 rows to 4
  logic [3:0][42:0] level_3;

  for (genvar i = 0; i < 2; i++) begin : tree_3
    assign level_3[2*i]     = level_2[3*i] ^ level_2[3*i + 1] ^ level_2[3*i + 2];
    assign level_3[2*i + 1] = carry_of(level_2[3*i], level_2[3*i + 1], level_2[3*i + 2]);
  end

  // Stage E5 registers
  // The tree is cut where its rows are fewest for its depth. Only the bits that can be non-zero are
  // held, and the count of negative terms for the constant row.
  logic [39:0]        rows_e5_0;
  logic [40:1]        rows_e5_1;
  logic [40:0]        rows_e5_2;
  logic [40:2]        rows_e5_3;
  logic [3:0]         negative_count_e5;
  logic [9:0]         max_exponent_e5;

  always_ff @(posedge clk) begin
    rows_e5_0 <= level_3[0][39:0];
    rows_e5_1 <= level_3[1][40:1];
    rows_e5_2 <= level_3[2][40:0];
    rows_e5_3 <= level_3[3][40:2];
    negative_count_e5 <= negative_count;
    max_exponent_e5 <= max_exponent;
  end

  // 5 rows to 4, to 3, to 2
  logic [4:0][42:0] held;
  logic [3:0][42:0] level_4;
  logic [2:0][42:0] level_5;
  logic [1:0][42:0] level_6;

  assign held[0] = {3'd0, rows_e5_0};
  assign held[1] = {2'd0, rows_e5_1, 1'b0};
  assign held[2] = {2'd0, rows_e5_2};
  assign held[3] = {2'd0, rows_e5_3, 2'b00};

  // Add the constant row
  // It adds -13 x 2^38, which restores the terms' sign extension, and the count of negative terms,
  // which completes their two's complement.
  assign held[4] = {5'b10011, 34'd0, negative_count_e5};

  assign level_4[0] = held[0] ^ held[1] ^ held[2];
  assign level_4[1] = carry_of(held[0], held[1], held[2]);
  assign level_4[2] = held[3];
  assign level_4[3] = held[4];

  assign level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
  assign level_5[1] = carry_of(level_4[0], level_4[1], level_4[2]);
  assign level_5[2] = level_4[3];

  assign level_6[0] = level_5[0] ^ level_5[1] ^ level_5[2];
  assign level_6[1] = carry_of(level_5[0], level_5[1], level_5[2]);

  // Stage E6 registers
  // The exponent before normalization is held biased, as E_max - 251 on the scale of the
  // product exponents.
  logic [42:0]        partial_sum_e6;
  logic [42:1]        partial_carry_e6;
  logic signed [10:0] exponent_base_e6;

  always_ff @(posedge clk) begin
    partial_sum_e6 <= level_6[0];
    partial_carry_e6 <= level_6[1][42:1];
    exponent_base_e6 <= $signed({1'b0, max_exponent_e5}) - 11'sd251;
  end

  // Carry-propagate sum and its magnitude
  // The sum less one is formed alongside, so that a negative sum needs no increment.
  logic [42:0] total;
  logic [41:0] total_less_one;
  logic        negative;
  logic [41:0] magnitude;

  assign total = partial_sum_e6 + {partial_carry_e6, 1'b0};
  assign total_less_one = ~(partial_sum_e6[41:0] ^ {partial_carry_e6[41:1], 1'b0})
                          + {partial_sum_e6[40:0] | {partial_carry_e6[40:1], 1'b0}, 1'b0};
  assign negative = total[42];
  assign magnitude = negative ? ~total_less_one : total[41:0];

  // Leading zeros of both candidates, chosen by the sign afterwards
  logic [5:0] positive_zeros;
  logic [5:0] negative_zeros;
  logic       positive_zero;
  logic       negative_zero;

  assign {positive_zero, positive_zeros} = leading_zeros_42(total[41:0]);
  assign {negative_zero, negative_zeros} = leading_zeros_42(~total_less_one);

  // Stage E7 registers
  logic [41:0]        magnitude_e7;
  logic               negative_e7;
  logic               zero_e7;
  logic [5:0]         leading_zeros_e7;
  logic signed [10:0] exponent_base_e7;

  always_ff @(posedge clk) begin
    magnitude_e7 <= magnitude;
    negative_e7 <= negative;
    zero_e7 <= negative ? negative_zero : positive_zero;
    leading_zeros_e7 <= negative ? negative_zeros : positive_zeros;
    exponent_base_e7 <= exponent_base_e6;
  end

  // Normalize and round to 32 significant bits
  // The leading one of a non-zero sum lands in bit 41 and is left implicit, so a carry out
  // of the 31 fraction bits is the carry of the significand.
  logic [40:0] normalized;
  logic        round_up;
  logic        carry;
  logic [30:0] rounded;

  assign normalized = 41'(magnitude_e7 << leading_zeros_e7);
  assign round_up = normalized[9] && (normalized[10] || normalized[8:0] != 9'd0);
  assign carry = round_up && normalized[40:10] == 31'h7FFF_FFFF;
  assign rounded = normalized[40:10] + {30'd0, round_up};

  // Result exponent and range, formed for both outcomes of the rounding
  logic signed [10:0] exponent_down;
  logic signed [10:0] exponent_up;
  logic [7:0]         exponent;
  logic               overflow;
  logic               underflow;

  assign exponent_down = exponent_base_e7 - $signed({5'd0, leading_zeros_e7});
  assign exponent_up = exponent_base_e7 + 11'sd1 - $signed({5'd0, leading_zeros_e7});
  assign exponent = carry ? exponent_up[7:0] : exponent_down[7:0];
  assign overflow = carry ? exponent_up > 11'sd254 : exponent_down > 11'sd254;
  assign underflow = carry ? exponent_up < 11'sd0 : exponent_down < 11'sd0;

  // Special values take precedence over the sum
  // A biased exponent of 0 already stands for +0, whatever the sign and fraction, so only a
  // negative one needs the flush.
  logic [1:0] result_class;
  logic       result_sign;
  logic [7:0] result_exponent;
  logic       flushed;

  assign flushed = zero_e7 || underflow;

  always_comb begin
    if (special_class != ClassFinite) begin
      result_class = special_class;
    end else if (overflow && !zero_e7) begin
      result_class = negative_e7 ? ClassNegative : ClassPositive;
    end else begin
      result_class = ClassFinite;
    end
  end

  assign result_sign = (special_class != ClassFinite) ? special_class == ClassNegative : negative_e7;
  assign result_exponent = flushed ? 8'h00 : exponent;
  assign result = {result_class, result_sign, result_exponent, rounded};

endmodule
