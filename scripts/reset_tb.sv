// Reset testbench from an unknown state

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 0.5555;
  localparam real FAB_HALF = 1.25;
  localparam real FAB_OFFSET = 0.3;
  localparam int CORE_RESET_EDGES = 16;
  localparam int FAB_RESET_EDGES = 8;
  localparam int RUN_EDGES = 600;
  localparam int SIGNALS = 7;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STEPS_ADDR = 12'h008;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [511:0] a_data = '0;
  logic         a_valid = 1'b0;
  logic         a_ready;
  logic [511:0] b_data = '0;
  logic         b_valid = 1'b0;
  logic         b_ready;
  logic [511:0] res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [543:0] l2_in = '0;
  logic [543:0] l2_out;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  siegenite_tc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .a_data        (a_data),
    .a_valid       (a_valid),
    .a_ready       (a_ready),
    .b_data        (b_data),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .l2_in         (l2_in),
    .l2_out        (l2_out),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks
  initial forever #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(FAB_OFFSET);
    forever #(FAB_HALF) fab_clk = !fab_clk;
  end

  int core_edges = 0;
  int fab_edges = 0;
  int release_edge = 0;
  int errors = 0;
  int results = 0;
  int expected_results = 0;
  int unknown_results = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edges++;

  // Unknown outputs, counted by signal
  string signal_name [SIGNALS] = '{"a_ready", "b_ready", "res_valid", "res_data", "l2_out", "ahb_hreadyout and ahb_hresp",
                                   "ahb_hrdata"};
  int first_unknown [SIGNALS] = '{default: 0};
  int unknown_count [SIGNALS] = '{default: 0};

  function automatic void note_unknown(int signal, int at_edge);
    if (unknown_count[signal] == 0) first_unknown[signal] = at_edge;
    unknown_count[signal]++;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL %s", text);
  endfunction

  // Draw an FP32 operand of every class, mostly normal
  function automatic logic [31:0] operand();
    logic [31:0] value = $urandom();
    int draw = $urandom_range(0, 99);
    if (draw < 70) value[30:23] = 8'd112 + 8'($urandom_range(0, 31));
    else if (draw < 80) value[30:0] = '0;
    else if (draw < 88) value[30:23] = 8'd0;
    else if (draw < 94) value[30:0] = {8'hFF, 23'd0};
    else value[30:23] = 8'hFF;
    return value;
  endfunction

  function automatic logic [511:0] word();
    logic [511:0] value;
    for (int lane = 0; lane < 16; lane++) value[32*lane +: 32] = operand();
    return value;
  endfunction

  // Check the core-side outputs
  // P, the first edge, samples core_rst_n low. Ready and valid must be low from edge P + 2 until the ports open.
  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      if ($isunknown(a_ready)) note_unknown(0, core_edges);
      if ($isunknown(b_ready)) note_unknown(1, core_edges);
      if ($isunknown(res_valid)) note_unknown(2, core_edges);
      if ($isunknown(res_data)) note_unknown(3, core_edges);
      if ((release_edge == 0 || core_edges < release_edge + 6) && (a_ready === 1'b1 || b_ready === 1'b1 ||
                                                                   res_valid === 1'b1))
        fail($sformatf("core edge %0d: a ready or valid output is high before the ports may open", core_edges));
    end
    if (core_edges >= 3 && $isunknown(l2_out)) note_unknown(4, core_edges);
  end

  // Check the fab-side outputs
  always @(negedge fab_clk) begin
    if (fab_edges >= 1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) note_unknown(5, fab_edges);
      if ($isunknown(ahb_hrdata)) note_unknown(6, fab_edges);
      if (!fab_rst_n && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        fail($sformatf("fab edge %0d: no OKAY response while fab_rst_n is low", fab_edges));
    end
  end

  // Vary the L2 bus from the start
  always @(negedge core_clk) begin
    for (int part = 0; part < 17; part++) l2_in[32*part +: 32] = $urandom();
  end

  // Count results and name the tiles of unknown lanes
  always @(negedge core_clk) begin
    if (core_edges >= 3 && res_valid === 1'b1 && res_ready) begin
      if ($isunknown(res_data)) begin
        unknown_results++;
        for (int lane = 0; lane < 16; lane++) begin
          if ($isunknown(res_data[32*lane +: 32]))
            fail($sformatf("result %0d: lane %0d, from tile row %0d column %0d, is %h", results, lane, lane % 4,
                           lane / 4, res_data[32*lane +: 32]));
        end
      end
      results++;
    end
  end

  // Write one register
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    while (ahb_hreadyout !== 1'b1) @(negedge fab_clk);
    @(negedge fab_clk);
  endtask

  // Offer one output set on both ports
  task automatic run_set(input int steps);
    register_write(CTRL_ADDR, 32'd0);
    register_write(STEPS_ADDR, steps);
    register_write(CTRL_ADDR, 32'd1);
    expected_results += 8;
    fork
      begin
        for (int beat = 0; beat < 8 * steps; beat++) begin
          @(negedge core_clk);
          a_data = word();
          a_valid = 1'b1;
          while (a_ready !== 1'b1) @(negedge core_clk);
          @(posedge core_clk);
        end
        @(negedge core_clk);
        a_valid = 1'b0;
      end
      begin
        for (int beat = 0; beat < 8 * steps; beat++) begin
          @(negedge core_clk);
          b_data = word();
          b_valid = 1'b1;
          while (b_ready !== 1'b1) @(negedge core_clk);
          @(posedge core_clk);
        end
        @(negedge core_clk);
        b_valid = 1'b0;
      end
    join
    $display("reset_x: set of %0d steps accepted by core edge %0d", steps, core_edges);
    wait (results == expected_results || core_edges >= RUN_EDGES);
  endtask

  // Report every output that was unknown
  function automatic void summary();
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] != 0)
        fail($sformatf("%s unknown at %0d checked edges, first at %s edge %0d", signal_name[signal],
                       unknown_count[signal], signal >= 5 ? "fab" : "core", first_unknown[signal]));
    end
    if (results != expected_results) fail($sformatf("%0d results of %0d by core edge %0d", results, expected_results,
                                                    core_edges));
    if (unknown_results != 0) fail($sformatf("%0d of %0d results hold unknown bits", unknown_results, results));
    if (errors > 20) $display("FAIL and %0d more", errors - 20);
  endfunction

  // Apply both resets, release them, then run a set of one step and one of two
  initial begin
    $display("reset_x: both resets low from the start, clocks at %.3f and %.3f ns", 2 * CORE_HALF, 2 * FAB_HALF);
    fork
      begin
        wait (fab_edges == FAB_RESET_EDGES);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        $display("reset_x: fab_rst_n released after %0d fab edges", FAB_RESET_EDGES);
      end
      begin
        wait (core_edges == CORE_RESET_EDGES);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_edge = core_edges + 1;
        $display("reset_x: core_rst_n released after %0d core edges", CORE_RESET_EDGES);
      end
    join

    run_set(1);
    run_set(2);
    repeat (20) @(negedge core_clk);
    summary();
    if (errors == 0) $display("reset_x: PASS, %0d results known, outputs known from core edge 3 and fab edge 1 to core edge %0d",
                              results, core_edges);
    else $error("reset_x: %0d failures", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * CORE_HALF * (RUN_EDGES + 100));
    summary();
    $error("reset_x: time-out at core edge %0d", core_edges);
    $finish;
  end

endmodule
