// Lint waivers

`verilator_config

// Waive the unused hidden bit of tc_part_bits's argument, which Verilator 5.046 does not report.
// The waiver holds one line only, so any other unused signal in the model still fails the lint.
lint_off -rule UNUSEDSIGNAL -file "*/tc_model_pkg.sv" -lines 125
