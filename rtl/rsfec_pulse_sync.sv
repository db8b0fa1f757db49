// Carries single-cycle event pulses into another clock domain through a toggle.
module rsfec_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // SOURCE SIDE
  // A reset that clears a set toggle would look like an event, so the destination ignores the toggle while
  // src_live is low. src_live falls at the first reset edge, the toggle is cleared two edges later from the
  // reset history, src_live rises two edges after the last clear, and events toggle again two edges after
  // that. Each step must reach the destination before the next one, and two source cycles (2.409 ns at rx
  // or tx) exceed the two destination periods (1.882 ns at core) that a synchronizer can take, so the
  // destination must be the faster clock. An event in these edges may be lost, never made up.
  logic [2:0] src_history;   // src_rst_n of the last three edges, newest in bit 0
  logic       src_live;
  logic       src_armed;
  logic       src_toggle;

  always_ff @(posedge src_clk) begin
    src_history <= {src_history[1:0], src_rst_n};
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_live  <= 1'b0;
      src_armed <= 1'b0;
    end else begin
      src_live  <= &src_history;
      src_armed <= src_live;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_history[1]) begin
      src_toggle <= 1'b0;
    end else if (src_pulse && src_armed) begin
      src_toggle <= ~src_toggle;
    end
  end

  // DESTINATION SIDE
  logic       dst_toggle;
  logic       dst_live;
  logic       dst_seen;
  logic [2:0] dst_history;   // edges since the destination's own reset, up to 3

  rsfec_sync u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_toggle),
    .q    (dst_toggle)
  );

  rsfec_sync u_live_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_live),
    .q    (dst_live)
  );

  // Both synchronizers restart from zero and take a set toggle and src_live on the same edge, so the first
  // three cycles after the destination's reset only follow the toggle.
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_history <= '0;
      dst_seen    <= 1'b0;
    end else begin
      dst_history <= {dst_history[1:0], 1'b1};
      dst_seen    <= dst_toggle;
    end
  end

  assign dst_pulse = (dst_toggle ^ dst_seen) && dst_live && dst_history[2];

endmodule
