// Per-position bit slip and word delay, lane reorder and the 32-to-40 bit gearbox into framed words.
module rsfec_deskew_gearbox
  import rsfec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             restart,
  input  logic [12:0]      cfg_spacing,
  input  logic [3:0][31:0] position_word,
  input  logic [3:0][31:0] position_last,
  input  logic [3:0][31:0] position_older,
  input  logic [3:0][4:0]  align_offset,
  input  logic [3:0][1:0]  align_delay,
  input  logic [7:0]       align_map,
  input  logic             lock_start,
  input  logic             locked,
  input  logic             marker_next,
  output logic             check_valid,
  output logic [3:0]       check_bad,
  output logic             out_valid,
  output logic [159:0]     out_data,
  output word_flags_t      out_flags,
  output logic             out_abort,
  output logic             out_resume,      // first word framed after a restart
  input  logic             realign,         // the transmit path drops lock_offset chunks now
  output logic [1:0]       lock_offset      // framed words past a group boundary since lock starts
);

  logic tick_clk;

  rsfec_clock_gate u_tick_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(tick_clk)
  );

  // DESKEW SETTINGS
  // Identity settings give the raw pass-through. Locked settings are taken at lock_start and
  // kept until the last locked codeword has left the gearbox.
  logic [3:0][4:0] slip;
  logic [3:0][1:0] delay;
  logic [3:0][1:0] source;    // bit position feeding FEC lane l
  logic [7:0]      lane_map;
  logic            active;

  // BIT SLIP AND WORD DELAY
  logic [3:0][31:0] position_oldest;
  logic [3:0][31:0] aligned;
  logic [3:0][31:0] lane_word;

  always_ff @(posedge tick_clk) begin
    position_oldest <= position_older;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [63:0] pair;
      case (delay[p])
        2'd0:    pair = {position_word[p], position_last[p]};
        2'd1:    pair = {position_last[p], position_older[p]};
        default: pair = {position_older[p], position_oldest[p]};
      endcase
      aligned[p] = 32'(pair >> slip[p]);
    end
    for (int l = 0; l < 4; l++) begin
      lane_word[l] = aligned[source[l]];
    end
  end

  logic [3:0][31:0] current;
  logic [3:0][31:0] previous;
  logic [7:0]       current_map;

  always_ff @(posedge tick_clk) begin
    current  <= lane_word;
    previous <= current;
  end

  // MARKER CHECK
  // The marker start word is in previous and the following word in current two words after
  // marker_next. More than 4 of the 64 bits wrong makes a bad marker.
  logic [2:0]      tag;
  logic [3:0][3:0][2:0] group_errors;
  logic [3:0][3:0][2:0] group_errors_next;

  function automatic logic [2:0] errors_capped(input logic [15:0] difference);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + {4'd0, difference[i]};
    end
    return count > 5'd5 ? 3'd5 : count[2:0];
  endfunction

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [63:0] expected;
      logic [63:0] difference;
      expected   = {~MARKER_UNIQUE[l], ~MARKER_COMMON, MARKER_UNIQUE[l], MARKER_COMMON};
      difference = {current[l], previous[l]} ^ expected;
      for (int g = 0; g < 4; g++) begin
        group_errors_next[l][g] = errors_capped(difference[16*g +: 16]);
      end
    end
  end

  always_ff @(posedge tick_clk) begin
    group_errors <= group_errors_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      tag         <= '0;
      check_valid <= 1'b0;
      check_bad   <= '0;
    end else if (in_valid) begin
      tag         <= {tag[1:0], marker_next};
      check_valid <= tag[2];
      for (int l = 0; l < 4; l++) begin
        check_bad[l] <= {2'd0, group_errors[l][0]} + {2'd0, group_errors[l][1]}
                      + {2'd0, group_errors[l][2]} + {2'd0, group_errors[l][3]} > 5'd4;
      end
    end
  end

  // GEARBOX
  // Five input words make four output words, so the residue is always the upper part of the
  // previous word and the output is a fixed choice per phase.
  logic [2:0]  phase;
  logic [5:0]  index;
  logic [12:0] codeword;
  logic        framing;
  logic        emit;
  logic        last_word;
  logic [1:0]  warm;        // input words since a reset or restart, up to 2
  logic        resuming;    // restart seen, no word framed since
  logic [1:0]  emitted;     // output words, modulo 4
  logic [1:0]  padding;     // filler words still to send

  // FILLER WORDS
  // The transmit gearbox keeps the chunks of an output word count that is not a multiple of 4, and they
  // would share a transmit word with the first word after a restart. Filler words are sent right after
  // the restart to complete that transmit word, and the transmit path drops every transmit word that
  // holds filler bits. Phase 0 is held for at least four cycles after a restart, so they never meet a word.
  // The count is the one that the transmit path holds: in a realign cycle it has dropped lock_offset
  // chunks, so a restart in that cycle sends filler words for the realigned count.
  logic [1:0] emitted_next;

  assign emitted_next = emitted + {1'b0, out_valid} - (realign ? lock_offset : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitted <= '0;
      padding <= '0;
    end else begin
      emitted <= emitted_next;
      if (restart) begin
        padding <= 2'd0 - emitted_next;
      end else if (padding != 2'd0) begin
        padding <= padding - 2'd1;
      end
    end
  end

  // Lock start offset
  // A lock start sets phase 0 wherever the gearbox is, so the framed-word count no longer has its group
  // boundary at phase 0, and the transmit gearbox then leaves two-cycle holes in its word stream. The
  // offset is removed in the lock gain's refill pause, where the transmit path drops that many chunks.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      lock_offset <= '0;
    end else if (in_valid && warm == 2'd2 && lock_start) begin
      lock_offset <= lock_offset + emitted + {1'b0, out_valid} + {1'b0, emit} - (realign ? lock_offset : 2'd0);
    end else if (realign) begin
      lock_offset <= '0;
    end
  end

  logic [12:0] spacing_less_one;

  // The codeword count keeps the spacing of its lock. A new spacing ends the lock a few cycles after it
  // arrives, and until then the count stays on the markers that the lock checks.
  always_ff @(posedge clk) begin
    if (!active || lock_start) begin
      spacing_less_one <= cfg_spacing - 13'd1;
    end
  end

  assign emit      = phase != 3'd0;
  assign last_word = emit && index == 6'd33;

  // After a reset or a restart the slip and gearbox registers still hold words from before it. Phase 0 is
  // held for two input words, so the first output word starts with bit 0 of the first new word. Words
  // held across a restart could carry the deskew and lane map of a lock that has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      index      <= '0;
      codeword   <= '0;
      framing    <= 1'b0;
      active     <= 1'b0;
      warm       <= '0;
      resuming   <= 1'b0;
      out_valid  <= 1'b0;
      out_abort  <= 1'b0;
      out_resume <= 1'b0;
    end else if (restart) begin
      phase      <= '0;
      framing    <= 1'b0;
      active     <= 1'b0;
      warm       <= '0;
      resuming   <= 1'b1;
      out_valid  <= 1'b0;
      out_abort  <= framing && index != 6'd0;
      out_resume <= 1'b0;
    end else begin
      out_valid  <= (in_valid && emit) || padding != 2'd0;
      out_abort  <= 1'b0;
      out_resume <= in_valid && emit && resuming;
      if (in_valid && emit) begin
        resuming <= 1'b0;
      end
      if (in_valid) begin
        if (warm != 2'd2) begin
          warm <= warm + 2'd1;
        end else if (lock_start) begin
          // lock_start comes with the word that holds marker bits 128 to 159, so the marker
          // codeword continues at phase 0 and index 4.
          phase    <= 3'd0;
          index    <= 6'd4;
          codeword <= '0;
          active   <= 1'b1;
        end else begin
          phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
          if (emit) begin
            index <= index == 6'd33 ? 6'd0 : index + 6'd1;
          end
          if (last_word) begin
            codeword <= codeword == spacing_less_one ? 13'd0 : codeword + 13'd1;
            framing  <= active && locked;
            if (!locked) begin
              active <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || (in_valid && last_word && !locked && !lock_start)) begin
      for (int p = 0; p < 4; p++) begin
        slip[p]   <= '0;
        delay[p]  <= '0;
        source[p] <= 2'(p);
      end
      lane_map <= IDENTITY_MAP;
    end else if (in_valid && lock_start) begin
      slip     <= align_offset;
      delay    <= align_delay;
      lane_map <= align_map;
      for (int p = 0; p < 4; p++) begin
        source[align_map[2*p +: 2]] <= 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      current_map <= IDENTITY_MAP;
    end else if (in_valid) begin
      current_map <= lane_map;
    end
  end

  // OUTPUT WORD
  logic [3:0][39:0] lane_bits;
  logic [159:0]     word;
  logic             word_clk;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      case (phase)
        3'd1:    lane_bits[l] = {current[l][7:0], previous[l]};
        3'd2:    lane_bits[l] = {current[l][15:0], previous[l][31:8]};
        3'd3:    lane_bits[l] = {current[l][23:0], previous[l][31:16]};
        default: lane_bits[l] = {current[l], previous[l][31:24]};
      endcase
      for (int j = 0; j < 4; j++) begin
        word[40*j + 10*l +: 10] = lane_bits[l][10*j +: 10];
      end
    end
  end

  rsfec_clock_gate u_word_gate (
    .clk      (clk),
    .enable   ((in_valid && emit) || padding != 2'd0),
    .scan_en  (scan_en),
    .clk_gated(word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_data           <= word;
    out_flags.filler   <= !(in_valid && emit);
    out_flags.closing  <= in_valid && last_word && framing && !locked;
    out_flags.lane_map <= current_map;
    out_flags.marker   <= framing && codeword == 13'd0;
    out_flags.locked   <= framing;
    out_flags.index    <= index;
  end

endmodule
