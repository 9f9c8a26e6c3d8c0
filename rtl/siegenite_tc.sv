// Siegenite-TC top level

module siegenite_tc #(
  parameter int TILE_ROWS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [511:0] a_data,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [511:0] b_data,
  input  logic         b_valid,
  output logic         b_ready,
  output logic [511:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic [543:0] l2_in,
  output logic [543:0] l2_out,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // Drop row 3 with three rows
  localparam logic [127:0] COLUMN_MASK = (TILE_ROWS > 3) ? {128{1'b1}} : {32'd0, {96{1'b1}}};
  localparam logic [511:0] LANE_MASK = {4{COLUMN_MASK}};
  localparam logic [63:0] TILE_SCAN_MASK = (TILE_ROWS > 3) ? {64{1'b1}} : {16'd0, {48{1'b1}}};

  logic         rst_sync_n;
  logic         rst_spine_n;
  logic         ports_open;
  logic         core_in_reset;
  logic         long_reset;
  logic         done_clear_ok;

  logic         enable_next;
  logic [15:0]  core_last_step;
  logic [511:0] a_head;
  logic [511:0] b_head;
  logic         a_filled;
  logic         b_filled;
  logic [15:0]  set_last_step;
  logic         set_start;

  logic         issue;
  logic [2:0]   issue_slot;
  logic         issue_first;
  logic         issue_last;

  logic         drain_go;
  logic [2:0]   drain_next_slot;
  logic         drain_valid;
  logic [2:0]   drain_slot;
  logic [511:0] tile_result;
  logic         nan_event;
  logic         inf_event;
  logic         set_done;
  logic         done_toggle;

  logic [63:0]  tile_scan_out;
  logic         unused_scan_in;

  // Synchronize the core reset
  tc_reset_sync u_reset_sync (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rst_sync_n  (rst_sync_n),
    .rst_spine_n (rst_spine_n),
    .ports_open  (ports_open),
    .in_reset    (core_in_reset),
    .long_reset  (long_reset)
  );

  // Buffer the operands
  tc_operand_bcast u_operand_bcast (
    .core_clk       (core_clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .enable_next    (enable_next),
    .core_last_step (core_last_step),
    .a_data         (a_data),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .b_data         (b_data),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .issue          (issue),
    .a_head         (a_head),
    .b_head         (b_head),
    .a_filled       (a_filled),
    .b_filled       (b_filled),
    .set_last_step  (set_last_step),
    .set_start      (set_start)
  );

  // Issue beats
  tc_sequencer u_sequencer (
    .core_clk      (core_clk),
    .rst_n         (rst_sync_n),
    .a_filled      (a_filled),
    .b_filled      (b_filled),
    .set_last_step (set_last_step),
    .drain_go      (drain_go),
    .drain_slot    (drain_next_slot),
    .issue         (issue),
    .issue_slot    (issue_slot),
    .issue_first   (issue_first),
    .issue_last    (issue_last)
  );

  // Drain results
  tc_result_drain u_result_drain (
    .core_clk        (core_clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .long_reset      (long_reset && done_clear_ok),
    .issue_last      (issue_last),
    .drain_go        (drain_go),
    .drain_next_slot (drain_next_slot),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .tile_result     (tile_result & LANE_MASK),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .nan_event       (nan_event),
    .inf_event       (inf_event),
    .set_done        (set_done),
    .done_toggle     (done_toggle)
  );

  // Decode registers
  tc_ahb_regs #(
    .TILE_COUNT (4 * TILE_ROWS)
  ) u_ahb_regs (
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
    .core_rst_n     (rst_sync_n),
    .core_in_reset  (core_in_reset),
    .set_start      (set_start),
    .set_done       (set_done),
    .done_toggle    (done_toggle),
    .nan_event      (nan_event),
    .inf_event      (inf_event),
    .enable_next    (enable_next),
    .core_last_step (core_last_step),
    .done_clear_ok  (done_clear_ok)
  );

  // Pass the L2 bus
  tc_l2_pass u_l2_pass (
    .core_clk (core_clk),
    .l2_in    (l2_in),
    .l2_out   (l2_out)
  );

  // Place tile row 0
  tc_tile u_tile_0_0 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[127:0]),
    .op_b        (b_head[127:0]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[31:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (tile_scan_out[3:0])
  );

  tc_tile u_tile_0_1 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[127:0]),
    .op_b        (b_head[255:128]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[159:128]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (tile_scan_out[7:4])
  );

  tc_tile u_tile_0_2 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[127:0]),
    .op_b        (b_head[383:256]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[287:256]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (tile_scan_out[11:8])
  );

  tc_tile u_tile_0_3 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[127:0]),
    .op_b        (b_head[511:384]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[415:384]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (tile_scan_out[15:12])
  );

  // Place tile row 1
  tc_tile u_tile_1_0 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[255:128]),
    .op_b        (b_head[127:0]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[63:32]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (tile_scan_out[19:16])
  );

  tc_tile u_tile_1_1 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[255:128]),
    .op_b        (b_head[255:128]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[191:160]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (tile_scan_out[23:20])
  );

  tc_tile u_tile_1_2 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[255:128]),
    .op_b        (b_head[383:256]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[319:288]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:32]),
    .scan_out    (tile_scan_out[27:24])
  );

  tc_tile u_tile_1_3 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[255:128]),
    .op_b        (b_head[511:384]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[447:416]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:36]),
    .scan_out    (tile_scan_out[31:28])
  );

  // Place tile row 2
  tc_tile u_tile_2_0 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[383:256]),
    .op_b        (b_head[127:0]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[95:64]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[43:40]),
    .scan_out    (tile_scan_out[35:32])
  );

  tc_tile u_tile_2_1 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[383:256]),
    .op_b        (b_head[255:128]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[223:192]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:44]),
    .scan_out    (tile_scan_out[39:36])
  );

  tc_tile u_tile_2_2 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[383:256]),
    .op_b        (b_head[383:256]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[351:320]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[51:48]),
    .scan_out    (tile_scan_out[43:40])
  );

  tc_tile u_tile_2_3 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[383:256]),
    .op_b        (b_head[511:384]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[479:448]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[55:52]),
    .scan_out    (tile_scan_out[47:44])
  );

  // Place tile row 3
  tc_tile u_tile_3_0 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[511:384]),
    .op_b        (b_head[127:0]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[127:96]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:56]),
    .scan_out    (tile_scan_out[51:48])
  );

  tc_tile u_tile_3_1 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[511:384]),
    .op_b        (b_head[255:128]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[255:224]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:60]),
    .scan_out    (tile_scan_out[55:52])
  );

  tc_tile u_tile_3_2 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[511:384]),
    .op_b        (b_head[383:256]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[383:352]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[67:64]),
    .scan_out    (tile_scan_out[59:56])
  );

  tc_tile u_tile_3_3 (
    .core_clk    (core_clk),
    .core_rst_n  (rst_spine_n),
    .op_valid    (issue),
    .op_slot     (issue_slot),
    .op_first    (issue_first),
    .op_a        (a_head[511:384]),
    .op_b        (b_head[511:384]),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .res_data    (tile_result[511:480]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[71:68]),
    .scan_out    (tile_scan_out[63:60])
  );

  // Tie the top's chains
  // The top's own chains are stitched after placement, so they read 0 here.
  assign scan_out = {tile_scan_out & TILE_SCAN_MASK, 8'd0};
  assign unused_scan_in = ^scan_in[7:0];

endmodule
