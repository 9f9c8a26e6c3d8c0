// Tensor tile numerics model

package tc_model_pkg;

  typedef enum logic [1:0] {
    TC_FINITE  = 2'd0,
    TC_POS_INF = 2'd1,
    TC_NEG_INF = 2'd2,
    TC_NAN     = 2'd3
  } tc_class_e;

  // Non-finite entries keep exponent and fraction at zero, and sign is set only for -infinity.
  typedef struct packed {
    tc_class_e   cls;
    logic        sign;
    logic [7:0]  exponent;
    logic [30:0] fraction;
  } tc_acc_t;

  // BF16 part of a split operand
  typedef struct packed {
    logic        nonzero;
    logic        sign;
    int          exponent;
    logic [7:0]  significand;
  } tc_part_t;

  typedef struct packed {
    tc_part_t hi;
    tc_part_t lo;
  } tc_split_t;

  localparam int MaxExponent = 127;
  localparam int MinExponent = -126;
  localparam int WindowBits  = 36;

  function automatic tc_acc_t tc_acc_zero();
    tc_acc_t acc;
    acc = '0;
    acc.cls = TC_FINITE;
    return acc;
  endfunction

  function automatic tc_acc_t tc_acc_special(input tc_class_e cls);
    tc_acc_t acc;
    acc = '0;
    acc.cls = cls;
    acc.sign = (cls == TC_NEG_INF);
    return acc;
  endfunction

  // Operand classes

  function automatic logic tc_is_zero(input logic [7:0] exponent);
    return exponent == 8'h00;
  endfunction

  function automatic logic tc_is_normal(input logic [7:0] exponent);
    return exponent != 8'h00 && exponent != 8'hFF;
  endfunction

  function automatic logic tc_is_inf(input logic [30:0] magnitude);
    return magnitude[30:23] == 8'hFF && magnitude[22:0] == '0;
  endfunction

  function automatic logic tc_is_nan(input logic [30:0] magnitude);
    return magnitude[30:23] == 8'hFF && magnitude[22:0] != '0;
  endfunction

  // Split

  function automatic tc_split_t tc_split(input logic [31:0] x);
    tc_part_t hi;
    tc_part_t lo;
    logic [15:0] residual;
    int lead;
    int shift;
    int exponent;
    int significand;
    int remainder;
    int half;

    hi = '0;
    lo = '0;
    if (!tc_is_normal(x[30:23])) return '{hi, lo};

    // truncate to BF16
    hi.nonzero = 1'b1;
    hi.sign = x[31];
    hi.exponent = int'(x[30:23]) - 127;
    hi.significand = {1'b1, x[22:16]};

    // find the leading one of the residual
    residual = x[15:0];
    if (residual == '0) return '{hi, lo};
    lead = 15;
    while (!residual[lead]) lead--;
    exponent = hi.exponent - 23 + lead;

    // round to 8 significant bits
    if (lead <= 7) begin
      significand = int'(residual) << (7 - lead);
    end else begin
      shift = lead - 7;
      significand = int'(residual) >> shift;
      remainder = int'(residual) & ((1 << shift) - 1);
      half = 1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) significand++;
      if (significand == 256) begin
        significand = 128;
        exponent++;
      end
    end

    // flush below the normal range
    if (exponent < MinExponent) return '{hi, lo};

    lo.nonzero = 1'b1;
    lo.sign = x[31];
    lo.exponent = exponent;
    lo.significand = significand[7:0];
    return '{hi, lo};
  endfunction

  function automatic logic [15:0] tc_part_bits(input tc_part_t part);
    logic [7:0] biased;
    if (!part.nonzero) return 16'h0000;
    biased = 8'(part.exponent + 127);
    return {part.sign, biased, part.significand[6:0]};
  endfunction

  function automatic logic [15:0] tc_split_hi(input logic [31:0] x);
    return tc_part_bits(tc_split(x).hi);
  endfunction

  function automatic logic [15:0] tc_split_lo(input logic [31:0] x);
    return tc_part_bits(tc_split(x).lo);
  endfunction

  // Step

  function automatic tc_acc_t tc_step(input tc_acc_t acc, input logic [127:0] a_row,
                                      input logic [127:0] b_col, input logic first);
    tc_acc_t entry;
    tc_acc_t result;
    logic [31:0] a;
    logic [31:0] b;
    logic any_nan;
    logic inf_times_zero;
    logic pos_inf;
    logic neg_inf;
    tc_split_t split_a;
    tc_split_t split_b;
    tc_part_t factor_x[3];
    tc_part_t factor_y[3];
    logic present[13];
    logic negative[13];
    int exponent[13];
    longint magnitude[13];
    logic any_term;
    int e_max;
    int distance;
    longint aligned;
    longint sum;
    logic [63:0] absolute;
    logic [63:0] significand;
    logic [63:0] remainder;
    logic [63:0] half;
    int lead;
    int shift;
    int e_result;

    entry = first ? tc_acc_zero() : acc;

    // collect special-value conditions
    any_nan = (entry.cls == TC_NAN);
    inf_times_zero = 1'b0;
    pos_inf = (entry.cls == TC_POS_INF);
    neg_inf = (entry.cls == TC_NEG_INF);
    for (int k = 0; k < 4; k++) begin
      a = a_row[32*k +: 32];
      b = b_col[32*k +: 32];
      if (tc_is_nan(a[30:0]) || tc_is_nan(b[30:0])) any_nan = 1'b1;
      if ((tc_is_inf(a[30:0]) && tc_is_zero(b[30:23])) || (tc_is_zero(a[30:23]) && tc_is_inf(b[30:0]))) inf_times_zero = 1'b1;
      if (tc_is_inf(a[30:0]) || tc_is_inf(b[30:0])) begin
        if (a[31] ^ b[31]) neg_inf = 1'b1;
        else pos_inf = 1'b1;
      end
    end

    // apply special-value rules in order
    if (any_nan || inf_times_zero || (pos_inf && neg_inf)) return tc_acc_special(TC_NAN);
    if (pos_inf) return tc_acc_special(TC_POS_INF);
    if (neg_inf) return tc_acc_special(TC_NEG_INF);

    // form product terms
    for (int k = 0; k < 4; k++) begin
      a = a_row[32*k +: 32];
      b = b_col[32*k +: 32];
      split_a = tc_split(a);
      split_b = tc_split(b);
      factor_x = '{split_a.hi, split_a.hi, split_a.lo};
      factor_y = '{split_b.hi, split_b.lo, split_b.hi};
      for (int p = 0; p < 3; p++) begin
        present[3*k+p] = factor_x[p].nonzero && factor_y[p].nonzero;
        negative[3*k+p] = factor_x[p].sign ^ factor_y[p].sign;
        exponent[3*k+p] = factor_x[p].exponent + factor_y[p].exponent;
        magnitude[3*k+p] = longint'(factor_x[p].significand) * longint'(factor_y[p].significand) <<< 22;
      end
    end

    // add the accumulator term
    present[12] = (entry.cls == TC_FINITE) && (entry.exponent != 8'h00);
    negative[12] = entry.sign;
    exponent[12] = int'(entry.exponent) - 127;
    magnitude[12] = longint'({1'b1, entry.fraction}) <<< 5;

    // find the largest exponent
    e_max = 0;
    any_term = 1'b0;
    for (int t = 0; t < 13; t++) begin
      if (present[t] && (!any_term || exponent[t] > e_max)) begin
        e_max = exponent[t];
        any_term = 1'b1;
      end
    end
    if (!any_term) return tc_acc_zero();

    // align, truncate and add
    sum = 0;
    for (int t = 0; t < 13; t++) begin
      if (present[t]) begin
        distance = e_max - exponent[t];
        aligned = (distance >= 38) ? 64'sd0 : (magnitude[t] >>> distance);
        sum += negative[t] ? -aligned : aligned;
      end
    end
    if (sum == 0) return tc_acc_zero();

    // normalize
    absolute = (sum < 0) ? 64'(-sum) : 64'(sum);
    lead = 63;
    while (!absolute[lead]) lead--;
    e_result = e_max - WindowBits + lead;

    // round to 32 significant bits
    if (lead <= 31) begin
      significand = absolute << (31 - lead);
    end else begin
      shift = lead - 31;
      significand = absolute >> shift;
      remainder = absolute & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) significand++;
      if (significand == 64'h1_0000_0000) begin
        significand = 64'h8000_0000;
        e_result++;
      end
    end

    // check range
    if (e_result > MaxExponent) return tc_acc_special((sum < 0) ? TC_NEG_INF : TC_POS_INF);
    if (e_result < MinExponent) return tc_acc_zero();

    result = tc_acc_zero();
    result.sign = (sum < 0);
    result.exponent = 8'(e_result + 127);
    result.fraction = significand[30:0];
    return result;
  endfunction

  // Exit rounding

  function automatic logic [31:0] tc_exit(input tc_acc_t acc);
    logic [24:0] significand;
    int e_result;

    case (acc.cls)
      TC_NAN:     return 32'h7FC0_0000;
      TC_POS_INF: return 32'h7F80_0000;
      TC_NEG_INF: return 32'hFF80_0000;
      default:    ;
    endcase
    if (acc.exponent == 8'h00) return 32'h0000_0000;

    significand = {2'b01, acc.fraction[30:8]};
    if (acc.fraction[7] && (acc.fraction[6:0] != '0 || significand[0])) significand++;
    e_result = int'(acc.exponent) - 127;
    if (significand[24]) begin
      significand = 25'h080_0000;
      e_result++;
    end
    if (e_result > MaxExponent) return acc.sign ? 32'hFF80_0000 : 32'h7F80_0000;
    return {acc.sign, 8'(e_result + 127), significand[22:0]};
  endfunction

endpackage
