// Exponent compare and alignment

module tc_align (
  input  logic              clk,
  input  logic [11:0][15:0] product,
  input  logic [3:0]        pair_sign,
  input  logic [11:0]       product_nonzero,
  input  logic [11:0][9:0]  product_exponent,
  input  logic [9:0]        product_max,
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

  // Accumulator term, on the scale of the product exponents
  logic       acc_nonzero;
  logic [9:0] acc_term_exponent;
  logic       acc_larger;
  logic [9:0] max_next;

  assign acc_nonzero = accumulate && acc_exponent != 8'h00;
  assign acc_term_exponent = acc_nonzero ? {2'b01, acc_exponent} : 10'd0;
  assign acc_larger = acc_term_exponent > product_max;
  assign max_next = acc_larger ? acc_term_exponent : product_max;

  // Shift distances
  // The distances from the products' largest exponent are formed while the accumulator is read, and
  // those from the accumulator's exponent beside the comparison, which then picks one, because the
  // read arrives late in the cycle.
  logic [12:0][9:0] distance;
  logic [12:0]      dropped;

  for (genvar p = 0; p < 12; p++) begin : distance_stage
    logic [9:0] from_products;
    logic [9:0] from_acc;
    assign from_products = product_max - product_exponent[p];
    assign from_acc = acc_term_exponent - product_exponent[p];
    assign distance[p] = acc_larger ? from_acc : from_products;
  end

  assign distance[12] = acc_larger ? 10'd0 : product_max - acc_term_exponent;

  for (genvar t = 0; t < 12; t++) begin : drop_stage
    assign dropped[t] = !product_nonzero[t] || distance[t][9:6] != 4'd0;
  end

  assign dropped[12] = !acc_nonzero || distance[12][9:6] != 4'd0;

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
        product_window_next[p] = {16'd0, product[p][15:10]};
      end else begin
        product_window_next[p] = {product[p], 6'd0};
      end
    end
  end

  assign acc_significand = {1'b1, acc_fraction};

  always_comb begin
    if (dropped[12]) begin
      acc_window_next = 37'd0;
    end else if (distance[12][5]) begin
      acc_window_next = {32'd0, acc_significand[31:27]};
    end else begin
      acc_window_next = {acc_significand, 5'd0};
    end
  end

  // Stage E4 registers
  // The accumulator's sign is masked when its term is dropped, so that an entry that was never
  // written cannot carry an unknown value into the sum in simulation.
  logic [9:0]        max_e4;
  logic [11:0][21:0] product_window_e4;
  logic [36:0]       acc_window_e4;
  logic [12:0][4:0]  fine_shift_e4;
  logic [4:0]        sign_e4;

  always_ff @(posedge clk) begin
    max_e4 <= max_next;
    product_window_e4 <= product_window_next;
    acc_window_e4 <= acc_window_next;
    for (int t = 0; t < 13; t++) begin
      fine_shift_e4[t] <= distance[t][4:0];
    end
    sign_e4 <= {acc_sign && acc_nonzero, pair_sign};
  end

  // Remaining alignment levels, then the sign as a ones' complement
  for (genvar p = 0; p < 12; p++) begin : fine_shift
    logic [37:0] window;
    assign window = {product_window_e4[p][21:6], 16'd0, product_window_e4[p][5:0]};
    assign product_term[p] = (window >> fine_shift_e4[p]) ^ {38{sign_e4[p / 3]}};
  end

  assign acc_term = (acc_window_e4 >> fine_shift_e4[12]) ^ {37{sign_e4[4]}};

  // Count the negative terms for their +1
  always_comb begin
    negative_count = {3'd0, sign_e4[4]};
    for (int k = 0; k < 4; k++) begin
      negative_count = negative_count + (sign_e4[k] ? 4'd3 : 4'd0);
    end
  end

  assign pair_term_sign = sign_e4[3:0];
  assign acc_term_sign = sign_e4[4];
  assign max_exponent = max_e4;

endmodule
