// Operand input buffers and broadcast

module tc_operand_bcast (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,
  input  logic         enable_next,
  input  logic [15:0]  core_last_step,
  input  logic [511:0] a_data,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [511:0] b_data,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic         issue,
  output logic [511:0] a_head,
  output logic [511:0] b_head,
  output logic         a_filled,
  output logic         b_filled,
  output logic [15:0]  set_last_step,
  output logic         set_start
);

  logic [511:0] a_head_q;
  logic [511:0] a_tail_q;
  logic [1:0]   a_count_q;
  logic         a_ready_q;
  logic         a_boundary_q;
  logic [2:0]   a_slot_q;
  logic [15:0]  a_step_q;
  logic [15:0]  a_last_step_q;
  logic         a_ahead_q;

  logic [511:0] b_head_q;
  logic [511:0] b_tail_q;
  logic [1:0]   b_count_q;
  logic         b_ready_q;
  logic         b_boundary_q;
  logic [2:0]   b_slot_q;
  logic [15:0]  b_step_q;
  logic [15:0]  b_last_step_q;
  logic         b_ahead_q;

  logic [15:0]  latest_last_step_q;

  logic         a_push;
  logic         a_enter;
  logic         a_set_end;
  logic [1:0]   a_count_next;
  logic         a_boundary_next;
  logic         a_ahead_next;
  logic         a_ready_next;
  logic         a_head_open;
  logic         a_head_clk;
  logic         a_tail_clk;

  logic         b_push;
  logic         b_enter;
  logic         b_set_end;
  logic [1:0]   b_count_next;
  logic         b_boundary_next;
  logic         b_ahead_next;
  logic         b_ready_next;
  logic         b_head_open;
  logic         b_head_clk;
  logic         b_tail_clk;

  // Accept words
  assign a_push = a_valid && a_ready_q;
  assign b_push = b_valid && b_ready_q;

  // Track set boundaries
  // A boundary flag marks a port whose next word opens a set. The ahead flags record which port has
  // opened a set that the other has not reached, which can only be one set because a port never runs
  // more than two words ahead of the other.
  assign a_enter = a_push && a_boundary_q;
  assign b_enter = b_push && b_boundary_q;
  assign a_set_end = a_push && (a_slot_q == 3'd7) && (a_step_q == a_last_step_q);
  assign b_set_end = b_push && (b_slot_q == 3'd7) && (b_step_q == b_last_step_q);
  assign a_boundary_next = a_push ? a_set_end : a_boundary_q;
  assign b_boundary_next = b_push ? b_set_end : b_boundary_q;
  assign a_ahead_next = a_ahead_q ? !b_enter : (a_enter && !b_enter && !b_ahead_q);
  assign b_ahead_next = b_ahead_q ? !a_enter : (b_enter && !a_enter && !a_ahead_q);
  assign set_start = (a_enter && !b_ahead_q) || (b_enter && !a_ahead_q);

  // Count buffered words
  assign a_count_next = a_count_q + {1'b0, a_push} - {1'b0, issue};
  assign b_count_next = b_count_q + {1'b0, b_push} - {1'b0, issue};

  // Compute next-cycle ready
  // Without ENABLE a port takes only words of sets that are already open on either port.
  assign a_ready_next = ports_open && (a_count_next != 2'd2) && (enable_next || !a_boundary_next || b_ahead_next);
  assign b_ready_next = ports_open && (b_count_next != 2'd2) && (enable_next || !b_boundary_next || a_ahead_next);

  // Update port A control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_count_q <= '0;
      a_ready_q <= 1'b0;
      a_boundary_q <= 1'b1;
      a_slot_q <= '0;
      a_step_q <= '0;
      a_last_step_q <= '0;
      a_ahead_q <= 1'b0;
    end else begin
      a_count_q <= a_count_next;
      a_ready_q <= a_ready_next;
      a_boundary_q <= a_boundary_next;
      a_ahead_q <= a_ahead_next;
      if (a_push) begin
        if (a_set_end) begin
          a_slot_q <= '0;
          a_step_q <= '0;
        end else begin
          a_slot_q <= a_slot_q + 3'd1;
          if (a_slot_q == 3'd7) begin
            a_step_q <= a_step_q + 16'd1;
          end
        end
      end
      if (a_enter) begin
        a_last_step_q <= b_ahead_q ? latest_last_step_q : core_last_step;
      end
    end
  end

  // Update port B control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_count_q <= '0;
      b_ready_q <= 1'b0;
      b_boundary_q <= 1'b1;
      b_slot_q <= '0;
      b_step_q <= '0;
      b_last_step_q <= '0;
      b_ahead_q <= 1'b0;
    end else begin
      b_count_q <= b_count_next;
      b_ready_q <= b_ready_next;
      b_boundary_q <= b_boundary_next;
      b_ahead_q <= b_ahead_next;
      if (b_push) begin
        if (b_set_end) begin
          b_slot_q <= '0;
          b_step_q <= '0;
        end else begin
          b_slot_q <= b_slot_q + 3'd1;
          if (b_slot_q == 3'd7) begin
            b_step_q <= b_step_q + 16'd1;
          end
        end
      end
      if (b_enter) begin
        b_last_step_q <= a_ahead_q ? latest_last_step_q : core_last_step;
      end
    end
  end

  // Keep the newest set's steps
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      latest_last_step_q <= '0;
    end else if (set_start) begin
      latest_last_step_q <= core_last_step;
    end
  end

  // Move words through the buffers
  // The head always holds the oldest word, so the tiles load straight from a flop. The gates open on
  // state alone, so that the late valid inputs reach no clock gate. An entry may then take a word that is
  // not accepted, but only while it stays empty.
  assign a_head_open = issue || ((a_count_q == 2'd0) && a_ready_q);
  assign b_head_open = issue || ((b_count_q == 2'd0) && b_ready_q);

  // Gate the word registers
  tc_clock_gate u_a_head_gate (
    .clk         (core_clk),
    .enable      (a_head_open),
    .test_enable (scan_en),
    .gated_clk   (a_head_clk)
  );

  tc_clock_gate u_a_tail_gate (
    .clk         (core_clk),
    .enable      (a_ready_q),
    .test_enable (scan_en),
    .gated_clk   (a_tail_clk)
  );

  tc_clock_gate u_b_head_gate (
    .clk         (core_clk),
    .enable      (b_head_open),
    .test_enable (scan_en),
    .gated_clk   (b_head_clk)
  );

  tc_clock_gate u_b_tail_gate (
    .clk         (core_clk),
    .enable      (b_ready_q),
    .test_enable (scan_en),
    .gated_clk   (b_tail_clk)
  );

  // Store port A words
  always_ff @(posedge a_head_clk) begin
    a_head_q <= (a_count_q == 2'd2) ? a_tail_q : a_data;
  end

  always_ff @(posedge a_tail_clk) begin
    a_tail_q <= a_data;
  end

  // Store port B words
  always_ff @(posedge b_head_clk) begin
    b_head_q <= (b_count_q == 2'd2) ? b_tail_q : b_data;
  end

  always_ff @(posedge b_tail_clk) begin
    b_tail_q <= b_data;
  end

  // Arm the checks at the first reset
  // The flag starts clear in simulation, so that a random start state raises no alarm before
  // the reset has acted. Synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check invariants
  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(a_push && (a_count_q == 2'd2))) else $error("port A buffer overflow");
      assert (!(b_push && (b_count_q == 2'd2))) else $error("port B buffer overflow");
      assert (!(issue && ((a_count_q == 2'd0) || (b_count_q == 2'd0)))) else $error("issue from an empty buffer");
      assert (!(a_ready_q && (a_count_q == 2'd2)) && !(b_ready_q && (b_count_q == 2'd2))) else $error("ready with a full buffer");
      assert (!(a_ahead_q && b_ahead_q)) else $error("both ports ahead");
      assert (!(a_ahead_q && a_enter) && !(b_ahead_q && b_enter)) else $error("port two sets ahead");
    end
  end

  assign a_ready = a_ready_q;
  assign b_ready = b_ready_q;
  assign a_head = a_head_q;
  assign b_head = b_head_q;
  assign a_filled = (a_count_q != 2'd0);
  assign b_filled = (b_count_q != 2'd0);
  assign set_last_step = a_last_step_q;

endmodule
