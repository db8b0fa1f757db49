// One retimer lane: receive framing, decoder, readout pacing and transmit path.
module rsfec_lane
  import rsfec_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [127:0] rx_data,
  output logic [127:0] tx_data,

  output logic         cw_valid,
  output logic [159:0] cw_data,
  output logic [FLAG_BITS-1:0] cw_flags,

  output logic         ev_valid,
  output logic [159:0] ev_data,
  output logic [5:0]   ev_index,
  output logic         ev_invert,

  input  logic         cd_valid,
  input  logic [159:0] cd_data,
  input  logic [FLAG_BITS-1:0] cd_flags,

  input  logic [12:0]  cfg_spacing,
  output logic         sts_locked,
  output logic         sts_event,
  output logic         sts_uncorrectable,
  output logic [3:0]   sts_symbols,
  output logic [7:0]   sts_fault
);

  // Cycles from a framed word to its readout request. The 34 words of a codeword arrive within 54 cycles,
  // and syndrome, key equation and Chien-Forney add at most 2 + 32 + 37, so the decision is taken by
  // cycle 125 after word 0 and 132 leaves 7 cycles of margin. rsfec_correct holds a copy of this value for
  // its occupancy window.
  localparam int READOUT_DELAY = 132;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;

  rsfec_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  rsfec_clock_mux u_rx_clock_mux (
    .clk_func (rx_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (rx_clock)
  );

  rsfec_clock_mux u_tx_clock_mux (
    .clk_func (tx_clk),
    .clk_scan (scan_clk),
    .test_mode(test_mode),
    .clk_out  (tx_clock)
  );

  rsfec_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  rsfec_reset_sync u_rx_reset_sync (
    .clk      (rx_clock),
    .rst_n_in (rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_reset_n)
  );

  rsfec_reset_sync u_tx_reset_sync (
    .clk      (tx_clock),
    .rst_n_in (tx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(tx_reset_n)
  );

  // CONFIGURATION
  logic [12:0]  spacing;  // boundary register, cfg_spacing is static

  always_ff @(posedge core_clock) begin
    spacing <= cfg_spacing;
  end

  // FRONT END
  logic         fr_valid;
  logic [159:0] fr_data;
  word_flags_t  fr_flags;
  logic         fr_abort;
  logic         fr_locked;
  logic         fr_lock_change;
  logic         rx_overflow;
  logic         rx_underflow;
  logic         fr_restart;
  logic         fr_resume;
  logic         fr_realign;
  logic [1:0]   fr_lock_offset;

  rsfec_frontend u_frontend (
    .rx_clk        (rx_clock),
    .rx_rst_n      (rx_reset_n),
    .rx_data       (rx_data),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .cfg_spacing   (spacing),
    .scan_en       (scan_en),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_flags      (fr_flags),
    .fr_abort      (fr_abort),
    .fr_locked     (fr_locked),
    .fr_lock_change(fr_lock_change),
    .rx_overflow   (rx_overflow),
    .rx_underflow  (rx_underflow),
    .fr_restart    (fr_restart),
    .fr_resume     (fr_resume),
    .fr_realign    (fr_realign),
    .fr_lock_offset(fr_lock_offset)
  );

  // DELAY-LINE WRITE
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= fr_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    cw_data  <= fr_data;
    cw_flags <= fr_flags;
  end

  // DECODER
  logic                   syn_valid;
  logic                   syn_skip;
  logic [29:0][9:0]       syn_data;
  logic                   kes_valid;
  logic                   kes_skip;
  logic [15:0][9:0]       kes_lambda;
  logic [14:0][9:0]       kes_omega;
  logic                   rd_start;
  logic                   rd_valid;
  logic [5:0]             rd_index;
  logic                   dec_ev_valid;
  logic [159:0]           dec_ev_data;
  logic [5:0]             dec_ev_index;
  logic                   dec_ev_invert;
  logic                   dec_valid;
  logic                   dec_skip;
  logic                   dec_uncorrectable;
  logic [3:0]             dec_symbols;
  logic                   dec_late;

  rsfec_syndrome u_syndrome (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .in_valid (fr_valid),
    .in_data  (fr_data),
    .in_flags (fr_flags),
    .in_abort (fr_abort),
    .syn_valid(syn_valid),
    .syn_skip (syn_skip),
    .syn_data (syn_data)
  );

  // Skip spacing
  // An abort early in a codeword gives a skip only a few cycles after the previous codeword's syndromes,
  // and the key equation would restart on it and lose that codeword. The skip is therefore held until
  // SKIP_GAP cycles after the last start, the spacing that the key equation and the Chien pass accept.
  localparam int SKIP_GAP = 40;

  logic       skip_waiting;
  logic       skip_pass;
  logic       key_start;
  logic       key_skip;
  logic [5:0] key_gap;     // cycles since the last key-equation start, saturating

  assign skip_pass = (skip_waiting || (syn_valid && syn_skip)) && key_gap == 6'(SKIP_GAP - 1);
  assign key_start = (syn_valid && !syn_skip) || skip_pass;
  assign key_skip  = !syn_valid || syn_skip;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      skip_waiting <= 1'b0;
      key_gap      <= 6'(SKIP_GAP - 1);
    end else begin
      skip_waiting <= (skip_waiting || (syn_valid && syn_skip)) && !skip_pass;
      if (key_start) begin
        key_gap <= '0;
      end else if (key_gap != 6'(SKIP_GAP - 1)) begin
        key_gap <= key_gap + 6'd1;
      end
    end
  end

  rsfec_key_equation u_key_equation (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .syn_valid (key_start),
    .syn_skip  (key_skip),
    .syn_data  (syn_data),
    .kes_valid (kes_valid),
    .kes_skip  (kes_skip),
    .kes_lambda(kes_lambda),
    .kes_omega (kes_omega)
  );

  rsfec_chien_forney u_chien_forney (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .kes_valid        (kes_valid),
    .kes_skip         (kes_skip),
    .kes_lambda       (kes_lambda),
    .kes_omega        (kes_omega),
    .rd_start         (rd_start),
    .rd_valid         (rd_valid),
    .rd_index         (rd_index),
    .ev_valid         (dec_ev_valid),
    .ev_data          (dec_ev_data),
    .ev_index         (dec_ev_index),
    .ev_invert        (dec_ev_invert),
    .dec_valid        (dec_valid),
    .dec_skip         (dec_skip),
    .dec_uncorrectable(dec_uncorrectable),
    .dec_symbols      (dec_symbols),
    .dec_late         (dec_late)
  );

  // READOUT PACING
  rsfec_readout #(
    .DELAY(READOUT_DELAY)
  ) u_readout (
    .clk     (core_clock),
    .rst_n   (core_reset_n),
    .in_valid(fr_valid),
    .in_start(fr_flags.locked && fr_flags.index == 6'd0),
    .rd_valid(rd_valid),
    .rd_start(rd_start),
    .rd_index(rd_index)
  );

  // DELAY-LINE READ
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= dec_ev_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    ev_data   <= dec_ev_data;
    ev_index  <= dec_ev_index;
    ev_invert <= dec_ev_invert;
  end

  // CORRECTED WORDS
  logic         corrected_valid;
  logic [159:0] corrected_data;
  word_flags_t  corrected_flags;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= cd_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    corrected_data  <= cd_data;
    corrected_flags <= cd_flags;
  end

  // TRANSMIT
  logic         tx_word_valid;
  logic [127:0] tx_word;
  logic         tx_word_last;
  logic         tx_restart;
  logic         tx_overflow;
  logic         tx_underflow;
  logic         tx_refill;
  logic         core_running;

  rsfec_tx_path u_tx_path (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .in_valid (corrected_valid),
    .in_data  (corrected_data),
    .in_flags (corrected_flags),
    .drop     (fr_realign ? fr_lock_offset : 2'd0),
    .out_valid(tx_word_valid),
    .out_data (tx_word),
    .out_last (tx_word_last)
  );

  // TRANSMIT RESTART
  // A lock gain and a receive restart move the word stream at the front end, and the jump reaches the
  // transmit buffer about RESTART_DELAY cycles later. The request is delayed by that much so that the
  // buffer recentres on the jump itself. Raised at once, the jump would still arrive after the recentring
  // and empty the buffer. The countdown follows the latest event. When a new event reloads it while a
  // receive restart's request is pending, that request moves into a one-bit delay line and is still raised
  // at its own time, because the first reset's gap would otherwise underflow the buffer. A pending lock
  // gain's request gives way to a later receive restart, whose own request recentres the buffer.
  // The countdown's request is the newest. When it is raised, the requests still in the delay line are
  // older and would restart the buffer after it, on the words that follow the newer break, so they are
  // cleared. Their gaps lie ahead of the newer break in the stream and fall into the pause it starts.
  // A lock loss needs no request here: the closing word of the loss codeword makes the buffer drain and
  // pause after it.
  // A receive restart is raised 8 cycles earlier, so that the reader pauses where the gap in the stream
  // reaches it. The buffer then accepts no word for about 30 cycles, longer than the gap that a short
  // receive reset leaves. The request is therefore also timed from the first word framed after the reset,
  // which reaches the buffer 139 cycles after it, and the earlier of the two requests is kept, so that the
  // first words after the reset are sent. The filler words between them are dropped by the transmit path.
  // The buffer then accepts words again 2 to 3 cycles before that word, after the last word received
  // before the reset, which comes more than 4 cycles ahead of it.
  localparam int RESTART_DELAY = READOUT_DELAY + 8;
  localparam int RECEIVE_RESTART_DELAY = READOUT_DELAY;
  localparam int RESUME_RESTART_DELAY = READOUT_DELAY - 25;

  logic [7:0]                       restart_countdown;
  logic [RECEIVE_RESTART_DELAY-1:1] restart_queue;
  logic [RECEIVE_RESTART_DELAY-1:1] restart_moved;
  logic                             stream_jump;
  logic                             lock_gained;
  logic                             resume_earlier;
  logic                             receive_pending;   // the countdown times a receive restart

  assign stream_jump    = restart_countdown == 8'd1;
  assign fr_realign     = stream_jump && !receive_pending;
  assign lock_gained    = fr_lock_change && fr_locked;
  assign resume_earlier = fr_resume && restart_countdown > 8'(RESUME_RESTART_DELAY);

  always_comb begin
    restart_moved = '0;
    for (int k = 1; k < RECEIVE_RESTART_DELAY; k++) begin
      restart_moved[k] = (fr_restart || lock_gained) && receive_pending && restart_countdown == 8'(k + 1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      restart_queue <= '0;
    end else begin
      restart_queue <= stream_jump ? '0 : ({1'b0, restart_queue[RECEIVE_RESTART_DELAY-1:2]} | restart_moved);
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_running      <= 1'b0;
      restart_countdown <= '0;
      receive_pending   <= 1'b0;
      tx_restart        <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (fr_restart) begin
        restart_countdown <= 8'(RECEIVE_RESTART_DELAY);
        receive_pending   <= 1'b1;
      end else if (lock_gained) begin
        restart_countdown <= 8'(RESTART_DELAY);
        receive_pending   <= 1'b0;
      end else if (resume_earlier) begin
        restart_countdown <= 8'(RESUME_RESTART_DELAY);
      end else if (restart_countdown != 8'd0) begin
        restart_countdown <= restart_countdown - 8'd1;
      end
      tx_restart <= !core_running || stream_jump || restart_queue[1];
    end
  end

  rsfec_tx_fifo u_tx_fifo (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .in_valid (tx_word_valid),
    .in_data  (tx_word),
    .in_last  (tx_word_last),
    .restart  (tx_restart),
    .tx_clk   (tx_clock),
    .tx_rst_n (tx_reset_n),
    .tx_data  (tx_data),
    .overflow (tx_overflow),
    .underflow(tx_underflow),
    .refill   (tx_refill)
  );

  // STATUS
  logic was_locked;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      was_locked        <= 1'b0;
      sts_locked        <= 1'b0;
      sts_event         <= 1'b0;
      sts_uncorrectable <= 1'b0;
      sts_symbols       <= '0;
      sts_fault         <= '0;
    end else begin
      was_locked        <= fr_locked;
      sts_locked        <= fr_locked;
      sts_event         <= dec_valid && !dec_skip;
      sts_uncorrectable <= dec_valid && !dec_skip && dec_uncorrectable;
      sts_symbols       <= (dec_valid && !dec_skip && !dec_uncorrectable) ? dec_symbols : 4'd0;
      sts_fault         <= {1'b0, tx_refill, dec_late, was_locked && !fr_locked,
                            tx_underflow, tx_overflow, rx_underflow, rx_overflow};
    end
  end

endmodule
