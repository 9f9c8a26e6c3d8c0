// Core reset synchronizer

module tc_reset_sync (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic rst_sync_n,
  output logic rst_spine_n,
  output logic ports_open,
  output logic in_reset,
  output logic long_reset
);

  logic       meta_q;
  logic       sync_q;
  logic [3:0] release_q;
  logic       in_reset_q;
  logic [7:0] length_q;

  // Synchronize the pin
  always_ff @(posedge core_clk) begin
    meta_q <= core_rst_n;
    sync_q <= meta_q;
  end

  // Release the spine, then the ports
  // Stage 0 is the spine register that feeds every tile's pin register. Ready rises five edges after the
  // synchronizer releases, two edges after the tiles' own control has left reset.
  always_ff @(posedge core_clk) begin
    if (!sync_q) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[2:0], 1'b1};
    end
  end

  // Report reset until the ports open
  always_ff @(posedge core_clk) begin
    in_reset_q <= !(sync_q && release_q[3]);
  end

  // Measure the reset length
  // Use a thermometer rather than a counter, so that it is defined after eight reset edges from power-up.
  always_ff @(posedge core_clk) begin
    if (sync_q) begin
      length_q <= '0;
    end else begin
      length_q <= {length_q[6:0], 1'b1};
    end
  end

  assign rst_sync_n = sync_q;
  assign rst_spine_n = release_q[0];
  assign ports_open = release_q[3];
  assign in_reset = in_reset_q;
  assign long_reset = length_q[7];

endmodule
