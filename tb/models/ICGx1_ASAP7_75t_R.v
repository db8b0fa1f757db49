// Zero-delay model of the kit's integrated clock gate for the project's own simulations.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK) open <= ENA | SE;
  end

  assign GCLK = CLK & open;
endmodule
