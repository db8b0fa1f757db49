// Testbench of rsfec_ring_node with four rsfec_counters: lane reads in every ring cycle around core and ring resets.
module ring_read_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime RING_HALF = 5ns;
  localparam realtime CORE_HALF = 470.55ps;
  localparam realtime CAPTURE_WINDOW = 2ns;    // a captured lane word must be still this long before the edge
  localparam logic [15:0] REG_CONTROL = 16'h4001;
  localparam logic [15:0] REG_LANE = 16'h4010;
  localparam int LANES = 4;
  localparam int REGISTERS = 5;
  localparam int TRIALS = 96;
  localparam int QUIET_CYCLES = 40;            // ring cycles of reads after a reset
  localparam int TIMEOUT_CYCLES = 400000;

  // FAILURE KINDS
  localparam int WINDOW = 0;                   // captured word changed within CAPTURE_WINDOW of the edge
  localparam int CHANGE = 1;                   // snapshot register changed while the ring may read it
  localparam int VALUE = 2;                    // read answered other than the last snapshot, or 0
  localparam int OTHER = 3;

  int failures [4] = '{0, 0, 0, 0};
  bit running = 1'b1;

  function automatic string kind_name(input int kind);
    case (kind)
      WINDOW:  return "captured word changed within the capture window";
      CHANGE:  return "snapshot register changed while readable";
      VALUE:   return "read answered other than the last snapshot or 0";
      default: return "handshake";
    endcase
  endfunction

  function automatic void fail(input int kind, input string message);
    if (failures[kind] < 6) $display("FAIL %0.3f ns: %s", $realtime / 1ns, message);
    failures[kind]++;
  endfunction

  // CLOCKS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  initial while (running) #(RING_HALF) ring_clk = ~ring_clk;

  initial begin
    #($urandom_range(5000) * 1ps);
    while (running) #(CORE_HALF) core_clk = ~core_clk;
  end

  // DEVICE
  // The resets reach the node and the counters as they do in rsfec_top: the node through a synchronizer of
  // each domain, the counters from the core port through their own.
  logic                  ring_rst_n = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ring_reset_n;
  logic                  core_reset_n;
  logic                  in_valid = 1'b0;
  logic                  in_write = 1'b0;
  logic [15:0]           in_addr = '0;
  logic [31:0]           in_data = '0;
  logic                  out_valid;
  logic                  out_write;
  logic                  out_ack;
  logic [15:0]           out_addr;
  logic [31:0]           out_data;
  logic                  snapshot;
  logic [12:0]           cfg_spacing;
  logic [2:0]            lane_select;
  logic [3:0][31:0]      lane_words;

  logic                  sts_event [LANES] = '{default: 1'b0};
  logic                  sts_uncorrectable [LANES] = '{default: 1'b0};
  logic [3:0]            sts_symbols [LANES] = '{default: '0};
  logic [7:0]            sts_fault [LANES] = '{default: '0};

  rsfec_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(1'b0),
    .rst_n_out(ring_reset_n)
  );

  rsfec_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  rsfec_ring_node dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_in_valid (in_valid),
    .ring_in_write (in_write),
    .ring_in_ack   (1'b0),
    .ring_in_addr  (in_addr),
    .ring_in_data  (in_data),
    .ring_out_valid(out_valid),
    .ring_out_write(out_write),
    .ring_out_ack  (out_ack),
    .ring_out_addr (out_addr),
    .ring_out_data (out_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .snapshot      (snapshot),
    .cfg_spacing   (cfg_spacing),
    .lane_select   (lane_select),
    .lane_words    (lane_words)
  );

  // COUNTERS
  // Every register of every lane holds a count above 0 after a snapshot of a few core cycles, so a clear
  // shows in any read.
  logic [REGISTERS-1:0][31:0] held [LANES];
  realtime word_changes [LANES][$];

  function automatic bit busy_now();
    return dut.snap_request !== dut.snap_acknowledge_ring;
  endfunction

  bit snapped = 1'b0;

  function automatic bit readable_now();
    return snapped && !busy_now() && ring_reset_n === 1'b1;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rsfec_counters u_counters (
      .clk              (core_clk),
      .core_rst_n       (core_rst_n),
      .test_mode        (1'b0),
      .sts_locked       (1'b1),
      .sts_event        (sts_event[lane]),
      .sts_uncorrectable(sts_uncorrectable[lane]),
      .sts_symbols      (sts_symbols[lane]),
      .sts_fault        (sts_fault[lane]),
      .line_overflow    (1'b0),
      .line_underflow   (1'b0),
      .index_mismatch   (1'b0),
      .snapshot         (snapshot),
      .read_select      (lane_select),
      .read_word        (lane_words[lane])
    );

    always @(negedge core_clk) begin
      sts_event[lane]         = $urandom_range(2) != 0;
      sts_uncorrectable[lane] = $urandom_range(3) == 0;
      sts_symbols[lane]       = 4'($urandom_range(15));
      sts_fault[lane]         = ($urandom_range(7) == 0) ? 8'(1 << $urandom_range(6)) : 8'h00;
    end

    assign held[lane] = {20'd0, u_counters.snap_status, u_counters.snap_symbols, u_counters.snap_uncorrectable,
                         u_counters.snap_corrected, u_counters.snap_codewords};

    // words on the lane bus, with the select changes at falling ring edges among them
    always @(lane_words[lane]) begin
      word_changes[lane].push_back($realtime);
      while (word_changes[lane][0] < $realtime - 4 * RING_HALF) void'(word_changes[lane].pop_front());
    end

    // snapshot registers
    logic [REGISTERS-1:0][31:0] held_before = '0;

    always @(held[lane]) begin
      for (int r = 0; r < REGISTERS; r++) begin
        if (held[lane][r] !== held_before[r] && readable_now()) begin
          fail(CHANGE, $sformatf("lane %0d register %0d changes from %0d to %0d while STATUS bit 0 is 0 after a snapshot",
                                 lane, r, held_before[r], held[lane][r]));
        end
      end
      held_before = held[lane];
    end
  end

  // RING TRAFFIC
  // One frame in every ring cycle: a command when one is asked for, else the next of the twenty lane
  // registers. Frames change at falling edges.
  int commands_wanted = 0;
  int next_read = 0;

  initial begin
    while (running) begin
      @(negedge ring_clk);
      in_valid = 1'b1;
      if (commands_wanted > 0) begin
        commands_wanted--;
        in_write = 1'b1;
        in_addr  = REG_CONTROL;
        in_data  = 32'h1;
      end else begin
        in_write  = 1'b0;
        in_addr   = REG_LANE + 16'(8 * (next_read / REGISTERS) + next_read % REGISTERS);
        in_data   = '0;
        next_read = (next_read + 1) % (LANES * REGISTERS);
      end
    end
  end

  // CAPTURES
  // A lane read is judged at the falling edge after the rising edge that captured it. The ring may take the
  // lane word when STATUS bit 0 is 0 and a command was accepted since the ring reset, and must then answer the
  // last snapshot. Otherwise it answers 0.
  logic [31:0] last_snapshot [LANES][REGISTERS] = '{default: '{default: '0}};
  bit          record_pending = 1'b0;
  bit          after_core_reset = 1'b0;
  bit          captured = 1'b0;
  int          capture_lane;
  int          capture_register;
  bit          capture_readable;
  realtime     capture_time;
  realtime     reset_acted = -1us;
  bit          counters_in_reset = 1'b0;
  int          accepted = 0;
  int          lane_reads = 0;
  int          readable_reads = 0;
  int          window_reads = 0;
  int          kept_reads = 0;

  // first rising core edge at which the counters are in reset
  always @(posedge core_clk) begin
    if (gen_lane[0].u_counters.rst_n === 1'b0 && !counters_in_reset) reset_acted = $realtime;
    counters_in_reset = gen_lane[0].u_counters.rst_n === 1'b0;
  end

  always @(posedge ring_clk) begin
    captured = 1'b0;
    if (ring_reset_n !== 1'b1) begin
      snapped = 1'b0;
      record_pending = 1'b0;
    end else if (in_valid && in_write && in_addr == REG_CONTROL) begin
      if (!busy_now()) begin
        snapped = 1'b1;
        record_pending = 1'b1;
        accepted++;
      end
    end else if (in_valid && !in_write) begin
      captured         = 1'b1;
      capture_lane     = (int'(in_addr) - int'(REG_LANE)) / 8;
      capture_register = (int'(in_addr) - int'(REG_LANE)) % 8;
      capture_readable = snapped && !busy_now();
      capture_time     = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    logic [31:0] expected;
    realtime changed;
    if (captured) begin
      captured = 1'b0;
      lane_reads++;
      expected = capture_readable ? last_snapshot[capture_lane][capture_register] : 32'h0;
      if (out_data !== expected) begin
        fail(VALUE, $sformatf("read of lane %0d register %0d at %0.3f ns answered %0d, expected %0d (%0s)", capture_lane,
                              capture_register, capture_time / 1ns, out_data, expected,
                              capture_readable ? "the last snapshot" : "no snapshot readable"));
      end
      if (capture_readable) begin
        readable_reads++;
        if (after_core_reset && expected != 0 && out_data === expected) kept_reads++;
        if (capture_time - reset_acted >= 0 && capture_time - reset_acted <= CAPTURE_WINDOW) window_reads++;
        for (int i = 0; i < word_changes[capture_lane].size(); i++) begin
          changed = word_changes[capture_lane][i];
          if (changed <= capture_time && changed > capture_time - CAPTURE_WINDOW) begin
            fail(WINDOW, $sformatf("lane %0d register %0d changed %0.3f ns before the ring edge at %0.3f ns that captured it",
                                   capture_lane, capture_register, (capture_time - changed) / 1ns, capture_time / 1ns));
          end
        end
      end
    end

    // snapshot done
    if (record_pending && !busy_now() && ring_reset_n === 1'b1) begin
      record_pending = 1'b0;
      after_core_reset = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int r = 0; r < REGISTERS; r++) last_snapshot[lane][r] = held[lane][r];
      end
    end
  end

  // COMMANDS
  task automatic wait_idle(input string when);
    int waited;
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while ((busy_now() || commands_wanted > 0) && waited < 60);
    if (busy_now()) fail(OTHER, $sformatf("%s: STATUS stays busy", when));
  endtask

  task automatic command(input string when);
    commands_wanted = 1;
    wait_idle(when);
    repeat (2) @(negedge ring_clk);
  endtask

  // RESETS
  // The port falls at a given time after a rising ring edge and stays low for a number of rising core edges.
  task automatic reset_core(input int edges, input int phase_ps);
    @(posedge ring_clk);
    #(phase_ps * 1ps);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #($urandom_range(900) * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_ring(input int edges, input int phase_ps);
    @(posedge ring_clk);
    #(phase_ps * 1ps);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #($urandom_range(9000) * 1ps);
    ring_rst_n = 1'b1;
  endtask

  // TRIALS
  // Three trials in four reset the core alone, the fourth the ring alone. The request toggle is odd in half
  // of the core resets, and one core reset in six meets a command. Reset phases step through the ring period.
  int core_odd = 0;
  int core_even = 0;
  int ring_resets = 0;

  task automatic trial(input int number);
    bit ring_side;
    bit odd;
    bit crowded;
    int edges;
    int phase_ps;
    string what;

    ring_side = number % 4 == 3;
    odd = ((number + number / 4) % 2) == 1;
    crowded = !ring_side && number % 8 == 1;
    edges = ring_side ? 2 + number % 5 : 1 + (number * 7) % 24;
    phase_ps = (number * 3833) % 10000;

    command("parity");
    if (dut.snap_request !== odd) command("parity");
    odd = dut.snap_request;
    what = $sformatf("trial %0d, %0s toggle, %0s reset of %0d edges at %0d ps", number, odd ? "odd" : "even",
                     ring_side ? "ring" : "core", edges, phase_ps);
    if (ring_side) ring_resets++;
    else if (odd) core_odd++;
    else core_even++;
    repeat (3 + number % 5) @(negedge ring_clk);

    fork
      begin
        if (ring_side) reset_ring(edges, phase_ps);
        else begin
          after_core_reset = 1'b1;
          reset_core(edges, phase_ps);
        end
      end
      if (crowded) begin
        repeat (number % 3) @(negedge ring_clk);
        commands_wanted = 1;
      end
    join
    repeat (QUIET_CYCLES) @(negedge ring_clk);
    wait_idle(what);
  endtask

  initial begin
    int total;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    command("first command");
    command("second command");

    for (int number = 0; number < TRIALS; number++) trial(number);

    $display("%0d trials (%0d core resets with the toggle odd, %0d even, %0d ring resets), %0d commands accepted, %0d lane reads, %0d of them readable, %0d within %0.1f ns after a core reset acted on the counters, %0d after a core reset answering the kept snapshot",
             TRIALS, core_odd, core_even, ring_resets, accepted, lane_reads, readable_reads, window_reads,
             CAPTURE_WINDOW / 1ns, kept_reads);
    if (window_reads == 0) fail(OTHER, "no core reset acted on the counters within the capture window of a readable lane read");
    if (kept_reads == 0) fail(OTHER, "no read after a core reset found a snapshot above 0");
    total = 0;
    for (int kind = 0; kind < 4; kind++) begin
      if (failures[kind] > 0) $display("FAIL %0d times: %0s", failures[kind], kind_name(kind));
      total += failures[kind];
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    running = 1'b0;
    $finish;
  end

  initial begin
    for (int waited = 0; running && waited < TIMEOUT_CYCLES; waited++) @(posedge core_clk);
    if (running) begin
      fail(OTHER, "timeout");
      $display("BENCH FAIL");
      running = 1'b0;
      $finish;
    end
  end

endmodule
