// Routed tile in the tile testbench's place, with its pins moved to the port budgets
//
// The timed run links the routed netlist, its module renamed tc_tile_routed, and this module takes
// the name tc_tile that the testbench instantiates. The delays come from tc_tile_budget_pkg, which
// flow/sdf.tcl writes from the routed tile: each input reaches the netlist as late as its maximum
// input delay lets it, and res_data and scan_out reach the bench, which reads them at the falling
// edge, only after the time by which their maximum output delay wants them. The clock goes
// straight through, so the netlist's own clock tree sets its arrivals.

`timescale 1ps / 1fs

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

  import tc_tile_budget_pkg::*;

  wire         late_rst_n;
  wire         late_op_valid;
  wire [2:0]   late_op_slot;
  wire         late_op_first;
  wire [127:0] late_op_a;
  wire [127:0] late_op_b;
  wire         late_drain_valid;
  wire [2:0]   late_drain_slot;
  wire         late_scan_en;
  wire [3:0]   late_scan_in;
  wire [31:0]  routed_res_data;
  wire [3:0]   routed_scan_out;

  assign #(InputDelayPs) late_rst_n       = core_rst_n;
  assign #(InputDelayPs) late_op_valid    = op_valid;
  assign #(InputDelayPs) late_op_slot     = op_slot;
  assign #(InputDelayPs) late_op_first    = op_first;
  assign #(InputDelayPs) late_op_a        = op_a;
  assign #(InputDelayPs) late_op_b        = op_b;
  assign #(InputDelayPs) late_drain_valid = drain_valid;
  assign #(InputDelayPs) late_drain_slot  = drain_slot;
  assign #(InputDelayPs) late_scan_en     = scan_en;
  assign #(InputDelayPs) late_scan_in     = scan_in;
  assign #(OutputDelayPs) res_data = routed_res_data;
  assign #(OutputDelayPs) scan_out = routed_scan_out;

  tc_tile_routed u_routed (
    .core_clk    (core_clk),
    .core_rst_n  (late_rst_n),
    .op_valid    (late_op_valid),
    .op_slot     (late_op_slot),
    .op_first    (late_op_first),
    .op_a        (late_op_a),
    .op_b        (late_op_b),
    .drain_valid (late_drain_valid),
    .drain_slot  (late_drain_slot),
    .res_data    (routed_res_data),
    .scan_en     (late_scan_en),
    .scan_in     (late_scan_in),
    .scan_out    (routed_scan_out)
  );

  // The bench's clock must run at the period that the delays were placed for
  realtime rise_t = -1.0;
  int      periods_seen = 0;
  always @(posedge core_clk) begin
    if (rise_t >= 0.0) begin
      if ($realtime - rise_t > 2.0 * HalfPeriodPs + 0.01 || $realtime - rise_t < 2.0 * HalfPeriodPs - 0.01) begin
        $fatal(1, "core_clk period %0.3f ps, but the delays were placed for %0.3f ps", $realtime - rise_t,
               2.0 * HalfPeriodPs);
      end
      periods_seen++;
    end
    rise_t = $realtime;
  end

  final $display("timed tile: %0d core_clk periods of %0.2f ps, input delay %0.2f ps, output delay %0.2f ps",
                 periods_seen, 2.0 * HalfPeriodPs, InputDelayPs, OutputDelayPs);

endmodule
