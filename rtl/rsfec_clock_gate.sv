// Integrated clock gate with its test enable on scan_en.
module rsfec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(clk_gated)
  );

endmodule
