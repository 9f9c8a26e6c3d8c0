// Compute tile

module tc_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         op_valid,
  input  logic [2:0]   op_slot,
  input  logic         op_first,
  input  logic [127:0] op_a,
  input  logic [127:0] op_b,
  input  logic         drain_valid,
  input  logic [2:0]   drain_slot,
  output logic [31:0]  res_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [1:0] ClassFinite   = 2'd0;
  localparam logic [1:0] ClassPositive = 2'd1;
  localparam logic [1:0] ClassNegative = 2'd2;
  localparam logic [1:0] ClassNan      = 2'd3;

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // Pin registers
  logic         reset_n;
  logic         valid_e1;
  logic [2:0]   slot_e1;
  logic         first_e1;
  logic [127:0] a_e1;
  logic [127:0] b_e1;
  logic         drain_valid_q;
  logic [2:0]   drain_slot_q;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    slot_e1 <= op_slot;
    first_e1 <= op_first;
    a_e1 <= op_a;
    b_e1 <= op_b;
    drain_slot_q <= drain_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_e1 <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      valid_e1 <= op_valid;
      drain_valid_q <= drain_valid;
    end
  end

  // Beat control through the pipeline
  logic [7:2]      valid_pipe;
  logic [7:2][2:0] slot_pipe;
  logic [3:2]      first_pipe;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:2], valid_e1};
    end
  end

  always_ff @(posedge core_clk) begin
    slot_pipe <= {slot_pipe[6:2], slot_e1};
    first_pipe <= {first_pipe[2], first_e1};
  end

  // Split, stage E2
  logic [3:0]      a_sign;
  logic [3:0]      a_zero;
  logic [3:0]      a_infinite;
  logic [3:0]      a_nan;
  logic [3:0]      a_normal;
  logic [3:0][7:0] a_hi_exponent;
  logic [3:0][6:0] a_hi_fraction;
  logic [3:0]      a_lo_nonzero;
  logic [3:0][7:0] a_lo_exponent;
  logic [3:0][6:0] a_lo_fraction;
  logic [3:0]      b_sign;
  logic [3:0]      b_zero;
  logic [3:0]      b_infinite;
  logic [3:0]      b_nan;
  logic [3:0]      b_normal;
  logic [3:0][7:0] b_hi_exponent;
  logic [3:0][6:0] b_hi_fraction;
  logic [3:0]      b_lo_nonzero;
  logic [3:0][7:0] b_lo_exponent;
  logic [3:0][6:0] b_lo_fraction;

  for (genvar k = 0; k < 4; k++) begin : split
    tc_split u_split_a (
      .clk         (core_clk),
      .operand     (a_e1[32*k +: 32]),
      .sign        (a_sign[k]),
      .is_zero     (a_zero[k]),
      .is_infinite (a_infinite[k]),
      .is_nan      (a_nan[k]),
      .is_normal   (a_normal[k]),
      .hi_exponent (a_hi_exponent[k]),
      .hi_fraction (a_hi_fraction[k]),
      .lo_nonzero  (a_lo_nonzero[k]),
      .lo_exponent (a_lo_exponent[k]),
      .lo_fraction (a_lo_fraction[k])
    );

    tc_split u_split_b (
      .clk         (core_clk),
      .operand     (b_e1[32*k +: 32]),
      .sign        (b_sign[k]),
      .is_zero     (b_zero[k]),
      .is_infinite (b_infinite[k]),
      .is_nan      (b_nan[k]),
      .is_normal   (b_normal[k]),
      .hi_exponent (b_hi_exponent[k]),
      .hi_fraction (b_hi_fraction[k]),
      .lo_nonzero  (b_lo_nonzero[k]),
      .lo_exponent (b_lo_exponent[k]),
      .lo_fraction (b_lo_fraction[k])
    );
  end

  // Products, stage E3
  logic [11:0][15:0] product;
  logic [3:0]        pair_sign;
  logic [11:0]       product_nonzero;
  logic [11:0][9:0]  product_exponent;
  logic [9:0]        product_max;
  logic              special_nan;
  logic              special_positive;
  logic              special_negative;

  tc_product_array u_products (
    .clk              (core_clk),
    .a_sign           (a_sign),
    .a_zero           (a_zero),
    .a_infinite       (a_infinite),
    .a_nan            (a_nan),
    .a_normal         (a_normal),
    .a_hi_exponent    (a_hi_exponent),
    .a_hi_fraction    (a_hi_fraction),
    .a_lo_nonzero     (a_lo_nonzero),
    .a_lo_exponent    (a_lo_exponent),
    .a_lo_fraction    (a_lo_fraction),
    .b_sign           (b_sign),
    .b_zero           (b_zero),
    .b_infinite       (b_infinite),
    .b_nan            (b_nan),
    .b_normal         (b_normal),
    .b_hi_exponent    (b_hi_exponent),
    .b_hi_fraction    (b_hi_fraction),
    .b_lo_nonzero     (b_lo_nonzero),
    .b_lo_exponent    (b_lo_exponent),
    .b_lo_fraction    (b_lo_fraction),
    .product          (product),
    .pair_sign        (pair_sign),
    .product_nonzero  (product_nonzero),
    .product_exponent (product_exponent),
    .product_max      (product_max),
    .special_nan      (special_nan),
    .special_positive (special_positive),
    .special_negative (special_negative)
  );

  // Accumulator file
  logic [41:0] acc_read;
  logic [41:0] acc_write;
  logic [1:0]  acc_class;
  logic        acc_sign;
  logic [7:0]  acc_exponent;
  logic [30:0] acc_fraction;

  tc_acc_file u_acc_file (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .write_enable (valid_pipe[7]),
    .write_slot   (slot_pipe[7]),
    .write_value  (acc_write),
    .read_slot    (slot_pipe[3]),
    .read_value   (acc_read),
    .drain_enable (drain_valid_q),
    .drain_slot   (drain_slot_q),
    .result       (res_data)
  );

  assign {acc_class, acc_sign, acc_exponent, acc_fraction} = acc_read;

  // Special-value rules with the accumulator, stage E4
  logic       accumulate;
  logic       any_positive;
  logic       any_negative;
  logic [1:0] class_next;

  assign accumulate = !first_pipe[3];
  assign any_positive = special_positive || (accumulate && acc_class == ClassPositive);
  assign any_negative = special_negative || (accumulate && acc_class == ClassNegative);

  always_comb begin
    if (special_nan || (accumulate && acc_class == ClassNan) || (any_positive && any_negative)) begin
      class_next = ClassNan;
    end else if (any_positive) begin
      class_next = ClassPositive;
    end else if (any_negative) begin
      class_next = ClassNegative;
    end else begin
      class_next = ClassFinite;
    end
  end

  logic [7:4][1:0] class_pipe;

  always_ff @(posedge core_clk) begin
    class_pipe <= {class_pipe[6:4], class_next};
  end

  // Alignment, stage E4
  logic [11:0][37:0] product_term;
  logic [36:0]       acc_term;
  logic [3:0]        pair_term_sign;
  logic              acc_term_sign;
  logic [3:0]        negative_count;
  logic [9:0]        max_exponent;

  tc_align u_align (
    .clk              (core_clk),
    .product          (product),
    .pair_sign        (pair_sign),
    .product_nonzero  (product_nonzero),
    .product_exponent (product_exponent),
    .product_max      (product_max),
    .accumulate       (accumulate),
    .acc_sign         (acc_sign),
    .acc_exponent     (acc_exponent),
    .acc_fraction     (acc_fraction),
    .product_term     (product_term),
    .acc_term         (acc_term),
    .pair_term_sign   (pair_term_sign),
    .acc_term_sign    (acc_term_sign),
    .negative_count   (negative_count),
    .max_exponent     (max_exponent)
  );

  // Sum and round, stages E5 to E7
  tc_sum_round u_sum_round (
    .clk            (core_clk),
    .product_term   (product_term),
    .acc_term       (acc_term),
    .pair_term_sign (pair_term_sign),
    .acc_term_sign  (acc_term_sign),
    .negative_count (negative_count),
    .max_exponent   (max_exponent),
    .special_class  (class_pipe[7]),
    .result         (acc_write)
  );

  // Latency checks
  // Each slot's age counts edges since its beat reached the pin registers and since its
  // accumulator read. Both must end in a write within the bounds of 10 and 8 cycles. The reset
  // takes the else branch, so that the checks also stay quiet while the reset is still unknown.
  logic [7:0]      input_pending;
  logic [7:0][3:0] input_age;
  logic [7:0]      read_pending;
  logic [7:0][3:0] read_age;

  // Arm the checks at the first reset
  // The flag starts clear in simulation, so that a random start state raises no alarm before
  // the reset has acted. Synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_n && checks_armed) begin
      for (int s = 0; s < 8; s++) begin
        if (valid_pipe[7] && slot_pipe[7] == 3'(s)) begin
          assert (input_pending[s] && input_age[s] < 4'd10)
            else $error("slot %0d: accumulator update more than 10 cycles after the tile input", s);
          assert (!read_pending[s] || read_age[s] < 4'd8)
            else $error("slot %0d: write-back more than 8 cycles after the accumulator read", s);
          input_pending[s] <= 1'b0;
          read_pending[s] <= 1'b0;
        end else begin
          assert (!input_pending[s] || input_age[s] < 4'd9)
            else $error("slot %0d: no accumulator update within 10 cycles of the tile input", s);
          assert (!read_pending[s] || read_age[s] < 4'd7)
            else $error("slot %0d: no write-back within 8 cycles of the accumulator read", s);
          input_age[s] <= input_age[s] + 4'd1;
          read_age[s] <= read_age[s] + 4'd1;
        end

        if (valid_e1 && slot_e1 == 3'(s)) begin
          input_pending[s] <= 1'b1;
          input_age[s] <= 4'd1;
        end

        if (valid_pipe[3] && accumulate && slot_pipe[3] == 3'(s)) begin
          read_pending[s] <= 1'b1;
          read_age[s] <= 4'd0;
        end
      end
    end else begin
      input_pending <= '0;
      read_pending <= '0;
    end
  end

endmodule
