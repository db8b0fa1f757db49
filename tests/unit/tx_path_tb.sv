// Testbench of rsfec_tx_path and rsfec_tx_fifo: bit-exact gearbox output and buffer level after every restart.
module tx_path_tb;
  import rsfec_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CORE_HALF = 470.55ps;
  localparam realtime RX_HALF = 602.25ps;
  localparam int TIMEOUT_CYCLES = 600000;
  localparam int RESTART_TRIALS = 200;
  localparam int CLOSING_TRIALS = 100;
  localparam int PAUSE_WORDS_MIN = 8;
  localparam real TX_OFFSETS [2] = '{100.0, -100.0};

  int  failures = 0;
  bit  running = 1'b1;

  function automatic void fail(input string message);
    if (failures < 20) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
    failures++;
  endfunction

  // CLOCKS
  // Delays computed at run time are intended here.
  /* verilator lint_off ZERODLY */
  logic    core_clk = 1'b0;
  logic    rx_clk = 1'b0;
  logic    tx_clk = 1'b0;
  real     tx_ppm = 0.0;
  bit      tx_hold = 1'b0;

  initial begin
    while (running) begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  real     rx_ppm = 0.0;

  initial begin
    #($urandom_range(1000) * 1ps);
    while (running) begin
      #(RX_HALF * (1.0 + rx_ppm * 1.0e-6)) rx_clk = ~rx_clk;
    end
  end

  // The tx clock starts at a random phase and can be held to inject an overflow.
  initial begin
    #($urandom_range(1000) * 1ps + 3ns);
    while (running) begin
      #(RX_HALF * (1.0 + tx_ppm * 1.0e-6));
      if (!tx_hold) begin
        tx_clk = ~tx_clk;
      end else begin
        tx_clk = 1'b0;
      end
    end
  end

  /* verilator lint_on ZERODLY */

  // DEVICES
  logic         core_rst_n;
  logic         tx_rst_n;
  logic         restart;
  logic         stress_valid;
  logic [159:0] stress_data;
  word_flags_t  stress_flags;
  logic         stress_out_valid;
  logic [127:0] stress_out_data;
  logic         stress_out_last;
  logic         source_valid;
  logic [159:0] source_data;
  word_flags_t  source_flags;
  logic         path_valid;
  logic [127:0] path_data;
  logic         path_last;
  logic [127:0] tx_data;
  logic         overflow;
  logic         underflow;
  logic         refill;

  rsfec_tx_path u_stress (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (stress_valid),
    .in_data  (stress_data),
    .in_flags (stress_flags),
    .drop     (2'd0),
    .out_valid(stress_out_valid),
    .out_data (stress_out_data),
    .out_last (stress_out_last)
  );

  rsfec_tx_path u_path (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (source_valid),
    .in_data  (source_data),
    .in_flags (source_flags),
    .drop     (2'd0),
    .out_valid(path_valid),
    .out_data (path_data),
    .out_last (path_last)
  );

  rsfec_tx_fifo u_fifo (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (1'b0),
    .in_valid (path_valid),
    .in_data  (path_data),
    .in_last  (path_last),
    .restart  (restart),
    .overflow (overflow),
    .underflow(underflow),
    .refill   (refill),
    .tx_clk   (tx_clk),
    .tx_rst_n (tx_rst_n),
    .tx_data  (tx_data)
  );

  // REFERENCE MULTIPLEXER
  // Stream bit 4m+p is bit m of FEC lane map[p]. Lane l holds symbols 4j+l of the word, lane bit 10j+b being
  // word bit 10(4j+l)+b.
  function automatic logic [159:0] reference_stream(input logic [159:0] data, input logic [7:0] map);
    logic [159:0] stream;
    int lane;
    for (int p = 0; p < 4; p++) begin
      lane = int'(map[2*p +: 2]);
      for (int m = 0; m < 40; m++) begin
        stream[4*m + p] = data[10 * (4 * (m / 10) + lane) + m % 10];
      end
    end
    return stream;
  endfunction

  function automatic logic [7:0] random_map();
    int order [4] = '{0, 1, 2, 3};
    logic [7:0] map;
    order.shuffle();
    for (int p = 0; p < 4; p++) begin
      map[2*p +: 2] = 2'(order[p]);
    end
    return map;
  endfunction

  // Bits of the expected 128-bit output stream of one gearbox, oldest first. Each bit is tagged: the last
  // bit of a closing word ends its output word, whose later bits are zero, and an output word that holds
  // a filler bit is dropped.
  typedef enum int {PLAIN, CLOSING_END, FILLER} bit_tag_t;

  class bit_stream;
    bit       pending [$];
    bit_tag_t tags [$];
    int       words = 0;
    int       dropped = 0;
    int       closed = 0;
    string    name;

    function new(input string stream_name);
      name = stream_name;
    endfunction

    function void clear();
      pending.delete();
      tags.delete();
    endfunction

    function void push(input logic [159:0] data, input logic [7:0] map, input bit closing, input bit filler);
      logic [159:0] stream;
      stream = reference_stream(data, map);
      for (int i = 0; i < 160; i++) begin
        pending.push_back(stream[i]);
        tags.push_back(filler ? FILLER : (closing && i == 159) ? CLOSING_END : PLAIN);
      end
    endfunction

    function bit holds_filler();
      for (int i = 0; i < 128; i++) begin
        if (tags[i] == FILLER) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check(input logic [127:0] data, input logic last);
      int wrong = 0;
      bit ended = 1'b0;
      while (pending.size() >= 128 && holds_filler()) begin
        for (int i = 0; i < 128; i++) begin
          void'(pending.pop_front());
          void'(tags.pop_front());
        end
        dropped++;
      end
      if (pending.size() < 128) begin
        fail($sformatf("%s: output word with only %0d bits pending", name, pending.size()));
        return;
      end
      for (int i = 0; i < 128; i++) begin
        bit expected;
        bit_tag_t tag;
        expected = pending.pop_front() && !ended;
        tag = tags.pop_front();
        if (data[i] !== expected) begin
          wrong++;
        end
        ended |= (tag == CLOSING_END);
      end
      if (wrong != 0) begin
        fail($sformatf("%s: output word %0d has %0d wrong bits", name, words, wrong));
      end
      if (last !== ended) begin
        fail($sformatf("%s: output word %0d has last at %b, expected %b", name, words, last, ended));
      end
      closed += int'(ended);
      words++;
    endfunction
  endclass

  bit_stream stress_reference = new("stress");
  bit_stream path_reference = new("path");

  // STRESS STREAM
  // Random valid patterns, runs of 16 words on consecutive cycles and arbitrary lane maps. A word is held back
  // when the gearbox queue would pass its 16 chunks, which is the input limit of the gearbox.
  int stress_mode = 0;
  int stress_run = 0;
  int stress_chunks = 0;

  always @(posedge core_clk) begin
    logic go;
    if (!core_rst_n) begin
      stress_valid <= 1'b0;
      stress_run = 0;
      stress_chunks = 0;
      stress_reference.clear();
    end else begin
      case (stress_mode)
        0: go = ($urandom_range(99) < 50);
        1: go = ($urandom_range(99) < 62);
        2: begin
          if (stress_run == 0) begin
            stress_run = ($urandom_range(3) == 0) ? 16 : -$urandom_range(4, 8);
          end
          go = (stress_run > 0);
          stress_run = (stress_run > 0) ? stress_run - 1 : stress_run + 1;
        end
        default: go = 1'b0;
      endcase
      if (go && stress_chunks == 16) begin
        go = 1'b0;
      end
      stress_chunks += (go ? 5 : 0) - ((go || stress_chunks >= 4) ? 4 : 0);
      stress_valid <= go;
      if (go) begin
        logic [159:0] data;
        logic [7:0] map;
        bit closing;
        bit filler;
        data = {5{$urandom()}};
        map = ($urandom_range(9) == 0) ? 8'($urandom()) : random_map();
        closing = ($urandom_range(19) == 0);
        filler = !closing && ($urandom_range(29) == 0);
        stress_data <= data;
        stress_flags <= '{filler: filler, closing: closing, lane_map: map, marker: 1'b0, locked: 1'b1,
                          index: 6'($urandom_range(33))};
        stress_reference.push(data, map, closing, filler);
      end
    end
    if (stress_out_valid && core_rst_n) begin
      stress_reference.check(stress_out_data, stress_out_last);
    end
  end

  // RECEIVE-RATE SOURCE
  // A model of the framer's output: 128-bit words arrive at the rx clock, are read in core_clk through a
  // two-flop view of the rx count and regrouped into 160-bit words.
  int rx_count = 0;
  int rx_meta = 0;
  int rx_seen = 0;
  int rx_read = 0;
  int source_bits = 0;
  bit source_pause = 1'b0;
  bit close_next = 1'b0;     // the next source word is a closing word

  always @(posedge rx_clk) begin
    rx_count <= rx_count + 1;
  end

  always @(posedge core_clk) begin
    rx_meta <= rx_count;
    rx_seen <= rx_meta;
    source_valid <= 1'b0;
    if (!core_rst_n || source_pause) begin
      rx_read = rx_seen;
      source_bits = 0;
    end else begin
      if (rx_read < rx_seen) begin
        rx_read++;
        source_bits += 128;
      end
      if (source_bits >= 160) begin
        logic [159:0] data;
        logic [7:0] map;
        source_bits -= 160;
        data = {5{$urandom()}};
        map = random_map();
        source_valid <= 1'b1;
        source_data <= data;
        source_flags <= '{filler: 1'b0, closing: close_next, lane_map: map, marker: 1'b0, locked: 1'b1, index: 6'd0};
        path_reference.push(data, map, close_next, 1'b0);
        close_next = 1'b0;
      end
    end
  end

  // BUFFER INPUT
  typedef struct {
    logic [127:0] data;
    realtime      written;
  } written_t;

  written_t written_words [$];
  int       chain_chunks_max = 0;

  // A closing word that the buffer accepts must leave after every word written before it, and the reader
  // must then pause.
  bit           closing_pending = 1'b0;
  logic [127:0] closing_data;
  int           closings_sent = 0;
  int           closing_zeros = 0;
  int           closing_zeros_min = 99;
  bit           closing_counting = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      path_reference.clear();
    end else if (path_valid) begin
      chain_chunks_max = (int'(u_path.count) > chain_chunks_max) ? int'(u_path.count) : chain_chunks_max;
      path_reference.check(path_data, path_last);
      written_words.push_back('{data: path_data, written: $realtime});
      if (path_last && u_fifo.write) begin
        closing_pending = 1'b1;
        closing_data = path_data;
      end
    end
  end

  // BUFFER OUTPUT
  // Every nonzero output word must be the next word written, except right after a restart where the
  // words dropped by the writer are skipped.
  bit      steady = 1'b0;
  int      in_order = 0;
  int      skipped = 0;
  int      zero_words = 0;
  int      unknown = 0;
  realtime latency_min;
  realtime latency_max;
  realtime latency_sum;

  always @(posedge tx_clk) begin
    int position;
    realtime latency;
    if (tx_data == '0) begin
      zero_words++;
      if (steady) begin
        fail("zero word in steady state");
      end
      if (closing_pending) begin
        fail("zero word ahead of a closing word");
      end
      closing_zeros += int'(closing_counting);
    end else begin
      if (closing_counting) begin
        closing_zeros_min = (closing_zeros < closing_zeros_min) ? closing_zeros : closing_zeros_min;
        closing_counting = 1'b0;
      end
      position = -1;
      foreach (written_words[i]) begin
        if (written_words[i].data == tx_data) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        unknown++;
        fail("output word that was never written");
      end else begin
        skipped += position;
        if (steady && position != 0) begin
          fail($sformatf("%0d words lost in steady state", position));
        end
        if (closing_pending && position != 0) begin
          fail($sformatf("%0d words lost ahead of a closing word", position));
        end
        if (closing_pending && tx_data == closing_data) begin
          closing_pending = 1'b0;
          closings_sent++;
          closing_counting = 1'b1;
          closing_zeros = 0;
        end
        latency = $realtime - written_words[position].written;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_sum += latency;
        in_order++;
        for (int i = 0; i <= position; i++) begin
          void'(written_words.pop_front());
        end
      end
    end
  end

  // LEVEL AND STATUS
  // The true level is sampled on both clocks, the reader's view at each read and the writer's view at each
  // write.
  int level_min;
  int level_max;
  int reader_view_min;
  int writer_view_max;
  int overflows = 0;
  int underflows = 0;
  int refills = 0;
  int total_level_min = 99;
  int total_level_max = -1;
  int total_reader_min = 99;
  int total_writer_max = -1;

  function automatic int true_level();
    return int'(4'(u_fifo.write_pointer - u_fifo.read_pointer));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      overflows += int'(overflow);
      underflows += int'(underflow);
      refills += int'(refill);
      if (steady && (overflow || underflow || refill)) begin
        fail($sformatf("status pulse in steady state (overflow %0d underflow %0d refill %0d)", overflow,
                       underflow, refill));
      end
    end
    if (steady) begin
      level_min = (true_level() < level_min) ? true_level() : level_min;
      level_max = (true_level() > level_max) ? true_level() : level_max;
      if (u_fifo.write) begin
        writer_view_max = (int'(u_fifo.write_level) > writer_view_max) ? int'(u_fifo.write_level)
                                                                           : writer_view_max;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (steady) begin
      level_min = (true_level() < level_min) ? true_level() : level_min;
      level_max = (true_level() > level_max) ? true_level() : level_max;
      if (u_fifo.read) begin
        reader_view_min = (int'(u_fifo.read_level) < reader_view_min) ? int'(u_fifo.read_level)
                                                                          : reader_view_min;
      end
    end
  end

  // SEQUENCE STEPS
  task automatic clear_counts();
    in_order = 0;
    skipped = 0;
    zero_words = 0;
    overflows = 0;
    underflows = 0;
    refills = 0;
    level_min = 99;
    level_max = -1;
    reader_view_min = 99;
    writer_view_max = -1;
    latency_min = 1.0e9;
    latency_max = 0;
    latency_sum = 0;
  endtask

  // Waits for the refill that must follow an event, then for the buffer to settle.
  task automatic expect_refill(input string event_name, input int want_overflows, input int want_underflows);
    int waited = 0;
    while (refills == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (refills == 0) begin
      fail($sformatf("%s: no refill", event_name));
    end
    if (overflows != want_overflows || underflows != want_underflows) begin
      fail($sformatf("%s: %0d overflow and %0d underflow pulses, expected %0d and %0d", event_name, overflows,
                     underflows, want_overflows, want_underflows));
    end
    if (event_name != "") $display("%-12s refill after %0d core cycles, %0d words skipped, %0d zero words", event_name, waited,
             skipped, zero_words);
    repeat (40) @(posedge tx_clk);
  endtask

  task automatic steady_run(input string name, input int cycles, input int low, input int high);
    clear_counts();
    steady = 1'b1;
    repeat (cycles) @(posedge tx_clk);
    steady = 1'b0;
    if (in_order < cycles - 2) begin
      fail($sformatf("%s: %0d words in %0d cycles", name, in_order, cycles));
    end
    if (level_min < low || level_max > high) begin
      fail($sformatf("%s: level %0d to %0d outside %0d to %0d", name, level_min, level_max, low, high));
    end
    total_level_min = (level_min < total_level_min) ? level_min : total_level_min;
    total_level_max = (level_max > total_level_max) ? level_max : total_level_max;
    total_reader_min = (reader_view_min < total_reader_min) ? reader_view_min : total_reader_min;
    total_writer_max = (writer_view_max > total_writer_max) ? writer_view_max : total_writer_max;
    if (name != "") $display("%-12s %0d words in order, level %0d..%0d, reader view min %0d, writer view max %0d, latency %0.2f..%0.2f ns (mean %0.2f)",
             name, in_order, level_min, level_max, reader_view_min, writer_view_max, latency_min / 1ns,
             latency_max / 1ns, latency_sum / in_order / 1ns);
    clear_counts();
  endtask

  // Runs with a clock offset and checks that every overflow or underflow is followed by a refill and that
  // no data is misordered.
  task automatic drift_run(input string name, input int cycles);
    int events = 0;
    int refill_count = 0;
    int since = 0;
    int shortest = cycles;
    clear_counts();
    for (int c = 0; c < cycles; c++) begin
      @(posedge tx_clk);
      since++;
      if (overflows + underflows > events) begin
        events = overflows + underflows;
        shortest = (since < shortest) ? since : shortest;
        since = 0;
      end
    end
    repeat (200) @(posedge tx_clk);
    if (refills != events || unknown != 0) begin
      fail($sformatf("%s: %0d events, %0d refills", name, events, refills));
    end
    $display("%-12s %0d tx cycles: %0d overflows, %0d underflows, %0d refills, shortest interval %0d cycles",
             name, cycles, overflows, underflows, refills, shortest);
    clear_counts();
  endtask

  task automatic finish();
    if (stress_reference.words < 10000 || path_reference.words < 10000) begin
      fail($sformatf("too few gearbox words checked (%0d, %0d)", stress_reference.words, path_reference.words));
    end
    $display("gearbox words checked: stress %0d, chain %0d (chain queue at most %0d chunks)",
             stress_reference.words, path_reference.words, chain_chunks_max);
    $display("stress stream: %0d words ended by a closing word, %0d words with filler bits dropped",
             stress_reference.closed, stress_reference.dropped);
    if (stress_reference.closed < 100 || stress_reference.dropped < 100) begin
      fail("too few closing or filler words in the stress stream");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    restart = 1'b0;
    stress_valid = 1'b0;
    clear_counts();
    repeat (10) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge tx_clk) tx_rst_n = 1'b1;
    expect_refill("start", 0, 0);
    steady_run("steady 0ppm", 8000, 3, 6);

    // tx reset alone
    @(negedge tx_clk) tx_rst_n = 1'b0;
    repeat (20) @(negedge tx_clk);
    tx_rst_n = 1'b1;
    expect_refill("tx reset", 0, 0);
    steady_run("after reset", 4000, 3, 6);

    // restart request
    @(negedge core_clk) restart = 1'b1;
    @(negedge core_clk) restart = 1'b0;
    expect_refill("restart", 0, 0);
    steady_run("after restart", 4000, 3, 6);

    // underflow: the source stops for 40 cycles
    stress_mode = 1;
    source_pause = 1'b1;
    repeat (40) @(posedge core_clk);
    source_pause = 1'b0;
    expect_refill("underflow", 0, 1);
    steady_run("after under", 4000, 3, 6);

    // overflow: tx_clk stops for 12 cycles
    stress_mode = 2;
    tx_hold = 1'b1;
    repeat (12) @(posedge core_clk);
    tx_hold = 1'b0;
    expect_refill("overflow", 1, 0);
    steady_run("after over", 4000, 3, 6);

    // core reset
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_refill("core reset", 0, 0);
    steady_run("after core", 4000, 3, 6);

    // Many restarts at random phases, each followed by a short window
    for (int trial = 0; trial < RESTART_TRIALS; trial++) begin
      repeat ($urandom_range(50, 400)) @(posedge core_clk);
      @(negedge core_clk) restart = 1'b1;
      @(negedge core_clk) restart = 1'b0;
      expect_refill("", 0, 0);
      steady_run("", 600, 3, 6);
    end
    $display("restarts     %0d trials, level %0d..%0d, reader view min %0d, writer view max %0d", RESTART_TRIALS,
             total_level_min, total_level_max, total_reader_min, total_writer_max);

    // Closing words at random phases: the words up to the closing one leave, then a pause and a refill
    // with no underflow
    for (int trial = 0; trial < CLOSING_TRIALS; trial++) begin
      repeat ($urandom_range(50, 400)) @(posedge core_clk);
      close_next = 1'b1;
      expect_refill("", 0, 0);
      steady_run("", 600, 3, 6);
    end
    if (closings_sent != CLOSING_TRIALS || closing_zeros_min < PAUSE_WORDS_MIN) begin
      fail($sformatf("closing words: %0d of %0d sent, at least %0d zero words after one", closings_sent, CLOSING_TRIALS,
                     closing_zeros_min));
    end
    $display("closing      %0d trials, %0d closing words sent, at least %0d zero words after each", CLOSING_TRIALS,
             closings_sent, closing_zeros_min);

    // Receive and transmit clocks together 100 ppm off the core clock
    rx_ppm = 100.0;
    tx_ppm = 100.0;
    steady_run("slow 100 ppm", 30000, 3, 6);
    rx_ppm = -100.0;
    tx_ppm = -100.0;
    steady_run("fast 100 ppm", 30000, 3, 6);

    // Transmit clock 100 ppm off the receive rate: a short steady window, then re-centring on every
    // overflow or underflow
    rx_ppm = 0.0;
    foreach (TX_OFFSETS[i]) begin
      tx_ppm = TX_OFFSETS[i];
      @(negedge core_clk) restart = 1'b1;
      @(negedge core_clk) restart = 1'b0;
      expect_refill("restart", 0, 0);
      steady_run($sformatf("tx %0.0f ppm", -tx_ppm), 2000, 1, 6);
      drift_run($sformatf("tx %0.0f ppm", -tx_ppm), 60000);
    end
    finish();
  end

  initial begin
    for (int waited = 0; running && waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge core_clk);
    end
    if (running) begin
      fail("timeout");
      finish();
    end
  end

endmodule
