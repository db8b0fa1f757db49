// Testbench of rsfec_top's snapshot handshake: no snapshot without a command across core resets of every kind.
module top_snapshot_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam int LANES = 4;
  localparam realtime CORE_HALF = 470.55ps;
  localparam realtime RING_HALF = 5ns;
  localparam realtime LANE_HALF = 602.25ps;
  localparam logic [15:0] REG_CONTROL = 16'h4001;
  localparam logic [15:0] REG_STATUS = 16'h4002;
  localparam int QUIET_CYCLES = 200;       // core cycles watched after a reset
  localparam int TIMEOUT_NS = 400000;

  // TRIAL KINDS
  localparam int PORT_RESET = 0;           // core_rst_n alone
  localparam int TEST_MODE_RESET = 1;      // core_rst_n with test_mode high, synchronizers bypassed
  localparam int LATE_NODE = 2;            // ring node's reset released one cycle after the counters'
  localparam int EARLY_NODE = 3;           // ring node's reset released one cycle before the counters'
  localparam int NODE_ONLY = 4;            // the counters' synchronizers miss the pulse
  localparam int COUNTERS_ONLY = 5;        // the ring node's synchronizer misses the pulse
  localparam int WITH_RING_RESET = 6;      // a ring reset overlaps the core reset
  localparam int KINDS = 7;

  int failures = 0;
  bit running = 1'b1;

  function automatic void fail(input string message);
    if (failures < 20) $display("FAIL %0.3f ns: %s", $realtime / 1ns, message);
    failures++;
  endfunction

  // CLOCKS
  // scan_clk runs with the ring clock, so that test_mode keeps every root running.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] tx_clk = '0;

  initial while (running) #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #1.3ns;
    while (running) #(RING_HALF) ring_clk = ~ring_clk;
  end
  initial begin
    #3.7ns;
    while (running) #(RING_HALF) scan_clk = ~scan_clk;
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_clock
    initial begin
      #(137ps * lane + 11ps);
      while (running) #(LANE_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
    initial begin
      #(137ps * lane + 311ps);
      while (running) #(LANE_HALF) tx_clk[lane] = ~tx_clk[lane];
    end
  end

  // DEVICE
  logic               core_rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic               test_mode = 1'b0;
  logic [127:0]       rx_data [LANES];
  logic [127:0]       tx_data [LANES];
  logic [543:0]       h2c_out;
  logic               in_valid = 1'b0;
  logic               in_write = 1'b0;
  logic [15:0]        in_addr = '0;
  logic [31:0]        in_data = '0;
  logic               out_valid;
  logic               out_write;
  logic               out_ack;
  logic [15:0]        out_addr;
  logic [31:0]        out_data;
  logic [79:0]        scan_out;

  always @(posedge rx_clk[0]) rx_data[0] <= {$urandom, $urandom, $urandom, $urandom};
  always @(posedge rx_clk[1]) rx_data[1] <= {$urandom, $urandom, $urandom, $urandom};
  always @(posedge rx_clk[2]) rx_data[2] <= {$urandom, $urandom, $urandom, $urandom};
  always @(posedge rx_clk[3]) rx_data[3] <= {$urandom, $urandom, $urandom, $urandom};

  rsfec_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx0_clk       (rx_clk[0]),
    .rx1_clk       (rx_clk[1]),
    .rx2_clk       (rx_clk[2]),
    .rx3_clk       (rx_clk[3]),
    .rx0_rst_n     (1'b1),
    .rx1_rst_n     (1'b1),
    .rx2_rst_n     (1'b1),
    .rx3_rst_n     (1'b1),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .tx0_clk       (tx_clk[0]),
    .tx1_clk       (tx_clk[1]),
    .tx2_clk       (tx_clk[2]),
    .tx3_clk       (tx_clk[3]),
    .tx0_rst_n     (1'b1),
    .tx1_rst_n     (1'b1),
    .tx2_rst_n     (1'b1),
    .tx3_rst_n     (1'b1),
    .tx0_data      (tx_data[0]),
    .tx1_data      (tx_data[1]),
    .tx2_data      (tx_data[2]),
    .tx3_data      (tx_data[3]),
    .h2c_in        ('0),
    .h2c_out       (h2c_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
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
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // SNAPSHOT PROBES
  // Commands are counted where the ring node toggles its request out of reset, snapshots at the node's core
  // output and at each lane's counters, one cycle later. Values are read at falling edges, after the rising
  // edge settled.
  int commands = 0;
  int pulses = 0;
  int lane_takes [LANES];
  int lane_extra = 0;
  logic pulse_before = 1'b0;
  logic ring_running = 1'b0;

  always @(negedge dut.ring_clock) ring_running = dut.u_ring_node.ring_rst_n;

  always @(dut.u_ring_node.snap_request) begin
    if (ring_running) commands++;
  end

  function automatic logic lane_take(input int lane);
    case (lane)
      0: return dut.gen_lane[0].u_counters.take_snapshot;
      1: return dut.gen_lane[1].u_counters.take_snapshot;
      2: return dut.gen_lane[2].u_counters.take_snapshot;
      default: return dut.gen_lane[3].u_counters.take_snapshot;
    endcase
  endfunction

  always @(negedge dut.core_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_take(lane) === 1'b1) begin
        lane_takes[lane]++;
        if (pulse_before !== 1'b1) begin
          lane_extra++;
          fail($sformatf("lane %0d counters take a snapshot that the ring node did not send", lane));
        end
      end
    end
    pulse_before = dut.u_ring_node.core_rst_n && dut.u_ring_node.snapshot === 1'b1;
    if (pulse_before) pulses++;
  end

  // RING FRAMES
  task automatic frame(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] answer);
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_write = write;
    in_addr  = address;
    in_data  = data;
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_write = 1'b0;
    answer   = out_data;
  endtask

  task automatic wait_idle(input string when);
    logic [31:0] answer;
    int polls;
    polls = 0;
    do begin
      frame(1'b0, REG_STATUS, '0, answer);
      polls++;
    end while (answer[1:0] !== 2'b00 && polls < 50);
    if (answer[1:0] !== 2'b00) fail($sformatf("%s: STATUS stays %h", when, answer));
  endtask

  task automatic command(input string when);
    logic [31:0] answer;
    frame(1'b1, REG_CONTROL, 32'h1, answer);
    wait_idle(when);
  endtask

  // RESETS
  // A forced synchronizer output stands for a first flop that resolved the port edge one cycle apart from
  // its neighbours, or missed a pulse of one edge.
  task automatic core_pulse(input int edges, input bit bypass);
    #($urandom_range(940) * 1ps);
    if (bypass) begin
      @(negedge ring_clk);
      test_mode = 1'b1;
    end
    @(negedge core_clk);
    #($urandom_range(400) * 1ps);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge dut.core_clock);
    #($urandom_range(400) * 1ps);
    core_rst_n = 1'b1;
    if (bypass) begin
      repeat (2) @(negedge dut.core_clock);
      @(negedge ring_clk);
      test_mode = 1'b0;
    end
  endtask

  task automatic skewed_pulse(input int edges, input int kind);
    @(negedge core_clk);
    if (kind == NODE_ONLY) begin
      force dut.gen_lane[0].u_counters.rst_n = 1'b1;
      force dut.gen_lane[1].u_counters.rst_n = 1'b1;
      force dut.gen_lane[2].u_counters.rst_n = 1'b1;
      force dut.gen_lane[3].u_counters.rst_n = 1'b1;
    end
    if (kind == COUNTERS_ONLY) force dut.core_reset_n = 1'b1;
    core_rst_n = 1'b0;
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;

    // The synchronized reset acts on the second to the last edge before the next three falling edges.
    @(negedge core_clk);
    if (kind == EARLY_NODE) force dut.core_reset_n = 1'b1;
    @(negedge core_clk);
    if (kind == EARLY_NODE) release dut.core_reset_n;
    if (kind == LATE_NODE) force dut.core_reset_n = 1'b0;
    @(negedge core_clk);
    release dut.core_reset_n;
    release dut.gen_lane[0].u_counters.rst_n;
    release dut.gen_lane[1].u_counters.rst_n;
    release dut.gen_lane[2].u_counters.rst_n;
    release dut.gen_lane[3].u_counters.rst_n;
  endtask

  task automatic ring_pulse(input int edges);
    #($urandom_range(15000) * 1ps);
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (edges) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // STATUS WATCH
  // STATUS is read every other ring cycle, six times from the start of the reset. Bit 0 set with no command
  // since the trial began is counted.
  int busy_max = 0;
  int busy_reads = 0;
  int busy_reads_odd = 0;
  int busy_reads_even = 0;

  // TRIALS
  int unrequested = 0;
  int odd_trials = 0;

  task automatic trial(input int number);
    int kind;
    int edges;
    int earlier_commands;
    int earlier_pulses;
    int busy;
    bit odd;
    bit crowded;
    logic [31:0] answer;
    string what;

    kind = number % KINDS;
    edges = 1 + (number / KINDS) % 12 * 2 + (number / KINDS / 12) % 2;
    crowded = (number / (2 * KINDS)) % 3 == 2 && kind != NODE_ONLY && kind != COUNTERS_ONLY;

    // toggle parity
    if ($urandom_range(1)) command("parity command");
    odd = dut.u_ring_node.snap_request;
    if (odd) odd_trials++;
    what = $sformatf("trial %0d, kind %0d, %0s toggle, %0d edges", number, kind, odd ? "odd" : "even", edges);
    if (crowded) what = {what, ", command around it"};

    earlier_commands = commands;
    earlier_pulses = pulses;
    busy = 0;
    fork
      case (kind)
        PORT_RESET: core_pulse(edges, 1'b0);
        TEST_MODE_RESET: core_pulse(edges, 1'b1);
        WITH_RING_RESET: begin
          fork
            core_pulse(edges, 1'b0);
            ring_pulse(1 + edges % 5);
          join
        end
        default: skewed_pulse((kind == NODE_ONLY || kind == COUNTERS_ONLY) ? 1 : edges, kind);
      endcase
      if (crowded) begin
        repeat (number % 4) @(negedge ring_clk);
        frame(1'b1, REG_CONTROL, 32'h1, answer);
      end
      if (!crowded) begin
        repeat (6) begin
          frame(1'b0, REG_STATUS, '0, answer);
          if (answer[0] === 1'b1) busy++;
        end
      end
    join
    repeat (QUIET_CYCLES) @(negedge core_clk);
    wait_idle(what);

    if (busy > busy_max) busy_max = busy;
    if (busy > 0) begin
      busy_reads += busy;
      if (odd) busy_reads_odd += busy;
      else busy_reads_even += busy;
    end
    if (pulses - earlier_pulses > commands - earlier_commands) begin
      unrequested += (pulses - earlier_pulses) - (commands - earlier_commands);
      fail($sformatf("%s: %0d snapshots for %0d commands", what, pulses - earlier_pulses, commands - earlier_commands));
    end

    // the handshake still works
    earlier_commands = commands;
    earlier_pulses = pulses;
    command({what, ", after the reset"});
    repeat (20) @(negedge core_clk);
    if (commands - earlier_commands != 1 || pulses - earlier_pulses != 1) begin
      fail($sformatf("%s: %0d snapshots for %0d commands after the reset", what, pulses - earlier_pulses, commands - earlier_commands));
    end
  endtask

  int trials;

  initial begin
    if (!$value$plusargs("trials=%d", trials)) trials = 168;
    for (int lane = 0; lane < LANES; lane++) lane_takes[lane] = 0;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    wait_idle("start");
    command("first command");

    for (int number = 0; number < trials; number++) trial(number);

    $display("%0d trials (%0d with the toggle odd), %0d commands, %0d snapshots at the node, %0d at lane 0, %0d taken without a command, %0d lane snapshots without a pulse",
             trials, odd_trials, commands, pulses, lane_takes[0], unrequested, lane_extra);
    $display("STATUS busy with no command in %0d reads after a reset, %0d with the toggle odd and %0d even, up to %0d of 6 in a trial",
             busy_reads, busy_reads_odd, busy_reads_even, busy_max);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
    $finish;
  end

  initial begin
    #(TIMEOUT_NS * 1ns);
    if (running) begin
      fail("timeout");
      $display("BENCH FAIL");
      running = 1'b0;
      $finish;
    end
  end

endmodule
