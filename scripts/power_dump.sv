// Activity dump of one tile or of the top

module power_dump;

  string file_name;

  // Dump from the first edge on
  // The top's own cells are dumped with POWER_DUMP_TOP, a tile's otherwise.
  initial begin
    if (!$value$plusargs("power_vcd=%s", file_name)) file_name = "power.vcd";
    $dumpfile(file_name);
`ifdef POWER_DUMP_TOP
    $dumpvars(0, siegenite_tc_tb.dut);
`else
    $dumpvars(0, siegenite_tc_tb.dut.u_tile_0_0);
`endif
  end

endmodule

bind siegenite_tc_tb power_dump u_power_dump ();
