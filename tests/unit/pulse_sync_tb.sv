// Testbench of rsfec_pulse_sync: each event arrives once, and a reset on either side never adds one.
module pulse_sync_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime SOURCE_HALF = 602.25ps;       // rx and tx clocks
  localparam realtime DESTINATION_HALF = 470.55ps;  // core clock
  localparam int TRIALS = 240;
  localparam int SPACING = 4;                       // source cycles between events in steady traffic
  localparam int SETTLE = 24;                       // source cycles after a release before counts are compared
  localparam int TIMEOUT_CYCLES = 400000;

  int failures = 0;
  bit running = 1'b1;

  function automatic void fail(input string message);
    if (failures < 20) begin
      $display("FAIL %0.3f ns: %s", $realtime / 1ns, message);
    end
    failures++;
  endfunction

  // CLOCKS
  // The destination clock starts at a random phase, and the two periods drift against each other, so
  // every trial meets another phase.
  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;

  initial begin
    while (running) begin
      #(SOURCE_HALF) source_clk = ~source_clk;
    end
  end

  initial begin
    #($urandom_range(1000) * 1ps);
    while (running) begin
      #(DESTINATION_HALF) destination_clk = ~destination_clk;
    end
  end

  // DEVICE
  logic source_rst_n = 1'b0;
  logic destination_rst_n = 1'b0;
  logic source_pulse = 1'b0;
  logic destination_pulse;

  rsfec_pulse_sync dut (
    .src_clk  (source_clk),
    .src_rst_n(source_rst_n),
    .src_pulse(source_pulse),
    .dst_clk  (destination_clk),
    .dst_rst_n(destination_rst_n),
    .dst_pulse(destination_pulse)
  );

  // EVENT COUNTS
  int sent = 0;
  int received = 0;
  bit odd = 1'b0;    // events since the last source reset

  always @(posedge source_clk) begin
    if (!source_rst_n) begin
      odd <= 1'b0;
    end else if (source_pulse) begin
      sent++;
      odd <= !odd;
    end
  end

  always @(posedge destination_clk) begin
    if (destination_pulse === 1'b1 && destination_rst_n) begin
      received++;
    end else if (destination_pulse !== 1'b0 && destination_rst_n) begin
      fail($sformatf("dst_pulse is %b out of reset", destination_pulse));
    end
  end

  // STIMULUS
  task automatic send(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(negedge source_clk) source_pulse = 1'b1;
      @(negedge source_clk) source_pulse = 1'b0;
      repeat (spacing - 1) @(negedge source_clk);
    end
  endtask

  // A reset is applied for a number of edges of its own clock, from a random point in the cycle.
  task automatic reset_source(input int edges);
    #($urandom_range(1204) * 1ps);
    @(negedge source_clk) source_rst_n = 1'b0;
    repeat (edges) @(negedge source_clk);
    source_rst_n = 1'b1;
  endtask

  task automatic reset_destination(input int edges);
    #($urandom_range(940) * 1ps);
    @(negedge destination_clk) destination_rst_n = 1'b0;
    repeat (edges) @(negedge destination_clk);
    destination_rst_n = 1'b1;
  endtask

  task automatic expect_counts(input string when, input int expected);
    if (received != expected) begin
      fail($sformatf("%s: %0d events received, %0d expected", when, received, expected));
    end
  endtask

  // Steady traffic must come through exactly, whatever came before.
  task automatic steady(input string when, input int count);
    int earlier;
    earlier = received;
    send(count, SPACING);
    repeat (SETTLE) @(negedge source_clk);
    expect_counts(when, earlier + count);
  endtask

  // TRIALS
  int false_events = 0;
  int lost_events = 0;

  task automatic trial(input int number);
    int count;
    int edges;
    int earlier;
    bit source_side;
    bit busy;
    string what;

    count = 2 * (number % 3) + (odd ? 2 : 1);
    edges = 1 + (number / 2) % 6;
    source_side = number % 2 == 0;
    busy = (number / 12) % 2 == 1;
    what = $sformatf("trial %0d, %0d events, %0s reset of %0d edges", number, count, source_side ? "source" : "destination",
                     edges);
    if (busy) what = {what, " with events around it"};

    // The events before the reset leave an odd count since the last source reset, so the toggle is set.
    steady({what, ", before the reset"}, count);

    earlier = received;
    if (busy) begin
      // Events go on through the reset and right after its release. Any of them may be lost.
      fork
        if (source_side) reset_source(edges);
        else reset_destination(edges);
        send(12, 1 + number % 3);
      join
      repeat (SETTLE) @(negedge source_clk);
      if (received - earlier > 12) begin
        fail($sformatf("%s: %0d events received for 12 sent", what, received - earlier));
        false_events += received - earlier - 12;
      end
      lost_events += 12 - (received - earlier);
      received = earlier + 12;
    end else begin
      if (source_side) reset_source(edges);
      else reset_destination(edges);
      repeat (SETTLE) @(negedge source_clk);
      if (received != earlier) begin
        fail($sformatf("%s: %0d events received after the reset, none sent", what, received - earlier));
        false_events += received - earlier;
      end
      received = earlier;
    end

    steady({what, ", after the reset"}, 1);
  endtask

  initial begin
    repeat (4) @(negedge source_clk);
    @(negedge destination_clk) destination_rst_n = 1'b1;
    @(negedge source_clk) source_rst_n = 1'b1;
    repeat (SETTLE) @(negedge source_clk);
    steady("first events", 7);

    for (int number = 0; number < TRIALS; number++) begin
      trial(number);
    end

    $display("%0d trials, %0d events sent, %0d false events after resets, %0d events lost around resets",
             TRIALS, sent, false_events, lost_events);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
    $finish;
  end

  initial begin
    for (int waited = 0; running && waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge destination_clk);
    end
    if (running) begin
      fail("timeout");
      $display("BENCH FAIL");
      running = 1'b0;
      $finish;
    end
  end

endmodule
