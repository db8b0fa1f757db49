// Bit demultiplexer and alignment-marker lock of the four bit positions of a lane.
module rsfec_align_lock
  import rsfec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [127:0]     in_data,
  input  logic             restart,
  input  logic [12:0]      cfg_spacing,
  input  logic             check_valid,     // marker check of the deskewed stream
  input  logic [3:0]       check_bad,       // per FEC lane
  output logic [3:0][31:0] position_word,   // word n of each bit position
  output logic [3:0][31:0] position_last,   // word n-1
  output logic [3:0][31:0] position_older,  // word n-2
  output logic [3:0][4:0]  align_offset,    // marker start bit inside its word
  output logic [3:0][1:0]  align_delay,     // words of delay that remove the skew
  output logic [7:0]       align_map,
  output logic             lock_start,      // held until the next input word
  output logic             locked,
  output logic             lock_change,
  output logic             marker_next      // marker start word enters the deskew slip
);

  // The pipeline and search registers advance on input words only. A marker starting in word s
  // is in the compare window with word s+2, encoded with s+3 and judged with s+4.

  localparam logic [1:0] HUNT      = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] CONFIRMED = 2'd2;

  // DEMULTIPLEXER
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 32; j++) begin
        position_word[p][j] = in_data[4*j+p];
      end
    end
  end

  logic tick_clk;

  rsfec_clock_gate u_tick_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .clk_gated(tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    position_last  <= position_word;
    position_older <= position_last;
  end

  // MARKER COMPARE, EVERY OFFSET
  logic [3:0][31:0] hit_next;
  logic [3:0][1:0]  hit_lane_next;
  logic [3:0][31:0] hit;
  logic [3:0][1:0]  hit_lane;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [95:0] window;
      window = {position_word[p], position_last[p], position_older[p]};
      hit_next[p]      = '0;
      hit_lane_next[p] = '0;
      for (int offset = 0; offset < 32; offset++) begin
        logic [63:0] slice;
        logic        common;
        logic [3:0]  code;
        slice  = window[offset +: 64];
        common = slice[23:0] == MARKER_COMMON && slice[55:32] == ~MARKER_COMMON;
        for (int lane = 0; lane < 4; lane++) begin
          code[lane] = slice[31:24] == MARKER_UNIQUE[lane] && slice[63:56] == ~MARKER_UNIQUE[lane];
        end
        hit_next[p][offset] = common && code != 4'd0;
        hit_lane_next[p][0] = hit_lane_next[p][0] | (common & (code[1] | code[3]));
        hit_lane_next[p][1] = hit_lane_next[p][1] | (common & (code[2] | code[3]));
      end
    end
  end

  always_ff @(posedge tick_clk) begin
    hit      <= hit_next;
    hit_lane <= hit_lane_next;
  end

  // HIT ENCODE
  // Two hits in one window need a false 48-bit match, so an OR encoder is enough. A wrong
  // result only makes a candidate that fails its spacing check.
  logic [3:0]       found;
  logic [3:0][4:0]  found_offset;
  logic [3:0][1:0]  found_lane;
  logic [3:0][4:0]  found_offset_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      found_offset_next[p] = '0;
      for (int offset = 0; offset < 32; offset++) begin
        found_offset_next[p] = found_offset_next[p] | (hit[p][offset] ? 5'(offset) : 5'd0);
      end
    end
  end

  always_ff @(posedge tick_clk) begin
    for (int p = 0; p < 4; p++) begin
      found[p] <= hit[p] != '0;
    end
    found_offset <= found_offset_next;
    found_lane   <= hit_lane;
  end

  // MARKER PERIOD
  // 1360 bits per codeword on each position, 32 bits a word, so SPACING codewords are
  // 85 * SPACING / 2 words.
  logic [11:0] half_spacing;
  logic [18:0] period_upper;
  logic [18:0] period_lower;
  logic [18:0] period_less_one;
  logic [13:0] period_high_less;

  assign half_spacing = 12'(cfg_spacing >> 1);

  // Static setting, computed over three register stages
  always_ff @(posedge clk) begin
    period_upper     <= {1'b0, half_spacing, 6'd0} + {3'd0, half_spacing, 4'd0};
    period_lower     <= {5'd0, half_spacing, 2'd0} + {7'd0, half_spacing} - 19'd1;
    period_less_one  <= period_upper + period_lower;
    period_high_less <= period_less_one[18:5] - 14'd1;
  end

  // A new spacing leaves the countdowns at the old period and the deskew gearbox's codeword count on the
  // old markers. Once it has reached the last stage every position hunts again and a locked lane loses
  // lock. No lock is gained in that word, nor in the next, in which the positions go back to the hunt.
  logic [13:0] period_high_last;
  logic        respace;

  always_ff @(posedge clk) begin
    period_high_last <= period_high_less;
    respace          <= (respace && !in_valid) || period_high_less != period_high_last;
  end

  // After a reset or restart the window and encode stages hold stale words for four ticks.
  logic [3:0] primed;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      primed <= '0;
    end else if (in_valid) begin
      primed <= {primed[2:0], 1'b1};
    end
  end

  // POSITION SEARCH
  logic [3:0][1:0]  state;
  logic [3:0][1:0]  state_next;
  logic [3:0][4:0]  offset;
  logic [3:0][1:0]  lane;
  logic [3:0][4:0]  count_low;
  logic [3:0][13:0] count_high;
  logic [3:0][13:0] count_high_less;
  logic [3:0]       expected;    // countdown is zero
  logic [3:0]       take;
  logic [3:0]       load;
  logic [3:0]       confirm;
  logic [3:0]       confirm_next;
  logic [3:0][1:0]  age;
  logic             drop_all;     // every position back to HUNT, one word after the decision

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic seen;
      logic same;
      seen     = primed[3] && found[p];
      same     = seen && found_offset[p] == offset[p] && found_lane[p] == lane[p];
      state_next[p]   = state[p];
      take[p]         = 1'b0;
      confirm_next[p] = 1'b0;
      // The countdown restarts at every expected marker whatever the outcome, which keeps the
      // compare result out of the 19-bit load select.
      load[p] = expected[p] || (state[p] == HUNT && seen);
      if (!locked && state[p] == HUNT) begin
        if (seen) begin
          state_next[p] = CANDIDATE;
          take[p]       = 1'b1;
        end
      end else if (!locked && expected[p]) begin
        if (same) begin
          state_next[p]   = CONFIRMED;
          confirm_next[p] = 1'b1;
        end else if (seen) begin
          state_next[p] = CANDIDATE;
          take[p]       = 1'b1;
        end else begin
          state_next[p] = HUNT;
        end
      end
      if (drop_all) begin
        state_next[p]   = HUNT;
        confirm_next[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state   <= {4{HUNT}};
      confirm <= '0;
      age     <= {4{2'd3}};
    end else if (in_valid) begin
      state   <= state_next;
      confirm <= confirm_next;
      for (int p = 0; p < 4; p++) begin
        if (confirm_next[p]) begin
          age[p] <= 2'd0;
        end else if (age[p] != 2'd3) begin
          age[p] <= age[p] + 2'd1;
        end
      end
    end
  end

  // The countdown is split at bit 5 so that no tick waits for a 19-bit borrow. The upper part
  // moves at most once in 32 ticks, and its decrement is prepared in the cycles between.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int p = 0; p < 4; p++) begin
        if (take[p]) begin
          offset[p] <= found_offset[p];
          lane[p]   <= found_lane[p];
        end
        if (load[p]) begin
          count_low[p]  <= period_less_one[4:0];
          count_high[p] <= period_less_one[18:5];
          expected[p]   <= 1'b0;
        end else begin
          count_low[p] <= count_low[p] - 5'd1;
          if (count_low[p] == 5'd0) begin
            count_high[p] <= count_high_less[p];
          end
          expected[p] <= count_high[p] == 14'd0 && count_low[p] == 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (in_valid && load[p]) begin
        count_high_less[p] <= period_high_less;
      end else begin
        count_high_less[p] <= count_high[p] - 14'd1;
      end
    end
  end

  // LANE LOCK
  // The last position of a group confirms with every age at most 2, and the ages are the word
  // delays. Marker starts one word apart are always within 64 bits. Two words apart they are
  // within 64 bits only if the older start offset is not below the newer one.
  logic             all_confirmed;
  logic             grouped;
  logic             distinct;
  logic             skew_ok;
  logic             gain;
  logic             reject;
  logic             lose;
  logic [2:0]       wait_count;
  logic [3:0][1:0]  bad_count;
  logic [3:0][3:0]  offset_below;

  // Offsets and lanes are taken with a candidate, a marker period before any lock decision,
  // so their comparisons are registered.
  always_ff @(posedge clk) begin
    distinct <= 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        offset_below[p][q] <= offset[p] < offset[q];
        if (q > p && lane[p] == lane[q]) begin
          distinct <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    all_confirmed = 1'b1;
    grouped       = confirm != '0;
    for (int p = 0; p < 4; p++) begin
      all_confirmed = all_confirmed && state[p] == CONFIRMED;
      grouped       = grouped && age[p] != 2'd3;
    end
    grouped = grouped && all_confirmed;
    skew_ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (age[p] == 2'd2 && age[q] == 2'd0 && offset_below[p][q]) begin
          skew_ok = 1'b0;
        end
      end
    end
    gain   = !locked && grouped && distinct && skew_ok && !respace && !drop_all;
    reject = !locked && ((grouped && !(distinct && skew_ok)) || wait_count == 3'd6);
    lose   = locked && respace;
    for (int l = 0; l < 4; l++) begin
      lose = lose || (locked && check_valid && check_bad[l] && bad_count[l] == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      lock_change <= 1'b0;
      lock_start  <= 1'b0;
      drop_all    <= 1'b0;
      marker_next <= 1'b0;
      wait_count  <= '0;
      bad_count   <= '0;
    end else if (restart) begin
      locked      <= 1'b0;
      lock_change <= locked;
      lock_start  <= 1'b0;
      drop_all    <= 1'b0;
      marker_next <= 1'b0;
      wait_count  <= '0;
      bad_count   <= '0;
    end else begin
      lock_change <= in_valid && (gain || lose);
      if (in_valid) begin
        lock_start <= gain;
        drop_all   <= reject || lose || (respace && !locked);
        if (gain) begin
          locked <= 1'b1;
        end else if (lose) begin
          locked <= 1'b0;
        end
        if (all_confirmed && !locked && wait_count != 3'd7) begin
          wait_count <= wait_count + 3'd1;
        end else if (!all_confirmed || locked) begin
          wait_count <= '0;
        end
        for (int l = 0; l < 4; l++) begin
          if (gain) begin
            bad_count[l] <= '0;
          end else if (check_valid) begin
            bad_count[l] <= check_bad[l] ? bad_count[l] + 2'd1 : 2'd0;
          end
        end
        marker_next <= 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (locked && align_delay[p] == 2'd0 && count_high[p] == 14'd0 && count_low[p] == 5'd4) begin
            marker_next <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && gain) begin
      align_delay <= age;
    end
  end

  assign align_offset = offset;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      align_map[2*p +: 2] = lane[p];
    end
  end

endmodule
