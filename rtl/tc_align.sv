// Exponent compare and alignment

module tc_align (
  input  logic              clk,
  input  logic [11:0][15:0] product,
  input  logic [3:0]        pair_sign,
  input  logic [11:0]       product_nonzero,
  input  logic [11:0][9:0]  product_exponent,
  input  logic              accumulate,
  input  logic              acc_sign,
  input  logic [7:0]        acc_exponent,
  input  logic [30:0]       acc_fraction,
  output logic [11:0][37:0] product_term,
  output logic [36:0]       acc_term,
  output logic [3:0]        pair_term_sign,
  output logic              acc_term_sign,
  output logic [3:0]        negative_count,
  output logic [9:0]        max_exponent
);

  function automatic logic [9:0] larger(input logic [9:0] left, input logic [9:0] right);
    return (left >= right) ? left : right;
  endfunction

  // Accumulator term, on the scale of the product exponents
  logic       acc_nonzero;
  logic [9:0] acc_term_exponent;

  assign acc_nonzero = accumulate && acc_exponent != 8'h00;
  assign acc_term_exponent = acc_nonzero ? {2'b01, acc_exponent} : 10'd0;

  // Reduce the product exponents to six
  logic [5:0][9:0] pair_max;

  for (genvar j = 0; j < 6; j++) begin : pair_stage
    assign pair_max[j] = larger(product_exponent[2*j], product_exponent[2*j + 1]);
  end

  // Compare the last seven in parallel, because the accumulator arrives late
  logic [6:0][9:0] finalist;
  logic [6:0][6:0] not_less;
  logic [6:0]      winner;
  logic [9:0]      max_next;

  assign finalist = {acc_term_exponent, pair_max};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      for (int j = 0; j < 7; j++) begin
        not_less[i][j] = finalist[i] >= finalist[j];
      end
    end

    // Pick the lowest index among equal values
    for (int i = 0; i < 7; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 7; j++) begin
        if (j < i) winner[i] = winner[i] && !not_less[j][i];
        if (j > i) winner[i] = winner[i] && not_less[i][j];
      end
    end

    max_next = 10'd0;
    for (int i = 0; i < 7; i++) begin
      max_next = max_next | (finalist[i] & {10{winner[i]}});
    end
  end

  // Stage E4 registers
  // The accumulator's sign and exponent are masked on a first step, so that an entry that was
  // never written cannot carry an unknown value into the sum in simulation.
  logic [9:0]        max_e4;
  logic [11:0][15:0] product_e4;
  logic [11:0][9:0]  exponent_e4;
  logic [7:0]        acc_exponent_e4;
  logic [12:0]       nonzero_e4;
  logic [4:0]        sign_e4;
  logic [30:0]       acc_fraction_e4;

  always_ff @(posedge clk) begin
    max_e4 <= max_next;
    product_e4 <= product;
    exponent_e4 <= product_exponent;
    acc_exponent_e4 <= acc_exponent & {8{accumulate}};
    nonzero_e4 <= {acc_nonzero, product_nonzero};
    sign_e4 <= {acc_sign && acc_nonzero, pair_sign};
    acc_fraction_e4 <= acc_fraction;
  end

  // Shift distances
  logic [12:0][9:0] distance;
  logic [12:0]      dropped;

  for (genvar p = 0; p < 12; p++) begin : distance_stage
    assign distance[p] = max_e4 - exponent_e4[p];
  end

  assign distance[12] = max_e4 - {2'b01, acc_exponent_e4};

  for (genvar t = 0; t < 13; t++) begin : drop_stage
    assign dropped[t] = !nonzero_e4[t] || distance[t][9:6] != 4'd0;
  end

  // First alignment level, by 32
  // Only the bits that can be non-zero are kept, since a product then sits in bits 37:22 or 5:0.
  logic [11:0][21:0] product_window_next;
  logic [36:0]       acc_window_next;
  logic [31:0]       acc_significand;

  for (genvar p = 0; p < 12; p++) begin : coarse_shift
    always_comb begin
      if (dropped[p]) begin
        product_window_next[p] = 22'd0;
      end else if (distance[p][5]) begin
        product_window_next[p] = {16'd0, product_e4[p][15:10]};
      end else begin
        product_window_next[p] = {product_e4[p], 6'd0};
      end
    end
  end

  assign acc_significand = {1'b1, acc_fraction_e4};

  always_comb begin
    if (dropped[12]) begin
      acc_window_next = 37'd0;
    end else if (distance[12][5]) begin
      acc_window_next = {32'd0, acc_significand[31:27]};
    end else begin
      acc_window_next = {acc_significand, 5'd0};
    end
  end

  // Stage E5 registers
  logic [9:0]        max_e5;
  logic [11:0][21:0] product_window_e5;
  logic [36:0]       acc_window_e5;
  logic [12:0][4:0]  fine_shift_e5;
  logic [4:0]        sign_e5;

  always_ff @(posedge clk) begin
    max_e5 <= max_e4;
    product_window_e5 <= product_window_next;
    acc_window_e5 <= acc_window_next;
    for (int t = 0; t < 13; t++) begin
      fine_shift_e5[t] <= distance[t][4:0];
    end
    sign_e5 <= sign_e4;
  end

  // Remaining alignment levels, then the sign as a ones' complement
  logic [11:0][37:0] product_term_next;
  logic [36:0]       acc_term_next;

  for (genvar p = 0; p < 12; p++) begin : fine_shift
    logic [37:0] window;
    assign window = {product_window_e5[p][21:6], 16'd0, product_window_e5[p][5:0]};
    assign product_term_next[p] = (window >> fine_shift_e5[p]) ^ {38{sign_e5[p / 3]}};
  end

  assign acc_term_next = (acc_window_e5 >> fine_shift_e5[12]) ^ {37{sign_e5[4]}};

  // Count the negative terms for their +1
  logic [3:0] negative_count_next;

  always_comb begin
    negative_count_next = {3'd0, sign_e5[4]};
    for (int k = 0; k < 4; k++) begin
      negative_count_next = negative_count_next + (sign_e5[k] ? 4'd3 : 4'd0);
    end
  end

  // Stage E6 registers
  always_ff @(posedge clk) begin
    max_exponent <= max_e5;
    product_term <= product_term_next;
    acc_term <= acc_term_next;
    pair_term_sign <= sign_e5[3:0];
    acc_term_sign <= sign_e5[4];
    negative_count <= negative_count_next;
  end

endmodule
