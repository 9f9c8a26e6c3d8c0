// Result drain and result buffer

module tc_result_drain (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         long_reset,
  input  logic         issue_last,
  output logic         drain_go,
  output logic [2:0]   drain_next_slot,
  output logic         drain_valid,
  output logic [2:0]   drain_slot,
  input  logic [511:0] tile_result,
  output logic [511:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         nan_event,
  output logic         inf_event,
  output logic         set_done,
  output logic         done_toggle
);

  localparam int QUEUE_DEPTH = 5;
  localparam int CREDITS = QUEUE_DEPTH + 1;

  logic [5:0]   last_stage_q;
  logic [3:0]   ready_slots_q;
  logic [2:0]   next_slot_q;
  logic [2:0]   credit_q;
  logic         drain_valid_q;
  logic [2:0]   drain_slot_q;
  logic         drain_pin_q;
  logic         drain_read_q;

  logic [511:0] head_q;
  logic         head_valid_q;
  logic [511:0] queue_words [QUEUE_DEPTH];
  logic [2:0]   queue_read_q;
  logic [2:0]   queue_write_q;
  logic [2:0]   queue_count_q;
  logic [2:0]   moved_q;
  logic         done_toggle_q;

  logic         arrive;
  logic         move;
  logic         head_free;
  logic         queue_empty;
  logic         queue_pop;
  logic         queue_push;
  logic         head_load;
  logic         head_clk;
  logic [511:0] queue_head;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [15:0]  nan_lanes;
  logic [15:0]  inf_lanes;

  // Decide the next drain
  assign drain_go = (ready_slots_q != 4'd0) && (credit_q != 3'd0);
  assign move = head_valid_q && res_ready;

  // Follow last steps to E7
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_stage_q <= '0;
    end else begin
      last_stage_q <= {last_stage_q[4:0], issue_last};
    end
  end

  // Count drainable slots and credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_slots_q <= '0;
      next_slot_q <= '0;
      credit_q <= 3'(CREDITS);
    end else begin
      ready_slots_q <= ready_slots_q + {3'd0, last_stage_q[5]} - {3'd0, drain_go};
      credit_q <= credit_q - {2'd0, drain_go} + {2'd0, move};
      if (drain_go) begin
        next_slot_q <= next_slot_q + 3'd1;
      end
    end
  end

  // Register the drain command and follow it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_slot_q <= '0;
      drain_pin_q <= 1'b0;
      drain_read_q <= 1'b0;
    end else begin
      drain_valid_q <= drain_go;
      if (drain_go) begin
        drain_slot_q <= next_slot_q;
      end
      drain_pin_q <= drain_valid_q;
      drain_read_q <= drain_pin_q;
    end
  end

  // Route arrivals to the head or the queue
  // A result that meets a free head and an empty queue shows at the port at the edge that writes it.
  assign arrive = drain_read_q;
  assign head_free = !head_valid_q || move;
  assign queue_empty = (queue_count_q == 3'd0);
  assign queue_pop = head_free && !queue_empty;
  assign queue_push = arrive && !(head_free && queue_empty);

  // Track the head
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= !queue_empty || arrive;
    end
  end

  // Advance queue pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read_q + 3'd1;
      end
      if (queue_push) begin
        queue_write_q <= (queue_write_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_q + 3'd1;
      end
    end
  end

  // Write arrivals into the queue
  // Every arrival is written at the write pointer, also one that goes straight to the head. That entry is
  // always free, because the credits leave no arrival while all five entries are full, and the gate then
  // does not wait for res_ready.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_q
    logic [511:0] word_q;

    tc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (arrive && (queue_write_q == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      word_q <= tile_result;
    end

    assign queue_words[entry] = word_q;
  end

  // Read the oldest entry
  always_comb begin
    queue_head = queue_words[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (queue_read_q == 3'(entry)) begin
        queue_head = queue_words[entry];
      end
    end
  end

  // Load the head
  // The head is the output register, so it is reset to keep res_data defined after reset.
  assign head_load = !rst_n || (head_free && (!queue_empty || arrive));

  tc_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= queue_empty ? tile_result : queue_head;
    end
  end

  // Detect NaN and infinite lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      nan_lanes[lane] = (&head_q[32*lane+23 +: 8]) && (|head_q[32*lane +: 23]);
      inf_lanes[lane] = (&head_q[32*lane+23 +: 8]) && !(|head_q[32*lane +: 23]);
    end
  end

  assign nan_event = move && (|nan_lanes);
  assign inf_event = move && (|inf_lanes);

  // Complete sets
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      moved_q <= '0;
    end else if (move) begin
      moved_q <= moved_q + 3'd1;
    end
  end

  assign set_done = move && (moved_q == 3'd7);

  // Toggle per completed set
  // Only a core reset of eight cycles or more clears this flop, so a short reset neither adds nor loses a
  // count. A set whose last beat moves at the edge that starts the reset still toggles it.
  always_ff @(posedge core_clk) begin
    if (long_reset) begin
      done_toggle_q <= 1'b0;
    end else if (set_done) begin
      done_toggle_q <= !done_toggle_q;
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
      assert (!(arrive && (queue_count_q == 3'(QUEUE_DEPTH)))) else $error("result buffer overflow");
      assert (!(drain_go && (credit_q == 3'd0))) else $error("drain without a credit");
      assert ({1'b0, credit_q} + {3'd0, drain_valid_q} + {3'd0, drain_pin_q} + {3'd0, drain_read_q}
              + {3'd0, head_valid_q} + {1'b0, queue_count_q} == 4'(CREDITS)) else $error("credit count lost");
      assert (ready_slots_q <= 4'd8) else $error("more than eight slots await a drain");
    end
  end

  assign drain_next_slot = next_slot_q;
  assign drain_valid = drain_valid_q;
  assign drain_slot = drain_slot_q;
  assign res_data = head_q;
  assign res_valid = head_valid_q;
  assign done_toggle = done_toggle_q;

endmodule
