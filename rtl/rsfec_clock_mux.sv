// Clock root multiplexer that selects the scan clock in test mode.
module rsfec_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? clk_scan : clk_func;

endmodule
