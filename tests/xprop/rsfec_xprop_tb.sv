`timescale 1ns/1fs
module rsfec_xprop_tb;

  localparam int LANES = 4;
  localparam real CORE_PERIOD = 1.0 / 1.0625;
  localparam real LINE_PERIOD = 1.0 / 0.83008;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RELEASE_TIME = 52.3;                      // five ring cycles and a bit, off every edge
  localparam real CHECK_FROM = RELEASE_TIME + 2.0 * RING_PERIOD;  // two-flop synchronizers, slowest clock
  localparam real END_TIME = 2000.0;
  localparam logic [15:0] NODE = 16'h4000;
  localparam logic [15:0] REG_CONTROL = NODE + 16'h01;
  localparam logic [15:0] REG_STATUS = NODE + 16'h02;
  localparam logic [15:0] REG_SPACING = NODE + 16'h03;
  localparam logic [15:0] REG_LANES = NODE + 16'h10;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [79:0]  scan_in = '0;
  logic [79:0]  scan_out;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [127:0] rx_data [LANES];
  logic [LANES-1:0] tx_clk = '0;
  logic [LANES-1:0] tx_rst_n = '0;
  logic [127:0] tx_data [LANES];
  logic [543:0] h2c_in = {17{32'h6A09_E667}};
  logic [543:0] h2c_out;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #0.7;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Each lane runs at its own offset within +/-100 ppm. Transmit shares the lane frequency at another phase.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam real PPM = lane == 0 ? 100.0 : lane == 1 ? -100.0 : lane == 2 ? 37.0 : -61.0;
    localparam real PERIOD = LINE_PERIOD / (1.0 + PPM * 1.0e-6);
    int seed;

    initial begin
      #(0.29 * lane + 0.13);
      forever #(PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end

    initial begin
      #(0.29 * lane + 0.13 + 0.41 * PERIOD);
      forever #(PERIOD / 2.0) tx_clk[lane] = ~tx_clk[lane];
    end

    // Received words are always valid, so they are known from time 0. Each bit position carries a
    // constant level that changes every 256 words. A stream that changes every word makes the decoder
    // logic toggle on every core cycle, and Icarus then runs at about 2 ns of design time per second.
    initial begin
      seed = 1009 * (lane + 1);
      forever begin
        rx_data[lane] = {32{4'($random(seed))}};
        repeat (256) @(negedge rx_clk[lane]);
      end
    end
  end

  // RESETS
  initial begin
    #(RELEASE_TIME);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n   = '1;
    tx_rst_n   = '1;
  end

  // RING TRAFFIC
  // Status and counters reach the ports only through ring reads, so snapshots are taken and read back.
  // A frame is presented for one ring cycle and its answer is taken at the next falling edge.
  localparam logic [31:0] ID_VALUE = 32'h5253_4643;

  logic [31:0] answer;
  int          reads = 0;
  int          acknowledged = 0;
  int          rounds = 0;
  int          stuck = 0;
  bit          id_wrong = 1'b0;

  task automatic ring_frame(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    answer = ring_out_data;
    if (!write) reads++;
    if (!write && ring_out_valid === 1'b1 && ring_out_ack === 1'b1 && ring_out_addr === address) begin
      acknowledged++;
    end
  endtask

  task automatic read_all();
    ring_frame(1'b0, NODE, '0);
    if (answer !== ID_VALUE) id_wrong = 1'b1;
    ring_frame(1'b0, REG_STATUS, '0);
    ring_frame(1'b0, REG_SPACING, '0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 5; offset++) begin
        ring_frame(1'b0, REG_LANES + 16'(8 * lane + offset), '0);
      end
      $display("%.3f ns lane %0d LANE_STATUS %h", $realtime, lane, answer);
    end
  endtask

  task automatic snapshot();
    int polls;
    ring_frame(1'b1, REG_CONTROL, 32'd1);
    polls = 0;
    do begin
      ring_frame(1'b0, REG_STATUS, '0);
      polls++;
    end while (answer[0] !== 1'b0 && polls < 50);
    if (answer[0] !== 1'b0) stuck++;
  endtask

  initial begin
    #(CHECK_FROM);
    read_all();
    ring_frame(1'b1, REG_SPACING, 32'd4096);
    repeat (2) begin
      #50.0;
      snapshot();
      read_all();
      rounds++;
    end
  end

  // X CHECK
  // The lane boundary signals are probed as well, because the ring shows lane status only in snapshots.
  localparam int CONTROLS = 6 + LANES + 1;
  localparam int DATA_BUSES = LANES + 1;

  string control_name [CONTROLS] = '{
    "ring_out_valid", "ring_out_write", "ring_out_ack", "ring_out_addr", "ring_out_data", "scan_out",
    "u_lane0 {cw_valid, ev_valid, cd_valid, sts_locked, sts_event, sts_uncorrectable, sts_symbols, sts_fault}",
    "u_lane1 {cw_valid, ev_valid, cd_valid, sts_locked, sts_event, sts_uncorrectable, sts_symbols, sts_fault}",
    "u_lane2 {cw_valid, ev_valid, cd_valid, sts_locked, sts_event, sts_uncorrectable, sts_symbols, sts_fault}",
    "u_lane3 {cw_valid, ev_valid, cd_valid, sts_locked, sts_event, sts_uncorrectable, sts_symbols, sts_fault}",
    "cfg_spacing"};
  string data_name [DATA_BUSES] = '{"tx0_data", "tx1_data", "tx2_data", "tx3_data", "h2c_out"};

  wire [79:0]  control_probe [CONTROLS];
  wire [543:0] data_probe [DATA_BUSES];

  assign control_probe[0] = 80'(ring_out_valid);
  assign control_probe[1] = 80'(ring_out_write);
  assign control_probe[2] = 80'(ring_out_ack);
  assign control_probe[3] = 80'(ring_out_addr);
  assign control_probe[4] = 80'(ring_out_data);
  assign control_probe[5] = scan_out;
  assign control_probe[6] = 80'({dut.u_lane0.cw_valid, dut.u_lane0.ev_valid, dut.u_lane0.cd_valid,
                                 dut.u_lane0.sts_locked, dut.u_lane0.sts_event, dut.u_lane0.sts_uncorrectable,
                                 dut.u_lane0.sts_symbols, dut.u_lane0.sts_fault});
  assign control_probe[7] = 80'({dut.u_lane1.cw_valid, dut.u_lane1.ev_valid, dut.u_lane1.cd_valid,
                                 dut.u_lane1.sts_locked, dut.u_lane1.sts_event, dut.u_lane1.sts_uncorrectable,
                                 dut.u_lane1.sts_symbols, dut.u_lane1.sts_fault});
  assign control_probe[8] = 80'({dut.u_lane2.cw_valid, dut.u_lane2.ev_valid, dut.u_lane2.cd_valid,
                                 dut.u_lane2.sts_locked, dut.u_lane2.sts_event, dut.u_lane2.sts_uncorrectable,
                                 dut.u_lane2.sts_symbols, dut.u_lane2.sts_fault});
  assign control_probe[9] = 80'({dut.u_lane3.cw_valid, dut.u_lane3.ev_valid, dut.u_lane3.cd_valid,
                                 dut.u_lane3.sts_locked, dut.u_lane3.sts_event, dut.u_lane3.sts_uncorrectable,
                                 dut.u_lane3.sts_symbols, dut.u_lane3.sts_fault});
  assign control_probe[10] = 80'(dut.u_lane0.cfg_spacing);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_data_probe
    assign data_probe[lane] = 544'(tx_data[lane]);
  end
  assign data_probe[LANES] = h2c_out;

  int    control_bad [CONTROLS];
  real   control_first [CONTROLS];
  real   control_last [CONTROLS];
  string control_value [CONTROLS];
  int    data_bad [DATA_BUSES];
  real   data_last [DATA_BUSES];
  int    edges = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) control_bad[i] = 0;
    for (int i = 0; i < DATA_BUSES; i++) data_bad[i] = 0;
  end

  // A reduction XOR is X when any bit is X or Z.
  always @(posedge core_clk) begin
    if ($realtime >= CHECK_FROM) begin
      edges++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ((^control_probe[i]) === 1'bx) begin
          if (control_bad[i] == 0) begin
            control_first[i] = $realtime;
            control_value[i] = $sformatf("%0b", control_probe[i]);
          end
          control_bad[i]++;
          control_last[i] = $realtime;
        end
      end
      for (int i = 0; i < DATA_BUSES; i++) begin
        if ((^data_probe[i]) === 1'bx) begin
          data_bad[i]++;
          data_last[i] = $realtime;
        end
      end
    end
  end

  // The ring outputs take their reset at the third ring_clk edge, at 28.1 ns. Known before that, they
  // would show that the registers were given initial values and that the check cannot see X.
  bit starts_unknown;

  initial begin
    #5.0;
    starts_unknown = (^control_probe[0]) === 1'bx && (^control_probe[4]) === 1'bx;
  end

  // VERDICT
  initial begin
    int failures;

    #(END_TIME);
    failures = 0;
    if (!starts_unknown) begin
      failures++;
      $display("ring_out_valid and ring_out_data were already known at 5 ns");
    end
    $display("reset released at %.3f ns, checked %0d core_clk edges from %.3f ns to %.3f ns",
             RELEASE_TIME, edges, CHECK_FROM, END_TIME);
    $display("%0d ring reads, %0d snapshot rounds", reads, rounds);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_bad[i] != 0) begin
        failures++;
        $display("control %s unknown at %0d edges, first at %.3f ns (%s binary), last at %.3f ns",
                 control_name[i], control_bad[i], control_first[i], control_value[i], control_last[i]);
      end else begin
        $display("control %s known at every edge", control_name[i]);
      end
    end
    for (int i = 0; i < DATA_BUSES; i++) begin
      if (data_bad[i] != 0) begin
        $display("data %s (not checked) unknown at %0d edges, last at %.3f ns", data_name[i], data_bad[i],
                 data_last[i]);
      end else begin
        $display("data %s (not checked) known at every edge", data_name[i]);
      end
    end

    // A run that checked nothing or read nothing back proves nothing.
    if (edges < 1000) begin
      failures++;
      $display("only %0d core_clk edges were checked", edges);
    end
    if (rounds != 2) begin
      failures++;
      $display("only %0d of 2 snapshot rounds were read back", rounds);
    end
    if (stuck != 0) begin
      failures++;
      $display("%0d snapshots still in progress after 50 STATUS reads", stuck);
    end
    if (acknowledged != reads || id_wrong) begin
      failures++;
      $display("ring node answered %0d of %0d reads, ID %s", acknowledged, reads, id_wrong ? "wrong" : "right");
    end

    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish(0);
  end

endmodule
