// L2 read-return pass-through

module tc_l2_pass #(
  parameter int WIDTH = 544
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] l2_in,
  output logic [WIDTH-1:0] l2_out
);

  logic [WIDTH-1:0] stage_west_q;
  logic [WIDTH-1:0] stage_east_q;

  always_ff @(posedge core_clk) begin
    stage_west_q <= l2_in;
    stage_east_q <= stage_west_q;
  end

  assign l2_out = stage_east_q;

endmodule
