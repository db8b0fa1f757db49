// Smoke test of rsfec_top: idle lanes, delay-line round trip, host-to-core bus and ring access.
`timescale 1ps/1ps
module top_smoke_tb;

  import rsfec_pkg::*;

  localparam int LANES = 4;
  localparam int CORE_PERIOD = 941;
  localparam int LANE_PERIOD = 1205;
  localparam int RING_PERIOD = 10000;
  localparam logic [15:0] NODE = 16'h4000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] tx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(RING_PERIOD / 2) scan_clk = ~scan_clk;

  // Lane clocks get a different phase each, and transmit runs a quarter period behind receive.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_clock
    initial begin
      #(137 * lane + 11);
      forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
    initial begin
      #(137 * lane + 11 + LANE_PERIOD / 4);
      forever #(LANE_PERIOD / 2) tx_clk[lane] = ~tx_clk[lane];
    end
  end

  // DEVICE
  logic               core_rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic [LANES-1:0]   rx_rst_n = '0;
  logic [LANES-1:0]   tx_rst_n = '0;
  logic [127:0]       rx_data [LANES];
  logic [127:0]       tx_data [LANES];
  logic [543:0]       h2c_in = '0;
  logic [543:0]       h2c_out;
  logic               ring_in_valid = 1'b0;
  logic               ring_in_write = 1'b0;
  logic               ring_in_ack = 1'b0;
  logic [15:0]        ring_in_addr = '0;
  logic [31:0]        ring_in_data = '0;
  logic               ring_out_valid;
  logic               ring_out_write;
  logic               ring_out_ack;
  logic [15:0]        ring_out_addr;
  logic [31:0]        ring_out_data;
  logic [79:0]        scan_out;

  rsfec_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx0_clk       (rx_clk[0]),
    .rx1_clk       (rx_clk[1]),
    .rx2_clk       (rx_clk[2]),
    .rx3_clk       (rx_clk[3]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .tx0_clk       (tx_clk[0]),
    .tx1_clk       (tx_clk[1]),
    .tx2_clk       (tx_clk[2]),
    .tx3_clk       (tx_clk[3]),
    .tx0_rst_n     (tx_rst_n[0]),
    .tx1_rst_n     (tx_rst_n[1]),
    .tx2_rst_n     (tx_rst_n[2]),
    .tx3_rst_n     (tx_rst_n[3]),
    .tx0_data      (tx_data[0]),
    .tx1_data      (tx_data[1]),
    .tx2_data      (tx_data[2]),
    .tx3_data      (tx_data[3]),
    .h2c_in        (h2c_in),
    .h2c_out       (h2c_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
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
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // ERROR COUNT
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // RECEIVE DATA
  // Idle lanes see a pseudo-random stream with no markers, so they never lock. With +case=<folder> lane 0
  // receives a marker-bearing stream (rx.hex) whose corrected words (expected.hex, meta.hex) are checked.
  localparam int CASE_WORDS_MAX = 8192;
  localparam int CASE_CODEWORDS_MAX = 256;

  bit           case_mode = 1'b0;
  string        case_folder;
  int           case_words = 0;
  int           case_codewords = 0;
  logic [127:0] case_rx [CASE_WORDS_MAX];
  logic [159:0] case_expected [CASE_CODEWORDS_MAX * 34];
  logic [11:0]  case_meta [CASE_CODEWORDS_MAX];
  bit           case_busy = 1'b0;
  int           case_next = 0;
  logic [127:0] case_word = '0;

  initial begin
    if ($value$plusargs("case=%s", case_folder)) begin
      case_mode = 1'b1;
      if (!$value$plusargs("case_words=%d", case_words) || !$value$plusargs("case_codewords=%d", case_codewords)
          || case_words > CASE_WORDS_MAX || case_codewords > CASE_CODEWORDS_MAX) begin
        $display("BENCH FAIL (case sizes missing or too large)");
        $finish;
      end
      $readmemh({case_folder, "/rx.hex"}, case_rx, 0, case_words - 1);
      $readmemh({case_folder, "/expected.hex"}, case_expected, 0, 34 * case_codewords - 1);
      $readmemh({case_folder, "/meta.hex"}, case_meta, 0, case_codewords - 1);
    end
  end

  always @(posedge rx_clk[0]) begin
    if (case_busy && case_next < case_words) begin
      case_word <= case_rx[case_next];
      case_next <= case_next + 1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_rx_data
    logic [127:0] state = 128'h1 << (lane * 7);
    always @(posedge rx_clk[lane]) begin
      state <= {state[126:0], state[127] ^ state[125] ^ state[100] ^ state[98]} ^ (128'(lane) << 64);
    end
    assign rx_data[lane] = (lane == 0 && case_busy) ? case_word : state;
  end

  // LOCKED CODEWORDS
  // Each locked codeword on lane 0 is collected and compared with the model's codewords at its last word.
  // Marker-bearing codewords share their first words, so the best match over all 34 words is taken.
  int           case_matched = 0;
  int           case_uncorrectable = 0;
  int           case_markers = 0;
  int           case_last = -1;
  logic [159:0] collected [34];
  logic         collected_marker;
  int           collected_count = 0;

  always @(posedge core_clk) begin
    if (case_mode && dut.core_reset_n && dut.cd_valid[0]) begin
      word_flags_t flags;
      flags = word_flags_t'(dut.cd_flags[0]);
      if (!flags.locked) begin
        collected_count = 0;
      end else begin
        if (flags.index == 6'd0) begin
          collected_count = 0;
          collected_marker = flags.marker;
        end
        if (int'(flags.index) == collected_count) begin
          collected[collected_count] = dut.cd_data[0];
          collected_count++;
        end
        if (collected_count == 34) begin
          int best;
          int best_score;
          best = -1;
          best_score = -1;
          for (int c = 0; c < case_codewords; c++) begin
            int score;
            score = 0;
            for (int w = 0; w < 34; w++) begin
              if (case_expected[34 * c + w] == collected[w]) score++;
            end
            if (score > best_score) begin
              best = c;
              best_score = score;
            end
          end
          if (best_score < 34) begin
            for (int w = 0; w < 34; w++) begin
              if (case_expected[34 * best + w] != collected[w]) begin
                fail($sformatf("codeword %0d word %0d: %h, expected %h", best, w, collected[w],
                               case_expected[34 * best + w]));
                break;
              end
            end
          end else if (best <= case_last) begin
            fail($sformatf("codeword %0d follows codeword %0d", best, case_last));
          end else if (collected_marker !== case_meta[best][8]) begin
            fail($sformatf("codeword %0d: marker flag %b", best, collected_marker));
          end else begin
            case_matched++;
            if (case_meta[best][4]) case_uncorrectable++;
            if (case_meta[best][8]) case_markers++;
          end
          case_last = best;
          collected_count = 0;
        end
      end
    end
  end

  // HOST-TO-CORE BUS
  logic [543:0] h2c_history [2];
  int           h2c_checked = 0;
  int           core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > 4) begin
      if (h2c_out !== h2c_history[1]) begin
        fail("h2c_out does not match h2c_in two cycles earlier");
      end
      h2c_checked <= h2c_checked + 1;
    end
    h2c_history[1] <= h2c_history[0];
    h2c_history[0] <= h2c_in;
    for (int i = 0; i < 17; i++) begin
      h2c_in[32*i +: 32] <= $urandom;
    end
  end

  // DELAY-LINE ROUND TRIP
  // Every word written at the top must come back on cd_ three cycles after its ev_ request, XORed with the
  // error vector and, on an uncorrectable codeword, with its header bits inverted.
  function automatic logic [159:0] expected_headers(input logic [5:0] index, input logic marker);
    logic [159:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < 160; bit_index++) begin
      int message_bit;
      message_bit = 160 * int'(index) + bit_index;
      if (message_bit < 5140 && message_bit % 257 == 0 && !(marker && message_bit < 1285)) begin
        mask[bit_index] = 1'b1;
      end
    end
    return mask;
  endfunction

  int words_checked [LANES];
  int headers_checked = 0;
  int errors_applied = 0;
  int occupancy_min [LANES];
  int occupancy_max [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_line_check
    logic [175:0] written [$];
    logic [175:0] expected [$];
    int           due [$];

    initial begin
      words_checked[lane] = 0;
      occupancy_min[lane] = 1000;
      occupancy_max[lane] = 0;
    end

    always @(posedge core_clk) begin
      if (dut.core_reset_n) begin
        if (dut.cw_valid[lane]) begin
          written.push_back({dut.cw_flags[lane], dut.cw_data[lane]});
        end
        if (dut.ev_valid[lane]) begin
          logic [175:0] word;
          word_flags_t  flags;
          logic [159:0] value;
          if (written.size() == 0) begin
            fail($sformatf("lane %0d: readout request with no word in the delay line", lane));
          end else begin
            word = written.pop_front();
            flags = word_flags_t'(word[175:160]);
            value = word[159:0] ^ dut.ev_data[lane];
            if (dut.ev_data[lane] != '0) begin
              errors_applied++;
            end
            if (dut.ev_invert[lane] && flags.locked) begin
              value = value ^ expected_headers(flags.index, flags.marker);
              headers_checked++;
            end
            expected.push_back({word[175:160], value});
            due.push_back(core_cycle + 3);
          end
        end
        if (dut.cd_valid[lane]) begin
          if (expected.size() == 0) begin
            fail($sformatf("lane %0d: corrected word with nothing expected", lane));
          end else begin
            logic [175:0] want;
            int           when;
            want = expected.pop_front();
            when = due.pop_front();
            if ({dut.cd_flags[lane], dut.cd_data[lane]} !== want) begin
              fail($sformatf("lane %0d: corrected word %h, expected %h", lane,
                             {dut.cd_flags[lane], dut.cd_data[lane]}, want));
            end
            if (core_cycle != when) begin
              fail($sformatf("lane %0d: corrected word at cycle %0d, expected %0d", lane, core_cycle, when));
            end
            words_checked[lane]++;
          end
        end
        if (dut.gen_lane[lane].u_correct.read_valid) begin
          int occupancy;
          occupancy = int'(dut.gen_lane[lane].u_correct.occupancy);
          if (occupancy < occupancy_min[lane]) occupancy_min[lane] = occupancy;
          if (occupancy > occupancy_max[lane]) occupancy_max[lane] = occupancy;
        end
      end else begin
        written.delete();
        expected.delete();
        due.delete();
      end
    end
  end

  // RECEIVE TO TRANSMIT
  // Unlocked lanes pass the raw stream, so every nonzero transmit word must be a received word, and
  // consecutive ones must follow each other. Zero words are pauses of the transmit buffer, after which the
  // stream may resume at another point. The front end's word history is not cleared by a core reset, so
  // the first two words after a pause may be older ones, and one jump is allowed there.
  int     passed_words [LANES];
  int     resyncs [LANES];
  longint latency_min [LANES];
  longint latency_max [LANES];
  int     span_max [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pass_check
    int     received [logic [127:0]];
    longint received_at [int];
    int     received_count = 0;
    int     last_sequence = -1;
    int     words_since_start = 0;

    initial begin
      passed_words[lane] = 0;
      resyncs[lane] = 0;
      latency_min[lane] = 64'h7fff_ffff;
      latency_max[lane] = 0;
    end

    always @(posedge rx_clk[lane]) begin
      if (rx_rst_n[lane]) begin
        received[rx_data[lane]] = received_count;
        received_at[received_count] = $time;
        received_count++;
      end
    end

    always @(posedge tx_clk[lane]) begin
      if (case_mode && lane == 0) begin
      end else if (tx_data[lane] == '0) begin
        if (trace && lane == 0 && last_sequence >= 0) $display("trace %0t: lane 0 transmit pauses after word %0d", $time, last_sequence);
        last_sequence = -1;
      end else if (!received.exists(tx_data[lane])) begin
        fail($sformatf("lane %0d: transmitted word %h was never received", lane, tx_data[lane]));
        last_sequence = -1;
      end else begin
        int     sequence_number;
        longint latency;
        sequence_number = received[tx_data[lane]];
        if (trace && lane == 0 && (last_sequence < 0 || sequence_number != last_sequence + 1)) begin
          $display("trace %0t: lane 0 transmit word %0d after %0d, latency %0d ps", $time, sequence_number,
                   last_sequence, $time - received_at[sequence_number]);
        end
        if (last_sequence < 0) begin
          resyncs[lane]++;
          words_since_start = 0;
        end else if (sequence_number != last_sequence + 1 && words_since_start <= 2 && sequence_number > last_sequence) begin
          words_since_start = 3;
        end else if (sequence_number != last_sequence + 1) begin
          fail($sformatf("lane %0d: transmitted word %0d follows word %0d", lane, sequence_number, last_sequence));
        end
        last_sequence = sequence_number;
        words_since_start++;
        passed_words[lane]++;
        latency = $time - received_at[sequence_number];
        if (words_since_start > 4 && latency < latency_min[lane]) latency_min[lane] = latency;
        if (words_since_start > 4 && latency > latency_max[lane]) latency_max[lane] = latency;
      end
    end

    // Longest time taken by 34 consecutive framed words, which bounds the decode schedule.
    int word_times [$];
    initial span_max[lane] = 0;
    always @(posedge core_clk) begin
      if (!dut.core_reset_n) begin
        word_times.delete();
      end else if (dut.cw_valid[lane]) begin
        word_times.push_back(core_cycle);
        if (word_times.size() > 34) begin
          void'(word_times.pop_front());
        end
        if (word_times.size() == 34 && word_times[33] - word_times[0] > span_max[lane]) begin
          span_max[lane] = word_times[33] - word_times[0];
        end
      end
    end
  end

  // COUNTER REFERENCE
  // Mirrors the snapshot rule: an event sampled one cycle pulses_before the snapshot goes to the new window.
  int window_codewords [LANES];
  int window_uncorrectable [LANES];
  int window_symbols [LANES];
  int pending_codewords [LANES];
  int pending_uncorrectable [LANES];
  int pending_symbols [LANES];
  int snap_codewords [LANES];
  int snap_uncorrectable [LANES];
  int snap_symbols [LANES];
  int snapshots_taken = 0;

  always @(posedge core_clk) begin
    if (!dut.core_reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        window_codewords[lane] = 0;
        window_uncorrectable[lane] = 0;
        window_symbols[lane] = 0;
        pending_codewords[lane] = 0;
        pending_uncorrectable[lane] = 0;
        pending_symbols[lane] = 0;
      end
    end else begin
      if (dut.snapshot) begin
        snapshots_taken++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.snapshot) begin
          snap_codewords[lane] = window_codewords[lane];
          snap_uncorrectable[lane] = window_uncorrectable[lane];
          snap_symbols[lane] = window_symbols[lane];
          window_codewords[lane] = pending_codewords[lane];
          window_uncorrectable[lane] = pending_uncorrectable[lane];
          window_symbols[lane] = pending_symbols[lane];
        end else begin
          window_codewords[lane] += pending_codewords[lane];
          window_uncorrectable[lane] += pending_uncorrectable[lane];
          window_symbols[lane] += pending_symbols[lane];
        end
        pending_codewords[lane] = int'(dut.sts_event[lane]);
        pending_uncorrectable[lane] = int'(dut.sts_event[lane] && dut.sts_uncorrectable[lane]);
        pending_symbols[lane] = dut.sts_event[lane] ? int'(dut.sts_symbols[lane]) : 0;
      end
    end
  end

  // RING ACCESS
  task automatic ring_frame(input logic write, input logic ack, input logic [15:0] address,
                            input logic [31:0] data, output logic out_ack, output logic [31:0] out_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack   = ack;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_write !== write || ring_out_addr !== address) begin
      fail($sformatf("ring frame to %h not forwarded after one cycle", address));
    end
    out_ack  = ring_out_ack;
    out_data = ring_out_data;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic ack;
    ring_frame(1'b0, 1'b0, address, 32'hDEAD_BEEF, ack, data);
    if (ack !== 1'b1) begin
      fail($sformatf("ring read of %h not acknowledged", address));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic ack;
    logic [31:0] returned;
    ring_frame(1'b1, 1'b0, address, data, ack, returned);
    if (ack !== 1'b1 || returned !== data) begin
      fail($sformatf("ring write of %h not acknowledged", address));
    end
  endtask

  task automatic wait_idle(input int bit_index);
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(NODE | 16'h02, status);
      if (!status[bit_index]) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d still busy after 20 polls", bit_index));
  endtask

  task automatic check_snapshot();
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] base;
      base = NODE | 16'(8'h10 + 8 * lane);
      ring_read(base | 16'd0, value);
      if (value !== 32'(snap_codewords[lane])) fail($sformatf("lane %0d codewords %0d, expected %0d", lane, value, snap_codewords[lane]));
      ring_read(base | 16'd2, value);
      if (value !== 32'(snap_uncorrectable[lane])) fail($sformatf("lane %0d uncorrectable %0d, expected %0d", lane, value, snap_uncorrectable[lane]));
      ring_read(base | 16'd3, value);
      if (value !== 32'(snap_symbols[lane])) fail($sformatf("lane %0d symbols %0d, expected %0d", lane, value, snap_symbols[lane]));
      ring_read(base | 16'd4, value);
      if (value[11:9] !== 3'b000) fail($sformatf("lane %0d delay-line status %b", lane, value[11:9]));
      if (value[6] !== 1'b0) fail($sformatf("lane %0d schedule fault", lane));
      $display("lane %0d snapshot: codewords %0d uncorrectable %0d symbols %0d status %h",
               lane, snap_codewords[lane], snap_uncorrectable[lane], snap_symbols[lane], value);
    end
  endtask

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (trace && dut.core_reset_n && (dut.sts_fault[lane] != '0 || dut.u_lane0.fr_lock_change && lane == 0)) begin
        $display("trace %0t: lane %0d fault %b locked %b", $time, lane, dut.sts_fault[lane], dut.sts_locked[lane]);
      end
    end
  end

  int front_idle = 0;
  int transmit_idle = 0;
  always @(posedge core_clk) begin
    if (trace && dut.core_reset_n) begin
      if (dut.u_lane0.fr_lock_change || dut.u_lane0.fr_restart || dut.u_lane0.tx_restart) begin
        $display("trace %0t: lane 0 cycle %0d lock change %b rx restart %b transmit restart %b", $time, core_cycle,
                 dut.u_lane0.fr_lock_change, dut.u_lane0.fr_restart, dut.u_lane0.tx_restart);
      end
      front_idle = dut.u_lane0.fr_valid ? 0 : front_idle + 1;
      transmit_idle = dut.u_lane0.tx_word_valid ? 0 : transmit_idle + 1;
      if (front_idle == 4) $display("trace %0t: lane 0 cycle %0d framed-word gap", $time, core_cycle);
      if (transmit_idle == 4) $display("trace %0t: lane 0 cycle %0d transmit-word gap", $time, core_cycle);
    end
  end

  // Counts snapshot pulses in the core domain, which a ring reset or a core reset must not cause.
  int snapshot_pulses = 0;
  always @(posedge core_clk) begin
    if (dut.core_reset_n && dut.snapshot) begin
      snapshot_pulses++;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic        ack;
    int          pulses_before;

    if (dut.u_lane0.READOUT_DELAY != dut.gen_lane[0].u_correct.READOUT_DELAY) begin
      fail($sformatf("readout delay %0d in the lane but %0d in the delay line", dut.u_lane0.READOUT_DELAY,
                     dut.gen_lane[0].u_correct.READOUT_DELAY));
    end

    repeat (20) @(posedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    repeat (4) @(posedge ring_clk);

    // Identity and pass-through
    ring_read(NODE | 16'h00, value);
    if (value !== 32'h5253_4643) fail($sformatf("ID reads %h", value));
    ring_frame(1'b0, 1'b1, NODE, 32'h1234_5678, ack, value);
    if (ack !== 1'b1 || value !== 32'h1234_5678) fail("acknowledged frame was changed");
    ring_frame(1'b0, 1'b0, 16'h4100, 32'h0BAD_F00D, ack, value);
    if (ack !== 1'b0 || value !== 32'h0BAD_F00D) fail("frame outside the window was served");
    ring_read(NODE | 16'h07, value);
    if (value !== 32'd0) fail("unknown register does not read 0");
    ring_read(NODE | 16'h03, value);
    if (value !== 32'd4096) fail($sformatf("SPACING reset value %0d", value));

    if (case_mode) begin
      ring_write(NODE | 16'h03, 32'd4);
      wait_idle(1);
      ring_write(NODE | 16'h01, 32'd1);
      wait_idle(0);
      case_busy = 1'b1;
      wait (case_next >= case_words - 700);
      ring_write(NODE | 16'h01, 32'd1);
      wait_idle(0);
      check_snapshot();
      $display("lane 0: %0d locked codewords matched the model, %0d uncorrectable, %0d with marker",
               case_matched, case_uncorrectable, case_markers);
      if (case_matched < 40 || case_uncorrectable < 10 || case_markers < 8) fail("too few locked codewords checked");
      if (snap_codewords[0] < 40 || snap_uncorrectable[0] < 10) fail("too few decoded codewords counted on lane 0");
      finish_bench();
    end

    // Spacing through the configuration handshake
    ring_write(NODE | 16'h03, 32'd16);
    wait_idle(1);
    ring_read(NODE | 16'h03, value);
    if (value !== 32'd16) fail($sformatf("SPACING reads %0d after write", value));
    if (dut.cfg_spacing !== 13'd16) fail($sformatf("core spacing %0d after write", dut.cfg_spacing));

    // Traffic, then a snapshot
    repeat (300) @(posedge ring_clk);
    ring_write(NODE | 16'h01, 32'd1);
    wait_idle(0);
    if (snapshots_taken != 1) fail($sformatf("%0d snapshots taken, expected 1", snapshots_taken));
    check_snapshot();
    repeat (100) @(posedge ring_clk);
    ring_write(NODE | 16'h01, 32'd1);
    wait_idle(0);
    check_snapshot();

    if (trace) $display("trace %0t: %s", $time, "Ring reset alone");
    // Ring reset alone returns SPACING to 4096 on the ring side only and takes no snapshot
    pulses_before = snapshot_pulses;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    if (snapshot_pulses != pulses_before) fail("ring reset caused a snapshot");
    if (dut.cfg_spacing !== 13'd16) fail($sformatf("core spacing %0d after ring reset", dut.cfg_spacing));
    ring_read(NODE | 16'h03, value);
    if (value !== 32'd4096) fail($sformatf("SPACING reads %0d after ring reset", value));
    ring_write(NODE | 16'h03, 32'd32);
    wait_idle(1);

    if (trace) $display("trace %0t: %s", $time, "Core reset alone");
    // Core reset alone keeps SPACING and takes no snapshot
    pulses_before = snapshot_pulses;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);
    if (snapshot_pulses != pulses_before) fail("core reset caused a snapshot");
    if (dut.cfg_spacing !== 13'd32) fail($sformatf("core spacing %0d after core reset", dut.cfg_spacing));
    wait_idle(0);
    wait_idle(1);

    if (trace) $display("trace %0t: %s", $time, "More traffic after the core reset");
    // More traffic after the core reset, then a final snapshot
    repeat (300) @(posedge ring_clk);
    ring_write(NODE | 16'h01, 32'd1);
    wait_idle(0);
    check_snapshot();

    finish_bench();
  end

  task automatic finish_bench();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d words through the delay line, occupancy at read %0d..%0d",
               lane, words_checked[lane], occupancy_min[lane], occupancy_max[lane]);
      if (words_checked[lane] < 1000) fail($sformatf("lane %0d: only %0d words checked", lane, words_checked[lane]));
      $display("lane %0d: %0d words received and transmitted in order after %0d starts, latency %0d..%0d ps, 34 words within %0d cycles",
               lane, passed_words[lane], resyncs[lane], latency_min[lane], latency_max[lane], span_max[lane]);
      if (passed_words[lane] < 1000 && !(case_mode && lane == 0)) fail($sformatf("lane %0d: only %0d words passed", lane, passed_words[lane]));
    end
    $display("h2c cycles checked %0d, error vectors applied %0d, header masks checked %0d",
             h2c_checked, errors_applied, headers_checked);
    if (h2c_checked < 1000) fail("too few h2c cycles checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
