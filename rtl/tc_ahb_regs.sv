// AHB-Lite registers and crossings

module tc_ahb_regs #(
  parameter int TILE_COUNT = 16
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  input  logic        set_start,
  input  logic        set_done,
  input  logic        done_toggle,
  input  logic        nan_event,
  input  logic        inf_event,
  output logic        enable_next,
  output logic [15:0] core_last_step,
  output logic        done_clear_ok
);

  localparam logic [2:0] OFFSET_ID = 3'd0;
  localparam logic [2:0] OFFSET_CTRL = 3'd1;
  localparam logic [2:0] OFFSET_STEPS = 3'd2;
  localparam logic [2:0] OFFSET_STATUS = 3'd3;
  localparam logic [2:0] OFFSET_JOBS = 3'd4;
  localparam logic [2:0] OFFSET_FLAGS = 3'd5;
  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h01, 8'(TILE_COUNT)};

  logic        transfer;
  logic        transfer_bad;
  logic        read_valid_q;
  logic        write_valid_q;
  logic [2:0]  offset_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        write_ctrl;
  logic        write_steps;
  logic        write_flags;

  logic        ctrl_q;
  logic        enable_q;
  logic [15:0] steps_q;
  logic [15:0] steps_transfer_q;
  logic        ctrl_pending_q;
  logic        ctrl_request_q;
  logic        ctrl_outstanding;
  logic        ctrl_send;
  logic        ctrl_value;
  logic        ctrl_raise;
  logic        define_request_q;
  logic        held_sync;
  logic        held_seen_q;
  logic        handshakes_define;
  logic        handshakes_busy;
  logic [15:0] jobs_q;
  logic        fab_run_q;
  logic        done_copy_q;
  logic [1:0]  jobs_gate_q;
  logic [1:0]  clear_pending_q;
  logic [1:0]  clear_mask_q;
  logic        clear_request_q;
  logic        clear_ack_seen_q;
  logic        clear_waiting_q;
  logic        clear_outstanding;
  logic        clear_send;

  logic        in_reset_sync;
  logic        active_sync;
  logic [1:0]  flags_sync;
  logic        done_sync;
  logic        clear_ack_sync;
  logic        ctrl_ack_sync;
  logic        busy;
  logic [1:0]  flags_read;
  logic [31:0] read_data;

  logic        enable_sync;
  logic        enable_seen_q;
  logic        define_request_sync;
  logic        define_request_seen_q;
  logic        hold_next;
  logic        held_q;
  logic        ctrl_request_sync;
  logic [2:0]  ctrl_echo_q;
  logic [15:0] core_last_step_q;
  logic        clear_request_sync;
  logic        clear_ack_q;
  logic        clear_now;
  logic [1:0]  flags_q;
  logic [3:0]  open_sets_q;
  logic [3:0]  open_sets_next;
  logic        active_q;

  logic        unused_bits;

  // Take a transfer
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_bad = (ahb_haddr[11:5] != 7'd0) || (ahb_haddr[4:2] > OFFSET_FLAGS) || (ahb_haddr[1:0] != 2'd0)
                        || (ahb_hsize != 3'b010);

  // Register the data phase
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      read_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      offset_q <= '0;
    end else begin
      read_valid_q <= transfer && !transfer_bad && !ahb_hwrite;
      write_valid_q <= transfer && !transfer_bad && ahb_hwrite;
      if (transfer) begin
        offset_q <= ahb_haddr[4:2];
      end
    end
  end

  // Answer with OKAY or a two-cycle ERROR
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (transfer && transfer_bad) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= !hreadyout_q;
    end
  end

  assign write_ctrl = write_valid_q && (offset_q == OFFSET_CTRL);
  assign write_steps = write_valid_q && (offset_q == OFFSET_STEPS);
  assign write_flags = write_valid_q && (offset_q == OFFSET_FLAGS);

  // Send CTRL to the core
  // One value is in flight at a time. A write while the core has not yet acknowledged the last one
  // waits, and only the newest value is sent, so ENABLE and STEPS never change while the core takes them.
  assign ctrl_outstanding = ctrl_request_q ^ ctrl_ack_sync;
  assign ctrl_send = (write_ctrl || ctrl_pending_q) && !ctrl_outstanding && !handshakes_busy;
  assign ctrl_value = write_ctrl ? ahb_hwdata[0] : ctrl_q;
  assign ctrl_raise = ctrl_send && ctrl_value && !enable_q;

  // Define the handshakes
  // Neither reset changes a request toggle by itself, so a request in flight completes and none is
  // repeated. To define both handshakes at power-up, a fab reset during which the core is seen in reset
  // asks the core to hold its side of both at 0. Once the hold is seen, the request toggles and their
  // acknowledges are set to 0 as well, so both sides agree, and no value is sent until the core has let
  // go again.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && in_reset_sync) begin
      define_request_q <= 1'b1;
    end else if (held_seen_q) begin
      define_request_q <= 1'b0;
    end
  end

  // The fab reset clears the view of the hold, so that only a hold taken after it defines the toggles
  tc_sync u_held_sync (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .async_in (held_q),
    .sync_out (held_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      held_seen_q <= 1'b0;
    end else begin
      held_seen_q <= held_sync;
    end
  end

  assign handshakes_define = define_request_q && held_seen_q;
  assign handshakes_busy = define_request_q || held_seen_q;

  // Write CTRL and STEPS
  // A fab reset leaves ENABLE = 0 pending, sent like a write from the release.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_q <= 1'b0;
      enable_q <= 1'b0;
      steps_q <= 16'd1;
      ctrl_pending_q <= 1'b1;
    end else begin
      if (write_ctrl) begin
        ctrl_q <= ahb_hwdata[0];
      end
      if (write_steps && !ctrl_q && (ahb_hwdata[15:0] != 16'd0)) begin
        steps_q <= ahb_hwdata[15:0];
      end
      if (ctrl_send) begin
        enable_q <= ctrl_value;
        ctrl_pending_q <= 1'b0;
      end else if (write_ctrl) begin
        ctrl_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (handshakes_define) begin
      ctrl_request_q <= 1'b0;
    end else if (fab_rst_n && ctrl_send) begin
      ctrl_request_q <= !ctrl_request_q;
    end
  end

  // Hand STEPS to the core
  // This register has no reset and loads only when a send raises ENABLE, so it is stable whenever the
  // core captures it. The load decision comes from registers alone, not from the reset pin, so a fab
  // reset asserted at any time loads all bits or none.
  always_ff @(posedge fab_clk) begin
    if (ctrl_raise) begin
      steps_transfer_q <= steps_q;
    end
  end

  // Bring core levels across
  tc_sync u_in_reset_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (core_in_reset),
    .sync_out (in_reset_sync)
  );

  tc_sync u_active_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (active_q),
    .sync_out (active_sync)
  );

  tc_sync #(
    .WIDTH (2)
  ) u_flags_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (flags_q),
    .sync_out (flags_sync)
  );

  tc_sync u_done_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (done_toggle),
    .sync_out (done_sync)
  );

  tc_sync u_clear_ack_sync (
    .clk      (fab_clk),
    .rst_n    (!handshakes_define),
    .async_in (clear_ack_q),
    .sync_out (clear_ack_sync)
  );

  tc_sync u_ctrl_ack_sync (
    .clk      (fab_clk),
    .rst_n    (!handshakes_define),
    .async_in (ctrl_echo_q[2]),
    .sync_out (ctrl_ack_sync)
  );

  // Count completed sets
  // The gate trails CORE_IN_RESET by two cycles, so a toggle from a set that completed as the reset began
  // is still counted. The core clears the toggle in a long reset only after it sees the gate closed.
  always_ff @(posedge fab_clk) begin
    fab_run_q <= fab_rst_n;
    done_copy_q <= done_sync;
    jobs_gate_q <= {jobs_gate_q[0], in_reset_sync};
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      jobs_q <= '0;
    end else if (fab_run_q && !jobs_gate_q[1] && (done_sync != done_copy_q)) begin
      jobs_q <= jobs_q + 16'd1;
    end
  end

  // Send FLAGS clears
  // One clear is in flight at a time. Its mask stays in the register until the next one is sent, and the
  // acknowledge passes one more flop so that the cleared flags have arrived before the bits unmask. The
  // bits are masked only while a clear sent since the last acknowledge waits, because the core's hold
  // during a handshake define can make the acknowledge differ from the request with nothing in flight.
  assign clear_outstanding = clear_request_q ^ clear_ack_seen_q;
  assign clear_send = !clear_outstanding && (clear_pending_q != 2'd0) && !handshakes_busy;

  always_ff @(posedge fab_clk) begin
    if (handshakes_define) begin
      clear_ack_seen_q <= 1'b0;
    end else begin
      clear_ack_seen_q <= clear_ack_sync;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      clear_pending_q <= '0;
    end else begin
      if (clear_send) begin
        clear_pending_q <= write_flags ? ahb_hwdata[1:0] : 2'd0;
      end else if (write_flags) begin
        clear_pending_q <= clear_pending_q | ahb_hwdata[1:0];
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (handshakes_define) begin
      clear_waiting_q <= 1'b0;
    end else if (fab_rst_n && clear_send) begin
      clear_waiting_q <= 1'b1;
    end else if (!clear_outstanding) begin
      clear_waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (handshakes_define) begin
      clear_request_q <= 1'b0;
    end else if (fab_rst_n && clear_send) begin
      clear_request_q <= !clear_request_q;
    end
  end

  // The mask loads from registers alone, so a fab reset asserted at any time loads all bits or none, and
  // only while no clear is outstanding, when the core does not read it.
  always_ff @(posedge fab_clk) begin
    if (clear_send) begin
      clear_mask_q <= clear_pending_q;
    end
  end

  // Read registers
  assign busy = ctrl_q || ctrl_pending_q || ctrl_outstanding || active_sync;
  assign flags_read = flags_sync & ~(clear_pending_q | (clear_mask_q & {2{clear_outstanding && clear_waiting_q}}));

  always_comb begin
    read_data = '0;
    if (read_valid_q) begin
      case (offset_q)
        OFFSET_ID: read_data = ID_VALUE;
        OFFSET_CTRL: read_data = {31'd0, ctrl_q};
        OFFSET_STEPS: read_data = {16'd0, steps_q};
        OFFSET_STATUS: read_data = {30'd0, in_reset_sync, busy};
        OFFSET_JOBS: read_data = {16'd0, jobs_q};
        OFFSET_FLAGS: read_data = {30'd0, flags_read};
        default: read_data = '0;
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = read_data;
  assign unused_bits = ^{ahb_hwdata[31:16], ahb_htrans[0]};

  // Bring ENABLE and the clear request into the core
  tc_sync u_enable_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (enable_q),
    .sync_out (enable_sync)
  );

  tc_sync u_clear_request_sync (
    .clk      (core_clk),
    .rst_n    (!hold_next),
    .async_in (clear_request_q),
    .sync_out (clear_request_sync)
  );

  tc_sync u_ctrl_request_sync (
    .clk      (core_clk),
    .rst_n    (!hold_next),
    .async_in (ctrl_request_q),
    .sync_out (ctrl_request_sync)
  );

  tc_sync u_done_clear_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (jobs_gate_q[1]),
    .sync_out (done_clear_ok)
  );

  // Hold the core's side of the handshakes
  // The hold starts two cycles after the request is seen, so that a FLAGS clear sent before the fab
  // reset has been taken, and it ends when the request is withdrawn. The request synchronizers, the echo
  // and the clear acknowledge then read 0 from the edge at which the hold is reported.
  tc_sync u_define_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (define_request_q),
    .sync_out (define_request_sync)
  );

  assign hold_next = define_request_sync && (held_q || define_request_seen_q);

  always_ff @(posedge core_clk) begin
    define_request_seen_q <= define_request_sync;
    held_q <= hold_next;
  end

  // Echo the CTRL request
  // The echo trails the request by three cycles. ENABLE, sent with the request, has then passed its own
  // synchronizer, and ACTIVE already covers any set that it opened. A core reset leaves the echo alone,
  // so that it neither holds nor drops an acknowledge.
  always_ff @(posedge core_clk) begin
    if (hold_next) begin
      ctrl_echo_q <= '0;
    end else begin
      ctrl_echo_q <= {ctrl_echo_q[1:0], ctrl_request_sync};
    end
  end

  // Capture STEPS as ENABLE rises
  // The core acts on ENABLE one flop after the synchronizer, so the ports can compute ready for the next
  // cycle from the synchronizer's output.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_seen_q <= 1'b0;
      core_last_step_q <= '0;
    end else begin
      enable_seen_q <= enable_sync;
      if (enable_sync && !enable_seen_q) begin
        core_last_step_q <= steps_transfer_q - 16'd1;
      end
    end
  end

  // Hold the flags and take clears
  // A core reset clears the flags and acknowledges whatever request it sees, so that it neither drops
  // nor repeats one.
  assign clear_now = clear_request_sync ^ clear_ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flags_q <= '0;
    end else if (clear_now) begin
      flags_q <= (flags_q & ~clear_mask_q) | {inf_event, nan_event};
    end else begin
      flags_q <= flags_q | {inf_event, nan_event};
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_next) begin
      clear_ack_q <= 1'b0;
    end else if (!core_rst_n || clear_now) begin
      clear_ack_q <= clear_request_sync;
    end
  end

  // Report ENABLE or an open set
  assign open_sets_next = open_sets_q + {3'd0, set_start} - {3'd0, set_done};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_sets_q <= '0;
      active_q <= 1'b0;
    end else begin
      open_sets_q <= open_sets_next;
      active_q <= enable_sync || (open_sets_next != 4'd0);
    end
  end

  // Arm the checks at the first reset
  // The flag starts clear in simulation, so that a random start state raises no alarm before
  // the reset has acted. Synthesis drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check invariants
  always_ff @(posedge core_clk) begin
    if (core_rst_n && checks_armed) begin
      assert (!(set_done && (open_sets_q == 4'd0))) else $error("set completed with no set open");
      assert (!(set_start && (open_sets_q == 4'd15))) else $error("open set count overflow");
    end
  end

  assign enable_next = enable_sync;
  assign core_last_step = core_last_step_q;

endmodule
