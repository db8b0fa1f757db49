// Carries single-cycle event pulses into another clock domain through a toggle.
module rsfec_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  rsfec_sync u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_toggle),
    .q    (dst_toggle)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_seen <= 1'b0;
    end else begin
      dst_seen <= dst_toggle;
    end
  end

  assign dst_pulse = dst_toggle ^ dst_seen;

endmodule
