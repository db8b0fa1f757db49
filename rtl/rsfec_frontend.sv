// Lane receive front end from the cable words to framed 160-bit codeword words.
module rsfec_frontend
  import rsfec_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [12:0]  cfg_spacing,
  input  logic         scan_en,
  output logic         fr_valid,
  output logic [159:0] fr_data,
  output word_flags_t  fr_flags,
  output logic         fr_abort,
  output logic         fr_locked,
  output logic         fr_lock_change,
  output logic         rx_overflow,
  output logic         rx_underflow,
  output logic         fr_restart,
  output logic         fr_resume,
  input  logic         fr_realign,
  output logic [1:0]   fr_lock_offset
);

  logic             word_valid;
  logic [127:0]     word_data;
  logic [3:0][31:0] position_word;
  logic [3:0][31:0] position_last;
  logic [3:0][31:0] position_older;
  logic [3:0][4:0]  align_offset;
  logic [3:0][1:0]  align_delay;
  logic [7:0]       align_map;
  logic             lock_start;
  logic             marker_next;
  logic             check_valid;
  logic [3:0]       check_bad;

  rsfec_rx_fifo u_rx_fifo (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .rx_data   (rx_data),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .out_valid (word_valid),
    .out_data  (word_data),
    .restart   (fr_restart),
    .overflow  (rx_overflow),
    .underflow (rx_underflow)
  );

  rsfec_align_lock u_align_lock (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (word_valid),
    .in_data       (word_data),
    .restart       (fr_restart),
    .cfg_spacing   (cfg_spacing),
    .check_valid   (check_valid),
    .check_bad     (check_bad),
    .position_word (position_word),
    .position_last (position_last),
    .position_older(position_older),
    .align_offset  (align_offset),
    .align_delay   (align_delay),
    .align_map     (align_map),
    .lock_start    (lock_start),
    .locked        (fr_locked),
    .lock_change   (fr_lock_change),
    .marker_next   (marker_next)
  );

  rsfec_deskew_gearbox u_deskew_gearbox (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (word_valid),
    .restart       (fr_restart),
    .cfg_spacing   (cfg_spacing),
    .position_word (position_word),
    .position_last (position_last),
    .position_older(position_older),
    .align_offset  (align_offset),
    .align_delay   (align_delay),
    .align_map     (align_map),
    .lock_start    (lock_start),
    .locked        (fr_locked),
    .marker_next   (marker_next),
    .check_valid   (check_valid),
    .check_bad     (check_bad),
    .out_valid     (fr_valid),
    .out_data      (fr_data),
    .out_flags     (fr_flags),
    .out_abort     (fr_abort),
    .out_resume    (fr_resume),
    .realign       (fr_realign),
    .lock_offset   (fr_lock_offset)
  );

endmodule
