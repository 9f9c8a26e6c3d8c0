// Accumulator file and drain

module tc_acc_file (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [2:0]  write_slot,
  input  logic [41:0] write_value,
  input  logic [2:0]  read_slot,
  output logic [41:0] read_value,
  input  logic        drain_enable,
  input  logic [2:0]  drain_slot,
  output logic [31:0] result
);

  localparam logic [1:0] ClassPositive = 2'd1;
  localparam logic [1:0] ClassNegative = 2'd2;
  localparam logic [1:0] ClassNan      = 2'd3;

  // Entries, each behind its own clock gate
  logic [7:0]  entry_clk;
  logic [41:0] entry [8];

  for (genvar i = 0; i < 8; i++) begin : slot
    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_slot == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [41:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_value;
    end

    assign entry[i] = stored;
  end

  // Step read
  assign read_value = entry[read_slot];

  // Drain read
  logic [41:0] drained;
  logic [1:0]  drained_class;
  logic        drained_sign;
  logic [7:0]  drained_exponent;
  logic [30:0] drained_fraction;

  assign drained = entry[drain_slot];
  assign {drained_class, drained_sign, drained_exponent, drained_fraction} = drained;

  // Exit rounding to 24 significant bits
  // A carry out of 254 gives exponent 255 with a zero fraction, which is already the infinity.
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent_out;
  logic [31:0] result_next;

  assign round_up = drained_fraction[7] && (drained_fraction[8] || drained_fraction[6:0] != 7'd0);
  assign rounded = {1'b0, drained_fraction[30:8]} + {23'd0, round_up};
  assign exponent_out = drained_exponent + {7'd0, rounded[23]};

  always_comb begin
    case (drained_class)
      ClassNan:      result_next = 32'h7FC0_0000;
      ClassPositive: result_next = 32'h7F80_0000;
      ClassNegative: result_next = 32'hFF80_0000;
      default: begin
        if (drained_exponent == 8'h00) begin
          result_next = 32'h0000_0000;
        end else begin
          result_next = {drained_sign, exponent_out, rounded[22:0]};
        end
      end
    endcase
  end

  // Output register, held until the next drain
  logic result_clk;

  tc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
