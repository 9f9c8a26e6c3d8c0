// Tile testbench

module tc_tile_tb;

  import tc_model_pkg::*;

  // Edges from a beat at the pins to its accumulator write
  localparam int WriteLatency = 7;

  // Run length and checks
  int unsigned seed = 1;
  int          random_cycles = 300000;
  int          corrupt_check = -1;

  // Tile pins
  logic         core_clk;
  logic         core_rst_n;
  logic         op_valid;
  logic [2:0]   op_slot;
  logic         op_first;
  logic [127:0] op_a;
  logic [127:0] op_b;
  logic         drain_valid;
  logic [2:0]   drain_slot;
  logic [31:0]  res_data;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  tc_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .op_valid    (op_valid),
    .op_slot     (op_slot),
    .op_first    (op_first),
    .op_a        (op_a),
    .op_b        (op_b),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Half a clock period in the time unit that the bench is compiled with: 1 in the RTL runs, and in
  // the timed netlist runs the half period in ps that their delays were placed for
  parameter real HalfPeriod = 1.0;

  initial core_clk = 1'b0;
  always #(HalfPeriod) core_clk = !core_clk;

  // Random numbers, the same on every simulator
  // Draw at most once in a statement, because the standard leaves open the order in which a call's
  // arguments and a concatenation's operands are evaluated, and simulators differ in it.
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Operand values
  function automatic logic [31:0] fp32(input logic sign, input int exponent, input logic [22:0] fraction);
    return {sign, 8'(exponent + 127), fraction};
  endfunction

  function automatic logic [22:0] random_fraction();
    logic [22:0] fraction;
    int          lead;
    fraction = 23'(random32());
    case (below(8))
      0: fraction[15:0] = 16'h0000;
      1: fraction[15:0] = 16'hFFFF;
      2: fraction[15:8] = 8'h00;
      3: begin
        // Place the residual halfway between two 8-bit values
        lead = 8 + below(8);
        fraction[15:0] = 16'(((32'(random32()) & 32'hFF) | 32'h80) << (lead - 7));
        fraction[15:0] = fraction[15:0] | 16'(1 << (lead - 8));
      end
      default: ;
    endcase
    return fraction;
  endfunction

  function automatic logic [31:0] random_operand(input int special_percent, input int center,
                                                 input int spread);
    logic        sign;
    int          exponent;
    logic [22:0] fraction;
    sign = random32() < 32'h8000_0000;
    if (below(100) < special_percent) begin
      case (below(7))
        0: return {sign, 31'd0};
        1: return {sign, 8'h00, 23'(random32()) | 23'd1};
        2: return {sign, 8'hFF, 23'd0};
        3: return {sign, 8'hFF, 23'(random32()) | 23'h40_0000};
        4: return {sign, 8'hFF, 23'd1};
        5: begin
          exponent = 1 + below(24);
          fraction = random_fraction();
          return {sign, 8'(exponent), fraction};
        end
        default: begin
          exponent = 252 + below(3);
          fraction = random_fraction();
          return {sign, 8'(exponent), fraction};
        end
      endcase
    end
    exponent = center + below(2 * spread + 1) - spread;
    if (exponent < 1) exponent = 1;
    if (exponent > 254) exponent = 254;
    fraction = random_fraction();
    return {sign, 8'(exponent), fraction};
  endfunction

  // Planned beats and the model
  typedef struct packed {
    logic [127:0] a;
    logic [127:0] b;
    logic         first;
  } beat_t;

  typedef struct packed {
    int      edge_number;
    int      slot;
    tc_acc_t value;
  } write_t;

  typedef struct packed {
    int          edge_number;
    int          slot;
    logic [31:0] expected;
  } drain_t;

  beat_t   plan[8][$];
  write_t  pending[$];
  drain_t  drains[$];
  tc_acc_t model_next[8];
  tc_acc_t model_written[8];
  int      last_issue[8];
  logic    drain_owed[8];
  int      drain_ready[8];
  int      drain_done[8];

  int   edge_count = 0;
  int   class_count[4] = '{0, 0, 0, 0};
  int   passed = 0;
  int   failed = 0;
  int   checks = 0;
  logic summary_shown = 1'b0;
  logic result_known = 1'b0;
  logic [31:0] result_held;

  // Traffic settings of the running phase
  int   special_percent;
  int   center;
  int   spread;
  int   cancel_percent;
  int   issue_percent;
  int   extra_drain_percent;
  int   max_steps;
  logic in_order;
  int   set_steps;
  int   beat_number;
  logic allow_beats;

  // Plan one output set on a slot
  task automatic plan_set(input int slot, input int steps);
    logic [127:0] a;
    logic [127:0] b;
    beat_t        beat;
    logic         sign;
    int           exponent;
    int           term_exponent;
    logic [22:0]  fraction;
    logic [31:0]  operand;
    for (int step = 0; step < steps; step++) begin
      if (step > 0 && below(100) < cancel_percent) begin
        // Cancel the previous step, leaving the accumulator's rounding error
        b = b ^ {1'b1, 31'd0, 1'b1, 31'd0, 1'b1, 31'd0, 1'b1, 31'd0};
        if (below(2) == 0) begin
          operand = random_operand(0, center - 30, 8);
          a[32*below(4) +: 32] = operand;
        end
      end else if (below(100) < 8) begin
        // Add a power of two and small terms of the other sign, for sums just below it
        sign = random32() < 32'h8000_0000;
        exponent = center - 127 + below(2 * spread + 1) - spread;
        if (exponent < -120) exponent = -120;
        if (exponent > 120) exponent = 120;
        a = '0;
        b = '0;
        a[31:0] = fp32(sign, exponent, 23'd0);
        b[31:0] = 32'h3F80_0000;
        fraction = random_fraction();
        term_exponent = exponent - 20 - below(14);
        a[63:32] = fp32(!sign, term_exponent, fraction);
        b[63:32] = 32'h3F80_0000;
        fraction = random_fraction();
        term_exponent = exponent - 30 - below(14);
        sign = random32() < 32'h8000_0000;
        a[95:64] = fp32(sign, term_exponent, fraction);
        b[95:64] = 32'h3F80_0000;
      end else begin
        for (int k = 0; k < 4; k++) begin
          a[32*k +: 32] = random_operand(special_percent, center, spread);
          b[32*k +: 32] = random_operand(special_percent, center, spread);
        end
        if (below(100) < cancel_percent) begin
          // Cancel within the step
          a[63:32] = a[31:0];
          b[63:32] = b[31:0] ^ 32'h8000_0000;
        end
      end
      beat.a = a;
      beat.b = b;
      beat.first = step == 0;
      plan[slot].push_back(beat);
    end
  endtask

  task automatic plan_directed(input int slot, input logic [31:0] values[$]);
    beat_t beat;
    for (int i = 0; i < values.size(); i += 8) begin
      for (int k = 0; k < 4; k++) begin
        beat.a[32*k +: 32] = values[i + k];
        beat.b[32*k +: 32] = values[i + 4 + k];
      end
      beat.first = i == 0;
      plan[slot].push_back(beat);
    end
  endtask

  // Slot state after all writes up to an edge
  function automatic tc_acc_t state_at(input int slot, input int edge_number);
    tc_acc_t value;
    value = model_written[slot];
    foreach (pending[i]) begin
      if (pending[i].slot == slot && pending[i].edge_number <= edge_number) value = pending[i].value;
    end
    return value;
  endfunction

  // Check the output register
  task automatic check_result();
    while (drains.size() > 0 && drains[0].edge_number == edge_count - 1) begin
      logic [31:0] expected;
      expected = drains[0].expected;
      if (checks == corrupt_check) expected = expected ^ 32'h0000_0001;
      checks++;
      if (expected == 32'h7FC0_0000) class_count[3]++;
      else if (expected[30:0] == 31'h7F80_0000) class_count[2]++;
      else if (expected == 32'h0000_0000) class_count[1]++;
      else class_count[0]++;
      if (res_data === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL edge %0d slot %0d: res_data %08h, expected %08h", edge_count,
                   drains[0].slot, res_data, expected);
        end
      end
      result_known = 1'b1;
      result_held = res_data;
      void'(drains.pop_front());
      if (checks % 5000 == 0) $display("edge %0d: %0d results checked, %0d failed", edge_count, checks, failed);
      return;
    end
    if (result_known && res_data !== result_held) begin
      failed++;
      if (failed <= 20) $display("FAIL edge %0d: res_data %08h changed from %08h without a drain",
                                 edge_count, res_data, result_held);
      result_held = res_data;
    end
  endtask

  // Drive one cycle: the pins are sampled at edge edge_count + 1
  task automatic drive_cycle(input logic reset_active);
    int   x;
    int   slot;
    int   chosen;
    beat_t beat;

    x = edge_count + 1;

    // Retire writes that have happened, except under reset, where they are sorted out on release
    while (!reset_active && pending.size() > 0 && pending[0].edge_number <= edge_count) begin
      model_written[pending[0].slot] = pending[0].value;
      void'(pending.pop_front());
    end

    check_result();

    op_valid = 1'b0;
    op_slot = 3'(below(8));
    op_first = random32() < 32'h8000_0000;
    for (int k = 3; k >= 0; k--) op_a[32*k +: 32] = random32();
    for (int k = 3; k >= 0; k--) op_b[32*k +: 32] = random32();
    drain_valid = 1'b0;
    drain_slot = 3'(below(8));

    if (reset_active) return;

    // Drain a finished slot, or now and then any slot
    chosen = -1;
    for (int s = 0; s < 8; s++) begin
      if (drain_owed[s] && drain_ready[s] <= x && (chosen < 0 || drain_ready[s] < drain_ready[chosen])) begin
        chosen = s;
      end
    end
    if (chosen >= 0 && !in_order && below(100) < 20) chosen = -1;
    if (chosen < 0 && below(100) < extra_drain_percent) begin
      // Drain only a slot that has been written, since the entries power up unknown
      chosen = below(8);
      if (drain_done[chosen] < 0) chosen = -1;
    end
    if (chosen >= 0) begin
      drain_t drain;
      drain.edge_number = x;
      drain.slot = chosen;
      drain.expected = tc_exit(state_at(chosen, x));
      drains.push_back(drain);
      drain_valid = 1'b1;
      drain_slot = 3'(chosen);
      if (drain_owed[chosen] && drain_ready[chosen] <= x) begin
        drain_owed[chosen] = 1'b0;
        drain_done[chosen] = x;
      end
    end

    // Refill empty slots
    for (int s = 0; s < 8; s++) begin
      if (allow_beats && plan[s].size() == 0 && !drain_owed[s]) begin
        if (!in_order || s == 0) set_steps = 1 + below(max_steps);
        plan_set(s, set_steps);
      end
    end

    // Issue a beat
    chosen = -1;
    if (in_order) begin
      // Skip a slot with nothing planned, as happens while the phase drains
      slot = beat_number % 8;
      if (plan[slot].size() == 0) beat_number++;
      if (plan[slot].size() > 0 && x - last_issue[slot] >= 8
          && (!plan[slot][0].first || (!drain_owed[slot] && drain_done[slot] <= x))) begin
        chosen = slot;
      end
    end else if (below(100) < issue_percent) begin
      slot = below(8);
      for (int i = 0; i < 8; i++) begin
        int s;
        s = (slot + i) % 8;
        if (chosen < 0 && plan[s].size() > 0 && x - last_issue[s] >= 8
            && (!plan[s][0].first || (!drain_owed[s] && drain_done[s] <= x))) begin
          chosen = s;
        end
      end
    end

    if (chosen >= 0) begin
      write_t write;
      beat = plan[chosen].pop_front();
      model_next[chosen] = tc_step(model_next[chosen], beat.a, beat.b, beat.first);
      write.edge_number = x + WriteLatency;
      write.slot = chosen;
      write.value = model_next[chosen];
      pending.push_back(write);
      last_issue[chosen] = x;
      beat_number++;
      if (plan[chosen].size() == 0 || plan[chosen][0].first) begin
        drain_owed[chosen] = 1'b1;
        drain_ready[chosen] = x + WriteLatency + (in_order ? 0 : below(3));
      end
      op_valid = 1'b1;
      op_slot = 3'(chosen);
      op_first = beat.first;
      op_a = beat.a;
      op_b = beat.b;
    end
  endtask

  // Directed cases, one set each, spread over the slots
  int directed_count;

  task automatic directed_case(input logic [31:0] values[$]);
    plan_directed(directed_count % 8, values);
    directed_count++;
  endtask

  task automatic plan_directed_cases();
    logic [31:0] one;
    logic [31:0] two;
    logic [31:0] minus_one;
    logic [31:0] infinity;
    logic [31:0] largest;
    one = 32'h3F80_0000;
    two = 32'h4000_0000;
    minus_one = 32'hBF80_0000;
    infinity = 32'h7F80_0000;
    largest = 32'h7F7F_FFFF;
    directed_count = 0;
    // Exit ties, rounding to even down and up
    directed_case({one, fp32(0, -24, 0), 0, 0, one, one, 0, 0});
    directed_case({fp32(0, 0, 1), fp32(0, -24, 0), 0, 0, one, one, 0, 0});
    directed_case({one, fp32(0, -24, 0), fp32(0, -40, 0), 0, one, one, one, 0});
    // Accumulator ties, exposed by a cancelling second step
    directed_case({one, fp32(0, -32, 0), 0, 0, one, one, 0, 0,
                   one, 0, 0, 0, minus_one, 0, 0, 0});
    directed_case({one, fp32(0, -31, 0), fp32(0, -32, 0), 0, one, one, one, 0,
                   one, 0, 0, 0, minus_one, 0, 0, 0});
    directed_case({one, fp32(0, -32, 23'h40_0000), 0, 0, one, one, 0, 0,
                   one, 0, 0, 0, minus_one, 0, 0, 0});
    // Window truncation of negative terms
    directed_case({one, fp32(1, -36, 0), fp32(1, -37, 0), 0, one, one, one, 0,
                   one, 0, 0, 0, minus_one, 0, 0, 0});
    // Exact cancellation to +0
    directed_case({fp32(1, 3, 23'h12_3456), fp32(1, 3, 23'h12_3456), 0, 0,
                   fp32(0, -2, 23'h65_4321), fp32(1, -2, 23'h65_4321), 0, 0});
    // Overflow at the accumulator and at exit
    directed_case({largest, largest, 0, 0, two, two, 0, 0});
    directed_case({largest, fp32(0, 103, 0), 0, 0, one, one, 0, 0});
    directed_case({largest | 32'h8000_0000, fp32(1, 103, 0), 0, 0, one, one, 0, 0});
    // Underflow, flushed lo parts and subnormal inputs
    directed_case({fp32(0, -100, 0), 0, 0, 0, fp32(0, -27, 0), 0, 0, 0});
    directed_case({fp32(0, -100, 0), 0, 0, 0, fp32(0, -26, 0), 0, 0, 0});
    directed_case({32'h0080_0001, 0, 0, 0, one, 0, 0, 0});
    directed_case({fp32(0, -119, 23'h00_8000), fp32(1, -119, 0), 0, 0,
                   fp32(0, 10, 0), fp32(0, 10, 0), 0, 0});
    directed_case({fp32(0, -118, 23'h00_8000), fp32(1, -118, 0), 0, 0,
                   fp32(0, 10, 0), fp32(0, 10, 0), 0, 0});
    directed_case({fp32(0, -119, 23'h00_FF80), fp32(1, -119, 0), 0, 0,
                   fp32(0, 10, 0), fp32(0, 10, 0), 0, 0});
    directed_case({fp32(0, -120, 23'h00_FF80), fp32(1, -120, 0), 0, 0,
                   fp32(0, 10, 0), fp32(0, 10, 0), 0, 0});
    directed_case({32'h0090_00FF, 32'h0000_0001, 0, 0, one, one, 0, 0});
    directed_case({fp32(1, -126, 23'h00_0001), one, 0, 0, one, fp32(1, -126, 0), 0, 0});
    // Special values, also held over later steps
    directed_case({infinity, one, 0, 0, 32'h0000_0000, one, 0, 0});
    directed_case({infinity, infinity, 0, 0, one, minus_one, 0, 0});
    directed_case({infinity, 0, 0, 0, 32'h0000_0005, 0, 0, 0});
    directed_case({32'h7FC0_0001, 0, 0, 0, 0, 0, 0, 0});
    directed_case({infinity | 32'h8000_0000, 0, 0, 0, one, 0, 0, 0,
                   one, 0, 0, 0, one, 0, 0, 0,
                   infinity, 0, 0, 0, minus_one, 0, 0, 0});
    directed_case({largest, largest, 0, 0, one, one, 0, 0,
                   infinity, 0, 0, 0, one, 0, 0, 0});
    directed_case({largest, largest, 0, 0, two, two, 0, 0,
                   minus_one, 0, 0, 0, infinity, 0, 0, 0});
    directed_case({one, 0, 0, 0, 32'h7FC0_0000, 0, 0, 0,
                   one, 0, 0, 0, one, 0, 0, 0});
  endtask

  // Phases of the run
  localparam int Phases = 8;

  string phase_name[Phases] = '{"directed", "in order, one beat a cycle", "in order, cancelling steps",
                                "random order, wide exponents and special values",
                                "random order, medium spread", "random order, near the underflow",
                                "random order, near the overflow", "in order, special values"};
  int phase_specials[Phases] = '{0, 0, 0, 3, 1, 2, 2, 2};
  int phase_center[Phases] = '{127, 127, 127, 127, 127, 64, 191, 127};
  int phase_spread[Phases] = '{0, 6, 3, 127, 40, 16, 12, 20};
  int phase_cancel[Phases] = '{0, 0, 60, 10, 30, 20, 20, 20};
  int phase_issue[Phases] = '{100, 100, 100, 70, 80, 60, 60, 100};
  int phase_extra_drains[Phases] = '{0, 0, 0, 5, 3, 3, 3, 0};
  int phase_steps[Phases] = '{1, 4, 6, 5, 8, 4, 4, 3};
  logic phase_ordered[Phases] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
  int phase_share[Phases] = '{0, 2, 2, 2, 2, 2, 1, 1};
  int phase_reset[Phases] = '{0, 0, 0, 4, 0, 3, 0, 0};

  task automatic start_phase(input int phase);
    special_percent = phase_specials[phase];
    center = phase_center[phase];
    spread = phase_spread[phase];
    cancel_percent = phase_cancel[phase];
    issue_percent = phase_issue[phase];
    extra_drain_percent = phase_extra_drains[phase];
    max_steps = phase_steps[phase];
    in_order = phase_ordered[phase];
    $display("edge %0d: phase %s", edge_count, phase_name[phase]);
  endtask

  function automatic logic idle();
    logic busy;
    busy = pending.size() > 0 || drains.size() > 0;
    for (int s = 0; s < 8; s++) busy = busy || plan[s].size() > 0 || drain_owed[s];
    return !busy;
  endfunction

  // Drop the writes that a reset cancels, those after the edge that follows its first low sample
  task automatic finish_reset(input int first_low);
    while (pending.size() > 0) begin
      if (pending[0].edge_number <= first_low + 1) begin
        model_written[pending[0].slot] = pending[0].value;
      end
      void'(pending.pop_front());
    end
    for (int s = 0; s < 8; s++) begin
      model_next[s] = model_written[s];
      plan[s].delete();
      drain_owed[s] = 1'b0;
    end
    $display("edge %0d: core reset released, first low sample at edge %0d", edge_count, first_low);
  endtask

  initial begin
    int   phase;
    int   phase_cycles;
    int   phase_length;
    int   reset_left;
    int   first_low;
    logic settling;
    logic reset_active;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("corrupt_check=%d", corrupt_check));
    random_state = {seed, 32'h9E37_79B9};
    $display("tile testbench: seed %0d, %0d random cycles", seed, random_cycles);

    core_rst_n = 1'b0;
    op_valid = 1'b0;
    op_slot = 3'd0;
    op_first = 1'b0;
    op_a = '0;
    op_b = '0;
    drain_valid = 1'b0;
    drain_slot = 3'd0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    beat_number = 0;
    set_steps = 1;
    for (int s = 0; s < 8; s++) begin
      model_next[s] = tc_acc_zero();
      model_written[s] = tc_acc_zero();
      last_issue[s] = -100;
      drain_owed[s] = 1'b0;
      drain_ready[s] = 0;
      drain_done[s] = -100;
    end

    // Leave reset
    repeat (4) @(posedge core_clk);
    edge_count = 4;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    edge_count++;

    // Directed sets first, then the random phases
    phase = 0;
    start_phase(phase);
    plan_directed_cases();
    allow_beats = 1'b0;
    settling = 1'b1;
    phase_cycles = 0;
    phase_length = 0;
    reset_left = 0;
    first_low = 0;

    while (phase < Phases) begin
      @(negedge core_clk);

      // Move to the next phase once the last one has drained
      if (settling && idle()) begin
        phase++;
        if (phase == Phases) break;
        start_phase(phase);
        phase_cycles = 0;
        phase_length = random_cycles * phase_share[phase] / 13;
        settling = 1'b0;
        allow_beats = 1'b1;
      end

      // Pull the reset halfway through a phase
      reset_active = reset_left > 0;
      if (!settling && phase_reset[phase] > 0 && phase_cycles == phase_length / 2) begin
        core_rst_n = 1'b0;
        reset_left = phase_reset[phase];
      end else if (reset_left == 1) begin
        core_rst_n = 1'b1;
      end

      drive_cycle(reset_active);
      if (reset_active) begin
        op_valid = 1'b1;
        drain_valid = 1'b1;
      end

      @(posedge core_clk);
      edge_count++;

      if (reset_left > 0) begin
        if (reset_left == phase_reset[phase] && !reset_active) first_low = edge_count;
        reset_left--;
        if (reset_left == 0) finish_reset(first_low);
      end

      phase_cycles++;
      if (!settling && phase_cycles >= phase_length) begin
        settling = 1'b1;
        allow_beats = 1'b0;
      end
    end

    $display("%0d results checked: %0d finite, %0d zero, %0d infinite, %0d NaN", checks,
             class_count[0], class_count[1], class_count[2], class_count[3]);
    if (failed != 0 || checks == 0) begin
      summary_shown = 1'b1;
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "tile testbench failed");
    end
    $finish;
  end

  // Close with the count, after the simulator's own messages
  final begin
    if (!summary_shown) $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
