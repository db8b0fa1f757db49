// Reset synchronizer with a test-mode bypass.
module rsfec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // raw port reset
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic settled;

  // Plain flops keep both stages scannable, so the reset acts after two edges of a running clock.
  always_ff @(posedge clk) begin
    meta    <= rst_n_in;
    settled <= meta;
  end

  // Under test_mode the port drives the domain directly, so shifted values never reset it.
  assign rst_n_out = test_mode ? rst_n_in : settled;

endmodule
