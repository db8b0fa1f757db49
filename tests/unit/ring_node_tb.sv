// Testbench of rsfec_ring_node: one core snapshot for each accepted command, none from a reset of either side, and lane reads.
module ring_node_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime RING_HALF = 5ns;
  localparam realtime CORE_HALF = 470.55ps;
  localparam logic [15:0] REG_CONTROL = 16'h4001;
  localparam logic [15:0] REG_STATUS = 16'h4002;
  localparam logic [15:0] REG_SPACING = 16'h4003;
  localparam logic [15:0] REG_LANE = 16'h4010;
  localparam int LANES = 4;
  localparam int TRIALS = 96;
  localparam int HELD_TRIALS = 36;
  localparam int QUIET_CYCLES = 200;       // core cycles watched after a reset
  localparam int TIMEOUT_CYCLES = 2000000;

  int failures = 0;
  bit running = 1'b1;

  function automatic void fail(input string message);
    if (failures < 20) begin
      $display("FAIL %0.3f ns: %s", $realtime / 1ns, message);
    end
    failures++;
  endfunction

  // CLOCKS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    while (running) begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #($urandom_range(5000) * 1ps);
    while (running) begin
      #(CORE_HALF) core_clk = ~core_clk;
    end
  end

  // DEVICE
  logic                  ring_rst_n = 1'b0;
  logic                  core_rst_n = 1'b0;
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

  rsfec_ring_node dut (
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
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .snapshot      (snapshot),
    .cfg_spacing   (cfg_spacing),
    .lane_select   (lane_select),
    .lane_words    (lane_words)
  );

  // LANE WORDS
  // Each lane answers the select with a word that names the lane, the register and the number of snapshots
  // taken, one core cycle after the pulse as the counters take it. Selects above 4 answer a word that the
  // node must not pass on.
  int generation = 0;
  logic snapshot_late = 1'b0;

  function automatic logic [31:0] lane_word(input int lane, input int register, input int count);
    return {8'(count), 4'(lane), 4'(register), 16'h5A3C};
  endfunction

  always @(posedge core_clk) begin
    snapshot_late <= core_rst_n && snapshot === 1'b1;
    if (snapshot_late) generation <= generation + 1;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = (lane_select < 3'd5) ? lane_word(lane, int'(lane_select), generation) : 32'hDEAD_BEEF;
    end
  end

  // SNAPSHOT COUNT
  int taken = 0;
  int since_release = 0;
  int pulse_delay = -1;

  always @(posedge core_clk) begin
    if (core_rst_n && snapshot === 1'b1) begin
      taken++;
      pulse_delay = since_release + 1;
    end else if (core_rst_n && snapshot !== 1'b0) begin
      fail($sformatf("snapshot is %b out of reset", snapshot));
    end
    since_release = core_rst_n ? since_release + 1 : 0;
  end

  // RING FRAMES
  // A frame is presented for one ring cycle and answered at the next falling edge.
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

  function automatic bit busy_now();
    return dut.snap_request !== dut.snap_acknowledge_ring;
  endfunction

  // A command is accepted when the node's busy bit is clear at the edge that takes it.
  task automatic request(output bit accepted);
    logic [31:0] answer;
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_write = 1'b1;
    in_addr  = REG_CONTROL;
    in_data  = 32'h1;
    @(posedge ring_clk);
    accepted = !busy_now() && ring_rst_n;
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_write = 1'b0;
  endtask

  task automatic wait_idle(input string when);
    logic [31:0] answer;
    int polls;
    polls = 0;
    do begin
      frame(1'b0, REG_STATUS, '0, answer);
      polls++;
    end while (answer[0] !== 1'b0 && polls < 50);
    if (answer[0] !== 1'b0) fail($sformatf("%s: STATUS stays busy", when));
  endtask

  // LANE READS
  // A read is answered from the busy bit at the edge that takes it, which is still the value of the
  // falling edge before it: 0 while a snapshot is in progress.
  int lane_reads = 0;
  int busy_reads = 0;

  task automatic read_lane_register(input logic [7:0] offset, input string when);
    logic [31:0] expected;
    logic [31:0] answer;
    bit busy;
    int lane;
    int register;
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_write = 1'b0;
    in_addr  = {8'h40, offset};
    in_data  = '0;
    busy     = busy_now();
    @(negedge ring_clk);
    in_valid = 1'b0;
    answer   = out_data;
    lane     = (int'(offset) - 16) / 8;
    register = (int'(offset) - 16) % 8;
    expected = (busy || offset < 8'h10 || offset >= 8'h30 || register > 4) ? 32'h0 : lane_word(lane, register, generation);
    if (answer !== expected) begin
      fail($sformatf("%s: read of 0x%h answered %h, expected %h (busy %b)", when, offset, answer, expected, busy));
    end
    lane_reads++;
    if (busy) busy_reads++;
  endtask

  // every lane register, the unused ones in each lane's block, and the first address after the lanes
  task automatic read_lanes(input string when);
    for (int offset = 'h10; offset <= 'h30; offset++) read_lane_register(8'(offset), when);
  endtask

  // Steady requests are taken exactly once each. A read right behind each command finds it in progress,
  // and the reads after it see the new snapshot.
  task automatic snapshots(input string when, input int count);
    int earlier;
    bit accepted;
    earlier = taken;
    for (int i = 0; i < count; i++) begin
      request(accepted);
      if (!accepted) fail($sformatf("%s: command %0d dropped while STATUS was idle", when, i));
      read_lane_register(8'h10 + 8'(9 * i % 32), when);
      wait_idle(when);
    end
    repeat (20) @(negedge core_clk);
    if (taken != earlier + count) fail($sformatf("%s: %0d snapshots taken for %0d commands", when, taken - earlier, count));
  endtask

  // RESETS
  task automatic reset_core(input int edges);
    #($urandom_range(940) * 1ps);
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_ring(input int edges);
    #($urandom_range(9999) * 1ps);
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (edges) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // TRIALS
  // Each trial leaves the request toggle odd or even, resets one side and watches for a snapshot. Half the
  // trials also send a command right around the reset, which may be taken or lost but never taken twice.
  int unrequested = 0;
  int lost = 0;
  int odd_core_resets = 0;
  int busy_cycles_max = 0;

  task automatic trial(input int number);
    int earlier;
    int edges;
    int busy_cycles;
    bit core_side;
    bit crowded;
    bit odd;
    bit accepted;
    string what;

    core_side = number % 4 != 3;
    crowded = (number / 4) % 2 == 1;
    edges = 1 + (number / 8) % 6;
    odd = dut.snap_request;
    what = $sformatf("trial %0d, %0s toggle, %0s reset of %0d edges", number, odd ? "odd" : "even",
                     core_side ? "core" : "ring", edges);
    if (crowded) what = {what, " with a command around it"};
    if (odd && core_side && !crowded) odd_core_resets++;

    earlier = taken;
    accepted = 1'b0;
    busy_cycles = 0;
    fork
      if (core_side) reset_core(edges);
      else reset_ring(edges);
      if (crowded) begin
        repeat (number % 5) @(negedge ring_clk);
        request(accepted);
      end
      if (!crowded) begin
        // The busy bit may rise while the core restarts its handshake, so a command then is dropped.
        repeat (8) begin
          @(posedge ring_clk);
          if (busy_now() && ring_rst_n) busy_cycles++;
        end
      end
    join
    repeat (QUIET_CYCLES) @(negedge core_clk);
    wait_idle(what);
    if (busy_cycles > busy_cycles_max) busy_cycles_max = busy_cycles;

    if (taken - earlier > int'(accepted)) begin
      fail($sformatf("%s: %0d snapshots taken for %0d accepted commands", what, taken - earlier, int'(accepted)));
      unrequested += taken - earlier - int'(accepted);
    end
    if (taken - earlier < int'(accepted)) lost++;
    taken = earlier + int'(accepted);

    snapshots({what, ", after the reset"}, 1 + number % 2);
    if (number % 16 == 0) read_lanes(what);
  endtask

  // COMMANDS DURING A CORE RESET
  // The core reset lasts 24 to 58 core edges and the command is presented at the first to third falling ring
  // edge after it starts, so that it is accepted while core_rst_n is low. STATUS must read 1 from then until the snapshot pulse,
  // and the command must give exactly one pulse, after the release.
  int held_delay_min = 1 << 30;
  int held_delay_max = -1;

  task automatic held_trial(input int number);
    int earlier;
    int edges;
    int polls;
    bit accepted;
    bit in_reset;
    logic [31:0] answer;
    string what;

    edges = 24 + 11 * (number % 3) + (7 * number) % 13;
    what = $sformatf("held trial %0d, core reset of %0d edges", number, edges);
    wait_idle(what);
    earlier = taken;
    pulse_delay = -1;
    #($urandom_range(940) * 1ps);
    @(negedge core_clk) core_rst_n = 1'b0;
    fork
      begin
        repeat (edges) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (number % 3) @(negedge ring_clk);
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_write = 1'b1;
        in_addr  = REG_CONTROL;
        in_data  = 32'h1;
        @(posedge ring_clk);
        accepted = !busy_now();
        in_reset = !core_rst_n;
        @(negedge ring_clk);
        in_valid = 1'b0;
        in_write = 1'b0;
      end
    join
    if (!accepted) fail($sformatf("%s: command dropped while STATUS was idle", what));
    if (!in_reset) fail($sformatf("%s: command not accepted while core_rst_n was low", what));

    // busy until the pulse
    polls = 0;
    do begin
      frame(1'b0, REG_STATUS, '0, answer);
      polls++;
      if (answer[0] !== 1'b1 && taken == earlier) begin
        fail($sformatf("%s: STATUS reads %h before the snapshot of a command accepted during the reset", what, answer));
      end
    end while (answer[0] === 1'b1 && polls < 50);
    if (answer[0] !== 1'b0) fail($sformatf("%s: STATUS stays busy", what));
    repeat (20) @(negedge core_clk);

    if (taken != earlier + 1) begin
      fail($sformatf("%s: %0d snapshots after the release for a command accepted during the reset", what, taken - earlier));
    end
    if (pulse_delay >= 0 && pulse_delay < held_delay_min) held_delay_min = pulse_delay;
    if (pulse_delay > held_delay_max) held_delay_max = pulse_delay;
    taken = earlier + 1;
    snapshots({what, ", after the reset"}, 1);
  endtask

  initial begin
    logic [31:0] answer;
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    frame(1'b1, REG_SPACING, 32'd6, answer);
    repeat (10) @(negedge ring_clk);
    if (cfg_spacing !== 13'd6) fail($sformatf("cfg_spacing is %0d after a write of 6", cfg_spacing));
    snapshots("first commands", 3);
    read_lanes("after the first commands");

    for (int number = 0; number < TRIALS; number++) begin
      trial(number);
    end
    for (int number = 0; number < HELD_TRIALS; number++) begin
      held_trial(number);
    end

    $display("%0d trials (%0d quiet core resets with the toggle odd), %0d snapshots, %0d taken without a command, %0d accepted commands lost around resets, busy up to %0d ring cycles after a reset",
             TRIALS, odd_core_resets, taken, unrequested, lost, busy_cycles_max);
    $display("%0d lane reads, %0d of them while busy", lane_reads, busy_reads);
    $display("%0d commands accepted during a core reset, each with its snapshot pulse at core edge %0d to %0d after the release", HELD_TRIALS,
             held_delay_min, held_delay_max);
    if (busy_reads == 0) fail("no lane read met a snapshot in progress");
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
      @(posedge core_clk);
    end
    if (running) begin
      fail("timeout");
      $display("BENCH FAIL");
      running = 1'b0;
      $finish;
    end
  end

endmodule
