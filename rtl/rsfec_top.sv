// Four-lane RS(544,514) correcting datapath with the delay lines, counters and management ring node.
module rsfec_top
  import rsfec_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx0_clk,
  input  logic         rx1_clk,
  input  logic         rx2_clk,
  input  logic         rx3_clk,

  input  logic         rx0_rst_n,
  input  logic         rx1_rst_n,
  input  logic         rx2_rst_n,
  input  logic         rx3_rst_n,

  input  logic [127:0] rx0_data,
  input  logic [127:0] rx1_data,
  input  logic [127:0] rx2_data,
  input  logic [127:0] rx3_data,

  input  logic         tx0_clk,
  input  logic         tx1_clk,
  input  logic         tx2_clk,
  input  logic         tx3_clk,

  input  logic         tx0_rst_n,
  input  logic         tx1_rst_n,
  input  logic         tx2_rst_n,
  input  logic         tx3_rst_n,

  output logic [127:0] tx0_data,
  output logic [127:0] tx1_data,
  output logic [127:0] tx2_data,
  output logic [127:0] tx3_data,

  input  logic [543:0] h2c_in,
  output logic [543:0] h2c_out,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  scan_in,         // bits [15:0] used once the top's chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0]  scan_out
);

  localparam int LANES = 4;
  localparam logic [12:0] SPACING_RESET = 13'd4096;  // reset value of the ring node's cfg_spacing

  // CLOCKS AND RESETS
  logic core_clock;
  logic ring_clock;
  logic core_reset_n;
  logic ring_reset_n;

  rsfec_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  rsfec_clock_mux u_ring_clock_mux (
    .clk_func (ring_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (ring_clock)
  );

  rsfec_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  rsfec_reset_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[15:0] = '0;

  // LANES
  logic         cw_valid          [LANES];
  logic [159:0] cw_data           [LANES];
  logic [FLAG_BITS-1:0] cw_flags  [LANES];
  logic         ev_valid          [LANES];
  logic [159:0] ev_data           [LANES];
  logic [5:0]   ev_index          [LANES];
  logic         ev_invert         [LANES];
  logic         cd_valid          [LANES];
  logic [159:0] cd_data           [LANES];
  logic [FLAG_BITS-1:0] cd_flags  [LANES];
  logic         sts_locked        [LANES];
  logic         sts_event         [LANES];
  logic         sts_uncorrectable [LANES];
  logic [3:0]   sts_symbols       [LANES];
  logic [7:0]   sts_fault         [LANES];
  logic [12:0]  cfg_spacing;
  logic [12:0]  lane_spacing      [LANES];

  rsfec_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx0_clk),
    .rx_rst_n         (rx0_rst_n),
    .tx_clk           (tx0_clk),
    .tx_rst_n         (tx0_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .rx_data          (rx0_data),
    .tx_data          (tx0_data),
    .cw_valid         (cw_valid[0]),
    .cw_data          (cw_data[0]),
    .cw_flags         (cw_flags[0]),
    .ev_valid         (ev_valid[0]),
    .ev_data          (ev_data[0]),
    .ev_index         (ev_index[0]),
    .ev_invert        (ev_invert[0]),
    .cd_valid         (cd_valid[0]),
    .cd_data          (cd_data[0]),
    .cd_flags         (cd_flags[0]),
    .cfg_spacing      (lane_spacing[0]),
    .sts_locked       (sts_locked[0]),
    .sts_event        (sts_event[0]),
    .sts_uncorrectable(sts_uncorrectable[0]),
    .sts_symbols      (sts_symbols[0]),
    .sts_fault        (sts_fault[0])
  );

  rsfec_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx1_clk),
    .rx_rst_n         (rx1_rst_n),
    .tx_clk           (tx1_clk),
    .tx_rst_n         (tx1_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .rx_data          (rx1_data),
    .tx_data          (tx1_data),
    .cw_valid         (cw_valid[1]),
    .cw_data          (cw_data[1]),
    .cw_flags         (cw_flags[1]),
    .ev_valid         (ev_valid[1]),
    .ev_data          (ev_data[1]),
    .ev_index         (ev_index[1]),
    .ev_invert        (ev_invert[1]),
    .cd_valid         (cd_valid[1]),
    .cd_data          (cd_data[1]),
    .cd_flags         (cd_flags[1]),
    .cfg_spacing      (lane_spacing[1]),
    .sts_locked       (sts_locked[1]),
    .sts_event        (sts_event[1]),
    .sts_uncorrectable(sts_uncorrectable[1]),
    .sts_symbols      (sts_symbols[1]),
    .sts_fault        (sts_fault[1])
  );

  rsfec_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx2_clk),
    .rx_rst_n         (rx2_rst_n),
    .tx_clk           (tx2_clk),
    .tx_rst_n         (tx2_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .rx_data          (rx2_data),
    .tx_data          (tx2_data),
    .cw_valid         (cw_valid[2]),
    .cw_data          (cw_data[2]),
    .cw_flags         (cw_flags[2]),
    .ev_valid         (ev_valid[2]),
    .ev_data          (ev_data[2]),
    .ev_index         (ev_index[2]),
    .ev_invert        (ev_invert[2]),
    .cd_valid         (cd_valid[2]),
    .cd_data          (cd_data[2]),
    .cd_flags         (cd_flags[2]),
    .cfg_spacing      (lane_spacing[2]),
    .sts_locked       (sts_locked[2]),
    .sts_event        (sts_event[2]),
    .sts_uncorrectable(sts_uncorrectable[2]),
    .sts_symbols      (sts_symbols[2]),
    .sts_fault        (sts_fault[2])
  );

  rsfec_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx3_clk),
    .rx_rst_n         (rx3_rst_n),
    .tx_clk           (tx3_clk),
    .tx_rst_n         (tx3_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[79:64]),
    .scan_out         (scan_out[79:64]),
    .rx_data          (rx3_data),
    .tx_data          (tx3_data),
    .cw_valid         (cw_valid[3]),
    .cw_data          (cw_data[3]),
    .cw_flags         (cw_flags[3]),
    .ev_valid         (ev_valid[3]),
    .ev_data          (ev_data[3]),
    .ev_index         (ev_index[3]),
    .ev_invert        (ev_invert[3]),
    .cd_valid         (cd_valid[3]),
    .cd_data          (cd_data[3]),
    .cd_flags         (cd_flags[3]),
    .cfg_spacing      (lane_spacing[3]),
    .sts_locked       (sts_locked[3]),
    .sts_event        (sts_event[3]),
    .sts_uncorrectable(sts_uncorrectable[3]),
    .sts_symbols      (sts_symbols[3]),
    .sts_fault        (sts_fault[3])
  );

  // DELAY LINES AND COUNTERS
  logic                   snapshot;
  logic [2:0]             lane_select;
  logic [LANES-1:0][31:0] lane_words;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        line_overflow;
    logic        line_underflow;
    logic        index_mismatch;

    // CONFIGURATION STAGE
    // cfg_spacing runs from the ring node in the west strip to every lane, about 550 um to lane 3, so each
    // correction channel registers its own copy, with a local reset as the channel's other registers have.
    // The setting is static, and the extra cycle only delays a new spacing.
    logic        config_reset_n;
    logic [12:0] cfg_spacing_q;

    rsfec_reset_sync u_config_reset_sync (
      .clk      (core_clock),
      .rst_n_in (core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(config_reset_n)
    );

    always_ff @(posedge core_clock) begin
      if (!config_reset_n) begin
        cfg_spacing_q <= SPACING_RESET;
      end else begin
        cfg_spacing_q <= cfg_spacing;
      end
    end

    assign lane_spacing[lane] = cfg_spacing_q;

    // DELAY LINE AND CORRECTION
    rsfec_correct u_correct (
      .clk           (core_clock),
      .core_rst_n    (core_rst_n),
      .test_mode     (test_mode),
      .cw_valid      (cw_valid[lane]),
      .cw_data       (cw_data[lane]),
      .cw_flags      (cw_flags[lane]),
      .ev_valid      (ev_valid[lane]),
      .ev_data       (ev_data[lane]),
      .ev_index      (ev_index[lane]),
      .ev_invert     (ev_invert[lane]),
      .cd_valid      (cd_valid[lane]),
      .cd_data       (cd_data[lane]),
      .cd_flags      (cd_flags[lane]),
      .line_overflow (line_overflow),
      .line_underflow(line_underflow),
      .index_mismatch(index_mismatch)
    );

    rsfec_counters u_counters (
      .clk               (core_clock),
      .core_rst_n        (core_rst_n),
      .test_mode         (test_mode),
      .sts_locked        (sts_locked[lane]),
      .sts_event         (sts_event[lane]),
      .sts_uncorrectable (sts_uncorrectable[lane]),
      .sts_symbols       (sts_symbols[lane]),
      .sts_fault         (sts_fault[lane]),
      .line_overflow     (line_overflow),
      .line_underflow    (line_underflow),
      .index_mismatch    (index_mismatch),
      .snapshot          (snapshot),
      .read_select       (lane_select),
      .read_word         (lane_words[lane])
    );
  end

  // MANAGEMENT RING
  rsfec_ring_node u_ring_node (
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_ack   (ring_in_ack),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack  (ring_out_ack),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .snapshot      (snapshot),
    .cfg_spacing   (cfg_spacing),
    .lane_select   (lane_select),
    .lane_words    (lane_words)
  );

  // HOST-TO-CORE BUS
  rsfec_h2c_pipe u_h2c_pipe (
    .clk     (core_clock),
    .in_data (h2c_in),
    .out_data(h2c_out)
  );

endmodule
