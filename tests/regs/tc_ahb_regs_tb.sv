// Register block testbench

module tc_ahb_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real FabPeriod = 2.5;

  // Core clock periods in ps, from 1.25 GHz down to 100 MHz
  localparam int RatioCount = 7;
  localparam int CorePeriodsPs[RatioCount] = '{800, 1111, 2500, 3333, 4000, 5000, 10000};
  localparam int PhaseCount = 3;
  localparam int Repeats = 4;
  localparam int VariantCount = 4;
  localparam int ShownErrors = 5;

  localparam logic [11:0] CtrlAddress   = 12'h004;
  localparam logic [11:0] StepsAddress  = 12'h008;
  localparam logic [11:0] StatusAddress = 12'h00C;
  localparam logic [11:0] FlagsAddress  = 12'h014;

  // FLAGS clear followed by a fab reset: core periods in ps (900 MHz, and four times fab_clk), the fab
  // cycles from the end of the clear's data phase to the first edge that samples the reset low, and the
  // reset's length in fab edges
  localparam int FlagsPeriodCount = 2;
  localparam int FlagsPeriodsPs[FlagsPeriodCount] = '{1111, 625};
  localparam int FlagsResetAfterMax = 8;
  localparam int FlagsResetEdgesMin = 4;
  localparam int FlagsResetEdgesMax = 6;

  // Fab reset during a core reset: core period in ps (250 MHz), the fab edges from a sent CTRL write to the
  // first edge that samples the reset low, the reset's length in fab edges, and the reads that follow the
  // bound on BUSY
  localparam int InResetPeriodPs = 4000;
  localparam int InResetAfterMin = 2;
  localparam int InResetAfterMax = 4;
  localparam int InResetEdgesMin = 4;
  localparam int InResetEdgesMax = 6;
  localparam int InResetQuietReads = 20;

  // FLAGS across a fab reset that defines the handshakes: core period in ps (900 MHz), the reset's length
  // in fab edges, and the FLAGS reads from F on
  localparam int DefinePeriodPs = 1111;
  localparam int DefineEdgesMin = 4;
  localparam int DefineEdgesMax = 6;
  localparam int DefineReads = 40;

  typedef enum int {
    BackToBack,
    ReadsBetween,
    IdleGaps,
    IgnoredWrites
  } variant_e;

  // Unit pins
  logic        fab_clk       = 1'b0;
  logic        fab_rst_n     = 1'b0;
  logic        ahb_hsel      = 1'b0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'b010;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        core_in_reset = 1'b1;
  logic        enable_next;
  logic [15:0] core_last_step;
  logic        done_clear_ok;

  // No set is ever started, so ACTIVE follows the core's ENABLE alone and BUSY has no set to wait for.
  // The flag events are raised only by the FLAGS cases at the end.
  logic        set_start     = 1'b0;
  logic        set_done      = 1'b0;
  logic        done_toggle   = 1'b0;
  logic        nan_event     = 1'b0;
  logic        inf_event     = 1'b0;

  // Hold CORE_IN_RESET high with the core running, as the fab side sees it for a few cycles after each
  // core reset
  logic        in_reset_forced = 1'b0;

  tc_ahb_regs #(
    .TILE_COUNT (16)
  ) dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_in_reset  (core_in_reset || in_reset_forced),
    .set_start      (set_start),
    .set_done       (set_done),
    .done_toggle    (done_toggle),
    .nan_event      (nan_event),
    .inf_event      (inf_event),
    .enable_next    (enable_next),
    .core_last_step (core_last_step),
    .done_clear_ok  (done_clear_ok)
  );

  // The unit is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Clocks
  always #(FabPeriod / 2.0) fab_clk = !fab_clk;

  int   core_period_ps = 2500;
  real  core_period    = 2.5;
  logic core_running   = 1'b0;

  always begin
    wait (core_running);
    core_clk = 1'b1;
    #(real'(core_period_ps / 2) / 1000.0);
    core_clk = 1'b0;
    #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
  end

  // Report reset until six edges after release, when the core's ports open
  int  release_edges     = 0;
  real in_reset_end_time = 1.0e9;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      release_edges <= 0;
      core_in_reset <= 1'b1;
      in_reset_end_time = 1.0e9;
    end else if (release_edges < 6) begin
      release_edges <= release_edges + 1;
    end else if (core_in_reset) begin
      core_in_reset <= 1'b0;
      in_reset_end_time = $realtime;
    end
  end

  // Random numbers, the same on every simulator
  int unsigned seed = 1;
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

  function automatic logic [15:0] random_steps();
    case (below(8))
      0: return 16'd1;
      1: return 16'hFFFF;
      default: return 16'(1 + below(65535));
    endcase
  endfunction

  // Checks
  // Show the first few failures of each kind, a kind being the message up to its first digit or colon, so
  // that a fault that fails one check often does not hide the other checks it fails.
  int checks = 0;
  int failed = 0;
  int shown[string];

  function automatic string message_kind(input string message);
    for (int i = 0; i < message.len(); i++) begin
      if ((message[i] >= "0" && message[i] <= "9") || message[i] == ":") return message.substr(0, i - 1);
    end
    return message;
  endfunction

  function automatic void check(input logic condition, input string message);
    string kind;
    checks++;
    if (condition !== 1'b1) begin
      failed++;
      kind = message_kind(message);
      if (!shown.exists(kind)) shown[kind] = 0;
      if (shown[kind] < ShownErrors) begin
        shown[kind]++;
        $error("%0.3f ns: %s", $realtime, message);
      end
    end
  endfunction

  // Model of the registers
  // Sends are known only as a window [send_low, send_high]: the echo takes at least four core cycles and
  // one fab cycle, and at most six core cycles and three fab cycles (the core sees a value within three
  // core cycles and echoes it three cycles later, and the echo's synchronizer is taken to need up to three).
  logic        enable_model;
  logic [15:0] steps_model;
  real         send_low;
  real         send_high;
  real         last_ctrl_time;
  logic [15:0] epoch_steps[$];
  real         epoch_start[$];
  int          ignored_writes;

  function automatic real echo_low(input real sent);
    return sent + 4.0 * core_period + FabPeriod;
  endfunction

  function automatic real echo_high(input real sent);
    return sent + 6.0 * core_period + 3.0 * FabPeriod;
  endfunction

  function automatic real settle_time();
    return 12.0 * FabPeriod + 12.0 * core_period;
  endfunction

  function automatic void model_reset(input real release_time);
    enable_model = 1'b0;
    steps_model = 16'd1;
    send_low = release_time;
    send_high = release_time;
    last_ctrl_time = release_time;
  endfunction

  // Transfer register watch
  // The register must hold from the fab edge that raises ENABLE to the core edge that captures it. This is
  // checked on the unit's registers, because a zero-delay simulation captures the old value even when a
  // reload lands on the capture edge, where silicon can capture a mix of both.
  logic watch_on     = 1'b0;
  logic capture_owed = 1'b0;
  real  raise_time   = 0.0;
  real  capture_time = -1.0;

  always @(posedge dut.enable_q) begin
    if (watch_on) begin
      check(!capture_owed, $sformatf("STEPS transfer register reloaded by an ENABLE rise before the core captured the rise at %0.3f ns",
                                     raise_time));
      capture_owed = 1'b1;
      raise_time = $realtime;
    end
  end

  always @(dut.steps_transfer_q) begin
    if (watch_on) begin
      check(!((capture_owed && $realtime > raise_time) || $realtime == capture_time),
            $sformatf("STEPS transfer register reloaded while the core had still to capture the ENABLE rise of %0.3f ns (new value %04h)",
                      raise_time, dut.steps_transfer_q));
    end
  end

  always @(posedge core_clk) begin
    if (watch_on && core_rst_n && dut.enable_sync === 1'b1 && dut.enable_seen_q === 1'b0) begin
      capture_owed = 1'b0;
      capture_time = $realtime;
    end
  end

  // Core view of ENABLE and STEPS
  logic monitor_on       = 1'b0;
  logic enable_seen      = 1'b0;
  logic level_counted    = 1'b0;
  int   level_cycles     = 0;
  logic capture_due      = 1'b0;
  real  last_core_edge   = 0.0;
  real  rise_edge        = 0.0;
  int   last_epoch       = -1;
  int   rises            = 0;
  int   falls            = 0;

  // Check the value held after a rise against the ENABLE = 1 write that raised it
  // The first rise comes from the first write, sent at once from a quiet bus. A later one needs a send of
  // 0 in between, so it comes from a later write, made before the rise.
  function automatic void check_capture(input real capture_edge);
    int chosen;
    chosen = -1;
    if (epoch_steps.size() == 0) begin
      check(1'b0, "ENABLE rose at the core with no ENABLE = 1 write");
      return;
    end
    if (last_epoch < 0) begin
      chosen = 0;
      check(capture_edge <= epoch_start[0] + 3.0 * core_period + 0.0005,
            $sformatf("core took %0.3f ns to capture STEPS, more than three core cycles after the ENABLE = 1 write at %0.3f ns",
                      capture_edge - epoch_start[0], epoch_start[0]));
    end else begin
      for (int j = last_epoch + 1; j < epoch_steps.size(); j++) begin
        if (epoch_start[j] < rise_edge && chosen < 0 && core_last_step === epoch_steps[j] - 16'd1) chosen = j;
      end
      if (chosen < 0) begin
        check(1'b0, $sformatf("core captured a wrong STEPS value at a later ENABLE rise: %04h (last step %04h), expected one written after %04h",
                              core_last_step + 16'd1, core_last_step, epoch_steps[last_epoch]));
        return;
      end
    end
    check(core_last_step === epoch_steps[chosen] - 16'd1,
          $sformatf("core captured a wrong STEPS value at the ENABLE rise of %0.3f ns: %04h (last step %04h), expected %04h",
                    rise_edge, core_last_step + 16'd1, core_last_step, epoch_steps[chosen]));
    last_epoch = chosen;
  endfunction

  always @(posedge core_clk) begin
    if (!monitor_on || !core_rst_n) begin
      enable_seen = enable_next;
      level_counted = 1'b0;
      capture_due = 1'b0;
    end else begin
      if (capture_due) begin
        capture_due = 1'b0;
        check_capture(last_core_edge);
      end
      if (enable_next !== enable_seen) begin
        if (level_counted) begin
          check(level_cycles >= 3, $sformatf("core saw ENABLE = %0b for %0d core cycles, fewer than three",
                                             enable_seen, level_cycles));
        end
        level_counted = 1'b1;
        level_cycles = 1;
        enable_seen = enable_next;
        if (enable_next === 1'b1) begin
          rises++;
          rise_edge = last_core_edge;
          capture_due = 1'b1;
        end else begin
          falls++;
        end
      end else begin
        level_cycles++;
      end
    end
    last_core_edge = $realtime;
  end

  // AHB-Lite transfers
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    int          idle;
  } transfer_t;

  transfer_t   queue[$];
  int          steps_in_window;
  int          enable_in_window;
  real         last_write_time;
  logic [31:0] flags_read_value;

  // Reads kept out of the model, with the edge that began each data phase
  logic [31:0] read_values[$];
  real         read_starts[$];

  function automatic void add(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input int idle = 0);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.idle = idle;
    queue.push_back(item);
  endfunction

  // Apply a write at the end of its data phase
  function automatic void apply_write(input transfer_t item, input real written);
    real low;
    real high;
    if (item.address == CtrlAddress) begin
      if (written < send_high) begin
        low = (written > send_low) ? written : send_low;
        high = echo_high(send_high);
      end else if (written < echo_low(send_low)) begin
        low = echo_low(send_low);
        high = echo_high(send_high);
      end else begin
        low = written;
        high = (written > echo_high(send_high)) ? written : echo_high(send_high);
      end
      send_low = low;
      send_high = high;
      last_ctrl_time = written;
      if (item.data[0] && !enable_model) begin
        if (epoch_steps.size() > 0 && capture_owed) enable_in_window++;
        epoch_steps.push_back(steps_model);
        epoch_start.push_back(written);
      end
      enable_model = item.data[0];
    end else if (item.address == StepsAddress) begin
      if (enable_model || item.data[15:0] == 16'd0) begin
        ignored_writes++;
      end else begin
        if (epoch_steps.size() > 0 && capture_owed) steps_in_window++;
        steps_model = item.data[15:0];
      end
    end
  endfunction

  // Compare a read whose data phase began at the given edge
  function automatic void check_read(input transfer_t item, input logic [31:0] data, input real started);
    logic must_busy;
    logic must_idle;
    case (item.address)
      CtrlAddress: check(data === {31'd0, enable_model}, $sformatf("CTRL read back as %08h, expected ENABLE %0b", data, enable_model));
      StepsAddress: check(data === {16'd0, steps_model}, $sformatf("STEPS read back as %08h, expected %04h", data, steps_model));
      StatusAddress: begin
        must_busy = enable_model || started < echo_low(send_low);
        must_idle = !enable_model && started >= last_ctrl_time + settle_time();
        check(data[31:2] === 30'd0 && data[0] !== 1'bx, $sformatf("STATUS read back as %08h, with a bit above CORE_IN_RESET set or BUSY unknown", data));
        if (started >= in_reset_end_time + 3.0 * FabPeriod) begin
          check(data[1] === 1'b0, $sformatf("STATUS.CORE_IN_RESET read as 1 with the core out of reset since %0.3f ns",
                                             in_reset_end_time));
        end
        if (must_busy) begin
          check(data[0] === 1'b1, $sformatf("STATUS.BUSY read as 0 before the last CTRL value's echo could arrive (ENABLE %0b, echo due from %0.3f ns)",
                                             enable_model, echo_low(send_low)));
        end
        if (must_idle) begin
          check(data[0] === 1'b0, $sformatf("STATUS.BUSY still read as 1 more than twelve fab and twelve core cycles after the last CTRL write at %0.3f ns",
                                             last_ctrl_time));
        end
      end
      FlagsAddress: flags_read_value = data;
      default: ;
    endcase
  endfunction

  // Run the queued transfers, pipelined, from just after a fab edge
  task automatic run_transfers(input logic modelled = 1'b1);
    transfer_t current;
    logic      current_valid;
    logic      presented;
    int        idle_left;
    real       data_start;
    current_valid = 1'b0;
    idle_left = (queue.size() != 0) ? queue[0].idle : 0;
    while (queue.size() != 0 || current_valid) begin
      ahb_hwdata <= (current_valid && current.write) ? current.data : 32'd0;
      presented = queue.size() != 0 && idle_left == 0;
      if (presented) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= queue[0].address;
        ahb_hwrite <= queue[0].write;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        if (queue.size() != 0) idle_left--;
      end
      data_start = $realtime;
      @(posedge fab_clk);

      // Finish the data phase that ends at this edge
      if (current_valid) begin
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
              $sformatf("transfer answered HREADYOUT %0b HRESP %0b at offset %03h", ahb_hreadyout, ahb_hresp, current.address));
        if (current.write) begin
          if (modelled) apply_write(current, $realtime);
          last_write_time = $realtime;
        end else if (modelled) begin
          check_read(current, ahb_hrdata, data_start);
        end else begin
          read_values.push_back(ahb_hrdata);
          read_starts.push_back(data_start);
        end
      end

      current_valid = presented;
      if (presented) begin
        current = queue.pop_front();
        idle_left = (queue.size() != 0) ? queue[0].idle : 0;
      end
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'd0;
  endtask

  // Read STATUS back to back until BUSY must have fallen
  task automatic poll_status();
    int reads;
    reads = int'((last_ctrl_time + settle_time() - $realtime) / FabPeriod) + 3;
    if (reads < 3) reads = 3;
    for (int n = 0; n < reads; n++) add(1'b0, StatusAddress, 32'd0);
    run_transfers();
  endtask

  // Restart both domains at a new core period and phase
  // Both resets are held for a round trip of the CTRL request, whose synchronizers and echo have no reset.
  task automatic restart(input int period_ps, input int phase_ps);
    monitor_on = 1'b0;
    watch_on = 1'b0;
    capture_owed = 1'b0;
    @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    if (core_running) @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_running = 1'b0;
    #20.0;

    core_period_ps = period_ps;
    core_period = real'(period_ps) / 1000.0;
    @(posedge fab_clk);
    #(real'(phase_ps) / 1000.0);
    core_running = 1'b1;
    repeat (16) @(posedge core_clk);
    repeat (16) @(posedge fab_clk);

    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (8) @(posedge core_clk);
    check(enable_next === 1'b0, "core sees ENABLE = 1 while the fab reset is held");
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    @(posedge fab_clk);
    model_reset($realtime);
    epoch_steps.delete();
    epoch_start.delete();
    watch_on = 1'b1;
    monitor_on = 1'b1;

    // Read the reset values and wait for the reset's ENABLE = 0 to be echoed
    add(1'b0, StepsAddress, 32'd0);
    add(1'b0, CtrlAddress, 32'd0);
    poll_status();
  endtask

  // One sequence: ENABLE 1, 0, 1 with a new STEPS value between
  task automatic run_sequence(input variant_e variant, output logic second_rise);
    logic [15:0] first_steps;
    logic [15:0] second_steps;
    logic [15:0] ignored_steps;
    logic [15:0] upper_bits;
    int          capture_gaps;
    int          echo_gaps;
    int          rises_before;
    int          falls_before;

    epoch_steps.delete();
    epoch_start.delete();
    last_epoch = -1;
    rises_before = rises;
    falls_before = falls;
    first_steps = random_steps();
    do second_steps = random_steps(); while (second_steps == first_steps);

    case (variant)
      BackToBack: begin
        add(1'b1, StepsAddress, {16'd0, first_steps});
        add(1'b1, CtrlAddress, 32'd1);
        add(1'b1, CtrlAddress, 32'd0);
        add(1'b1, StepsAddress, {16'd0, second_steps});
        add(1'b1, CtrlAddress, 32'd1);
      end
      ReadsBetween: begin
        add(1'b1, StepsAddress, {16'd0, first_steps});
        add(1'b1, CtrlAddress, 32'd1);
        add(1'b0, CtrlAddress, 32'd0);
        add(1'b0, StatusAddress, 32'd0);
        add(1'b1, CtrlAddress, 32'd0);
        add(1'b0, CtrlAddress, 32'd0);
        add(1'b0, StatusAddress, 32'd0);
        add(1'b1, StepsAddress, {16'd0, second_steps});
        add(1'b0, StepsAddress, 32'd0);
        add(1'b0, StatusAddress, 32'd0);
        add(1'b1, CtrlAddress, 32'd1);
        add(1'b0, CtrlAddress, 32'd0);
        add(1'b0, StatusAddress, 32'd0);
      end
      IdleGaps: begin
        // Place ENABLE = 0 and STEPS over the capture, and the last ENABLE = 1 up to the echo of the 0
        capture_gaps = int'(3.0 * core_period / FabPeriod) + 2;
        echo_gaps = int'((10.0 * core_period + 5.0 * FabPeriod) / FabPeriod) + 2;
        add(1'b1, StepsAddress, {16'd0, first_steps});
        add(1'b1, CtrlAddress, 32'd1, below(3));
        add(1'b1, CtrlAddress, 32'd0, below(capture_gaps));
        add(1'b1, StepsAddress, {16'd0, second_steps}, below(capture_gaps));
        add(1'b1, CtrlAddress, 32'd1, below(echo_gaps));
      end
      IgnoredWrites: begin
        // Write STEPS while ENABLE is 1, and with bits [15:0] at 0 and upper bits set
        ignored_steps = random_steps();
        upper_bits = 16'(random32()) | 16'h0001;
        add(1'b1, StepsAddress, {16'd0, first_steps});
        add(1'b1, CtrlAddress, 32'd1);
        add(1'b1, StepsAddress, {upper_bits, ignored_steps});
        add(1'b1, CtrlAddress, 32'd0);
        add(1'b1, StepsAddress, {16'd0, second_steps});
        add(1'b1, StepsAddress, {upper_bits, 16'd0});
        add(1'b1, CtrlAddress, 32'd1);
        add(1'b1, StepsAddress, {16'd0, ignored_steps ^ 16'h8000});
        add(1'b0, StepsAddress, 32'd0);
      end
      default: ;
    endcase
    run_transfers();

    // Let the last value settle, then read back with ENABLE still 1
    while ($realtime < last_ctrl_time + settle_time() + FabPeriod) @(posedge fab_clk);
    add(1'b0, StatusAddress, 32'd0);
    add(1'b0, CtrlAddress, 32'd0);
    add(1'b0, StepsAddress, 32'd0);
    run_transfers();
    check(enable_next === 1'b1, "core does not see ENABLE = 1 once the sequence has settled");
    check(rises - rises_before >= 1, "core saw no ENABLE rise in the sequence");
    check(!capture_owed, "an ENABLE rise was never captured by the core");
    if (last_epoch >= 0) begin
      check(core_last_step === epoch_steps[last_epoch] - 16'd1,
            $sformatf("core holds a wrong last step after the sequence: %04h, expected %04h", core_last_step,
                      epoch_steps[last_epoch] - 16'd1));
    end
    second_rise = rises - rises_before >= 2;
    check(rises - rises_before == falls - falls_before + 1,
          $sformatf("core saw %0d ENABLE rises and %0d falls in the sequence", rises - rises_before, falls - falls_before));

    // Clear ENABLE and wait for BUSY to fall
    add(1'b1, CtrlAddress, 32'd0);
    run_transfers();
    poll_status();
    check(enable_next === 1'b0, "core still sees ENABLE = 1 after BUSY has had time to fall");
  endtask

  // FLAGS clear, then a fab reset
  // Both flags are set and cleared by a write whose data phase ends at W. A result beat with a NaN and an
  // infinite lane moves once the clear has reached the core, more than three fab cycles plus three core
  // cycles after W, and sets both flags again. The fab reset, first sampled low reset_after fab edges
  // after W, must neither drop those flags nor repeat the clear. FLAGS then reads 3, and after a clear of
  // NAN_RESULT, 2.
  task automatic pulse_flag_events();
    @(posedge core_clk);
    nan_event <= 1'b1;
    inf_event <= 1'b1;
    @(posedge core_clk);
    nan_event <= 1'b0;
    inf_event <= 1'b0;
  endtask

  task automatic flags_reset_case(input int reset_after, input int reset_edges, output logic [31:0] first,
                                  output logic [31:0] second);
    real beat_due;
    pulse_flag_events();
    repeat (6) @(posedge fab_clk);
    add(1'b0, FlagsAddress, 32'd0);
    run_transfers();
    check(flags_read_value === 32'd3, $sformatf("FLAGS read %08h with both flag events seen, expected 3", flags_read_value));

    add(1'b1, FlagsAddress, 32'd3);
    run_transfers();
    beat_due = last_write_time + 3.0 * FabPeriod + 3.0 * core_period;
    fork
      begin
        while ($realtime <= beat_due) @(posedge core_clk);
        pulse_flag_events();
      end
      begin
        repeat (reset_after - 1) @(posedge fab_clk);
        fab_rst_n <= 1'b0;
        repeat (reset_edges) @(posedge fab_clk);
        fab_rst_n <= 1'b1;
        @(posedge fab_clk);
        model_reset($realtime);
      end
    join

    repeat (8) @(posedge fab_clk);
    add(1'b0, FlagsAddress, 32'd0);
    run_transfers();
    first = flags_read_value;
    add(1'b1, FlagsAddress, 32'd1);
    run_transfers();
    repeat (12) @(posedge fab_clk);
    add(1'b0, FlagsAddress, 32'd0);
    run_transfers();
    second = flags_read_value;
    check(first === 32'd3 && second === 32'd2,
          $sformatf("FLAGS read after a FLAGS clear and a fab reset %0d fab cycles after it, %0d edges long, at core_clk %0.1f MHz: %0d, then %0d after clearing NAN_RESULT; expected 3, then 2",
                    reset_after, reset_edges, 1.0e3 / core_period, first, second));

    // Leave both flags clear for the next case
    add(1'b1, FlagsAddress, 32'd3);
    run_transfers();
    repeat (12) @(posedge fab_clk);
  endtask

  // Read STATUS until the bits under mask read as value
  task automatic wait_status(input logic [1:0] mask, input logic [1:0] value, input string what);
    int         limit;
    logic [1:0] seen;
    limit = int'(settle_time() / FabPeriod) + 8;
    seen = 2'bxx;
    for (int n = 0; n < limit && (seen & mask) !== value; n++) begin
      read_values.delete();
      read_starts.delete();
      add(1'b0, StatusAddress, 32'd0);
      run_transfers(1'b0);
      seen = read_values[0][1:0];
    end
    check((seen & mask) === value, $sformatf("STATUS did not show %s in a core reset within %0d reads", what, limit));
  endtask

  // Fab reset during a core reset
  // The core stays in reset. A CTRL write of 0 is sent at W0, the end of its data phase, and the fab reset
  // is first sampled low reset_after edges later, for reset_edges edges. A second CTRL write of 0 has its
  // address phase at F, the first edge that samples the reset high, and ends at W1. STATUS is then read in
  // every fab cycle. BUSY must read 1 until the echo of the value sent at W1 can arrive, four core cycles
  // plus one fab cycle after W1, must not rise again once it has fallen, and must read 0 from twelve fab
  // plus twelve core cycles after W1.
  // These reads bypass check_read. Its model sends the reset's own ENABLE = 0 at F, whereas after a fab
  // reset that sees CORE_IN_RESET nothing is sent until the handshakes are defined, and the write at F
  // replaces that value, so the model would ask for BUSY over a round trip that the interface does not give.
  task automatic in_reset_case(input int reset_after, input int reset_edges, input int toggle,
                               output int fall_read);
    string setting;
    real   written;
    real   echo_due;
    real   quiet_due;
    int    reads;
    int    read;
    logic  busy;

    setting = $sformatf("reset first sampled low %0d fab cycles after a sent CTRL write, %0d edges long, CTRL request toggle %0d before that write",
                        reset_after, reset_edges, toggle);

    // Send CTRL = 0 at W0 with nothing in flight
    wait_status(2'b01, 2'b00, "BUSY = 0");
    add(1'b1, CtrlAddress, 32'd0);
    run_transfers(1'b0);

    // Reset the fab side, then write CTRL = 0 at F and read STATUS from W1 on
    repeat (reset_after - 1) @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    repeat (reset_edges) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    reads = int'(settle_time() / FabPeriod) + InResetQuietReads;
    read_values.delete();
    read_starts.delete();
    add(1'b1, CtrlAddress, 32'd0);
    add(1'b0, StatusAddress, 32'd0, 1);
    for (int n = 1; n < reads; n++) add(1'b0, StatusAddress, 32'd0);
    run_transfers(1'b0);
    written = last_write_time;

    // Check each read by the edge W1 + read that ends its address phase
    echo_due = written + 4.0 * core_period + FabPeriod;
    quiet_due = written + settle_time();
    fall_read = -1;
    for (int n = 0; n < read_values.size(); n++) begin
      read = int'((read_starts[n] - written) / FabPeriod);
      busy = read_values[n][0];
      check(read_values[n][31:1] === 31'd1 && busy !== 1'bx,
            $sformatf("STATUS in a core reset read as %08h at W1 + %0d, expected CORE_IN_RESET 1, BUSY known and bits [31:2] 0 (%s)",
                      read_values[n], read, setting));
      if (read_starts[n] < echo_due) begin
        check(busy === 1'b1,
              $sformatf("STATUS.BUSY in a core reset read as 0 at W1 + %0d, %0.1f ns after the CTRL write that followed a fab reset, before its echo could arrive at %0.1f ns (%s)",
                        read, read_starts[n] - written, echo_due - written, setting));
      end
      if (fall_read >= 0) begin
        check(busy === 1'b0,
              $sformatf("STATUS.BUSY in a core reset rose again at W1 + %0d after reading 0 at W1 + %0d (%s)",
                        read, fall_read, setting));
      end else if (busy === 1'b0) begin
        fall_read = read;
      end
      if (read_starts[n] >= quiet_due) begin
        check(busy === 1'b0,
              $sformatf("STATUS.BUSY in a core reset still read as 1 at W1 + %0d, more than twelve fab and twelve core cycles after the CTRL write that followed a fab reset (%s)",
                        read, setting));
      end
    end
  endtask

  // Count the edges at which the fab side defines the handshakes
  logic define_watch = 1'b0;
  int   defines      = 0;
  real  define_time  = 0.0;

  always @(posedge fab_clk) begin
    if (define_watch && dut.handshakes_define === 1'b1) begin
      defines++;
      define_time = $realtime;
    end
  end

  // FLAGS clear of both bits, read back once acknowledged
  // The FLAGS request toggle cannot be read, so it is derived: a define sets it to 0 and each clear flips it.
  logic clear_toggle;

  task automatic clear_both_flags(input string setting);
    add(1'b1, FlagsAddress, 32'd3);
    run_transfers();
    clear_toggle = !clear_toggle;
    while ($realtime < last_write_time + settle_time()) @(posedge fab_clk);
    add(1'b0, FlagsAddress, 32'd0);
    run_transfers();
    check(flags_read_value === 32'd0, $sformatf("FLAGS clear of both bits around a handshake define left FLAGS at %08h, expected 0 (%s)",
                                                flags_read_value, setting));
  endtask

  // FLAGS across a fab reset that defines the handshakes
  // Clears of both bits are sent and acknowledged until the request toggle is at toggle, with the mask of 3 left
  // in the register, and both flags are then set again. With the core out of reset but CORE_IN_RESET high,
  // a fab reset of reset_edges edges defines the handshakes. FLAGS is read in every fab cycle from F, the
  // first edge that samples the reset high, and must read 3 throughout, because the flags are sticky and
  // no clear is pending or sent. Once CORE_IN_RESET falls, STATUS must read 0 and a clear of both bits must
  // take effect.
  task automatic define_flags_case(input int reset_edges, input logic toggle, output int define_read);
    string setting;
    real   first_high;
    int    read;

    setting = $sformatf("fab reset %0d edges long, FLAGS request toggle %0b, core_clk %0.1f MHz", reset_edges, toggle,
                        1.0e3 / core_period);

    // Clear both flags, leaving the request toggle at the wanted value
    clear_both_flags(setting);
    if (clear_toggle != toggle) clear_both_flags(setting);

    // Set both flags again
    pulse_flag_events();
    repeat (6) @(posedge fab_clk);
    add(1'b0, FlagsAddress, 32'd0);
    run_transfers();
    check(flags_read_value === 32'd3, $sformatf("FLAGS with both flag events seen before a handshake define read %08h, expected 3 (%s)",
                                                flags_read_value, setting));

    // Raise CORE_IN_RESET and let the fab side see it
    @(posedge core_clk);
    in_reset_forced <= 1'b1;
    repeat (4) @(posedge fab_clk);

    // Reset the fab side, then read FLAGS from F on
    defines = 0;
    define_watch = 1'b1;
    fab_rst_n <= 1'b0;
    repeat (reset_edges) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    first_high = $realtime + FabPeriod;
    read_values.delete();
    read_starts.delete();
    for (int n = 0; n < DefineReads; n++) add(1'b0, FlagsAddress, 32'd0);
    run_transfers(1'b0);
    define_watch = 1'b0;
    clear_toggle = 1'b0;

    // Check each read by the edge F + read that begins its data phase
    check(defines == 1, $sformatf("fab reset with CORE_IN_RESET high defined the handshakes at %0d edges, expected exactly one (%s)",
                                  defines, setting));
    define_read = int'((define_time - first_high) / FabPeriod);
    for (int n = 0; n < read_values.size(); n++) begin
      read = int'((read_starts[n] - first_high) / FabPeriod);
      check(read_values[n] === 32'd3,
            $sformatf("FLAGS across a fab reset that defines the handshakes read %08h at F + %0d, expected 3 with both flags set and no clear pending; handshakes defined at F + %0d (%s)",
                      read_values[n], read, define_read, setting));
    end

    // Lower CORE_IN_RESET, then check STATUS and a clear of both flags
    @(posedge core_clk);
    in_reset_forced <= 1'b0;
    repeat (4) @(posedge fab_clk);
    read_values.delete();
    read_starts.delete();
    add(1'b0, StatusAddress, 32'd0);
    run_transfers(1'b0);
    check(read_values[0] === 32'd0, $sformatf("STATUS read %08h after a handshake define with the core out of reset, expected 0 (%s)",
                                              read_values[0], setting));
    clear_both_flags(setting);
  endtask

  function automatic string variant_name(input variant_e variant);
    case (variant)
      BackToBack: return "back-to-back";
      ReadsBetween: return "STATUS reads between";
      IdleGaps: return "idle gaps";
      IgnoredWrites: return "ignored STEPS writes";
      default: return "?";
    endcase
  endfunction

  // Time-out
  initial begin
    #2ms;
    $fatal(1, "register testbench timed out at %0.3f ns", $realtime);
  end

  // Run every ratio, phase and sequence
  initial begin
    int       phase_ps;
    int       second_rises;
    int       steps_before;
    int       enable_before;
    int       ignored_before;
    logic     second_rise;
    variant_e variant;
    int       values_sent;

    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9E37_79B9, seed ^ 32'h7F4A_7C15};
    $display("register testbench: seed %0d, fab_clk %0.1f MHz", seed, 1000.0 / FabPeriod);

    // Fab reset during a core reset, swept over the reset's start and length and the CTRL request toggle
    // The toggle cannot be read, so it is derived from the CTRL values sent since power-up and is 0 after an
    // even count. This sweep runs first to count all of them: each restart sends its reset's ENABLE = 0, a
    // toggle write sends one value, and each case sends two, at W0 and from W1. CORE_IN_RESET reads 1
    // throughout, so nothing is sent from the fab reset until the handshakes are defined, and the write at F
    // replaces the reset's own ENABLE = 0.
    values_sent = 0;
    for (int phase = 0; phase < PhaseCount; phase++) begin
      int    cases;
      int    right;
      int    failed_before;
      int    fall_read;
      int    fall_first;
      int    fall_last;
      string fall_range;
      cases = 0;
      right = 0;
      fall_first = -1;
      fall_last = -1;
      phase_ps = below(InResetPeriodPs);
      restart(InResetPeriodPs, phase_ps);
      values_sent++;

      // Hold the core in reset for the whole phase
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      wait_status(2'b10, 2'b10, "CORE_IN_RESET = 1");

      for (int after = InResetAfterMin; after <= InResetAfterMax; after++) begin
        for (int edges = InResetEdgesMin; edges <= InResetEdgesMax; edges++) begin
          for (int toggle = 0; toggle < 2; toggle++) begin
            // Flip the toggle with one more CTRL write if needed
            if (values_sent % 2 != toggle) begin
              add(1'b1, CtrlAddress, 32'd0);
              run_transfers(1'b0);
              values_sent++;
            end

            failed_before = failed;
            in_reset_case(after, edges, toggle, fall_read);
            values_sent += 2;
            cases++;
            if (failed == failed_before) right++;
            if (fall_read >= 0 && (fall_first < 0 || fall_read < fall_first)) fall_first = fall_read;
            if (fall_read > fall_last) fall_last = fall_read;
          end
        end
      end
      fall_range = (fall_first < 0) ? "BUSY never read 0" : $sformatf("BUSY first read 0 at W1 + %0d to W1 + %0d", fall_first, fall_last);
      $display("core_clk %6.1f MHz, phase %6.3f ns, fab reset during a core reset: %0d cases, %0d right, %s; %0d checks, %0d failed",
               1.0e6 / real'(InResetPeriodPs), real'(phase_ps) / 1000.0, cases, right, fall_range, checks, failed);
    end

    // ENABLE and STEPS sequences at every ratio and phase
    for (int ratio = 0; ratio < RatioCount; ratio++) begin
      for (int phase = 0; phase < PhaseCount; phase++) begin
        phase_ps = below(CorePeriodsPs[ratio]);
        restart(CorePeriodsPs[ratio], phase_ps);
        for (int v = 0; v < VariantCount; v++) begin
          variant = variant_e'(v);
          second_rises = 0;
          steps_before = steps_in_window;
          enable_before = enable_in_window;
          ignored_before = ignored_writes;
          for (int n = 0; n < ((variant == IdleGaps) ? 2 * Repeats : Repeats); n++) begin
            run_sequence(variant, second_rise);
            if (second_rise) second_rises++;
          end
          $display("core_clk %6.1f MHz, phase %6.3f ns, %s: %0d runs, second rise seen in %0d, written before the capture: STEPS in %0d, ENABLE = 1 in %0d; %0d writes ignored; %0d checks, %0d failed",
                   1.0e6 / real'(CorePeriodsPs[ratio]), real'(phase_ps) / 1000.0, variant_name(variant),
                   (variant == IdleGaps) ? 2 * Repeats : Repeats, second_rises, steps_in_window - steps_before,
                   enable_in_window - enable_before, ignored_writes - ignored_before, checks, failed);
        end
      end
    end

    // FLAGS clear and fab reset, swept over the reset's start and length
    for (int ratio = 0; ratio < FlagsPeriodCount; ratio++) begin
      for (int phase = 0; phase < PhaseCount; phase++) begin
        int          cases;
        int          right;
        logic [31:0] first;
        logic [31:0] second;
        cases = 0;
        right = 0;
        phase_ps = below(FlagsPeriodsPs[ratio]);
        restart(FlagsPeriodsPs[ratio], phase_ps);
        for (int after = 1; after <= FlagsResetAfterMax; after++) begin
          for (int edges = FlagsResetEdgesMin; edges <= FlagsResetEdgesMax; edges++) begin
            flags_reset_case(after, edges, first, second);
            cases++;
            if (first === 32'd3 && second === 32'd2) right++;
          end
        end
        $display("core_clk %6.1f MHz, phase %6.3f ns, FLAGS clear then fab reset: %0d cases, %0d read 3 then 2; %0d checks, %0d failed",
                 1.0e6 / real'(FlagsPeriodsPs[ratio]), real'(phase_ps) / 1000.0, cases, right, checks, failed);
      end
    end

    // FLAGS across a fab reset that defines the handshakes, swept over the reset's length and the request toggle
    for (int phase = 0; phase < PhaseCount; phase++) begin
      int    cases;
      int    right;
      int    failed_before;
      int    define_read;
      int    define_first;
      int    define_last;
      cases = 0;
      right = 0;
      define_first = -1;
      define_last = -1;
      phase_ps = below(DefinePeriodPs);
      restart(DefinePeriodPs, phase_ps);
      clear_toggle = 1'b0;
      for (int edges = DefineEdgesMin; edges <= DefineEdgesMax; edges++) begin
        for (int toggle = 0; toggle < 2; toggle++) begin
          failed_before = failed;
          define_flags_case(edges, toggle[0], define_read);
          cases++;
          if (failed == failed_before) right++;
          if (define_first < 0 || define_read < define_first) define_first = define_read;
          if (define_read > define_last) define_last = define_read;
        end
      end
      $display("core_clk %6.1f MHz, phase %6.3f ns, FLAGS across a handshake define: %0d cases, %0d right, defined at F + %0d to F + %0d; %0d checks, %0d failed",
               1.0e6 / real'(DefinePeriodPs), real'(phase_ps) / 1000.0, cases, right, define_first, define_last, checks, failed);
    end

    $display("%0d passed, %0d failed", checks - failed, failed);
    if (failed != 0 || checks == 0) $fatal(1, "register testbench failed");
    $finish;
  end

endmodule
