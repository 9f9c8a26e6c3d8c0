// Beat sequencer

module tc_sequencer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        a_filled,
  input  logic        b_filled,
  input  logic [15:0] set_last_step,
  input  logic        drain_go,
  input  logic [2:0]  drain_slot,
  output logic        issue,
  output logic [2:0]  issue_slot,
  output logic        issue_first,
  output logic        issue_last
);

  logic [2:0]  slot_q;
  logic [15:0] step_q;
  logic [15:0] last_step_q;
  logic        set_head_q;
  logic        first_q;
  logic [7:0]  undrained_q;
  logic        blocked_q;

  logic [15:0] last_step;
  logic        on_last_step;
  logic        set_end;
  logic [2:0]  slot_next;
  logic        first_next;
  logic [7:0]  undrained_next;

  // Issue when both words are in
  // The hold on a step-0 beat whose slot still awaits its drain comes from a flop, because issue drives
  // the buffers' clock gates and every tile pin.
  assign issue = a_filled && b_filled && !blocked_q;

  // Find the last step
  // The first beat of a set takes its step count from port A, which holds that set by then.
  assign last_step = set_head_q ? set_last_step : last_step_q;
  assign on_last_step = (step_q == last_step);
  assign set_end = (slot_q == 3'd7) && on_last_step;

  // Advance slot and step
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      step_q <= '0;
      last_step_q <= '0;
      set_head_q <= 1'b1;
      first_q <= 1'b1;
    end else if (issue) begin
      slot_q <= slot_q + 3'd1;
      set_head_q <= set_end;
      if (set_head_q) begin
        last_step_q <= set_last_step;
      end
      if (set_end) begin
        step_q <= '0;
        first_q <= 1'b1;
      end else if (slot_q == 3'd7) begin
        step_q <= step_q + 16'd1;
        first_q <= 1'b0;
      end
    end
  end

  // Track slots awaiting their drain
  always_comb begin
    undrained_next = undrained_q;
    for (int slot = 0; slot < 8; slot++) begin
      if (issue && on_last_step && (slot_q == slot[2:0])) begin
        undrained_next[slot] = 1'b1;
      end else if (drain_go && (drain_slot == slot[2:0])) begin
        undrained_next[slot] = 1'b0;
      end
    end
  end

  // Precompute the hold for the next beat
  assign slot_next = issue ? slot_q + 3'd1 : slot_q;
  assign first_next = issue ? (set_end || (first_q && (slot_q != 3'd7))) : first_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      undrained_q <= '0;
      blocked_q <= 1'b0;
    end else begin
      undrained_q <= undrained_next;
      blocked_q <= first_next && undrained_next[slot_next];
    end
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
      assert (blocked_q == (first_q && undrained_q[slot_q])) else $error("step-0 hold out of step");
      assert (!(issue && first_q && undrained_q[slot_q])) else $error("step 0 issued onto an undrained slot");
      assert (!(issue && on_last_step && undrained_q[slot_q])) else $error("last step issued onto an undrained slot");
      assert (!(drain_go && !undrained_q[drain_slot])) else $error("drain of a slot without a finished result");
    end
  end

  assign issue_slot = slot_q;
  assign issue_first = first_q;
  assign issue_last = issue && on_last_step;

endmodule
