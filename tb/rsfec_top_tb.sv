module rsfec_top_tb;

  // SIZES
  localparam int LANES = 4;
  localparam int CW_BITS = 5440;
  localparam int LANE_BITS = 1360;
  localparam int MAX_CODEWORDS = 512;
  localparam int MAX_RX_WORDS = 21824;
  localparam int MAX_PATCHES = 8192;
  localparam int PARAM_WORDS = 48;
  localparam int CHECK_WORDS = 64;
  localparam int HISTORY_WORDS = 512;
  localparam int HISTORY_BITS = HISTORY_WORDS * 128;
  localparam int RECOVER_WORDS = 96;       // below the 170 words between two marker groups
  localparam int RAW_SEARCH_WORDS = 1200;
  localparam int MAX_RANGES = 64;
  localparam int MAX_RESTARTS = 64;
  localparam logic [127:0] POISON = '1;
  localparam logic [31:0] ID_VALUE = 32'h5253_4643;
  // The SDC period of 1.2045 ns is the lane clock at +100 ppm, so each run's offset applies to 830.08 MHz.
  localparam real LANE_NOMINAL_NS = 1.0 / 0.83008;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 20000.0;

  // CHECKER MODES
  localparam int SEARCH = 0;
  localparam int LOCKED = 1;
  localparam int RECOVER = 2;

  // LANE MAP BEFORE LOCK
  localparam logic [7:0] IDENTITY_MAP = 8'b11_10_01_00;

  // DISRUPTIONS
  localparam int ARM_NONE = 0;
  localparam int ARM_BREAK = 1;
  localparam int ARM_TX_RESET = 2;
  localparam int ARM_RESET = 3;

  // FAULT BITS (sts_fault numbering)
  localparam logic [7:0] ALLOW_START = 8'b0100_1101;
  localparam logic [7:0] ALLOW_CORE_RESET = 8'b0101_1101;
  localparam logic [7:0] ALLOW_LANE_RESET = 8'b0101_1100;
  localparam logic [7:0] ALLOW_RECEIVE_RESET = 8'b0101_0100;
  localparam logic [7:0] ALLOW_BREAK = 8'b0101_1000;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h4000;
  localparam logic [15:0] REG_CONTROL = 16'h4001;
  localparam logic [15:0] REG_STATUS = 16'h4002;
  localparam logic [15:0] REG_SPACING = 16'h4003;
  localparam logic [15:0] REG_LANE = 16'h4010;
  localparam logic [15:0] REG_UNUSED = 16'h4080;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [79:0] scan_in;
  logic [79:0] scan_out;
  logic rx_clk [LANES];
  logic rx_rst_n [LANES];
  logic [127:0] rx_data [LANES];
  logic tx_clk [LANES];
  logic tx_rst_n [LANES];
  logic [127:0] tx_data [LANES];
  logic [543:0] h2c_in;
  logic [543:0] h2c_out;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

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

  // RUN SETTINGS
  string test_name;
  string case_set;
  real core_period;
  real rx_period;
  real ppm;
  bit finished;

  // CASE DATA
  logic [31:0] params [PARAM_WORDS];
  logic [5455:0] codeword_file [MAX_CODEWORDS];
  logic [63:0] patch_file [MAX_PATCHES];
  logic [127:0] check_file [CHECK_WORDS];
  logic [CW_BITS-1:0] rx_serial [LANES][MAX_CODEWORDS];
  logic [CW_BITS-1:0] tx_serial [LANES][MAX_CODEWORDS];
  logic [127:0] rx_words [LANES][MAX_RX_WORDS];
  logic [7:0] info [LANES][MAX_CODEWORDS];
  logic [1:0] lane_map [LANES][4];
  int skew [LANES][4];
  int spacing;
  int codewords;
  int end_break;
  int mid_break;
  int rx_reset_word;
  int tx_reset_codeword;
  int ring_reset_codeword;
  int core_reset_codeword;
  int rx_word_count;

  // FAILURE
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // CASE LOADING
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
    end else begin
      $fclose(handle);
    end
  endtask

  // Each lane symbol j of the four FEC lanes fills serial bits 40j..40j+39, bit 4b+p from symbol bit b of lane map[p].
  function automatic logic [CW_BITS-1:0] serialize(input logic [CW_BITS-1:0] bits, input int lane);
    logic [CW_BITS-1:0] serial;
    logic [9:0] symbols [4];
    logic [39:0] chunk;
    for (int j = 0; j < LANE_BITS / 10; j++) begin
      for (int p = 0; p < 4; p++) symbols[p] = bits[10 * (4 * j + int'(lane_map[lane][p])) +: 10];
      for (int b = 0; b < 10; b++) begin
        for (int p = 0; p < 4; p++) chunk[4 * b + p] = symbols[p][b];
      end
      serial[40 * j +: 40] = chunk;
    end
    return serial;
  endfunction

  function automatic logic [127:0] serial_window(input int lane, input longint index);
    int c;
    int offset;
    logic [255:0] pair;
    if (index <= -128) return '0;
    if (index < 0) return serial_window(lane, 0) << int'(-index);
    c = int'(index / CW_BITS);
    offset = int'(index % CW_BITS);
    if (c >= codewords) return '0;
    if (offset <= CW_BITS - 128) return rx_serial[lane][c][offset +: 128];
    pair[127:0] = rx_serial[lane][c][CW_BITS-128 +: 128];
    pair[255:128] = (c + 1 < codewords) ? rx_serial[lane][c + 1][127:0] : '0;
    return pair[(offset - (CW_BITS - 128)) +: 128];
  endfunction

  // position p is the unskewed stream moved later by skew[p] position bits, that is 4*skew[p] serial bits
  function automatic logic [127:0] receive_word(input int lane, input int word);
    logic [127:0] value;
    logic [127:0] mask;
    value = '0;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 128; j++) mask[j] = (j % 4 == p);
      value |= serial_window(lane, 128 * longint'(word) - 4 * longint'(skew[lane][p])) & mask;
    end
    return value;
  endfunction

  logic [CW_BITS-1:0] received_cw [MAX_CODEWORDS];
  logic [CW_BITS-1:0] expected_cw [MAX_CODEWORDS];

  task automatic load_cases();
    string prefix;
    int count;
    int patch_codeword;
    int patch_symbol;

    prefix = {"tests/cases/bench/", case_set};
    require_file({prefix, "_params.hex"});
    for (int i = 0; i < PARAM_WORDS; i++) params[i] = '0;
    $readmemh({prefix, "_params.hex"}, params);
    if (params[0] !== 32'd1) fail("case parameters not read");
    spacing = int'(params[1]);
    codewords = int'(params[2]);
    end_break = int'(params[3]);
    mid_break = int'(params[4]);
    rx_reset_word = int'(params[40]);
    tx_reset_codeword = int'(params[41]);
    ring_reset_codeword = int'(params[42]);
    core_reset_codeword = int'(params[43]);
    if (codewords > MAX_CODEWORDS || spacing < 2 || spacing % 2 != 0) fail("case parameters out of range");
    rx_word_count = codewords * LANE_BITS / 32 + 64;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < 4; p++) begin
        lane_map[lane][p] = params[8 + lane][2 * p +: 2];
        skew[lane][p] = int'(params[16 + 4 * lane + p]);
      end

      require_file($sformatf("%s_lane%0d_codewords.hex", prefix, lane));
      for (int c = 0; c < MAX_CODEWORDS; c++) codeword_file[c] = '0;
      $readmemh($sformatf("%s_lane%0d_codewords.hex", prefix, lane), codeword_file);
      require_file($sformatf("%s_lane%0d_patches.hex", prefix, lane));
      for (int i = 0; i < MAX_PATCHES; i++) patch_file[i] = '0;
      $readmemh($sformatf("%s_lane%0d_patches.hex", prefix, lane), patch_file);
      count = int'(params[32 + lane]);
      if (count >= MAX_PATCHES || patch_file[count] !== 64'd0 || (count > 0 && patch_file[count - 1][63:60] == 4'd0)) begin
        fail($sformatf("patch file of lane %0d not read completely", lane));
      end
      if (codeword_file[codewords - 1][CW_BITS-1:0] == '0) fail($sformatf("codeword file of lane %0d is short", lane));

      // received and expected codewords
      for (int c = 0; c < codewords; c++) begin
        info[lane][c] = codeword_file[c][CW_BITS +: 8];
        received_cw[c] = codeword_file[c][CW_BITS-1:0];
      end
      for (int i = 0; i < count; i++) begin
        patch_codeword = int'(patch_file[i][59:40]);
        patch_symbol = int'(patch_file[i][39:24]);
        if (patch_file[i][63:60] == 4'd1) received_cw[patch_codeword][10 * patch_symbol +: 10] ^= patch_file[i][9:0];
      end
      for (int c = 0; c < codewords; c++) expected_cw[c] = received_cw[c];
      for (int i = 0; i < count; i++) begin
        patch_codeword = int'(patch_file[i][59:40]);
        patch_symbol = int'(patch_file[i][39:24]);
        if (patch_file[i][63:60] == 4'd2) expected_cw[patch_codeword][10 * patch_symbol +: 10] ^= patch_file[i][9:0];
      end
      for (int c = 0; c < codewords; c++) begin
        rx_serial[lane][c] = serialize(received_cw[c], lane);
        tx_serial[lane][c] = serialize(expected_cw[c], lane);
      end

      // receive words with skew
      for (int w = 0; w < MAX_RX_WORDS; w++) rx_words[lane][w] = (w < rx_word_count) ? receive_word(lane, w) : '0;

      // serialization against the model
      require_file($sformatf("%s_lane%0d_rx.hex", prefix, lane));
      for (int i = 0; i < CHECK_WORDS; i++) check_file[i] = 'x;
      $readmemh($sformatf("%s_lane%0d_rx.hex", prefix, lane), check_file);
      for (int i = 0; i < CHECK_WORDS; i++) begin
        if (check_file[i] !== rx_words[lane][i]) fail($sformatf("rx word %0d of lane %0d differs from the model", i, lane));
      end
      require_file($sformatf("%s_lane%0d_tx.hex", prefix, lane));
      for (int i = 0; i < CHECK_WORDS; i++) check_file[i] = 'x;
      $readmemh($sformatf("%s_lane%0d_tx.hex", prefix, lane), check_file);
      for (int i = 0; i < CHECK_WORDS; i++) begin
        if (check_file[i] !== expected_word(lane, longint'(128 * i))) begin
          fail($sformatf("tx word %0d of lane %0d differs from the model", i, lane));
        end
      end
    end
  endtask

  // EXPECTED STREAMS
  function automatic logic [127:0] expected_word(input int lane, input longint index);
    int c;
    int offset;
    logic [255:0] pair;
    c = int'(index / CW_BITS);
    offset = int'(index % CW_BITS);
    if (c >= codewords) begin
      return '0;
    end
    if (offset <= CW_BITS - 128) begin
      return tx_serial[lane][c][offset +: 128];
    end
    pair[127:0] = tx_serial[lane][c][CW_BITS-128 +: 128];
    pair[255:128] = (c + 1 < codewords) ? tx_serial[lane][c + 1][127:0] : '0;
    return pair[(offset - (CW_BITS - 128)) +: 128];
  endfunction

  function automatic logic raw_bit(input int lane, input longint index);
    return rx_words[lane][int'(index / 128)][int'(index % 128)];
  endfunction

  function automatic string bit_name(input int lane, input longint index);
    int offset;
    int m;
    int p;
    int symbol;
    offset = int'(index % CW_BITS);
    m = offset / 4;
    p = offset % 4;
    symbol = 4 * (m / 10) + int'(lane_map[lane][p]);
    return $sformatf("codeword %0d bit %0d (position %0d, FEC lane %0d bit %0d, symbol %0d bit %0d)",
                     index / CW_BITS, offset, p, lane_map[lane][p], m, symbol, m % 10);
  endfunction

  // CLOCKS
  real rx_edge [LANES];
  real tx_edge [LANES];
  real rx_next_rise [LANES];
  real tx_last_rise [LANES];
  real core_edge;
  real ring_edge;

  initial begin
    core_clk = 1'b0;
    core_edge = 0.0;
    wait (core_period > 0.0);
    forever begin
      #(core_edge + 1.0 - $realtime);
      core_clk = 1'b1;
      #(core_edge + 1.0 + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
      core_edge += core_period;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_edge = 0.0;
    forever begin
      #(ring_edge + 3.3 - $realtime);
      ring_clk = 1'b1;
      #(ring_edge + 3.3 + RING_PERIOD_NS / 2.0 - $realtime);
      ring_clk = 1'b0;
      ring_edge += RING_PERIOD_NS;
    end
  end

  // A lane's receive and transmit clocks share lane_period[l], which the ppm run changes in mid-traffic. The
  // receive clock runs rx_shorten[l] ns faster than that while the events run asks for it.
  real lane_period [LANES];
  real rx_shorten [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_clocks
    initial begin
      real start;
      real period;
      rx_clk[l] = 1'b0;
      rx_edge[l] = 0.0;
      wait (rx_period > 0.0);
      start = 1.1 + 0.23 * l;
      forever begin
        period = lane_period[l] - rx_shorten[l];
        #(start + rx_edge[l] - $realtime);
        rx_clk[l] = 1'b1;
        #(start + rx_edge[l] + period / 2.0 - $realtime);
        rx_next_rise[l] = start + rx_edge[l] + period;
        rx_clk[l] = 1'b0;
        rx_edge[l] += period;
      end
    end

    // frequency-locked to the receive clock, with its own phase
    initial begin
      real start;
      tx_clk[l] = 1'b0;
      tx_edge[l] = 0.0;
      wait (rx_period > 0.0);
      start = 1.1 + 0.23 * l + rx_period * (0.17 + 0.21 * l);
      forever begin
        #(start + tx_edge[l] - $realtime);
        tx_last_rise[l] = $realtime;
        tx_clk[l] = 1'b1;
        #(start + tx_edge[l] + lane_period[l] / 2.0 - $realtime);
        tx_clk[l] = 1'b0;
        tx_edge[l] += lane_period[l];
      end
    end
  end

  // RESET PORTS
  // A domain is in reset for the edges from the third after its port falls to the second after it rises.
  int core_fall_edges;
  int core_rise_edges;
  int core_reset_request;
  int ring_fall_edges;
  int ring_rise_edges;
  int ring_reset_request;
  int rx_fall_edges [LANES];
  int rx_rise_edges [LANES];
  int rx_reset_request [LANES];
  int rx_reset_at_word [LANES];
  int rx_reset_high [LANES];
  int rx_high_edges [LANES];
  int tx_fall_edges [LANES];
  int tx_rise_edges [LANES];
  int tx_reset_request [LANES];

  function automatic bit next_edge_in_reset(input logic port, input int fall_edges, input int rise_edges);
    return port ? (rise_edges < 2) : (fall_edges >= 2);
  endfunction

  function automatic bit last_edge_in_reset(input logic port, input int fall_edges, input int rise_edges);
    return port ? (rise_edges <= 2) : (fall_edges >= 3);
  endfunction

  // h2c bus and core reset
  logic [543:0] h2c_sent [2];
  int h2c_cycles;
  int h2c_checked;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_rise_edges <= core_rise_edges + 1;
      core_fall_edges <= 0;
    end else begin
      core_fall_edges <= core_fall_edges + 1;
      core_rise_edges <= 0;
    end
  end

  always @(negedge core_clk) begin
    if (h2c_cycles >= 2) begin
      if (h2c_out !== h2c_sent[1]) fail($sformatf("h2c_out at %0.3f ns is not h2c_in of two core cycles earlier", $realtime));
      h2c_checked++;
    end
    h2c_sent[1] = h2c_sent[0];
    for (int i = 0; i < 17; i++) h2c_sent[0][32 * i +: 32] = $urandom;
    h2c_in = h2c_sent[0];
    h2c_cycles++;

    if (core_reset_request > 0 && core_rst_n) begin
      core_rst_n = 1'b0;
    end else if (!core_rst_n && core_fall_edges >= core_reset_request + 2 && core_reset_request > 0) begin
      core_rst_n = 1'b1;
      core_reset_request = 0;
    end
  end

  // RECEIVE DRIVERS
  int rx_index [LANES];
  bit release_seen [LANES];
  int release_edges [LANES];
  real release_time [LANES];
  real rx_time [LANES][MAX_RX_WORDS];
  int arm_word [LANES];
  int arm_word_codeword [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_receive
    always @(posedge rx_clk[l]) begin
      if (rx_rst_n[l]) begin
        rx_rise_edges[l] <= rx_rise_edges[l] + 1;
        rx_fall_edges[l] <= 0;
      end else begin
        rx_fall_edges[l] <= rx_fall_edges[l] + 1;
        rx_rise_edges[l] <= 0;
      end
    end

    always @(negedge rx_clk[l]) begin
      if (rx_reset_request[l] > 0 && rx_rst_n[l] && rx_index[l] == rx_reset_at_word[l] && rx_rise_edges[l] >= rx_reset_high[l]) begin
        rx_rst_n[l] = 1'b0;
        rx_reset_high[l] = 0;
        rx_high_edges[l] = rx_rise_edges[l];
        reset_event(l, ARM_RESET, ALLOW_RECEIVE_RESET, "rx reset");
        note_receive_reset(l);
      end else if (!rx_rst_n[l] && rx_fall_edges[l] >= rx_reset_request[l] + 2 && rx_reset_request[l] > 0) begin
        rx_rst_n[l] = 1'b1;
        rx_reset_request[l] = 0;
        release_edges[l] = rx_fall_edges[l];
        release_time[l] = $realtime;
        release_seen[l] = 1'b1;
        hunt_from_now(l);
      end

      if (next_edge_in_reset(rx_rst_n[l], rx_fall_edges[l], rx_rise_edges[l])) begin
        rx_data[l] = POISON;
      end else begin
        if (release_seen[l]) first_after_release(l, rx_index[l]);
        rx_data[l] = rx_words[l][rx_index[l]];
        rx_time[l][rx_index[l]] = rx_next_rise[l];
        if (rx_index[l] < MAX_RX_WORDS - 1) rx_index[l]++;
        if (rx_index[l] == arm_word[l]) break_event(l, arm_word_codeword[l]);
      end
    end
  end

  // TRANSMIT MONITORS
  int mode [LANES];
  longint tx_total [LANES];
  longint check_ptr [LANES];
  logic [127:0] history [LANES][HISTORY_WORDS];
  real history_time [LANES][HISTORY_WORDS];
  longint last_zero_end [LANES];
  longint last_zero_start [LANES];
  longint earlier_zero_end [LANES];
  longint search_floor [LANES];
  longint candidate [LANES];
  bit zeros_seen [LANES];
  int arm_kind [LANES];
  int arm_codeword [LANES];
  bit tx_checks_on [LANES];
  logic [CW_BITS-1:0] marker_header [LANES];
  int one_run [LANES][4];
  bit watch_active [LANES];
  bit watch_found [LANES];
  logic [127:0] watch_target [LANES];
  int anchors [LANES];
  int relocks [LANES];   // anchors with no rx reset ahead of them in the stream
  int hunt_bound [LANES];
  int epoch [LANES];
  real latency [LANES][MAX_CODEWORDS];
  int latency_epoch [LANES][MAX_CODEWORDS];
  longint bits_checked [LANES];
  real stretch_first [LANES];
  longint stretch_words [LANES];
  longint stretch_number [LANES];
  longint stretch_bit [LANES];
  real rate_span [LANES];
  longint rate_words [LANES];
  int range_first [LANES][MAX_RANGES];
  int range_last [LANES][MAX_RANGES];
  int range_break [LANES][MAX_RANGES];
  int ranges [LANES];
  bit range_open [LANES];
  bit ended [LANES];
  real ended_time [LANES];
  bit resumed [LANES];
  int raw_regions [LANES];
  int raw_jumps [LANES];
  int deskewed_bits [LANES];
  int repeats [LANES];
  int raw_bits_checked [LANES];
  bit never_locks [LANES];
  int hunt_floor [LANES];
  longint raw_next [LANES];
  bit raw_gap [LANES];
  bit raw_paused [LANES];
  int raw_resumes [LANES];
  int zero_words [LANES];
  int pauses [LANES];
  real resume_times [LANES][$];
  bit first_exact [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_transmit
    always @(posedge tx_clk[l]) begin
      if (tx_rst_n[l]) begin
        tx_rise_edges[l] <= tx_rise_edges[l] + 1;
        tx_fall_edges[l] <= 0;
      end else begin
        tx_fall_edges[l] <= tx_fall_edges[l] + 1;
        tx_rise_edges[l] <= 0;
      end
    end

    always @(negedge tx_clk[l]) begin
      real launched;
      launched = tx_last_rise[l];
      if (tx_checks_on[l] && !finished) begin
        // the output register is cleared from the fourth edge after the port falls until the reader resumes
        if (!tx_rst_n[l] && tx_fall_edges[l] >= 4 || tx_rst_n[l] && tx_rise_edges[l] <= 3 && tx_fall_edges[l] >= 4) begin
          if (tx_data[l] !== '0) fail($sformatf("lane %0d tx_data is %h during tx reset at %0.3f ns", l, tx_data[l], launched));
        end
        transmit_word(l, tx_data[l], launched);
      end

      if (tx_reset_request[l] > 0 && tx_rst_n[l]) begin
        tx_rst_n[l] = 1'b0;
        reset_event(l, ARM_TX_RESET, ALLOW_LANE_RESET, "tx reset");
        follow_cancel(l);
      end else if (!tx_rst_n[l] && tx_fall_edges[l] >= tx_reset_request[l] + 2 && tx_reset_request[l] > 0) begin
        tx_rst_n[l] = 1'b1;
        tx_reset_request[l] = 0;
      end
    end
  end

  task automatic transmit_word(input int lane, input logic [127:0] word, input real launched);
    longint number;
    number = tx_total[lane] / 128;
    if (number > 0 && word !== '0 && word === history[lane][int'((number - 1) % HISTORY_WORDS)]) begin
      repeats[lane]++;
      if (repeats[lane] == 1) $display("lane %0d sends word %h twice at %0.3f ns", lane, word, launched);
      if (repeats[lane] >= 4) fail($sformatf("lane %0d sends the same word %0d times in a row up to %0.3f ns; a paused reader must send zeros",
                                             lane, repeats[lane] + 1, launched));
    end else begin
      repeats[lane] = 0;
    end
    history[lane][int'(number % HISTORY_WORDS)] = word;
    history_time[lane][int'(number % HISTORY_WORDS)] = launched;
    tx_total[lane] += 128;
    scan_for_poison(lane, word, launched);
    if (watch_active[lane] && !watch_found[lane]) scan_for_target(lane);
    if (offsets_on) scan_episodes(lane);
    note_resume(lane, word, launched);
    if (word === '0) begin
      if (last_zero_end[lane] != tx_total[lane] - 128) begin
        earlier_zero_end[lane] = last_zero_end[lane];
        last_zero_start[lane] = tx_total[lane] - 128;
      end
      last_zero_end[lane] = tx_total[lane];
      zeros_seen[lane] = 1'b1;
    end
    if (pause_due[lane] > 0) begin
      check_pause(lane, word, launched);
    end else if (resume_due[lane] > 0) begin
      check_resume(lane, word, launched);
    end
    follow_word(lane, word, launched);
    if (never_locks[lane]) begin
      follow_raw(lane, word, launched);
      return;
    end
    if (mode[lane] == LOCKED) begin
      locked_word(lane, word, launched);
    end else if (mode[lane] == RECOVER) begin
      recover_word(lane, word, launched);
    end else if (!offsets_on) begin
      search_word(lane);
    end
  endtask

  // A paused reader sends zeros, and it resumes only after refilling its buffer to half full, so every
  // resume after a pause must be reported by the refill fault bit of a later snapshot.
  localparam int PAUSE_WORDS = 8;
  localparam int RESUME_WORDS = 48;

  task automatic note_resume(input int lane, input logic [127:0] word, input real launched);
    if (word === '0) begin
      zero_words[lane]++;
      return;
    end
    if (zero_words[lane] >= PAUSE_WORDS) begin
      resume_times[lane].push_back(launched);
      pauses[lane]++;
    end
    zero_words[lane] = 0;
  endtask

  // Poison words stand for everything presented while rx is in reset; 128 ones in a row on one
  // position never occur in case data.
  task automatic scan_for_poison(input int lane, input logic [127:0] word, input real launched);
    for (int j = 0; j < 128; j++) begin
      if (word[j] === 1'b1) begin
        one_run[lane][j % 4]++;
        if (one_run[lane][j % 4] >= 128) begin
          fail($sformatf("lane %0d transmits words presented during rx reset (at %0.3f ns)", lane, launched));
        end
      end else begin
        one_run[lane][j % 4] = 0;
      end
    end
  endtask

  task automatic scan_for_target(input int lane);
    logic [255:0] window;
    longint number;
    number = tx_total[lane] / 128 - 1;
    if (number < 1) return;
    window = {history[lane][int'(number % HISTORY_WORDS)], history[lane][int'((number - 1) % HISTORY_WORDS)]};
    for (int s = 0; s < 128; s++) begin
      if (window[s +: 128] === watch_target[lane]) watch_found[lane] = 1'b1;
    end
  endtask

  function automatic logic history_bit(input int lane, input longint index);
    return history[lane][int'((index / 128) % HISTORY_WORDS)][int'(index % 128)];
  endfunction

  function automatic real history_launch(input int lane, input longint index);
    return history_time[lane][int'((index / 128) % HISTORY_WORDS)];
  endfunction

  function automatic logic [CW_BITS-1:0] history_slice(input int lane, input longint start);
    logic [44*128-1:0] gathered;
    longint first;
    first = start / 128;
    for (int i = 0; i < 44; i++) gathered[128 * i +: 128] = history[lane][int'((first + i) % HISTORY_WORDS)];
    gathered = gathered >> int'(start % 128);
    return gathered[CW_BITS-1:0];
  endfunction

  function automatic bit armed(input int lane);
    return arm_kind[lane] != ARM_NONE;
  endfunction

  // marker latency, receive port to transmit port, on the first marker bit of each position
  task automatic record_latency(input int lane, input int c, input int p, input real launched);
    longint position_bit;
    int word;
    real value;
    position_bit = longint'(c) * LANE_BITS + longint'(skew[lane][p]);
    word = int'(position_bit / 32);
    value = launched - rx_time[lane][word];
    if (p == 0 || value > latency[lane][c]) latency[lane][c] = value;
    latency_epoch[lane][c] = epoch[lane];
  endtask

  task automatic note_bits(input int lane, input longint from, input real launched);
    int c;
    longint index;
    for (int k = 0; k < 2; k++) begin
      c = int'(from / CW_BITS) + k;
      if (c < codewords && c % spacing == 0) begin
        for (int p = 0; p < 4; p++) begin
          index = longint'(c) * CW_BITS + p;
          if (index >= from && index < from + 128) record_latency(lane, c, p, launched);
        end
      end
    end
  endtask

  task automatic codeword_done(input int lane, input int c);
    if (range_open[lane]) range_last[lane][ranges[lane] - 1] = c;
    if (arm_kind[lane] == ARM_BREAK && c == arm_codeword[lane] + 1) begin
      fail($sformatf("lane %0d still sends corrected codeword %0d after %s", lane, c, loss_reason[lane]));
    end
  endtask

  task automatic advance(input int lane, input real launched);
    longint previous;
    previous = check_ptr[lane];
    if (!armed(lane)) note_bits(lane, previous, launched);
    check_ptr[lane] += 128;
    bits_checked[lane] += 128;
    if (check_ptr[lane] / CW_BITS != previous / CW_BITS) codeword_done(lane, int'(check_ptr[lane] / CW_BITS) - 1);
    measure_rate(lane, previous, launched);
  endtask

  // RATE
  // The rate is taken over the longest stretch of corrected words sent on successive tx cycles, each one
  // the stream's next word. A pause or a skipped word starts a new stretch.
  task automatic measure_rate(input int lane, input longint previous, input real launched);
    longint number;
    number = tx_total[lane] / 128 - 1;
    if (stretch_words[lane] > 0 && number == stretch_number[lane] + 1 && previous == stretch_bit[lane]) begin
      stretch_words[lane]++;
    end else begin
      stretch_words[lane] = 1;
      stretch_first[lane] = launched;
    end
    stretch_number[lane] = number;
    stretch_bit[lane] = previous + 128;
    if (stretch_words[lane] > rate_words[lane]) begin
      rate_words[lane] = stretch_words[lane];
      rate_span[lane] = launched - stretch_first[lane];
    end
  endtask

  task automatic locked_word(input int lane, input logic [127:0] word, input real launched);
    logic [127:0] expected;
    int wrong;
    expected = expected_word(lane, check_ptr[lane]);
    if (word === expected) begin
      advance(lane, launched);
      return;
    end
    wrong = 0;
    while (wrong < 127 && word[wrong] === expected[wrong]) wrong++;
    if (!armed(lane)) begin
      $display("lane %0d tx word %h", lane, word);
      $display("lane %0d expected %h", lane, expected);
      fail($sformatf("lane %0d at %0.3f ns: first wrong bit is %s", lane, launched,
                     bit_name(lane, check_ptr[lane] + longint'(wrong))));
      return;
    end
    if (arm_kind[lane] == ARM_BREAK && loss_open[lane]) begin
      loss_end(lane, word, wrong, launched);
      if (finished) return;
    end
    mode[lane] = RECOVER;
    zeros_seen[lane] = (word === '0);
    $display("lane %0d leaves the corrected stream at %0.3f ns, %s", lane, launched,
             bit_name(lane, check_ptr[lane] + longint'(wrong)));
    recover_word(lane, word, launched);
  endtask

  // LOSS OF LOCK
  // The codeword that carries the third bad marker leaves whole and corrected. Zeros follow its last bit to
  // the end of that tx word and through at least PAUSE_WORDS words of the refill pause. Only the first
  // departure is judged, because pieces of the uncorrected stream after the pause can match the corrected one.
  bit loss_open [LANES];
  bit loss_early [LANES];      // the lock may also end with the codeword before
  bit ended_early [LANES];
  string loss_reason [LANES];
  int losses_planned [LANES];
  int losses_judged [LANES];
  int pause_due [LANES];
  int pause_codeword [LANES];
  int resume_due [LANES];

  task automatic loss_end(input int lane, input logic [127:0] word, input int wrong, input real launched);
    longint end_bit;
    longint tail;
    loss_open[lane] = 1'b0;
    end_bit = longint'(arm_codeword[lane] + 1) * CW_BITS;
    ended_early[lane] = 1'b0;
    if (loss_early[lane] && check_ptr[lane] + longint'(wrong) < end_bit && check_ptr[lane] + longint'(wrong) >= end_bit - CW_BITS
        && check_ptr[lane] <= end_bit - CW_BITS && (word >> (end_bit - CW_BITS - check_ptr[lane])) === '0) begin
      arm_codeword[lane]--;
      end_bit -= CW_BITS;
      ended_early[lane] = 1'b1;
    end
    loss_early[lane] = 1'b0;
    if (check_ptr[lane] + longint'(wrong) < end_bit) begin
      $display("lane %0d tx word %h", lane, word);
      $display("lane %0d expected %h", lane, expected_word(lane, check_ptr[lane]));
      fail($sformatf("lane %0d at %0.3f ns: loss codeword %0d is cut %0d bits before its end, the first wrong bit is %s",
                     lane, launched, arm_codeword[lane], end_bit - check_ptr[lane] - longint'(wrong),
                     bit_name(lane, check_ptr[lane] + longint'(wrong))));
      return;
    end
    tail = end_bit - check_ptr[lane];
    if (tail < 0 || (word >> tail) !== '0) begin
      fail($sformatf("lane %0d at %0.3f ns: tx word %h goes on after loss codeword %0d with bits other than zeros",
                     lane, launched, word, arm_codeword[lane]));
      return;
    end
    $display("lane %0d sends loss codeword %0d whole, ending at bit %0d of the tx word at %0.3f ns", lane, arm_codeword[lane],
             tail, launched);
    losses_judged[lane]++;
    pause_due[lane] = PAUSE_WORDS;
    resume_due[lane] = RESUME_WORDS - PAUSE_WORDS;
    pause_codeword[lane] = arm_codeword[lane];
  endtask

  task automatic check_pause(input int lane, input logic [127:0] word, input real launched);
    if (word !== '0) begin
      fail($sformatf("lane %0d at %0.3f ns: tx word %h comes %0d zero words after loss codeword %0d, inside the refill pause of at least %0d",
                     lane, launched, word, PAUSE_WORDS - pause_due[lane], pause_codeword[lane], PAUSE_WORDS));
      return;
    end
    pause_due[lane]--;
  endtask

  // The refill pause ends and the uncorrected stream resumes within RESUME_WORDS words of the loss codeword.
  task automatic check_resume(input int lane, input logic [127:0] word, input real launched);
    if (word !== '0) begin
      resume_due[lane] = 0;
      return;
    end
    resume_due[lane]--;
    if (resume_due[lane] == 0) begin
      fail($sformatf("lane %0d at %0.3f ns: the stream does not resume within %0d words after loss codeword %0d",
                     lane, launched, RESUME_WORDS, pause_codeword[lane]));
    end
  endtask

  // After a pause of zero words the stream may continue further on, with whole tx words skipped.
  task automatic recover_word(input int lane, input logic [127:0] word, input real launched);
    longint previous;
    if (word === '0) return;
    if (zeros_seen[lane]) begin
      for (int k = 0; k <= RECOVER_WORDS; k++) begin
        if (expected_word(lane, check_ptr[lane] + 128 * k) === word) begin
          previous = check_ptr[lane];
          check_ptr[lane] += 128 * k;
          for (longint c = previous / CW_BITS; c < check_ptr[lane] / CW_BITS; c++) codeword_done(lane, int'(c));
          mode[lane] = LOCKED;
          $display("lane %0d resumes the corrected stream at %0.3f ns after %0d skipped words", lane, launched, k);
          if (arm_kind[lane] == ARM_TX_RESET) begin
            arm_kind[lane] = ARM_NONE;
            resumed[lane] = 1'b1;
            lock_settled(lane);
          end
          advance(lane, launched);
          return;
        end
      end
    end
    if (arm_kind[lane] == ARM_TX_RESET) begin
      fail($sformatf("lane %0d at %0.3f ns: the stream after tx reset does not continue the corrected stream (near %s)",
                     lane, launched, bit_name(lane, check_ptr[lane])));
      return;
    end
    range_open[lane] = 1'b0;
    mode[lane] = SEARCH;
    candidate[lane] = -1;
    search_floor[lane] = tx_total[lane] - 128;
    if (arm_kind[lane] == ARM_BREAK && arm_codeword[lane] == end_break) begin
      ended[lane] = 1'b1;
      ended_time[lane] = launched;
    end
  endtask

  task automatic search_word(input int lane);
    logic [383:0] window;
    longint number;
    longint base;
    logic [CW_BITS-1:0] block;
    int latest;
    number = tx_total[lane] / 128 - 1;
    if (candidate[lane] < 0 && number >= 2) begin
      window = {history[lane][int'(number % HISTORY_WORDS)], history[lane][int'((number - 1) % HISTORY_WORDS)],
                history[lane][int'((number - 2) % HISTORY_WORDS)]};
      base = tx_total[lane] - 384;
      for (int s = 1; s <= 128; s++) begin
        if (candidate[lane] < 0 && window[s +: 32] === marker_header[lane][31:0]) begin
          if (window[s +: 256] === marker_header[lane][255:0] && base + s >= search_floor[lane]) candidate[lane] = base + s;
        end
      end
    end
    // The receive run sends some codewords twice, so the latest one received is taken.
    if (candidate[lane] >= 0 && tx_total[lane] >= candidate[lane] + CW_BITS) begin
      block = history_slice(lane, candidate[lane]);
      latest = rx_index[lane] * 32 / LANE_BITS;
      if (latest >= codewords) latest = codewords - 1;
      for (int c = (latest / spacing) * spacing; c >= 0; c -= spacing) begin
        if (mode[lane] == SEARCH && block === tx_serial[lane][c]) anchor(lane, c);
      end
      candidate[lane] = -1;
    end
  endtask

  task automatic anchor(input int lane, input int c);
    longint start;
    longint lowest_bit;
    longint leftover;
    int first;
    logic [127:0] expected;
    logic [127:0] seen;
    bit reset_ahead;

    if (ended[lane]) fail($sformatf("lane %0d locks again after the closing marker break", lane));
    start = candidate[lane];
    first = c;
    lowest_bit = search_floor[lane];
    if (lowest_bit < tx_total[lane] - HISTORY_BITS + 256) lowest_bit = tx_total[lane] - HISTORY_BITS + 256;
    while (first > 0 && start - CW_BITS >= lowest_bit && history_slice(lane, start - CW_BITS) === tx_serial[lane][first - 1]) begin
      start -= CW_BITS;
      first--;
    end
    anchors[lane]++;

    // A relock found after a later rx reset has fallen keeps the lane armed for that reset, whose break is
    // still to come in the stream. Its markers came before the reset, so they give no latency after it, and
    // the lane does not settle.
    reset_ahead = arm_kind[lane] == ARM_RESET && longint'(receive_fall[lane]) * 32 > longint'(c) * LANE_BITS;
    if (!reset_ahead) begin
      arm_kind[lane] = ARM_NONE;
      relocks[lane]++;
    end
    relock_reach(lane, first);
    $display("lane %0d locked stream found at %0.3f ns: codewords %0d to %0d already exact, first marker check at codeword %0d",
             lane, history_launch(lane, start), first, c, c);
    if (first > hunt_bound[lane]) begin
      fail($sformatf("lane %0d: first corrected codeword %0d comes later than codeword %0d", lane, first, hunt_bound[lane]));
    end
    if (first < hunt_floor[lane]) begin
      fail($sformatf("lane %0d: first corrected codeword %0d comes before codeword %0d, the first after two good markers in a row",
                     lane, first, hunt_floor[lane]));
    end

    // Correction starts with the codeword after the marker codeword that completed lock. Where the skew or
    // the lane map changes the bits, that marker codeword is not exact, so the exact run starts right after it.
    if (first_exact[lane] && (first - 1) % spacing != 0) begin
      fail($sformatf("lane %0d: first corrected codeword %0d does not follow a marker codeword; the codeword after lock is not corrected",
                     lane, first));
    end

    // latency of markers already passed
    for (int k = first; k <= c && !reset_ahead; k++) begin
      if (k % spacing == 0) begin
        for (int p = 0; p < 4; p++) record_latency(lane, k, p, history_launch(lane, start + longint'(k - first) * CW_BITS + p));
      end
    end
    bits_checked[lane] += longint'(c - first + 1) * CW_BITS;

    if (ranges[lane] >= MAX_RANGES) fail("too many locked ranges");
    range_first[lane][ranges[lane]] = first;
    range_last[lane][ranges[lane]] = c;
    range_break[lane][ranges[lane]] = -1;
    ranges[lane]++;
    range_open[lane] = 1'b1;

    check_raw(lane, start);

    mode[lane] = LOCKED;
    if (!reset_ahead) lock_settled(lane);
    check_ptr[lane] = longint'(c + 1) * CW_BITS;
    leftover = tx_total[lane] - (candidate[lane] + CW_BITS);
    if (leftover > 0) begin
      expected = expected_word(lane, check_ptr[lane]);
      for (int j = 0; j < 128; j++) seen[j] = (j < leftover) ? history_bit(lane, candidate[lane] + CW_BITS + j) : expected[j];
      if (seen !== expected) fail($sformatf("lane %0d: bits after the first checked marker codeword are wrong", lane));
      check_ptr[lane] += leftover;
    end
  endtask

  // Before lock the words pass unchanged. The tx reader pauses when lock is gained, so every tx word
  // between the pause before that one and the lock pause must be a piece of the rx stream. After the
  // lock pause and ahead of the first corrected codeword, words framed after lock was declared may
  // also be the deskewed, uncorrected stream. A restart may drop whole words, so each word is looked
  // up on its own, first right after the previous one. A lock gained and lost again within its lock codeword
  // (short_lock) shares one pause with the loss, so the words before the next lock pause may then start with
  // that codeword deskewed. No closing pause follows it, and up to SHORT_TAIL_WORDS tx words after its end,
  // which carry 32 bits of neither stream after the first framed word of the next codeword, are left out.
  localparam int SHORT_TAIL_WORDS = 2;

  int short_lock [LANES];
  int short_tails [LANES];

  task automatic check_raw(input int lane, input longint stop);
    if (last_zero_start[lane] > earlier_zero_end[lane]) begin
      check_pieces(lane, earlier_zero_end[lane], last_zero_start[lane], short_lock[lane] >= 0);
    end
    check_pieces(lane, last_zero_end[lane], stop, 1'b1);
    raw_regions[lane]++;
  endtask

  task automatic check_pieces(input int lane, input longint from, input longint stop, input bit after_lock);
    longint begin_bit;
    longint piece;
    longint width;
    longint guess;
    longint offset;
    longint sent;
    bit found;
    bit deskewed;
    int deskew_codeword;
    int deskew_bit;
    int tail;
    begin_bit = from;
    if (begin_bit < tx_total[lane] - HISTORY_BITS + 256) begin_bit = ((tx_total[lane] - HISTORY_BITS + 383) / 128) * 128;
    if (begin_bit < search_floor[lane]) begin_bit = ((search_floor[lane] + 127) / 128) * 128;
    sent = longint'(rx_index[lane]) * 128;
    guess = -1;
    deskew_codeword = -1;
    tail = 0;
    for (piece = begin_bit; piece < stop; piece += width) begin
      width = (stop - piece < 128) ? stop - piece : 128;
      if (width < 32) break;
      found = 1'b0;
      deskewed = 1'b0;
      if (guess >= 0 && guess <= sent - width && raw_match(lane, piece, guess, width)) begin
        found = 1'b1;
        offset = guess;
      end
      if (!found && after_lock && deskew_codeword >= 0 && deskew_bit + width <= CW_BITS
          && deskewed_at(lane, piece, width, deskew_codeword, deskew_bit)) begin
        found = 1'b1;
        deskewed = 1'b1;
      end

      // the searches are slow, so they run only when the word does not follow the previous one
      if (!found) begin
        for (offset = sent - width; offset >= 0 && offset > sent - 128 * RAW_SEARCH_WORDS; offset--) begin
          if (raw_match(lane, piece, offset, width)) begin
            found = 1'b1;
            break;
          end
        end
      end
      if (!found && after_lock && short_lock[lane] >= 0 && tail < SHORT_TAIL_WORDS
          && (deskew_codeword == short_lock[lane] && deskew_bit > CW_BITS - 128
              || guess > longint'(short_lock[lane] + 1) * CW_BITS - 128 && guess < longint'(short_lock[lane] + 1) * CW_BITS + 512)) begin
        tail++;
        short_tails[lane]++;
        continue;
      end
      if (!found && after_lock) begin
        found = deskewed_match(lane, piece, width, deskew_codeword, deskew_bit);
        deskewed = found;
      end
      if (deskewed) begin
        deskewed_bits[lane] += int'(width);
        deskew_bit += int'(width);
        raw_bits_checked[lane] += int'(width);
        continue;
      end
      if (!found) begin
        $display("lane %0d tx word %h", lane, history[lane][int'((piece / 128) % HISTORY_WORDS)]);
        if (after_lock) begin
          fail($sformatf("lane %0d at %0.3f ns: a word sent after the lock pause is neither the rx stream nor the deskewed stream",
                         lane, history_launch(lane, piece)));
        end else begin
          fail($sformatf("lane %0d at %0.3f ns: a word sent before lock is not part of the rx stream", lane, history_launch(lane, piece)));
        end
        return;
      end
      if (guess >= 0 && offset != guess) raw_jumps[lane]++;
      guess = offset + width;
      raw_bits_checked[lane] += int'(width);
    end
  endtask

  // the received codewords with the lane map and without skew, near the codewords being received
  function automatic bit deskewed_match(input int lane, input longint tx_bit, input longint width, output int codeword,
                                        output int first);
    int last;
    int lowest;
    last = rx_index[lane] * 32 / LANE_BITS;
    lowest = (last > 10) ? last - 10 : 0;
    if (short_lock[lane] >= 0 && short_lock[lane] < lowest) lowest = short_lock[lane];
    for (int c = lowest; c <= last && c < codewords; c++) begin
      for (int t = 0; t + width <= CW_BITS; t++) begin
        if (deskewed_at(lane, tx_bit, width, c, t)) begin
          codeword = c;
          first = t;
          return 1'b1;
        end
      end
    end
    codeword = -1;
    first = 0;
    return 1'b0;
  endfunction

  function automatic bit deskewed_at(input int lane, input longint tx_bit, input longint width, input int c, input int t);
    for (int j = 0; j < width; j++) begin
      if (history_bit(lane, tx_bit + j) !== rx_serial[lane][c][t + j]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit raw_match(input int lane, input longint tx_bit, input longint rx_bit, input longint width);
    for (longint j = 0; j < width; j++) begin
      if (history_bit(lane, tx_bit + j) !== raw_bit(lane, rx_bit + j)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A lane that never locks sends the rx stream unchanged and without a gap from its first word on. An rx
  // reset allows one pause of zero words, after which the stream may resume further on.
  task automatic follow_raw(input int lane, input logic [127:0] word, input real launched);
    longint tx_bit;
    longint sent;
    longint skipped;
    tx_bit = tx_total[lane] - 128;
    if (raw_next[lane] >= 0 && raw_gap[lane] && word === '0) begin
      raw_paused[lane] = 1'b1;
      return;
    end
    if (raw_paused[lane]) begin
      skipped = -1;
      for (longint k = 0; k <= 128 * RECOVER_WORDS && skipped < 0; k++) begin
        if (raw_match(lane, tx_bit, raw_next[lane] + k, 128)) skipped = k;
      end
      if (skipped < 0) begin
        fail($sformatf("lane %0d at %0.3f ns: after the pause the unlocked lane does not resume the rx stream", lane, launched));
        return;
      end
      $display("lane %0d resumes the rx stream at %0.3f ns after %0d skipped bits", lane, launched, skipped);
      raw_next[lane] += skipped;
      raw_gap[lane] = 1'b0;
      raw_paused[lane] = 1'b0;
      raw_resumes[lane]++;
    end
    if (raw_next[lane] < 0) begin
      if (word === '0) return;
      sent = longint'(rx_index[lane]) * 128;
      for (longint offset = sent - 128; offset >= 0 && offset > sent - 128 * RAW_SEARCH_WORDS; offset--) begin
        if (raw_match(lane, tx_bit, offset, 128)) begin
          raw_next[lane] = offset;
          break;
        end
      end
      if (raw_next[lane] < 0) begin
        fail($sformatf("lane %0d at %0.3f ns: the first tx word %h is not part of the rx stream", lane, launched, word));
        return;
      end
      $display("lane %0d sends the rx stream unlocked from %0.3f ns", lane, launched);
      excuse_settled(lane);
    end else if (!raw_match(lane, tx_bit, raw_next[lane], 128)) begin
      fail($sformatf("lane %0d at %0.3f ns: tx word %h does not continue the rx stream of an unlocked lane", lane, launched, word));
      return;
    end
    raw_next[lane] += 128;
    raw_bits_checked[lane] += 128;
  endtask

  // STREAM AFTER A RECEIVE RESET
  // From the first word presented after the release, the rx stream leaves unchanged, that word at bit 0 of
  // a tx word and the rest on successive tx words, until the lock gained next changes it. That lock's
  // codeword is named by the run (reset_lock) or else by the anchor after the relock, and every rx word that
  // ends before it must have been sent. A lane that never locks keeps the stream to the end.
  localparam int FIRST_LOOKAHEAD = 64;
  localparam real FIRST_LIMIT_NS = 400.0;
  localparam real FIRST_EARLIEST_NS = 100.0;   // every word spends D + 1 core cycles (125 ns) in the delay line
  localparam int NEED_UNKNOWN = -1;
  localparam int NO_NEED = -2;
  localparam int NEVER_ENDS = 1 << 30;

  // The rx words that start a marker codeword can repeat those of the marker codeword before, which may still
  // be on their way to tx. A later rx word is taken as proof of a loss only when none of the REPEAT_WORDS rx
  // words ahead of the release is the same.
  localparam int REPEAT_WORDS = 256;

  function automatic bit repeated(input int lane, input int word, input int from);
    for (int i = (from > REPEAT_WORDS) ? from - REPEAT_WORDS : 0; i < from; i++) begin
      if (rx_words[lane][i] === rx_words[lane][word]) return 1'b1;
    end
    return 1'b0;
  endfunction

  int reset_lock [LANES];
  bit receive_open [LANES];
  int pending_lock [LANES];
  int pending_edges [LANES];
  real pending_release [LANES];
  bit first_pending [LANES];
  int first_word [LANES];
  bit follow_on [LANES];
  bit follow_ended [LANES];
  int follow_first [LANES];
  int follow_next [LANES];
  int follow_need [LANES];
  int follow_edges [LANES];
  int follow_reach [LANES];
  real follow_stop [LANES];
  logic [127:0] follow_stop_word [LANES];
  int follows [LANES];
  int reaches [LANES];
  int receive_fall [LANES];

  // PAIRS OF RECEIVE RESETS
  // For the first reset of a pair the words between its release and the second reset are followed as a
  // prefix. They may be lost only as the last words before the second reset, so the words sent of them are
  // the first ones, unchanged and on successive tx words, the first at bit 0. Words received more than
  // LOSS_WORDS before the second port falls must all be sent. The words presented while that port is low and
  // not yet in reset count as received before it.
  localparam int LOSS_WORDS = 28;

  bit prefix_armed [LANES];
  bit prefix_on [LANES];
  bit prefix_closed [LANES];
  int prefix_first [LANES];
  int prefix_next [LANES];
  int prefix_fall [LANES];
  int prefixes [LANES];

  // RECEIVE RESET AFTER A LOCK
  // The lock's transmit request gives way to the reset's, so the reader need not pause at the lock. The words
  // of the lock codeword framed after lock, from bit BREAK_FIRST_BIT on, leave on successive tx words until the
  // codeword ends or the reset's own pause cuts it. No word of it is sent after that. Where the rx reset falls
  // more than LOSS_WORDS rx words after the last word of the lock codeword, its bits from LATE_TARGET_BIT must
  // be among those sent.
  int lock_watch [LANES];
  int lock_fall [LANES];
  int lock_first_bit [LANES];
  int lock_next_bit [LANES];
  bit lock_ended [LANES];
  int locks_judged [LANES];

  function automatic int words_before(input int c);
    return int'(longint'(c) * CW_BITS / 128) - 1;
  endfunction

  task automatic note_receive_reset(input int lane);
    receive_open[lane] = 1'b1;
    receive_fall[lane] = rx_index[lane];
    if (prefix_on[lane] && prefix_fall[lane] < 0) prefix_fall[lane] = rx_index[lane];
    if (follow_on[lane] && follow_need[lane] >= 0 && follow_need[lane] != NEVER_ENDS
        && follow_need[lane] > rx_index[lane] - LOSS_WORDS - 1) begin
      follow_need[lane] = rx_index[lane] - LOSS_WORDS - 1;
    end
    if (follow_on[lane] && follow_need[lane] == NEED_UNKNOWN || follow_ended[lane]) begin
      // no relock since the last rx reset, so its stream may end anywhere
      follow_need[lane] = NO_NEED;
      follow_ended[lane] = 1'b0;
    end
    first_pending[lane] = 1'b0;
    pending_lock[lane] = reset_lock[lane];
    reset_lock[lane] = -1;
  endtask

  task automatic first_after_release(input int lane, input int word);
    release_seen[lane] = 1'b0;
    if (prefix_armed[lane]) begin
      prefix_armed[lane] = 1'b0;
      prefix_on[lane] = 1'b1;
      prefix_closed[lane] = 1'b0;
      prefix_first[lane] = word;
      prefix_next[lane] = word;
      // A port high for two edges falls again at the edge that presents this word.
      prefix_fall[lane] = rx_rst_n[lane] ? -1 : word;
      return;
    end
    first_pending[lane] = 1'b1;
    first_word[lane] = word;
    pending_edges[lane] = release_edges[lane];
    pending_release[lane] = release_time[lane];
  endtask

  task automatic follow_cancel(input int lane);
    prefix_armed[lane] = 1'b0;
    prefix_on[lane] = 1'b0;
    lock_watch[lane] = -1;
    follow_on[lane] = 1'b0;
    follow_ended[lane] = 1'b0;
    first_pending[lane] = 1'b0;
    release_seen[lane] = 1'b0;
  endtask

  task automatic follow_word(input int lane, input logic [127:0] word, input real launched);
    if (prefix_on[lane] && !finished) follow_prefix(lane, word, launched);
    if (lock_watch[lane] >= 0 && !finished) follow_lock(lane, word, launched);
    if (follow_on[lane]) begin
      if (word === rx_words[lane][follow_next[lane]]) follow_next[lane]++;
      else follow_end(lane, word, launched);
    end
    if (first_pending[lane] && !finished) look_for_first(lane, word, launched);
  endtask

  task automatic look_for_first(input int lane, input logic [127:0] word, input real launched);
    logic [255:0] window;
    longint number;
    int w;
    w = first_word[lane];

    // A word that starts a marker codeword can equal one of the marker codeword before, still on its way to
    // tx, so words launched too soon after the first word was presented are not taken for it.
    if (launched < rx_time[lane][w] + FIRST_EARLIEST_NS) return;
    if (word === rx_words[lane][w]) begin
      first_pending[lane] = 1'b0;
      follow_on[lane] = 1'b1;
      follow_ended[lane] = 1'b0;
      follow_first[lane] = w;
      follow_next[lane] = w + 1;
      follow_edges[lane] = pending_edges[lane];
      if (never_locks[lane]) follow_need[lane] = NEVER_ENDS;
      else follow_need[lane] = (pending_lock[lane] >= 0) ? words_before(pending_lock[lane]) : NEED_UNKNOWN;
      follows[lane]++;
      $display("lane %0d sends rx word %0d, the first after its rx reset of %0d edges, at %0.3f ns", lane, w,
               follow_edges[lane], launched);
      if (prefix_on[lane]) judge_prefix(lane);
      if (lock_watch[lane] >= 0 && lock_fall[lane] >= 0) judge_lock(lane);
      return;
    end

    // shifted, late or lost
    number = tx_total[lane] / 128 - 1;
    if (number >= 1) begin
      window = {word, history[lane][int'((number - 1) % HISTORY_WORDS)]};
      for (int s = 1; s < 128; s++) begin
        if (window[s +: 128] === rx_words[lane][w]) begin
          fail($sformatf("lane %0d at %0.3f ns: rx word %0d, the first after the release of its rx reset of %0d edges, starts at bit %0d of a tx word, not at bit 0",
                         lane, launched, w, pending_edges[lane], s));
          return;
        end
      end
    end
    for (int k = 1; k <= FIRST_LOOKAHEAD; k++) begin
      if (word === rx_words[lane][w + k] && !repeated(lane, w + k, w)) begin
        fail($sformatf("lane %0d at %0.3f ns: tx word %h is rx word %0d, so rx words %0d to %0d, the first %0d after the release of its rx reset of %0d edges at %0.3f ns, were never sent",
                       lane, launched, word, w + k, w, w + k - 1, k, pending_edges[lane], pending_release[lane]));
        return;
      end
    end
    if (launched > pending_release[lane] + FIRST_LIMIT_NS) begin
      fail($sformatf("lane %0d: rx word %0d, the first after the release of its rx reset of %0d edges at %0.3f ns, was not sent by %0.3f ns",
                     lane, w, pending_edges[lane], pending_release[lane], launched));
    end
  endtask

  task automatic follow_prefix(input int lane, input logic [127:0] word, input real launched);
    logic [255:0] window;
    longint number;
    int last;
    last = (prefix_fall[lane] >= 0) ? prefix_fall[lane] + 2 : rx_index[lane];
    if (!prefix_closed[lane] && prefix_next[lane] < last && word === rx_words[lane][prefix_next[lane]]) begin
      prefix_next[lane]++;
      return;
    end
    if (prefix_next[lane] > prefix_first[lane]) prefix_closed[lane] = 1'b1;
    if (word === '0) return;

    // shifted first word
    number = tx_total[lane] / 128 - 1;
    if (prefix_next[lane] == prefix_first[lane] && number >= 1) begin
      window = {word, history[lane][int'((number - 1) % HISTORY_WORDS)]};
      for (int s = 1; s < 128; s++) begin
        if (window[s +: 128] === rx_words[lane][prefix_first[lane]]) begin
          fail($sformatf("lane %0d at %0.3f ns: rx word %0d, the first after the first rx reset of a pair, starts at bit %0d of a tx word, not at bit 0",
                         lane, launched, prefix_first[lane], s));
          return;
        end
      end
    end

    // later word of the prefix
    for (int w = prefix_first[lane]; w < last; w++) begin
      if (word === rx_words[lane][w] && !repeated(lane, w, prefix_first[lane])) begin
        if (w >= prefix_next[lane]) begin
          fail($sformatf("lane %0d at %0.3f ns: tx word %h is rx word %0d, but rx words %0d to %0d, received after the release of the first rx reset of a pair, were never sent",
                         lane, launched, word, w, prefix_next[lane], w - 1));
        end else begin
          fail($sformatf("lane %0d at %0.3f ns: tx word %h is rx word %0d again, after rx words %0d to %0d between the rx resets of a pair were sent",
                         lane, launched, word, w, prefix_first[lane], prefix_next[lane] - 1));
        end
        return;
      end
    end
  endtask

  // The marker group and its padding open every marker codeword alike, so a slice that the next marker
  // codeword carries at the same place does not show the lock codeword.
  function automatic int lock_slice(input int lane, input logic [127:0] word);
    int next;
    next = lock_watch[lane] + spacing;
    for (int b = BREAK_FIRST_BIT; b <= CW_BITS - 128; b++) begin
      if (word === rx_serial[lane][lock_watch[lane]][b +: 128] && (next >= codewords || word !== tx_serial[lane][next][b +: 128])) return b;
    end
    return -1;
  endfunction

  task automatic follow_lock(input int lane, input logic [127:0] word, input real launched);
    int b;
    if (word === '0) begin
      if (lock_next_bit[lane] >= 0) lock_ended[lane] = 1'b1;
      return;
    end
    if (lock_next_bit[lane] >= 0 && !lock_ended[lane] && lock_next_bit[lane] <= CW_BITS - 128
        && word === rx_serial[lane][lock_watch[lane]][lock_next_bit[lane] +: 128]) begin
      lock_next_bit[lane] += 128;
      return;
    end
    if (lock_next_bit[lane] >= 0) lock_ended[lane] = 1'b1;
    b = lock_slice(lane, word);
    if (b < 0) return;
    if (lock_next_bit[lane] >= 0) begin
      fail($sformatf("lane %0d at %0.3f ns: bits %0d to %0d of lock codeword %0d are sent after its bits %0d to %0d and a break",
                     lane, launched, b, b + 127, lock_watch[lane], lock_first_bit[lane], lock_next_bit[lane] - 1));
    end
    lock_first_bit[lane] = b;
    lock_next_bit[lane] = b + 128;
  endtask

  task automatic judge_lock(input int lane);
    int lock;
    int last_word;
    lock = lock_watch[lane];
    lock_watch[lane] = -1;
    locks_judged[lane]++;
    last_word = int'((longint'(lock) * LANE_BITS + LANE_BITS) / 32) + 2;
    if (lock_next_bit[lane] < 0) begin
      $display("lane %0d sent no bit of lock codeword %0d framed after lock", lane, lock);
    end else begin
      $display("lane %0d sent bits %0d to %0d of lock codeword %0d", lane, lock_first_bit[lane], lock_next_bit[lane] - 1, lock);
    end
    if (lock_fall[lane] > last_word + LOSS_WORDS
        && (lock_next_bit[lane] < LATE_TARGET_BIT + 128 || lock_first_bit[lane] > LATE_TARGET_BIT)) begin
      fail($sformatf("lane %0d: bits %0d to %0d of lock codeword %0d were not sent, though the rx reset after it fell at rx word %0d, more than %0d rx words after its last word %0d",
                     lane, LATE_TARGET_BIT, LATE_TARGET_BIT + 127, lock, lock_fall[lane], LOSS_WORDS, last_word));
    end
  endtask

  task automatic judge_prefix(input int lane);
    int need;
    prefix_on[lane] = 1'b0;
    prefixes[lane]++;
    need = prefix_fall[lane] - LOSS_WORDS;
    $display("lane %0d sent rx words %0d to %0d of the %0d between the rx resets of a pair", lane, prefix_first[lane],
             prefix_next[lane] - 1, prefix_fall[lane] + 2 - prefix_first[lane]);
    if (prefix_fall[lane] < 0) begin
      fail($sformatf("lane %0d: the second rx reset of a pair was not seen", lane));
    end else if (prefix_next[lane] < need) begin
      fail($sformatf("lane %0d: of the rx words %0d to %0d between the rx resets of a pair only those up to %0d were sent, and the second port fell at rx word %0d, so rx words up to %0d had to be",
                     lane, prefix_first[lane], prefix_fall[lane] + 1, prefix_next[lane] - 1, prefix_fall[lane], need - 1));
    end
  endtask

  task automatic follow_end(input int lane, input logic [127:0] word, input real launched);
    follow_on[lane] = 1'b0;
    follow_reach[lane] = follow_next[lane] - 1;
    follow_stop[lane] = launched;
    follow_stop_word[lane] = word;
    if (follow_need[lane] == NO_NEED) return;
    if (follow_need[lane] >= 0) begin
      check_reach(lane, (follow_need[lane] == NEVER_ENDS) ? "the lane never locks" : "ahead of the lock codeword");
      return;
    end
    follow_ended[lane] = 1'b1;
  endtask

  task automatic check_reach(input int lane, input string reason);
    reaches[lane]++;
    if (follow_reach[lane] < follow_need[lane]) begin
      fail($sformatf("lane %0d at %0.3f ns: tx word %h breaks the rx stream after the rx reset of %0d edges at rx word %0d; rx words %0d to %0d were sent, and %s",
                     lane, follow_stop[lane], follow_stop_word[lane], follow_edges[lane], follow_reach[lane] + 1,
                     follow_first[lane], follow_reach[lane],
                     (follow_need[lane] == NEVER_ENDS) ? reason : $sformatf("rx words up to %0d come %s", follow_need[lane], reason)));
    end
  endtask

  // The relock's first corrected codeword follows its lock codeword, which starts no earlier than the
  // marker codeword before it.
  task automatic relock_reach(input int lane, input int first);
    int lock;
    if (!follow_on[lane] && !follow_ended[lane]) return;
    if (follow_need[lane] == NO_NEED) begin
      follow_on[lane] = 1'b0;
      return;
    end
    if (follow_on[lane]) begin
      follow_reach[lane] = follow_next[lane] - 1;
      follow_stop[lane] = $realtime;
      follow_stop_word[lane] = history[lane][int'((tx_total[lane] / 128 - 1) % HISTORY_WORDS)];
    end
    lock = ((first - 1) / spacing) * spacing;
    follow_need[lane] = words_before(lock);
    check_reach(lane, $sformatf("ahead of lock codeword %0d", lock));
    follow_on[lane] = 1'b0;
    follow_ended[lane] = 1'b0;
  endtask

  // DISRUPTIONS AND SNAPSHOT STATE
  logic [7:0] allow_now [LANES];
  logic [7:0] allow_since [LANES];
  int settle [LANES];
  bit lock_expected [LANES];
  bit lock_window [LANES];
  bit lock_lost_seen [LANES];
  bit count_exact [LANES];
  longint sums [LANES][4];
  int disruptions [LANES];
  int disruption_epoch [LANES][MAX_RESTARTS];

  // Allowances add up while events follow each other closely, so an underflow after an rx reset is judged
  // on its own. Another event that may cause one excuses it until two snapshots after the lane has settled.
  int underflow_excuse [LANES];

  task automatic lock_settled(input int lane);
    settle[lane] = 2;
    excuse_settled(lane);
  endtask

  task automatic excuse_settled(input int lane);
    if (underflow_excuse[lane] < 0) underflow_excuse[lane] = 2;
  endtask

  task automatic disrupt(input int lane, input int kind, input logic [7:0] allow, input bit restart);
    if (restart && disruptions[lane] >= MAX_RESTARTS) begin
      fail($sformatf("lane %0d has more than MAX_RESTARTS (%0d) restarts to judge", lane, MAX_RESTARTS));
    end else if (restart) begin
      disruption_epoch[lane][disruptions[lane]] = epoch[lane];
      disruptions[lane]++;
    end
    epoch[lane]++;
    arm_kind[lane] = kind;
    if (allow[3]) underflow_excuse[lane] = -1;
    allow_now[lane] |= allow;
    allow_since[lane] |= allow;
    lock_expected[lane] = 1'b0;
    lock_window[lane] = 1'b0;
    settle[lane] = -1;
  endtask

  task automatic reset_event(input int lane, input int kind, input logic [7:0] allow, input string what);
    $display("%s of lane %0d asserted at %0.3f ns, rx codeword %0d", what, lane, $realtime, rx_index[lane] * 32 / LANE_BITS);
    disrupt(lane, kind, allow, 1'b1);
    if (never_locks[lane]) raw_gap[lane] = 1'b1;
  endtask

  task automatic break_event(input int lane, input int b3);
    disrupt(lane, ARM_BREAK, ALLOW_BREAK, b3 != end_break);
    arm_codeword[lane] = b3;
    loss_open[lane] = 1'b1;
    loss_reason[lane] = $sformatf("the third bad marker (codeword %0d)", b3);
    losses_planned[lane]++;
    if (b3 != end_break) hunt_bound[lane] = b3 + 2 * spacing + 2;
    if (range_open[lane]) range_break[lane][ranges[lane] - 1] = b3;
  endtask

  task automatic hunt_from_now(input int lane);
    hunt_bound[lane] = rx_index[lane] * 32 / LANE_BITS + 2 * spacing + 2;
  endtask

  // arm a planned marker break when the rx word that starts its third bad marker is presented
  task automatic plan_break(input int lane, input int b3);
    int least;
    least = skew[lane][0];
    for (int p = 1; p < 4; p++) if (skew[lane][p] < least) least = skew[lane][p];
    arm_word[lane] = (b3 * LANE_BITS + least) / 32;
    arm_word_codeword[lane] = b3;
  endtask

  // RING
  typedef struct packed {
    logic valid;
    logic write;
    logic ack;
    logic [15:0] addr;
    logic [31:0] data;
  } frame_t;

  frame_t ring_queue [$];
  frame_t ring_responses [$];
  frame_t ring_last;
  bit ring_last_drop;
  bit ring_checks_on;
  int ring_frames;
  int ring_dropped;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_rise_edges <= ring_rise_edges + 1;
      ring_fall_edges <= 0;
    end else begin
      ring_fall_edges <= ring_fall_edges + 1;
      ring_rise_edges <= 0;
    end
  end

  always @(negedge ring_clk) begin
    frame_t next;
    if (ring_checks_on && !finished) check_ring_out();

    if (ring_reset_request > 0 && ring_rst_n) begin
      ring_rst_n = 1'b0;
    end else if (!ring_rst_n && ring_fall_edges >= ring_reset_request + 2 && ring_reset_request > 0) begin
      ring_rst_n = 1'b1;
      ring_reset_request = 0;
    end

    next = '0;
    if (ring_queue.size() > 0) next = ring_queue.pop_front();
    ring_in_valid = next.valid;
    ring_in_write = next.write;
    ring_in_ack = next.ack;
    ring_in_addr = next.addr;
    ring_in_data = next.data;
    ring_last = next;
    ring_last_drop = next_edge_in_reset(ring_rst_n, ring_fall_edges, ring_rise_edges);
  end

  task automatic check_ring_out();
    frame_t seen;
    frame_t expected;
    seen = {ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
    if (!ring_last.valid || ring_last_drop) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b at %0.3f ns for a frame %s", ring_out_valid, $realtime,
                       ring_last.valid ? "presented during ring reset" : "that was not valid"));
      end
      if (ring_last.valid) ring_dropped++;
      return;
    end
    expected = ring_last;
    if (!ring_last.ack && ring_last.addr[15:8] == 8'h40) begin
      // read data is checked by the access that asked for it
      expected.ack = 1'b1;
      expected.data = seen.data;
    end
    if (seen !== expected) begin
      fail($sformatf("ring frame %h came out as %h at %0.3f ns", ring_last, seen, $realtime));
    end
    ring_frames++;
    ring_responses.push_back(seen);
  endtask

  task automatic ring_burst(input int count, input frame_t frames [24], output logic [31:0] data [24]);
    int waited;
    ring_responses.delete();
    for (int i = 0; i < count; i++) ring_queue.push_back(frames[i]);
    waited = 0;
    while (ring_responses.size() < count && !finished) begin
      @(negedge ring_clk);
      waited++;
      if (waited > count + 20) fail($sformatf("ring answered %0d of %0d frames", ring_responses.size(), count));
    end
    for (int i = 0; i < count; i++) data[i] = ring_responses[i].data;
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] value);
    frame_t frames [24];
    logic [31:0] data [24];
    frames[0] = {1'b1, 1'b0, 1'b0, addr, 32'h0};
    ring_burst(1, frames, data);
    value = data[0];
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] value);
    frame_t frames [24];
    logic [31:0] data [24];
    frames[0] = {1'b1, 1'b1, 1'b0, addr, value};
    ring_burst(1, frames, data);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] seen;
    ring_read(addr, seen);
    if (seen !== value) fail($sformatf("%s reads %h, expected %h", what, seen, value));
  endtask

  task automatic wait_not_busy(input int bit_index, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > 100) fail($sformatf("%s stays busy", what));
    end while (status[bit_index] !== 1'b0 && !finished);
  endtask

  // SNAPSHOTS
  bit snap_enable;
  bit snap_idle;
  int snapshots;
  bit holes_checked;
  logic [31:0] lane_status [LANES];
  logic [31:0] snapshot_words [LANES][5] = '{default: '{default: '0}};

  // A refill reaches the counters about 6 ns after the first word it releases. The snapshot itself is
  // taken between the command and the end of the busy poll, so a resume more than REFILL_MARGIN_NS before
  // the command must be in its LANE_STATUS, and a reported refill covers every resume before the poll ended.
  localparam real REFILL_MARGIN_NS = 20.0;

  task automatic snapshot();
    frame_t frames [24];
    logic [31:0] data [24];
    logic [31:0] status;
    real issued;
    real taken;
    for (int lane = 0; lane < LANES; lane++) lock_window[lane] = lock_expected[lane];
    issued = $realtime;
    ring_write(REG_CONTROL, 32'h1);
    wait_not_busy(0, "snapshot");
    taken = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 5; r++) frames[5 * lane + r] = {1'b1, 1'b0, 1'b0, REG_LANE + 16'(8 * lane + r), 32'h0};
    end
    ring_burst(20, frames, data);
    snapshots++;
    if (!holes_checked) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!holes_checked && data[5 * lane] != 0) check_lane_holes(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 5; r++) snapshot_words[lane][r] = data[5 * lane + r];
      for (int r = 0; r < 4; r++) sums[lane][r] += longint'(data[5 * lane + r]);
      status = data[5 * lane + 4];
      lane_status[lane] = status;
      if (status[31:12] !== '0 || status[11:9] !== 3'b000) begin
        fail($sformatf("lane %0d status register %h reports a delay-line fault", lane, status));
      end
      if (status[4] === 1'b1 && receive_open[lane] && underflow_excuse[lane] == 0) begin
        fail($sformatf("lane %0d status %h at %0.3f ns: transmit underflow reported after the rx reset of %0d edges released at %0.3f ns",
                       lane, status, $realtime, release_edges[lane], release_time[lane]));
      end
      if ((status[8:1] & ~allow_since[lane]) !== 8'h00) begin
        fail($sformatf("lane %0d status %h at %0.3f ns: fault bits %b not caused by this run", lane, status, $realtime,
                       status[8:1] & ~allow_since[lane]));
      end
      if (status[5]) lock_lost_seen[lane] = 1'b1;
      check_refill(lane, status[7], issued, taken);
      if (never_locks[lane] && (status[0] !== 1'b0 || status[5] !== 1'b0
                                || {data[5 * lane], data[5 * lane + 1], data[5 * lane + 2], data[5 * lane + 3]} !== '0)) begin
        fail($sformatf("lane %0d with a skew beyond 64 bits reports lock or decoded codewords at %0.3f ns (status %h, %0d codewords)",
                       lane, $realtime, status, data[5 * lane]));
      end
      if (lock_window[lane] && lock_expected[lane] && status[0] !== 1'b1) begin
        fail($sformatf("lane %0d status %h at %0.3f ns: locked bit clear in steady traffic", lane, status, $realtime));
      end
      if (underflow_excuse[lane] > 0) underflow_excuse[lane]--;
      if (settle[lane] > 0) begin
        settle[lane]--;
        if (settle[lane] == 0) begin
          allow_now[lane] = 8'h00;
          receive_open[lane] = 1'b0;
          lock_expected[lane] = 1'b1;
        end
      end
      allow_since[lane] = allow_now[lane];
    end
  endtask

  task automatic check_refill(input int lane, input logic reported, input real issued, input real taken);
    if (reported) begin
      while (resume_times[lane].size() > 0 && resume_times[lane][0] <= taken) void'(resume_times[lane].pop_front());
    end else if (resume_times[lane].size() > 0 && resume_times[lane][0] < issued - REFILL_MARGIN_NS) begin
      fail($sformatf("lane %0d resumed sending at %0.3f ns after a pause, but the snapshot requested at %0.3f ns reports no buffer refill",
                     lane, resume_times[lane][0], issued));
    end
  endtask

  // refills lost with the counters
  task automatic forget_refills();
    for (int lane = 0; lane < LANES; lane++) resume_times[lane].delete();
  endtask

  initial begin
    snap_idle = 1'b1;
    forever begin
      wait (snap_enable && !finished);
      snap_idle = 1'b0;
      while (snap_enable && !finished) snapshot();
      snap_idle = 1'b1;
    end
  end

  task automatic pause_snapshots();
    snap_enable = 1'b0;
    wait (snap_idle);
  endtask

  // REGISTER CHECKS
  task automatic check_registers();
    frame_t frames [24];
    logic [31:0] data [24];
    expect_read(REG_ID, ID_VALUE, "ID");
    ring_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_SPACING, 32'(spacing), "SPACING");
    expect_read(REG_UNUSED, 32'h0, "unused address");
    ring_write(REG_UNUSED, 32'hFFFF_FFFF);
    expect_read(REG_UNUSED, 32'h0, "unused address after a write");

    // frames for other nodes and frames already served pass unchanged
    frames[0] = {1'b1, 1'b0, 1'b0, 16'h3F00, 32'h1234_5678};
    frames[1] = {1'b1, 1'b1, 1'b0, 16'h4103, 32'h0000_0002};
    frames[2] = {1'b1, 1'b0, 1'b1, REG_ID, 32'hCAFE_F00D};
    frames[3] = {1'b1, 1'b1, 1'b1, REG_SPACING, 32'h0000_0006};
    frames[4] = {1'b1, 1'b0, 1'b0, REG_SPACING, 32'h0};
    ring_burst(5, frames, data);
    if (data[4] !== 32'(spacing)) fail("SPACING changed by a frame that was not served");
  endtask

  // The three holes after a lane's registers read 0. They are read once, after the first snapshot that
  // holds a count, because a hole that passed on a snapshot register would read 0 before that.
  task automatic check_lane_holes(input int lane);
    frame_t frames [24];
    logic [31:0] data [24];
    for (int i = 0; i < 3; i++) frames[i] = {1'b1, 1'b0, 1'b0, REG_LANE + 16'(8 * lane + 5 + i), 32'h0};
    ring_burst(3, frames, data);
    for (int i = 0; i < 3; i++) begin
      if (data[i] !== 32'h0) fail($sformatf("unused lane register %h reads %h", frames[i].addr, data[i]));
    end
    holes_checked = 1'b1;
  endtask

  // END OF RUN
  function automatic bit range_sums(input int lane, input int combination, output longint totals [4]);
    int code;
    int first;
    int last;
    int x;
    int y;
    totals = '{default: 0};
    code = combination;
    for (int r = 0; r < ranges[lane]; r++) begin
      x = code % 2;
      code /= 2;
      y = code % 3;
      code /= 3;
      first = range_first[lane][r] - x;
      last = range_last[lane][r] + y;
      if (first < 0 || last >= codewords) return 1'b0;
      if (range_break[lane][r] >= 0 && last != range_break[lane][r] && last != range_break[lane][r] - 1) return 1'b0;
      for (int c = first; c <= last; c++) begin
        totals[0]++;
        if (!info[lane][c][1] && info[lane][c][5:2] != 4'd0) totals[1]++;
        if (info[lane][c][1]) totals[2]++;
        totals[3] += longint'(info[lane][c][5:2]);
      end
    end
    return 1'b1;
  endfunction

  task automatic check_counts(input int lane);
    longint totals [4];
    int combinations;
    bit matched;
    combinations = 1;
    for (int r = 0; r < ranges[lane]; r++) combinations *= 6;
    matched = 1'b0;
    for (int k = 0; k < combinations && !matched; k++) begin
      if (range_sums(lane, k, totals) && totals[0] == sums[lane][0] && totals[1] == sums[lane][1]
          && totals[2] == sums[lane][2] && totals[3] == sums[lane][3]) begin
        matched = 1'b1;
        $display("lane %0d counters: %0d codewords, %0d corrected, %0d uncorrectable, %0d symbols (range ends %0d)",
                 lane, totals[0], totals[1], totals[2], totals[3], k);
      end
    end
    if (!matched) begin
      void'(range_sums(lane, 0, totals));
      fail($sformatf("lane %0d counters add up to %0d/%0d/%0d/%0d over %0d snapshots, the codewords seen give %0d/%0d/%0d/%0d",
                     lane, sums[lane][0], sums[lane][1], sums[lane][2], sums[lane][3], snapshots,
                     totals[0], totals[1], totals[2], totals[3]));
    end
  endtask

  task automatic check_recentring(input int lane);
    int last;
    real low;
    real high;
    real value;
    int from;
    for (int d = 0; d < disruptions[lane]; d++) begin
      from = disruption_epoch[lane][d];

      // The first reset of a pair leaves no marker before the second, so a restart is judged against the
      // last epoch before it that has markers.
      last = -1;
      for (int c = 0; c < codewords; c += spacing) begin
        if (latency[lane][c] > 0.0 && latency_epoch[lane][c] <= from && latency_epoch[lane][c] > last) begin
          last = latency_epoch[lane][c];
        end
      end
      low = 1.0e9;
      high = -1.0e9;
      for (int c = 0; c < codewords; c += spacing) begin
        if (latency[lane][c] > 0.0 && latency_epoch[lane][c] == last) begin
          if (latency[lane][c] < low) low = latency[lane][c];
          if (latency[lane][c] > high) high = latency[lane][c];
        end
      end
      if (high < 0.0) fail($sformatf("lane %0d: no marker latency before restart %0d", lane, d));
      value = -1.0;
      for (int c = 0; c < codewords; c += spacing) begin
        if (latency[lane][c] > 0.0 && latency_epoch[lane][c] > from
            && (d + 1 >= disruptions[lane] || latency_epoch[lane][c] <= disruption_epoch[lane][d + 1])) begin
          value = latency[lane][c];
          // Clock edges are placed on the 1 ps time grid, so a latency is read to within 1 ps.
          if (value < low - rx_period - 0.001 || value > high + rx_period + 0.001) begin
            fail($sformatf("lane %0d: marker latency %0.3f ns after restart %0d is outside %0.3f..%0.3f ns before it",
                           lane, value, d, low, high));
          end
        end
      end
      if (value < 0.0 && d + 1 < disruptions[lane]) begin
        $display("lane %0d restart %0d: no marker before restart %0d, which is judged against the same markers", lane, d, d + 1);
        continue;
      end
      if (value < 0.0) fail($sformatf("lane %0d: no marker latency after restart %0d", lane, d));
      $display("lane %0d restart %0d: marker latency %0.3f..%0.3f ns before, %0.3f ns after", lane, d, low, high, value);
    end
  endtask

  task automatic finish_run();
    real worst_latency;
    real rate;
    real lowest_rate;
    logic [31:0] status;

    pause_snapshots();
    #500.0;
    snapshot();
    if (!holes_checked) fail("no snapshot held a count, so the lane register holes were not read");
    wait_not_busy(1, "configuration");
    ring_read(REG_STATUS, status);
    if (status !== 32'h0) fail($sformatf("STATUS reads %h at the end", status));

    worst_latency = 0.0;
    lowest_rate = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      if (never_locks[lane]) begin
        if (raw_bits_checked[lane] < (end_break - 2) * CW_BITS) begin
          fail($sformatf("lane %0d sent only %0d bits of the rx stream", lane, raw_bits_checked[lane]));
        end
        if (raw_resumes[lane] != disruptions[lane]) begin
          fail($sformatf("lane %0d resumed the rx stream %0d times after %0d rx resets", lane, raw_resumes[lane], disruptions[lane]));
        end
        $display("lane %0d: never locked, %0d bits of the rx stream followed", lane, raw_bits_checked[lane]);
        continue;
      end
      if (!ended[lane]) fail($sformatf("lane %0d did not lose lock at the closing marker break", lane));
      if (losses_judged[lane] != losses_planned[lane]) begin
        fail($sformatf("lane %0d left the corrected stream at %0d of its %0d marker breaks", lane, losses_judged[lane], losses_planned[lane]));
      end
      if (!lock_lost_seen[lane]) fail($sformatf("lane %0d never reported lock lost", lane));
      if (count_exact[lane]) check_counts(lane);
      else $display("lane %0d counters: %0d codewords (not compared, rx reset)", lane, sums[lane][0]);
      check_recentring(lane);
      for (int c = 0; c < codewords; c += spacing) begin
        if (latency[lane][c] > worst_latency) worst_latency = latency[lane][c];
      end
      rate = (rate_words[lane] > 1) ? 128.0 * real'(rate_words[lane] - 1) / rate_span[lane] : 0.0;
      if (rate < lowest_rate) lowest_rate = rate;
      $display("lane %0d: %0d bits checked after lock, %0d anchors, %0d bits checked before lock (%0d of them deskewed) in %0d regions with %0d jumps, %0.3f Gb/s",
               lane, bits_checked[lane], anchors[lane], raw_bits_checked[lane], deskewed_bits[lane], raw_regions[lane], raw_jumps[lane], rate);
    end
    if (h2c_checked < 1000) fail("h2c bus barely checked");
    if (ring_frames < 50) fail("ring barely exercised");
    $display("ring: %0d frames checked, %0d dropped in reset, %0d snapshots; h2c: %0d cycles checked",
             ring_frames, ring_dropped, snapshots, h2c_checked);

    if (test_name == "workload") $display("FIGURE lane_gbps %0.3f", lowest_rate);
    if (ppm_run) ppm_table();
    if (test_name == "workload" || test_name == "slow" || test_name == "ppm") $display("FIGURE latency_ns %0.3f", worst_latency);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // CORE RESET
  // A length of 0 holds the port low for a single core edge, so each domain is in reset for exactly one
  // edge and every core register must clear on it.
  task automatic core_reset(input int length, input bit restart, input bit command = 1'b0);
    pause_snapshots();
    if (command) check_counting();
    @(negedge core_clk);
    $display("core reset of %0d edges asserted at %0.3f ns", (length > 0) ? length + 2 : 1, $realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      disrupt(lane, ARM_RESET, ALLOW_CORE_RESET, restart);
      follow_cancel(lane);
      ranges[lane] = 0;
      range_open[lane] = 1'b0;
      count_exact[lane] = 1'b1;
      for (int r = 0; r < 4; r++) sums[lane][r] = 0;
    end

    // timed reset or single edge
    if (length > 0) begin
      core_reset_request = length;
      wait (core_rst_n == 1'b0);
      if (command) command_in_reset();
      wait (core_rst_n == 1'b1);
      core_release_time = $realtime;
    end else begin
      core_rst_n = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    forget_refills();
    if (command) check_command_snapshot();
    else check_reset_status();
    for (int lane = 0; lane < LANES; lane++) hunt_from_now(lane);
    snap_enable = 1'b1;
  endtask

  // No snapshot is requested between a core reset and this check, and a core reset leaves the snapshot
  // registers alone, so every lane register must still read the last snapshot before the reset. A snapshot
  // taken by the reset would show the cleared counters instead. The registers are read once STATUS is clear.
  localparam real RESET_SETTLE_NS = 60.0;

  task automatic check_reset_status();
    frame_t frames [24];
    logic [31:0] data [24];
    #(RESET_SETTLE_NS);
    wait_not_busy(0, "snapshot after core reset");

    // every lane register
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 5; r++) frames[5 * lane + r] = {1'b1, 1'b0, 1'b0, REG_LANE + 16'(8 * lane + r), 32'h0};
    end
    ring_burst(5 * LANES, frames, data);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 5; r++) begin
        if (data[5 * lane + r] !== snapshot_words[lane][r]) begin
          fail($sformatf("lane %0d register %0d reads %h after a core reset, but %h in the last snapshot before it",
                         lane, r, data[5 * lane + r], snapshot_words[lane][r]));
        end
      end
    end
  endtask

  // SNAPSHOT COMMAND DURING A CORE RESET
  // A command accepted while core_rst_n is low is held until the core has left reset, and its snapshot is
  // taken after the release. STATUS bit 0 must read 1 at every read issued while the port is low, and the
  // lane registers read after STATUS clears must show no lock and no more codewords than can be decoded
  // since the release. The last snapshot before the reset, which starts after the relock from the first core
  // reset, must show every lane locked and counting, or a stale read could not be told from a new one. The
  // reset comes before the ring reset, which returns SPACING to 4096, so that the core reloads the case's
  // spacing at the release.
  localparam int COMMAND_RESET_LENGTH = 100;
  localparam int COMMAND_RESET_LEAD = 16;     // codewords after the first core reset

  real core_release_time;
  int command_snapshots;

  task automatic check_counting();
    for (int lane = 0; lane < LANES; lane++) begin
      if (snapshot_words[lane][4][0] !== 1'b1 || snapshot_words[lane][0] == 0) begin
        fail($sformatf("lane %0d shows no lock or no codewords in the last snapshot before the core reset (status %h, %0d codewords)",
                       lane, snapshot_words[lane][4], snapshot_words[lane][0]));
      end
    end
  endtask

  task automatic command_in_reset();
    logic [31:0] status;
    int reads;
    ring_write(REG_CONTROL, 32'h1);
    if (core_rst_n !== 1'b0) fail("the snapshot command was not accepted while core_rst_n was low");
    reads = 0;
    while (core_rst_n === 1'b0 && !finished) begin
      ring_read(REG_STATUS, status);
      reads++;
      if (status[0] !== 1'b1) begin
        fail($sformatf("STATUS reads %h at %0.3f ns, during the core reset in which a snapshot command was accepted", status, $realtime));
      end
    end
    if (reads == 0) fail("no STATUS read while core_rst_n was low");
    if (!finished) $display("STATUS bit 0 read 1 in %0d reads while core_rst_n was low", reads);
  endtask

  task automatic check_command_snapshot();
    frame_t frames [24];
    logic [31:0] data [24];
    real idle;
    longint most;
    wait_not_busy(0, "snapshot command during a core reset");
    idle = $realtime;
    most = longint'($floor((idle - core_release_time) / (rx_period * LANE_BITS / 32)));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < 5; r++) frames[5 * lane + r] = {1'b1, 1'b0, 1'b0, REG_LANE + 16'(8 * lane + r), 32'h0};
    end
    ring_burst(5 * LANES, frames, data);
    $display("snapshot command during a core reset: STATUS clear %0.3f ns after the release, lane 0 status %h with %0d codewords, %h with %0d before the reset",
             idle - core_release_time, data[4], data[0], snapshot_words[0][4], snapshot_words[0][0]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[5 * lane + 4][0] !== 1'b0 || longint'(data[5 * lane]) > most) begin
        fail($sformatf("lane %0d reads status %h and %0d codewords after a command during a core reset, %h and %0d before it, and %0d codewords fit since the release",
                       lane, data[5 * lane + 4], data[5 * lane], snapshot_words[lane][4], snapshot_words[lane][0], most));
      end
      for (int r = 0; r < 5; r++) snapshot_words[lane][r] = data[5 * lane + r];
      for (int r = 0; r < 4; r++) sums[lane][r] += longint'(data[5 * lane + r]);
    end
  endtask

  // RING RESET
  // Reads of ID are presented on every edge: two before the reset acts, seven while the node is in
  // reset (dropped), and three from the first edge after it (answered).
  task automatic ring_reset_sequence();
    int previous;
    $display("ring reset asserted at %0.3f ns", $realtime);
    @(negedge ring_clk);
    #0.1;
    previous = ring_dropped;
    ring_responses.delete();
    ring_reset_request = 5;
    for (int i = 0; i < 12; i++) ring_queue.push_back({1'b1, 1'b0, 1'b0, REG_ID, 32'h0});
    while (ring_queue.size() > 0 && !finished) @(negedge ring_clk);
    @(negedge ring_clk);
    #0.1;
    if (ring_dropped - previous != 7) fail($sformatf("%0d frames dropped during ring reset, expected 7", ring_dropped - previous));
    if (ring_responses.size() != 5) fail($sformatf("%0d frames answered around ring reset, expected 5", ring_responses.size()));
    for (int i = 0; i < ring_responses.size(); i++) begin
      if (ring_responses[i].data !== ID_VALUE) fail($sformatf("read %0d around ring reset answered %h", i, ring_responses[i]));
    end
    expect_read(REG_SPACING, 32'd4096, "SPACING after ring reset");

    // lane registers read 0 until the first snapshot after a ring reset
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(REG_LANE + 16'(8 * lane), 32'h0, $sformatf("lane %0d CODEWORDS after a ring reset", lane));
    end
    snapshot_words = '{default: '{default: '0}};
  endtask

  // WIDE SPACING
  // After the lanes run's mid-run break, while every lane hunts, SPACING holds the case's spacing plus 512 for
  // WIDE_MARKERS of the case's markers. None of them comes where a lane set so expects one, so no lane may lock
  // until the case's spacing is written back. A lane that drops bit 9 of its spacing locks on them. Snapshots
  // stop at the first bad marker of the break, since one in flight could delay the write past the next good
  // marker.
  localparam int WIDE_SPACING = 512;
  localparam int WIDE_MARKERS = 3;

  task automatic wide_spacing_hold();
    int setting;
    int start;
    int locks [LANES];

    setting = spacing + WIDE_SPACING;
    for (int lane = 0; lane < LANES; lane++) locks[lane] = anchors[lane];
    ring_write(REG_SPACING, 32'(setting));
    wait_not_busy(1, "configuration");
    start = rx_index[0];
    wait (rx_index[0] >= start + WIDE_MARKERS * spacing * LANE_BITS / 32 || finished);

    // no lock on the case's markers
    snapshot();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_status[lane][0] !== 1'b0 || anchors[lane] > locks[lane]) begin
        fail($sformatf("lane %0d locks on markers %0d codewords apart with SPACING at %0d (status %h, %0d anchors)",
                       lane, spacing, setting, lane_status[lane], anchors[lane]));
      end
    end
    expect_read(REG_SPACING, 32'(setting), "wide SPACING");
    if (!finished) $display("no lane locked in %0d markers with SPACING at %0d, up to %0.3f ns", WIDE_MARKERS, setting, $realtime);

    // case spacing back
    ring_write(REG_SPACING, 32'(spacing));
    wait_not_busy(1, "configuration");
    for (int lane = 0; lane < LANES; lane++) hunt_from_now(lane);
    snap_enable = 1'b1;
  endtask

  // HUNT RUN
  // While lane 0 hunts, marker 2 * SPACING has a wrong common bit on position 0 and the code of another
  // FEC lane on position 1, so both positions need the next two markers and lock comes with marker
  // 4 * SPACING. Lanes 1 and 2 have one position skewed past 64 bits and must never lock. Lane 1 also
  // gets an rx reset of five edges, the shortest that clears the write pointer.
  localparam logic [7:0] LANE_CODE [4] = '{8'h17, 8'h2B, 8'h4D, 8'h8E};

  task automatic spoil_lane_bit(input int lane, input int c, input int p, input int m);
    rx_serial[lane][c][4 * m + p] = ~rx_serial[lane][c][4 * m + p];
  endtask

  task automatic prepare_hunt();
    logic [7:0] swap;
    swap = LANE_CODE[lane_map[0][1]] ^ LANE_CODE[(int'(lane_map[0][1]) + 1) % 4];
    spoil_lane_bit(0, 2 * spacing, 0, 5);
    for (int b = 0; b < 8; b++) begin
      if (swap[b]) begin
        spoil_lane_bit(0, 2 * spacing, 1, 24 + b);
        spoil_lane_bit(0, 2 * spacing, 1, 56 + b);
      end
    end
    hunt_floor[0] = 4 * spacing + 1;

    skew[1][2] += 64;
    skew[2][0] += 160;
    for (int lane = 1; lane < 3; lane++) begin
      never_locks[lane] = 1'b1;
      arm_word[lane] = -1;
    end
    for (int lane = 0; lane < 3; lane++) begin
      for (int w = 0; w < rx_word_count; w++) rx_words[lane][w] = receive_word(lane, w);
    end
  endtask

  // RECEIVE RESET RUN
  // Eight rounds of one receive reset per lane, so that the releases meet the core and transmit clocks at many
  // phases. A length is the driver's request, and the port stays low for two rx edges more. The first four
  // rounds have lengths from 3 to 17. The last four hold the port low for only 3 to 5 edges, the resets whose
  // gap in the stream is shorter than the transmit pause. The resets of a round are 30 rx words apart and end
  // before the next marker, so the lanes relock from the two markers after it. The first round waits until
  // the first lock has been checked.
  localparam int RECEIVE_RESETS = 32;
  localparam int RECEIVE_FIRST = 17;
  localparam int RECEIVE_LANE [RECEIVE_RESETS] = '{1, 2, 3, 0, 2, 3, 0, 1, 3, 0, 1, 2, 0, 1, 2, 3,
                                                   1, 2, 3, 0, 2, 3, 0, 1, 3, 0, 1, 2, 0, 1, 2, 3};
  localparam int RECEIVE_LENGTH [RECEIVE_RESETS] = '{13, 15, 5, 15, 14, 16, 3, 12, 15, 13, 8, 17, 16, 15, 11, 12,
                                                     1, 2, 1, 2, 2, 1, 3, 1, 1, 3, 2, 2, 2, 1, 1, 3};

  localparam int RECEIVE_ROUNDS = RECEIVE_RESETS / 4;

  // Four more rounds put two events on a lane closer than one transmit restart, each lane taking one event a
  // round. A pair is two rx resets, the second falling GAP rx words after the first is released (5 to 123
  // core cycles). It starts START rx words after the start of the codeword ahead of the round's single
  // resets, and its second release comes before the round's marker, so the lane relocks as after a single
  // reset. An rx reset after a lock falls START rx words after the start of the lock codeword of the relock
  // that follows the lane's event of the round before. Lock is gained about ten rx words into that codeword,
  // so these resets fall about 10 to 130 core cycles after it. FIRST is the length of the first or only reset
  // and SECOND that of the second one of a pair.
  localparam int CLOSE_ROUNDS = 4;
  localparam int CLOSE_EVENTS = 4 * CLOSE_ROUNDS;
  localparam int CLOSE_PAIRS = 10;
  localparam int CLOSE_LANE [CLOSE_EVENTS] = '{0, 2, 1, 3, 0, 1, 3, 2, 0, 2, 1, 3, 0, 1, 3, 2};
  localparam bit CLOSE_AFTER_LOCK [CLOSE_EVENTS] = '{0, 0, 1, 1, 0, 0, 0, 1, 0, 0, 1, 1, 0, 0, 0, 1};
  localparam int CLOSE_START [CLOSE_EVENTS] = '{5, 47, 18, 74, 20, 66, 11, 37, 38, 73, 56, 93, 29, 57, 3, 111};
  localparam int CLOSE_FIRST [CLOSE_EVENTS] = '{1, 16, 2, 17, 3, 12, 17, 14, 2, 8, 5, 9, 15, 1, 5, 1};
  localparam int CLOSE_GAP [CLOSE_EVENTS] = '{2, 94, 0, 0, 43, 24, 72, 0, 14, 62, 0, 0, 33, 83, 52, 0};
  localparam int CLOSE_SECOND [CLOSE_EVENTS] = '{14, 1, 0, 0, 17, 2, 9, 0, 3, 16, 0, 0, 1, 11, 6, 0};

  // Six more rounds place a pair of short rx resets on every lane, lane e % 4 taking pair e, in the codeword
  // ahead of the round's single resets as above. Here FIRST and SECOND are the rx edges that each port stays
  // low, 3 to 8, and GAP the rx edges that it stays high between them, 2 to 13. Over the 24 pairs each gap
  // comes twice and each length four times in each place. The second reset then comes while the first one's
  // transmit restart is still pending.
  localparam int SHORT_ROUNDS = 6;
  localparam int SHORT_PAIRS = 4 * SHORT_ROUNDS;
  localparam int SHORT_START [SHORT_PAIRS] = '{9, 61, 34, 88, 47, 15, 102, 70, 83, 118, 21, 52, 26, 95, 64, 7,
                                               113, 40, 77, 57, 66, 29, 12, 105};
  localparam int SHORT_FIRST [SHORT_PAIRS] = '{4, 3, 7, 8, 8, 6, 3, 5, 3, 8, 5, 4, 6, 5, 4, 7, 5, 7, 8, 3, 7, 4, 6, 6};
  localparam int SHORT_GAP [SHORT_PAIRS] = '{3, 10, 7, 5, 12, 2, 11, 9, 7, 13, 2, 3, 13, 6, 8, 10, 4, 11, 12, 6, 9, 5, 4, 8};
  localparam int SHORT_SECOND [SHORT_PAIRS] = '{4, 8, 3, 6, 3, 5, 7, 4, 7, 3, 6, 8, 8, 6, 5, 3, 6, 4, 4, 7, 5, 7, 8, 5};

  // The rounds need RECEIVE_EXTRA more codewords than the work set holds. The codewords from
  // RECEIVE_COPY_FIRST on are sent again ahead of its closing break. Ahead of that copy the codewords from
  // RECEIVE_COPY_FIRST + RECEIVE_REPEAT on repeat those RECEIVE_REPEAT earlier, which replaces the work set's
  // own closing break. Marker codewords keep their places.
  localparam int RECEIVE_EXTRA = 224;
  localparam int RECEIVE_COPY_FIRST = 16;
  localparam int RECEIVE_REPEAT = 64;

  task automatic prepare_receive();
    int from;
    codewords += RECEIVE_EXTRA;
    end_break += RECEIVE_EXTRA;
    if (codewords > MAX_CODEWORDS) fail("receive run needs more codewords than MAX_CODEWORDS");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = codewords - 1; c >= RECEIVE_COPY_FIRST + RECEIVE_EXTRA; c--) begin
        rx_serial[lane][c] = rx_serial[lane][c - RECEIVE_EXTRA];
        tx_serial[lane][c] = tx_serial[lane][c - RECEIVE_EXTRA];
        info[lane][c] = info[lane][c - RECEIVE_EXTRA];
      end
      for (int c = RECEIVE_COPY_FIRST + RECEIVE_REPEAT; c < RECEIVE_COPY_FIRST + RECEIVE_EXTRA; c++) begin
        from = c - RECEIVE_REPEAT;
        rx_serial[lane][c] = rx_serial[lane][from];
        tx_serial[lane][c] = tx_serial[lane][from];
        info[lane][c] = info[lane][from];
      end
    end
    rx_word_count = codewords * LANE_BITS / 32 + 64;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < MAX_RX_WORDS; w++) rx_words[lane][w] = (w < rx_word_count) ? receive_word(lane, w) : '0;
      plan_break(lane, end_break);
    end
  endtask

  event receive_start;
  int receive_checked;
  bit receive_pending [LANES];
  int receive_relocks [LANES];
  int receive_length [LANES];
  real receive_asserted [LANES];

  task automatic receive_reset(input int lane, input int length, input int word, input int lock);
    wait (!receive_pending[lane] && anchors[lane] > 0 || finished);
    if (rx_index[lane] >= word) fail($sformatf("lane %0d has not locked by rx word %0d, where its next rx reset is due", lane, word));
    arm_receive_reset(lane, length, word, lock);
  endtask

  // LOCK is the codeword of the relock after the reset.
  task automatic arm_receive_reset(input int lane, input int length, input int word, input int lock);
    if (rx_index[lane] > word) fail($sformatf("lane %0d is at rx word %0d, past rx word %0d, where its next rx reset is due", lane, rx_index[lane], word));
    reset_lock[lane] = lock;
    rx_reset_at_word[lane] = word;
    watch_target[lane] = rx_words[lane][word + 2];
    watch_found[lane] = 1'b0;
    watch_active[lane] = 1'b1;
    count_exact[lane] = 1'b0;
    receive_length[lane] = length;
    rx_reset_request[lane] = length;
    wait (!rx_rst_n[lane] || finished);
    receive_asserted[lane] = $realtime;
    receive_relocks[lane] = relocks[lane];
    receive_pending[lane] = 1'b1;
    wait (rx_reset_request[lane] == 0 || finished);
  endtask

  // The second port falls GAP rx words and no fewer than HIGH rx edges after the first release.
  task automatic receive_pair(input int lane, input int first, input int gap, input int high, input int second, input int word,
                              input int lock);
    int low;
    wait (!receive_pending[lane] && anchors[lane] > 0 || finished);
    if (rx_index[lane] >= word) fail($sformatf("lane %0d has not locked by rx word %0d, where its next pair of rx resets is due", lane, word));
    prefix_armed[lane] = 1'b1;
    count_exact[lane] = 1'b0;
    rx_reset_at_word[lane] = word;
    rx_reset_request[lane] = first;
    wait (!rx_rst_n[lane] || finished);
    wait (rx_reset_request[lane] == 0 || finished);
    low = release_edges[lane];
    rx_reset_high[lane] = high;
    arm_receive_reset(lane, second, rx_index[lane] + gap, lock);
    if (!finished) begin
      $display("lane %0d: pair of rx resets, port low %0d edges, high %0d, low %0d, released at %0.3f ns", lane, low,
               rx_high_edges[lane], release_edges[lane], release_time[lane]);
    end
  endtask

  // The lane gains lock on codeword LOCK and is reset before the relock is found in the tx stream, so the
  // first word after the reset before is judged here.
  localparam int LOCK_RESET_LEAD = 4;

  task automatic receive_after_lock(input int lane, input int length, input int word, input int lock, input int relock);
    wait (rx_index[lane] >= word - LOCK_RESET_LEAD || finished);
    if (receive_pending[lane]) begin
      if (!watch_found[lane]) begin
        fail($sformatf("lane %0d gained lock on codeword %0d, but the first rx word after its rx reset of length %0d at %0.3f ns never reached tx",
                       lane, lock, receive_length[lane], receive_asserted[lane]));
      end
      receive_checked++;
      receive_pending[lane] = 1'b0;
    end
    lock_watch[lane] = lock;
    lock_fall[lane] = word;
    lock_first_bit[lane] = -1;
    lock_next_bit[lane] = -1;
    lock_ended[lane] = 1'b0;
    arm_receive_reset(lane, length, word, relock);
  endtask

  bit close_start;
  bit close_done [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_close
    initial begin
      int base;
      int lock;
      close_done[l] = 1'b0;
      wait (close_start);
      for (int e = 0; e < CLOSE_EVENTS && !finished; e++) begin
        if (CLOSE_LANE[e] != l) continue;
        base = RECEIVE_FIRST + 4 * spacing * (RECEIVE_ROUNDS + e / 4);
        lock = base + 3 + spacing;
        if (CLOSE_AFTER_LOCK[e]) begin
          receive_after_lock(l, CLOSE_FIRST[e], (lock - 4 * spacing) * LANE_BITS / 32 + CLOSE_START[e], lock - 4 * spacing,
                             lock - 2 * spacing);
        end else begin
          receive_pair(l, CLOSE_FIRST[e], CLOSE_GAP[e], 0, CLOSE_SECOND[e], (base - 1) * LANE_BITS / 32 + CLOSE_START[e], lock);
        end
      end

      // short pairs, lengths and gap in edges
      for (int e = l; e < SHORT_PAIRS && !finished; e += 4) begin
        base = RECEIVE_FIRST + 4 * spacing * (RECEIVE_ROUNDS + CLOSE_ROUNDS + e / 4);
        receive_pair(l, SHORT_FIRST[e] - 2, (SHORT_GAP[e] > 2) ? SHORT_GAP[e] - 2 : 0, SHORT_GAP[e], SHORT_SECOND[e] - 2,
                     (base - 1) * LANE_BITS / 32 + SHORT_START[e], base + 3 + spacing);
      end
      close_done[l] = 1'b1;
    end
  end

  // the first word after the reset is due at tx long before the lane relocks
  for (genvar l = 0; l < LANES; l++) begin : g_first_word
    initial begin
      @(receive_start);
      forever begin
        wait (receive_pending[l] && relocks[l] > receive_relocks[l]);
        if (!watch_found[l]) begin
          fail($sformatf("lane %0d relocked at %0.3f ns, but the first rx word after its rx reset of length %0d at %0.3f ns never reached tx",
                         l, $realtime, receive_length[l], receive_asserted[l]));
        end
        receive_checked++;
        receive_pending[l] = 1'b0;
      end
    end
  end

  // OFFSETS RUN
  // Each episode restarts the hunt just ahead of a marker, by an rx reset or a one-edge core reset, with new
  // skews, and the lane must relock on the next two markers. Over 32 episodes every position of every lane
  // meets its marker at all 32 bit offsets. In odd episodes one position's first marker sits DECOY_SHIFT bits
  // off, so lock must wait for a third marker. The last episode starts with a group skewed past 64 bits and a
  // false marker right after it, then moves the late position back, so the lane must give the group up and
  // lock on the next two markers. Episode targets in the tx stream replace the locked-stream search.
  localparam int OFFSET_SPACING = 2;
  localparam int OFFSET_EPISODES = 32;
  localparam int OFFSET_START = 10;
  localparam int OFFSET_RESET_WORD = 14;     // rx words into the codeword before the first marker
  localparam int OFFSET_CORE_EVERY = 2;
  localparam int OFFSET_CORE_LAST = 21;     // later episodes keep their break targets
  localparam int OFFSET_TAIL = 4;
  localparam int DECOY_SHIFT = 11;
  localparam int GIVE_UP_LATE = 110;         // late position before the move, in position bits
  localparam int GIVE_UP_MOVED = 40;
  localparam int FALSE_MARKER_WORDS = 6;     // start of the false marker after the late marker's word
  localparam int FALSE_MARKER_OFFSET = 5;
  localparam int MAX_TARGETS = 6 * OFFSET_EPISODES + 2;
  localparam logic [23:0] MARKER_COMMON = 24'hC16821;

  // The rx reset after a lock comes within D + 8 cycles of it, so the two transmit restarts merge into one at
  // the reset, which drops the last part of the lock codeword. The target is therefore in its middle. A lock
  // with no rx reset after it restarts the transmit buffer about 20 words after the break, so an early lock
  // is looked for, and such a lock is checked, at the end of the codeword.
  localparam int TARGET_BIT = 2048;
  localparam int LATE_TARGET_BIT = CW_BITS - 320;

  // Without a pause at the break, the lock codeword is exact from bit 768, the first transmit word that holds
  // no bit framed before lock. The words right after the break carry the new lane map first, so the first
  // BREAK_SLICES slices from there are looked for too.
  localparam int BREAK_FIRST_BIT = 768;
  localparam int BREAK_SLICES = 4;

  // A core reset empties the delay line, so the lock before it gets CORE_GAP more codewords. The resets land
  // at different iterations of a key-equation pass with at least BUSY_SYMBOLS errors, most of them one core
  // cycle apart around the start of the pass on every lane, and the first codeword decoded after the relock
  // must still come out corrected, so the next episode waits FIXED_GAP codewords.
  localparam int CORE_GAP = 4;
  localparam int CORE_RESET_WORD = 7;
  localparam int CORE_RESET_CYCLES [11] = '{0, 1, 2, 3, 4, 5, 6, 9, 14, 20, 2};
  localparam int BUSY_SYMBOLS = 8;
  localparam int FIXED_GAP = 2;
  localparam int FIXED_FIRST_BIT = 256;
  localparam int FIXED_LAST_BIT = 3840;

  int episode_marker [OFFSET_EPISODES + 1];  // first marker codeword after the restart
  int episode_lock [OFFSET_EPISODES + 1];    // marker codeword that completes lock
  int episode_word [OFFSET_EPISODES + 1];    // rx word at which the restart is applied
  bit episode_core [OFFSET_EPISODES + 1];
  bit episode_decoy [OFFSET_EPISODES + 1];
  int episode_skew [OFFSET_EPISODES + 1][LANES][4];
  int start_skew [LANES][4];
  logic [127:0] target_bits [LANES][MAX_TARGETS];
  logic [127:0] early_bits [LANES][MAX_TARGETS];
  int target_episode [MAX_TARGETS];
  int target_codeword [MAX_TARGETS];
  int target_bit [MAX_TARGETS];
  bit target_fixed [MAX_TARGETS];
  bit target_early [MAX_TARGETS];
  int targets;
  int episode_targets [OFFSET_EPISODES + 2];  // first target of each episode
  int targets_seen [LANES];
  bit offsets_on;
  logic [CW_BITS-1:0] source_rx [MAX_CODEWORDS];
  logic [CW_BITS-1:0] source_tx [MAX_CODEWORDS];
  logic [7:0] source_info [MAX_CODEWORDS];

  function automatic logic [63:0] marker_pattern(input int fec_lane);
    return {~LANE_CODE[fec_lane], ~MARKER_COMMON, LANE_CODE[fec_lane], MARKER_COMMON};
  endfunction

  // FEC lane bit m of position p is serial bit 40 (m / 10) + 4 (m % 10) + p of its codeword
  function automatic bit marker_exact(input int lane, input int c);
    logic [63:0] expected;
    for (int p = 0; p < 4; p++) begin
      expected = marker_pattern(lane_map[lane][p]);
      for (int m = 0; m < 64; m++) begin
        if (rx_serial[lane][c][40 * (m / 10) + 4 * (m % 10) + p] !== expected[m]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int decoy_position(input int e, input int lane);
    return (e / 2 + lane) % 4;
  endfunction

  function automatic int late_position(input int lane);
    return (lane + 1) % 4;
  endfunction

  // The last episode keeps the late position out of range until its third codeword.
  function automatic int word_skew(input int lane, input int p, input int w);
    int e;
    int value;
    e = -1;
    while (e < OFFSET_EPISODES && w >= episode_word[e + 1]) e++;
    if (e < 0) return start_skew[lane][p];
    value = episode_skew[e][lane][p];
    if (episode_decoy[e] && p == decoy_position(e, lane) && w < (episode_marker[e] + 1) * LANE_BITS / 32) begin
      value += (value < 16) ? DECOY_SHIFT : -DECOY_SHIFT;
    end
    if (e == OFFSET_EPISODES && p == late_position(lane)
        && w < (episode_marker[e] + 3) * LANE_BITS / 32 + OFFSET_RESET_WORD) value = GIVE_UP_LATE;
    return value;
  endfunction

  task automatic add_target(input int e, input int c, input int first_bit, input bit fixed, input bit early);
    for (int lane = 0; lane < LANES; lane++) begin
      target_bits[lane][targets] = fixed ? tx_serial[lane][c][first_bit +: 128] : rx_serial[lane][c][first_bit +: 128];
      early_bits[lane][targets] = rx_serial[lane][episode_marker[e] + OFFSET_SPACING][LATE_TARGET_BIT +: 128];
    end
    target_episode[targets] = e;
    target_codeword[targets] = c;
    target_bit[targets] = first_bit;
    target_fixed[targets] = fixed;
    target_early[targets] = early;
    targets++;
  endtask

  // slice corrected on every lane
  function automatic int fixed_slice(input int c);
    bit changed;
    for (int b = FIXED_FIRST_BIT; b <= FIXED_LAST_BIT; b += 32) begin
      changed = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_serial[lane][c][b +: 128] === rx_serial[lane][c][b +: 128]) changed = 1'b0;
      end
      if (changed) return b;
    end
    return -1;
  endfunction

  task automatic prepare_offsets();
    int markers [$];
    int busy [$];
    int others [$];
    int fixable [$];
    int next;
    int from;
    int original;
    int late;
    int other;
    longint start;
    logic [63:0] pattern;
    bit exact;
    bit late_end;

    // exact and busy marker codewords
    for (int c = 0; c < codewords; c++) begin
      if (c % spacing != 0) begin
        others.push_back(c);
      end else begin
        exact = 1'b1;
        for (int lane = 0; lane < LANES; lane++) if (!marker_exact(lane, c)) exact = 1'b0;
        if (exact) markers.push_back(c);
        for (int lane = 0; lane < LANES; lane++) if (info[lane][c][1] || info[lane][c][5:2] < BUSY_SYMBOLS) exact = 1'b0;
        if (exact) busy.push_back(c);
      end
    end
    foreach (others[i]) if (fixed_slice(others[i]) >= 0) fixable.push_back(others[i]);
    if (markers.size() < 4 || busy.size() < 1 || fixable.size() < 2) begin
      fail($sformatf("case set %s has %0d exact marker codewords, %0d of them with %0d errors, and %0d codewords corrected early on every lane",
                     case_set, markers.size(), busy.size(), BUSY_SYMBOLS, fixable.size()));
    end

    // episode plan
    next = OFFSET_START;
    for (int e = 0; e <= OFFSET_EPISODES; e++) episode_core[e] = e <= OFFSET_CORE_LAST && e % OFFSET_CORE_EVERY == OFFSET_CORE_EVERY - 1;
    for (int e = 0; e <= OFFSET_EPISODES; e++) begin
      episode_marker[e] = next;
      episode_word[e] = (next - 1) * LANE_BITS / 32 + (episode_core[e] ? CORE_RESET_WORD : OFFSET_RESET_WORD);
      episode_decoy[e] = e < OFFSET_EPISODES && e % 2 == 1;
      episode_lock[e] = next + OFFSET_SPACING * ((e == OFFSET_EPISODES) ? 3 : (episode_decoy[e] ? 2 : 1));
      next = episode_lock[e] + OFFSET_SPACING;
      if (episode_core[e]) next += FIXED_GAP;
      if (e < OFFSET_EPISODES && episode_core[e + 1]) next += CORE_GAP;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int p = 0; p < 4; p++) episode_skew[e][lane][p] = (e + 8 * p + 3 * lane) % 32;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      late = late_position(lane);
      for (int p = 0; p < 4; p++) begin
        episode_skew[OFFSET_EPISODES][lane][p] = (p == late) ? GIVE_UP_MOVED : 4 + 6 * p + lane;
      end
    end

    // marker codewords on even places
    original = codewords;
    codewords = episode_lock[OFFSET_EPISODES] + OFFSET_TAIL;
    if (codewords > MAX_CODEWORDS) fail("offsets run needs more codewords than MAX_CODEWORDS");
    spacing = OFFSET_SPACING;
    mid_break = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < original; c++) begin
        source_rx[c] = rx_serial[lane][c];
        source_tx[c] = tx_serial[lane][c];
        source_info[c] = info[lane][c];
      end
      for (int c = 0; c < codewords; c++) begin
        from = (c % 2 == 0) ? markers[(c / 2) % markers.size()] : others[(c / 2) % others.size()];
        for (int e = 0; e < OFFSET_EPISODES; e++) begin
          if (episode_core[e] && c == episode_lock[e] + 1) from = fixable[e % fixable.size()];
          if (episode_core[e] && c == episode_marker[e] - OFFSET_SPACING) from = busy[e % busy.size()];
        end
        rx_serial[lane][c] = source_rx[from];
        tx_serial[lane][c] = source_tx[from];
        info[lane][c] = source_info[from];
      end
      for (int p = 0; p < 4; p++) start_skew[lane][p] = skew[lane][p];
      arm_word[lane] = -1;
    end

    // rx words per skew segment
    rx_word_count = codewords * LANE_BITS / 32 + 64;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < MAX_RX_WORDS; w++) begin
        if (w < rx_word_count) begin
          for (int p = 0; p < 4; p++) skew[lane][p] = word_skew(lane, p, w);
          rx_words[lane][w] = receive_word(lane, w);
        end else begin
          rx_words[lane][w] = '0;
        end
      end

      // false marker after the late one
      late = late_position(lane);
      other = (late + 1) % 4;
      pattern = marker_pattern(lane_map[lane][other]);
      start = longint'(episode_marker[OFFSET_EPISODES] + OFFSET_SPACING) * LANE_BITS + GIVE_UP_LATE;
      start = 32 * (start / 32 + FALSE_MARKER_WORDS) + FALSE_MARKER_OFFSET;
      for (int i = 0; i < 64; i++) rx_words[lane][int'((start + i) / 32)][4 * int'((start + i) % 32) + other] = pattern[i];
      targets_seen[lane] = 0;
    end

    // targets in transmit order
    targets = 0;
    for (int e = 0; e <= OFFSET_EPISODES; e++) begin
      episode_targets[e] = targets;
      late_end = e == OFFSET_EPISODES || episode_core[e] || episode_core[e + 1];
      if (!late_end) begin
        for (int i = 0; i < BREAK_SLICES; i++) add_target(e, episode_lock[e], BREAK_FIRST_BIT + 128 * i, 1'b0, episode_decoy[e]);
      end
      add_target(e, episode_lock[e], late_end ? LATE_TARGET_BIT : TARGET_BIT, 1'b0, episode_decoy[e]);
      if (episode_core[e]) add_target(e, episode_lock[e] + 1, fixed_slice(episode_lock[e] + 1), 1'b1, 1'b0);
    end
    episode_targets[OFFSET_EPISODES + 1] = targets;
    offsets_on = 1'b1;
  endtask

  task automatic scan_episodes(input int lane);
    logic [255:0] window;
    longint number;
    int t;
    t = targets_seen[lane];
    number = tx_total[lane] / 128 - 1;
    if (number < 1 || t >= targets) return;
    window = {history[lane][int'(number % HISTORY_WORDS)], history[lane][int'((number - 1) % HISTORY_WORDS)]};
    for (int s = 0; s < 128; s++) begin
      if (target_early[t] && window[s +: 128] === early_bits[lane][t]) begin
        fail($sformatf("lane %0d episode %0d: codeword %0d came out deskewed, but position %0d moved its marker %0d bits after the marker before",
                       lane, target_episode[t], episode_marker[target_episode[t]] + OFFSET_SPACING,
                       decoy_position(target_episode[t], lane), DECOY_SHIFT));
      end
      if (window[s +: 128] === target_bits[lane][t]) begin
        targets_seen[lane]++;
        if (targets_seen[lane] == episode_targets[target_episode[t] + 1]) excuse_settled(lane);
        return;
      end
    end
  endtask

  task automatic offsets_sequence();
    int word;
    for (int e = 0; e <= OFFSET_EPISODES && !finished; e++) begin
      word = episode_word[e];

      wait (rx_index[0] >= word - 2 * OFFSET_RESET_WORD || finished);

      // No snapshot may be in flight at a core reset, so they stop one or two episodes ahead.
      if (e + 1 <= OFFSET_EPISODES && episode_core[e + 1] || e + 2 <= OFFSET_EPISODES && episode_core[e + 2]) snap_enable = 1'b0;

      // Targets reach tx within three codewords, so those of two episodes back must all be seen. Codewords
      // repeat further on, so a late match would blame the wrong episode.
      if (e >= 2) for (int lane = 0; lane < LANES; lane++) if (targets_seen[lane] < episode_targets[e - 1]) report_missing(lane);
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_index[lane] >= word) fail($sformatf("episode %0d of lane %0d starts late, at rx word %0d", e, lane, rx_index[lane]));
      end
      if (episode_core[e]) begin
        // The status check after a core reset takes longer than an episode, so the next rx resets are armed first.
        for (int lane = 0; lane < LANES; lane++) begin
          rx_reset_at_word[lane] = episode_word[e + 1];
          reset_lock[lane] = episode_lock[e + 1];
          rx_reset_request[lane] = 3;
        end
        wait (rx_index[0] >= word || finished);
        repeat (CORE_RESET_CYCLES[e / OFFSET_CORE_EVERY]) @(negedge core_clk);
        if (!snap_idle) fail($sformatf("a snapshot is still in flight at the core reset of episode %0d", e));
        core_reset(0, 1'b0);
      end else if (e == 0 || !episode_core[e - 1]) begin
        // rx resets of all lanes
        for (int lane = 0; lane < LANES; lane++) begin
          rx_reset_at_word[lane] = word;
          reset_lock[lane] = episode_lock[e];
          rx_reset_request[lane] = 3;
        end
      end
      wait (rx_index[0] >= word + 1 || finished);
    end

    // tail and end checks
    wait (rx_index[0] >= rx_word_count || finished);
    finish_offsets();
  endtask

  task automatic report_missing(input int lane);
    int t;
    int e;
    t = targets_seen[lane];
    e = target_episode[t];
    if (target_fixed[t]) begin
      fail($sformatf("lane %0d episode %0d: codeword %0d, the first decoded after the relock that follows a core reset, never came out corrected",
                     lane, e, target_codeword[t]));
    end else begin
      fail($sformatf("lane %0d episode %0d (skews %0d %0d %0d %0d): bits %0d to %0d of lock codeword %0d never came out deskewed",
                     lane, e, episode_skew[e][lane][0], episode_skew[e][lane][1], episode_skew[e][lane][2], episode_skew[e][lane][3],
                     target_bit[t], target_bit[t] + 127, target_codeword[t]));
    end
  endtask

  task automatic finish_offsets();
    logic [31:0] status;
    pause_snapshots();
    #500.0;
    snapshot();
    ring_read(REG_STATUS, status);
    if (status !== 32'h0) fail($sformatf("STATUS reads %h at the end", status));

    // episode targets
    for (int lane = 0; lane < LANES; lane++) begin
      if (targets_seen[lane] < targets) report_missing(lane);
      $display("lane %0d: %0d of %0d episode targets seen", lane, targets_seen[lane], targets);
    end
    if (h2c_checked < 1000) fail("h2c bus barely checked");
    if (ring_frames < 50) fail("ring barely exercised");
    $display("ring: %0d frames checked, %0d snapshots; h2c: %0d cycles checked", ring_frames, snapshots, h2c_checked);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // RESTART RUN
  // A receive restart in the core cycle of a lock gain's realignment, where the transmit path drops
  // lock_offset chunks, must send its filler words for the count after the drop. Each trial resets a locked
  // lane RESTART_LEAD rx words ahead of a marker codeword, so that the lane relocks on the marker after it at
  // the same place and with the same lock offset every time, and then resets it again at an rx word of that
  // lock codeword one later than in the trial before. Five rx words make four framed words, so the offset
  // follows the lead modulo 5, and the leads give offsets 1, 3, 2 and 1. The relock after the second reset
  // is found in the tx stream before the next trial, so every word from the first one after its release is
  // checked up to the next reset.
  localparam int RESTART_SPACING = 2;
  localparam int RESTART_FIRST = 14;          // marker codeword of the first trial
  localparam int RESTART_PERIOD = 16;         // codewords
  localparam int RESTART_LEAD [LANES] = '{27, 29, 28, 32};
  localparam int RESTART_FIRST_LENGTH = 2;
  localparam int RESTART_SECOND_LENGTH = 3;
  localparam real RESTART_WATCHDOG_NS = 30000.0;

  // The second resets of lane l fall from rx word RESTART_SWEEP_FIRST + RESTART_STRIDE * l of the lock
  // codeword on, and together they span more than a marker period, so they cross the realign cycle wherever
  // the lock gain falls. An rx word is 1.28 core cycles, so one pass can step over that cycle. Neighbouring
  // lanes overlap by six rx words, and the realign cycle lies in the overlap of lanes 1 and 2 (rx word 115),
  // where two lanes at different clock phases meet it. The lock gain's refill pause shows between the first
  // words after the two releases only when the second restart comes in or after the realign cycle, which
  // tells on which side of it each trial fell.
  localparam int RESTART_TRIALS = 26;         // on each lane
  localparam int RESTART_STRIDE = 20;
  localparam int RESTART_SWEEP_FIRST = 72;
  localparam int RESTART_SWEEP = (LANES - 1) * RESTART_STRIDE + RESTART_TRIALS;

  bit restart_start;
  bit restart_done [LANES];
  int restart_trials [LANES];
  int restart_realigned [LANES];     // trials whose second restart came in or after the realign cycle
  int restart_crossing [LANES];      // first such rx word
  bit restart_covered [RESTART_SWEEP];

  // Marker codewords take the even places and the others the odd ones. The set's closing break follows the
  // last trial at the new spacing.
  task automatic prepare_restart();
    int markers [$];
    int others [$];
    int original;
    int closing;
    int from;
    bit exact;

    // exact marker codewords
    for (int c = 0; c < codewords; c++) begin
      if (c % spacing != 0) begin
        others.push_back(c);
      end else begin
        exact = 1'b1;
        for (int lane = 0; lane < LANES; lane++) if (!marker_exact(lane, c)) exact = 1'b0;
        if (exact) markers.push_back(c);
      end
    end

    // new places
    original = codewords;
    closing = end_break;
    end_break = RESTART_FIRST + RESTART_PERIOD * RESTART_TRIALS;
    codewords = end_break + original - closing;
    if (codewords > MAX_CODEWORDS) fail("restart run needs more codewords than MAX_CODEWORDS");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < original; c++) begin
        source_rx[c] = rx_serial[lane][c];
        source_tx[c] = tx_serial[lane][c];
        source_info[c] = info[lane][c];
      end
      for (int c = 0; c < codewords; c++) begin
        if (c > end_break) from = closing + c - end_break;
        else if (c % 2 == 1) from = others[(c / 2) % others.size()];
        else if (c >= end_break - 2 * RESTART_SPACING) from = closing - (end_break - c) / RESTART_SPACING * spacing;
        else from = markers[(c / 2) % markers.size()];
        rx_serial[lane][c] = source_rx[from];
        tx_serial[lane][c] = source_tx[from];
        info[lane][c] = source_info[from];
      end
    end
    spacing = RESTART_SPACING;
    mid_break = 0;
    rx_word_count = codewords * LANE_BITS / 32 + 64;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < MAX_RX_WORDS; w++) rx_words[lane][w] = (w < rx_word_count) ? receive_word(lane, w) : '0;
      plan_break(lane, end_break);
    end
  endtask

  // A trial is complete when the relock after its second reset is found, with the first words after both
  // releases sent and their streams judged up to their locks.
  task automatic restart_trial(input int lane, input int trial);
    int marker;
    int lock;
    int word;
    int relocked;
    int follows_before;
    int reaches_before;
    int paused;
    marker = RESTART_FIRST + RESTART_PERIOD * trial;
    lock = marker + RESTART_SPACING;
    word = lock * LANE_BITS / 32 + RESTART_SWEEP_FIRST + RESTART_STRIDE * lane + trial;
    follows_before = follows[lane];
    reaches_before = reaches[lane];
    fork
      begin
        wait (follows[lane] > follows_before || finished);
        paused = pauses[lane];
        wait (follows[lane] > follows_before + 1 || finished);
        paused = pauses[lane] - paused;
      end
      begin
        receive_reset(lane, RESTART_FIRST_LENGTH, marker * LANE_BITS / 32 - RESTART_LEAD[lane], lock);
        receive_after_lock(lane, RESTART_SECOND_LENGTH, word, lock, -1);
        relocked = relocks[lane];
        wait (relocks[lane] > relocked || finished);
      end
    join
    if (finished) return;
    if (follows[lane] != follows_before + 2 || reaches[lane] != reaches_before + 2) begin
      fail($sformatf("lane %0d trial %0d: %0d first words after its two rx resets were sent and %0d streams judged up to their locks",
                     lane, trial, follows[lane] - follows_before, reaches[lane] - reaches_before));
    end

    // side of the realign cycle
    word = receive_fall[lane] - lock * LANE_BITS / 32;
    if (paused < 1 || paused > 2) begin
      fail($sformatf("lane %0d trial %0d: %0d refill pauses between the first words after its two rx resets", lane, trial, paused));
    end else if (paused == 2) begin
      if (restart_realigned[lane] == 0) restart_crossing[lane] = word;
      restart_realigned[lane]++;
    end else if (restart_realigned[lane] > 0) begin
      fail($sformatf("lane %0d trial %0d: a second rx reset at rx word %0d of the lock codeword came before the realign cycle, and one at rx word %0d after it",
                     lane, trial, word, restart_crossing[lane]));
    end
    if (word >= RESTART_SWEEP_FIRST && word < RESTART_SWEEP_FIRST + RESTART_SWEEP) restart_covered[word - RESTART_SWEEP_FIRST] = 1'b1;
    restart_trials[lane]++;
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_restart
    initial begin
      restart_done[l] = 1'b0;
      restart_trials[l] = 0;
      restart_realigned[l] = 0;
      restart_crossing[l] = -1;
      wait (restart_start);
      for (int trial = 0; trial < RESTART_TRIALS && !finished; trial++) restart_trial(l, trial);
      restart_done[l] = 1'b1;
    end
  end

  task automatic check_restarts();
    int missing;
    for (int lane = 0; lane < LANES; lane++) begin
      if (restart_trials[lane] != RESTART_TRIALS) fail($sformatf("lane %0d completed %0d of %0d trials", lane, restart_trials[lane], RESTART_TRIALS));
      $display("lane %0d: %0d of %0d second rx resets came in or after the realign cycle%s", lane, restart_realigned[lane],
               restart_trials[lane], (restart_crossing[lane] < 0) ? "" : $sformatf(", from rx word %0d of the lock codeword on", restart_crossing[lane]));
    end
    missing = 0;
    for (int i = 0; i < RESTART_SWEEP; i++) if (!restart_covered[i]) missing++;
    if (missing > 0) begin
      fail($sformatf("no second rx reset of a completed trial fell at %0d of the rx words %0d to %0d of the lock codeword",
                     missing, RESTART_SWEEP_FIRST, RESTART_SWEEP_FIRST + RESTART_SWEEP - 1));
    end
    if (restart_realigned.sum() == 0 || restart_realigned.sum() == LANES * RESTART_TRIALS) begin
      fail($sformatf("the second rx resets did not cross the realign cycle: %0d of %0d came in or after it",
                     restart_realigned.sum(), LANES * RESTART_TRIALS));
    end
    if (receive_checked != 2 * LANES * RESTART_TRIALS) begin
      fail($sformatf("the first rx word after %0d of %0d rx resets was watched for", receive_checked, 2 * LANES * RESTART_TRIALS));
    end
    if (locks_judged.sum() != LANES * RESTART_TRIALS) begin
      fail($sformatf("the lock codeword was judged for %0d of %0d second rx resets", locks_judged.sum(), LANES * RESTART_TRIALS));
    end
    if (!finished) begin
      $display("restart sweep: %0d trials, second rx resets at rx words %0d to %0d of the lock codeword",
               LANES * RESTART_TRIALS, RESTART_SWEEP_FIRST, RESTART_SWEEP_FIRST + RESTART_SWEEP - 1);
    end
  endtask

  // RESPACE SEQUENCE
  // The errors run goes on after its own stream. Its closing break becomes a break in mid-run, the lanes
  // relock on the case's spacing, and SPACING is then written through the ring in mid-traffic. The far end
  // moves its markers to the new spacing B from its next marker on, where a lock that kept its countdowns
  // would check them. A locked lane must send the codeword in progress whole and corrected, and lock on B
  // within 2B + 1 codewords of the ring edge that accepted the write. That is this bench's bound, tighter
  // than the specification's 3B + 1 (Interface, Meeting requests): here a marker group of A that reaches
  // the lock after the new value is also a group of B, so its candidate is confirmed. A late group off
  // the grid of B is not driven here. Uncorrectable codewords of the errors set take every other marker
  // place and three in ten of the others, so the header bits of marker codewords
  // and of their neighbours are compared throughout. With A the old spacing and M a marker, a raised write
  // comes in codeword M and a lowered one in codeword M + A - B. Both put the first new marker at M + A, so a
  // lowered B divides A. Loss codewords are even, so that the raw stream after a loss never lines up with the
  // expected one.
  localparam int RESPACE_WRITE_WORD = 12;      // rx words into the loss codeword
  localparam int RESPACE_CLEAR = 5;            // codewords from an anchor marker to the next write or reset
  localparam real RESPACE_WATCHDOG_NS = 30000.0;

  localparam int RESPACE_MIDDLE [2] = '{2, 4}; // mid-codeword writes, from the case's spacing of 4

  // WRITES AT A CODEWORD BOUNDARY
  // The gearbox has a new value a few core cycles before the lock loses, and a codeword that starts in those
  // cycles is still framed, so it must be counted at the spacing of its lock. Each edge write is aimed at the
  // first rx word of an uncorrectable loss codeword, whose header bits a count at the new spacing would
  // change. The lock then ends with that codeword or with the one before, and every lane must show both. The
  // window is about four core cycles and each of the two clock crossings can move a write by one, so the
  // earliest write that kept the loss codeword must come within two core cycles of the latest that did not.
  // A raised write's loss codeword is the first new marker, which the old lock may still check, so its
  // relock can take one new marker more.
  localparam int RESPACE_EDGE_WRITES = 6;      // lowered and raised in turn
  localparam real RESPACE_EDGE_NS = -9.0;      // aim from the first rx word of the loss codeword
  localparam int RESPACE_EDGE_LEAD = 24;       // rx words from the plan to the write

  // Extra marker steps ahead of each edge write place the writes about 1.7 ns apart against their loss
  // codewords, over -9 to -1 ns, at the clock phases of this run.
  localparam int RESPACE_EDGE_STEPS [RESPACE_EDGE_WRITES] = '{0, 1, 0, 0, 0, 1};

  int respace_values [$];                      // every write on a locked lane
  bit respace_edge [$];
  bit respace_bad [MAX_CODEWORDS];             // loss codewords of edge writes
  int respace_edges [LANES];
  int respace_kept [LANES];                    // edge writes whose lock ended with the loss codeword
  real respace_edge_late [LANES][2];           // write offsets of those, lowest and highest
  real respace_edge_early [LANES][2];          // and of the others

  // SWEEP
  // Each trial resets every lane in the codeword ahead of a marker pair RESPACE_HUNT apart, writes
  // RESPACE_HUNT, and writes RESPACE_SWEPT at the first ring edge from RESPACE_LEAD_NS after the first rx word
  // of the pair's second codeword, about when the pair gains lock. The new grid starts with that codeword.
  // Ring edges are 10 ns apart, and a trial with its rx reset lasts 833.6 ns, so the write moves by 3.57 ns
  // against the gain from one trial to the next, and the 14 trials fall 0.71 ns apart over the ring period,
  // less than a core cycle, on each lane at its own phase. A lane that gained lock on the pair before the new
  // value arrived breaks the raw stream inside the pair's second codeword, and every lane must show trials
  // on both sides.
  localparam int RESPACE_HUNT = 4;
  localparam int RESPACE_SWEPT = 2;
  localparam int RESPACE_TRIALS = 14;
  localparam int RESPACE_PERIOD = 16;          // codewords
  localparam int RESPACE_RESET_WORD = 3;
  localparam int RESPACE_RESET_LENGTH = 10;    // port low for 12 rx edges
  localparam real RESPACE_LEAD_NS = -5.0;      // puts the gain inside the ring period swept

  bit respace_marker [MAX_CODEWORDS];
  int respace_write [$];                       // loss codeword of each write on a locked lane
  int respace_lock [$];                        // first lock codeword on the new spacing
  int respace_base [$];                        // first marker of each sweep pair
  int respace_trials [LANES];
  int respace_gained [LANES];                  // trials with a lock on the pair before the new value
  real respace_early [LANES][2];               // write offsets without that lock, lowest and highest
  real respace_late [LANES][2];                // and with it

  function automatic void mark_grid(input int first, input int step, input int last);
    for (int c = first; c <= last; c += step) respace_marker[c] = 1'b1;
  endfunction

  // The case's codewords stay in place, and the sequence is appended after them. The plan keeps the grid in
  // use, its first marker and the earliest codeword for the next event.
  task automatic prepare_respace();
    int markers [LANES][$];
    int bad_markers [LANES][$];
    int others [LANES][$];
    int bad_others [LANES][$];
    int original;
    int closing;
    int grid;
    int grid_first;
    int earliest;
    int first;
    int value;
    bit raised;
    int loss;
    int from;
    int count;

    // exact marker codewords and the others, correctable or not
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < end_break - 2 * spacing; c++) begin
        if (c % spacing != 0) begin
          if (info[lane][c][1]) bad_others[lane].push_back(c);
          else others[lane].push_back(c);
        end else if (marker_exact(lane, c)) begin
          if (info[lane][c][1]) bad_markers[lane].push_back(c);
          else markers[lane].push_back(c);
        end
      end
      if (bad_markers[lane].size() < 2 || markers[lane].size() < 4 || bad_others[lane].size() < 8) begin
        fail($sformatf("case set %s gives lane %0d %0d uncorrectable and %0d correctable exact marker codewords, %0d uncorrectable others",
                       case_set, lane, bad_markers[lane].size(), markers[lane].size(), bad_others[lane].size()));
      end
    end

    // relock after the case's closing break
    for (int c = 0; c < MAX_CODEWORDS; c++) respace_marker[c] = 1'b0;
    original = codewords;
    closing = end_break;
    grid = spacing;
    grid_first = closing + spacing;
    if (grid_first < original) fail($sformatf("case set %s has codewords after its next marker place %0d", case_set, grid_first));
    earliest = grid_first + 2 * grid + RESPACE_CLEAR;

    // writes on a locked lane
    foreach (RESPACE_MIDDLE[i]) begin
      respace_values.push_back(RESPACE_MIDDLE[i]);
      respace_edge.push_back(1'b0);
    end
    for (int i = 0; i < RESPACE_EDGE_WRITES; i++) begin
      respace_values.push_back(RESPACE_MIDDLE[i % 2]);
      respace_edge.push_back(1'b1);
    end
    for (int c = 0; c < MAX_CODEWORDS; c++) respace_bad[c] = 1'b0;
    foreach (respace_values[i]) begin
      value = respace_values[i];
      raised = value > grid;
      if (!raised && grid % value != 0) fail("a lowered SPACING must divide the one before");
      first = grid_first;
      loss = raised ? first : first + grid - value;
      if (respace_edge[i] && raised) loss += grid;
      while (loss - respace_edge[i] < earliest) begin
        first += grid;
        loss += grid;
      end
      if (respace_edge[i]) begin
        first += RESPACE_EDGE_STEPS[i - $size(RESPACE_MIDDLE)] * grid;
        loss += RESPACE_EDGE_STEPS[i - $size(RESPACE_MIDDLE)] * grid;
        respace_bad[loss] = 1'b1;
      end
      respace_write.push_back(loss);
      mark_grid(grid_first, grid, first);
      grid_first = first + grid;
      grid = value;
      respace_lock.push_back(grid_first + grid);
      earliest = grid_first + ((respace_edge[i] && raised) ? 3 : 2) * grid + RESPACE_CLEAR;
    end

    // sweep pairs
    first = earliest + 2 - earliest % 2;
    if (RESPACE_PERIOD < RESPACE_HUNT + 3 * RESPACE_SWEPT + RESPACE_CLEAR + 1) fail("respace trials overlap");
    for (int t = 0; t < RESPACE_TRIALS; t++) begin
      respace_base.push_back(first + RESPACE_PERIOD * t);
      mark_grid(grid_first, grid, respace_base[t] - 1);
      mark_grid(respace_base[t], RESPACE_HUNT, respace_base[t] + RESPACE_HUNT);
      grid_first = respace_base[t] + RESPACE_HUNT;
      grid = RESPACE_SWEPT;
      earliest = grid_first + 3 * grid + RESPACE_CLEAR;
    end

    // closing break on the last grid
    end_break = grid_first;
    while (end_break < earliest + 2 * grid) end_break += grid;
    codewords = end_break + original - closing;
    if (codewords > MAX_CODEWORDS) fail("the errors run with its SPACING writes needs more codewords than MAX_CODEWORDS");
    mark_grid(grid_first, grid, end_break);

    // appended places, each filled from one of the case's own codewords
    for (int lane = 0; lane < LANES; lane++) begin
      count = 0;
      for (int c = original; c < codewords; c++) begin
        if (c > end_break) begin
          from = closing + c - end_break;
        end else if (respace_marker[c] && c > end_break - 3 * grid) begin
          from = closing - (end_break - c) / grid * spacing;
        end else if (respace_marker[c] && respace_bad[c]) begin
          from = bad_markers[lane][c % bad_markers[lane].size()];
        end else if (respace_marker[c]) begin
          from = (count % 2 == 1) ? bad_markers[lane][(count / 2) % bad_markers[lane].size()]
                                  : markers[lane][(count / 2) % markers[lane].size()];
          count++;
        end else if (respace_bad[c] || c % 10 == 2 || c % 10 == 5 || c % 10 == 8) begin
          from = bad_others[lane][c % bad_others[lane].size()];
        end else begin
          from = others[lane][c % others[lane].size()];
        end
        rx_serial[lane][c] = rx_serial[lane][from];
        tx_serial[lane][c] = tx_serial[lane][from];
        info[lane][c] = info[lane][from];
      end
    end
    mid_break = closing;
    rx_word_count = codewords * LANE_BITS / 32 + 64;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < MAX_RX_WORDS; w++) rx_words[lane][w] = (w < rx_word_count) ? receive_word(lane, w) : '0;
    end
  endtask

  // The node takes a frame at the ring edge after the falling edge that presents it, so the frame goes into the
  // empty queue one period ahead of the edge wanted.
  task automatic write_at(input real target, input int value, output real accepted);
    accepted = 3.3 + RING_PERIOD_NS * $ceil((target - 3.3) / RING_PERIOD_NS);
    if (ring_queue.size() > 0 || accepted - RING_PERIOD_NS < $realtime) fail($sformatf("SPACING write for %0.3f ns cannot be placed", target));
    #(accepted - RING_PERIOD_NS - $realtime);
    ring_write(REG_SPACING, 32'(value));
    wait_not_busy(1, "configuration");
  endtask

  function automatic real predicted_rx_time(input int lane, input int word);
    if (word < rx_index[lane]) return rx_time[lane][word];
    return rx_next_rise[lane] + real'(word - rx_index[lane] + 1) * lane_period[lane];
  endfunction

  // position bits of every bit position received by a time
  function automatic longint position_at(input int lane, input real moment);
    int w;
    w = rx_index[lane];
    while (w > 0 && rx_time[lane][w - 1] > moment) w--;
    return 32 * longint'(w);
  endfunction

  // The relock is the first anchor after the write, and lock is taken at the end of the latest position's
  // marker in the lock codeword.
  task automatic respace_relock(input int lane, input int value, input int lock, input real accepted, input int anchored,
                                input int give_up);
    longint position;
    int latest;
    int found;
    real taken;
    wait (anchors[lane] > anchored || rx_index[lane] >= give_up * LANE_BITS / 32 || finished);
    if (finished) return;
    position = position_at(lane, accepted);
    latest = skew[lane][0];
    for (int p = 1; p < 4; p++) if (skew[lane][p] > latest) latest = skew[lane][p];
    if (anchors[lane] == anchored) begin
      taken = real'(longint'(give_up) * LANE_BITS - position) / LANE_BITS;
      fail($sformatf("lane %0d has no lock on spacing %0d %0.1f codewords after the SPACING write accepted at %0.3f ns, and 2B + 1 = %0d",
                     lane, value, taken, accepted, 2 * value + 1));
      return;
    end
    found = range_first[lane][ranges[lane] - 1] - 1;
    taken = real'(longint'(found) * LANE_BITS + latest + 64 - position) / LANE_BITS;
    $display("lane %0d locks on spacing %0d with codeword %0d, %0.1f codewords after the SPACING write accepted at %0.3f ns",
             lane, value, found, taken, accepted);
    if (found < lock) begin
      fail($sformatf("lane %0d locks with codeword %0d after SPACING %0d was accepted at %0.3f ns, before the first two markers %0d and %0d of the new spacing",
                     lane, found, value, accepted, lock - value, lock));
    end else if (taken > real'(2 * value + 1)) begin
      fail($sformatf("lane %0d locks on spacing %0d %0.1f codewords after the SPACING write accepted at %0.3f ns, more than 2B + 1 = %0d",
                     lane, value, taken, accepted, 2 * value + 1));
    end
  endtask

  task automatic respace_locked(input int write, inout int setting);
    int value;
    int word;
    int anchored [LANES];
    int give_up;
    real accepted;
    real offset;
    value = respace_values[write];
    word = respace_write[write] * LANE_BITS / 32 + (respace_edge[write] ? -RESPACE_EDGE_LEAD : RESPACE_WRITE_WORD);
    wait (rx_index[0] >= word || finished);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mode[lane] != LOCKED) fail($sformatf("lane %0d carries no corrected stream at rx word %0d, where SPACING %0d is due", lane, word, value));
      anchored[lane] = anchors[lane];
      break_event(lane, respace_write[write]);
      loss_reason[lane] = $sformatf("the SPACING write of %0d in codeword %0d", value, respace_write[write]);
      loss_early[lane] = respace_edge[write];
      hunt_bound[lane] = NEVER_ENDS;
    end
    if (respace_edge[write]) begin
      word = respace_write[write] * LANE_BITS / 32;
      write_at(predicted_rx_time(0, word) + RESPACE_EDGE_NS, value, accepted);
    end else begin
      write_at($realtime + RING_PERIOD_NS, value, accepted);
    end
    $display("SPACING %0d to %0d accepted at %0.3f ns, in codeword %0d", setting, value, accepted, respace_write[write]);
    setting = value;
    snapshot();
    give_up = respace_lock[write] + value + RESPACE_CLEAR;
    if (respace_edge[write]) give_up += value;
    for (int lane = 0; lane < LANES; lane++) begin
      respace_relock(lane, value, respace_lock[write], accepted, anchored[lane], give_up);
      if (finished || !respace_edge[write]) continue;
      offset = accepted - rx_time[lane][word];
      $display("lane %0d: lock ended with codeword %0d after the write %0.3f ns from the first rx word of codeword %0d", lane,
               respace_write[write] - ended_early[lane], offset, respace_write[write]);
      if (ended_early[lane]) begin
        if (respace_edges[lane] == respace_kept[lane] || offset < respace_edge_early[lane][0]) respace_edge_early[lane][0] = offset;
        if (respace_edges[lane] == respace_kept[lane] || offset > respace_edge_early[lane][1]) respace_edge_early[lane][1] = offset;
      end else begin
        if (respace_kept[lane] == 0 || offset < respace_edge_late[lane][0]) respace_edge_late[lane][0] = offset;
        if (respace_kept[lane] == 0 || offset > respace_edge_late[lane][1]) respace_edge_late[lane][1] = offset;
        respace_kept[lane]++;
      end
      respace_edges[lane]++;
    end
  endtask

  task automatic respace_trial(input int trial, inout int setting);
    int base;
    int word;
    int anchored [LANES];
    int followed [LANES];
    real accepted;
    real offset;
    base = respace_base[trial];

    // receive reset ahead of the pair
    word = (base - 1) * LANE_BITS / 32 + RESPACE_RESET_WORD;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_index[lane] >= word) fail($sformatf("lane %0d is at rx word %0d, past rx word %0d, where sweep trial %0d starts", lane, rx_index[lane], word, trial));
      followed[lane] = follows[lane];
      rx_reset_at_word[lane] = word;
      reset_lock[lane] = base + RESPACE_HUNT;
      rx_reset_request[lane] = RESPACE_RESET_LENGTH;
    end
    wait (!rx_rst_n[0] || finished);
    if (setting != RESPACE_HUNT) begin
      write_at($realtime + RING_PERIOD_NS, RESPACE_HUNT, accepted);
      setting = RESPACE_HUNT;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait (rx_reset_request[lane] == 0 || finished);
      hunt_bound[lane] = NEVER_ENDS;
    end

    // write near the gain, where a lock on the pair can also report a loss and an underflow
    word = (base + RESPACE_HUNT) * LANE_BITS / 32;
    for (int lane = 0; lane < LANES; lane++) begin
      anchored[lane] = anchors[lane];
      short_lock[lane] = base + RESPACE_HUNT;
      disrupt(lane, arm_kind[lane], ALLOW_BREAK, 1'b0);
    end
    write_at(predicted_rx_time(0, word) + RESPACE_LEAD_NS, RESPACE_SWEPT, accepted);
    setting = RESPACE_SWEPT;
    snapshot();

    // relock and the side of the gain
    for (int lane = 0; lane < LANES; lane++) begin
      respace_relock(lane, RESPACE_SWEPT, base + RESPACE_HUNT + RESPACE_SWEPT, accepted, anchored[lane],
                     base + RESPACE_HUNT + 3 * RESPACE_SWEPT + RESPACE_CLEAR);
      if (finished) return;
      short_lock[lane] = -1;
      if (follows[lane] != followed[lane] + 1) fail($sformatf("lane %0d trial %0d: the rx stream after the reset was not followed", lane, trial));
      offset = accepted - rx_time[lane][word];
      if (follow_reach[lane] < words_before(base + RESPACE_HUNT + 1)) begin
        if (respace_gained[lane] == 0 || offset < respace_late[lane][0]) respace_late[lane][0] = offset;
        if (respace_gained[lane] == 0 || offset > respace_late[lane][1]) respace_late[lane][1] = offset;
        respace_gained[lane]++;
      end else begin
        if (respace_trials[lane] == respace_gained[lane] || offset < respace_early[lane][0]) respace_early[lane][0] = offset;
        if (respace_trials[lane] == respace_gained[lane] || offset > respace_early[lane][1]) respace_early[lane][1] = offset;
      end
      respace_trials[lane]++;
    end
  endtask

  // The counters of the case's own stream are compared as at the end of a run, from a snapshot taken after
  // every lane has sent its loss codeword and before the relock. The sweep's rx resets leave the later counts
  // open. Every spacing is even and every marker sits on an even codeword, so the bench then takes the
  // spacing 2 to find and time markers.
  task automatic respace_sequence();
    int setting;
    pause_snapshots();

    // counters of the case's stream
    for (int lane = 0; lane < LANES; lane++) wait (losses_judged[lane] == losses_planned[lane] || finished);
    snapshot();
    for (int lane = 0; lane < LANES; lane++) begin
      check_counts(lane);
      ranges[lane] = 0;
      range_open[lane] = 1'b0;
      count_exact[lane] = 1'b0;
      for (int r = 0; r < 4; r++) sums[lane][r] = 0;
    end

    setting = spacing;
    spacing = 2;
    foreach (respace_values[write]) if (!finished) respace_locked(write, setting);
    for (int trial = 0; trial < RESPACE_TRIALS && !finished; trial++) respace_trial(trial, setting);
  endtask

  task automatic check_respace();
    for (int lane = 0; lane < LANES; lane++) begin
      if (respace_edges[lane] != RESPACE_EDGE_WRITES) fail($sformatf("lane %0d completed %0d of %0d edge writes", lane, respace_edges[lane], RESPACE_EDGE_WRITES));
      if (respace_kept[lane] == 0 || respace_kept[lane] == respace_edges[lane]) begin
        fail($sformatf("lane %0d: the edge writes did not cross the start of the loss codeword, %0d of %0d ended the lock with it",
                       lane, respace_kept[lane], respace_edges[lane]));
      end else if (respace_edge_late[lane][0] - respace_edge_early[lane][1] > 2.0 * core_period) begin
        fail($sformatf("lane %0d: the earliest edge write that ended the lock with its loss codeword came %0.3f ns after the latest that ended it one codeword before, more than two core cycles",
                       lane, respace_edge_late[lane][0] - respace_edge_early[lane][1]));
      end
      $display("lane %0d: %0d of %0d edge writes ended the lock with the loss codeword, with writes %0.3f to %0.3f ns from its first rx word, and the others with writes %0.3f to %0.3f ns",
               lane, respace_kept[lane], respace_edges[lane], respace_edge_late[lane][0], respace_edge_late[lane][1],
               respace_edge_early[lane][0], respace_edge_early[lane][1]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (respace_trials[lane] != RESPACE_TRIALS) fail($sformatf("lane %0d completed %0d of %0d sweep trials", lane, respace_trials[lane], RESPACE_TRIALS));
      if (RESPACE_TRIALS > 0 && (respace_gained[lane] == 0 || respace_gained[lane] == respace_trials[lane])) begin
        fail($sformatf("lane %0d: the sweep did not cross the lock gain, %0d of %0d trials locked on spacing %0d before SPACING %0d arrived",
                       lane, respace_gained[lane], respace_trials[lane], RESPACE_HUNT, RESPACE_SWEPT));
      end
      $display("lane %0d: %0d of %0d sweep trials locked on spacing %0d before SPACING %0d arrived, with writes %0.3f to %0.3f ns after the pair's second codeword, and the others with writes %0.3f to %0.3f ns; %0d tx words left out after those locks",
               lane, respace_gained[lane], respace_trials[lane], RESPACE_HUNT, RESPACE_SWEPT, respace_late[lane][0], respace_late[lane][1],
               respace_early[lane][0], respace_early[lane][1], short_tails[lane]);
    end
  endtask

  // SCAN RUN
  // scan_clk has no functional period and is never toggled, so this run holds it high and raises test_mode
  // while one lane's tx_clk is low. The transmit clock root of that lane then rises once, from scan_clk, and
  // its reset port, held low and no longer synchronized, must clear txN_data on that edge. The switch waits
  // for core_clk and ring_clk to be high, so that the h2c and ring checks see no extra edge. Receive and other
  // transmit roots may take one, so the run ends after the four lanes.
  localparam int SCAN_CODEWORD = 20;
  localparam real SWITCH_NS = 0.05;
  localparam int SWITCH_TRIES = 200;

  task automatic scan_sequence();
    logic [127:0] last_word;
    int tries;
    wait (rx_index[0] >= SCAN_CODEWORD * LANE_BITS / 32 || finished);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mode[lane] != LOCKED) fail($sformatf("lane %0d carries no corrected stream at codeword %0d", lane, SCAN_CODEWORD));
    end

    // stream checks off
    pause_snapshots();
    for (int lane = 0; lane < LANES; lane++) tx_checks_on[lane] = 1'b0;

    // one root at a time
    for (int lane = 0; lane < LANES; lane++) begin
      tries = 0;
      do begin
        @(negedge tx_clk[lane]);
        #(SWITCH_NS);
        tries++;
        if (tries > SWITCH_TRIES) fail($sformatf("no moment with tx_clk of lane %0d low and core_clk and ring_clk high", lane));
      end while (!(core_clk === 1'b1 && ring_clk === 1'b1) && !finished);
      last_word = tx_data[lane];
      if (last_word === '0) fail($sformatf("lane %0d tx_data is zero before test_mode is raised", lane));
      tx_rst_n[lane] = 1'b0;
      test_mode = 1'b1;
      #(SWITCH_NS);
      if (tx_data[lane] !== '0) begin
        fail($sformatf("lane %0d tx_data stays %h when test_mode selects scan_clk, high, with its tx reset port low", lane, tx_data[lane]));
      end
      test_mode = 1'b0;
      $display("lane %0d: tx_data %h cleared by the scan_clk edge at %0.3f ns", lane, last_word, $realtime);
    end
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // EVENTS RUN
  // A receive overflow is reported once, and no later reset of the receive side or the core may report it
  // again. Each lane's receive clock runs faster than the core clock for a number of cycles, so that its
  // buffer overflows a few times. A snapshot must then show the overflow and the next one a clear bit. After
  // the receive sides are reset, and in a second round after a core reset, the next snapshot must still show
  // no overflow. The cycle counts give every lane an odd number of overflows in both rounds with the RTL of
  // this bench, which leaves each overflow toggle set, and a change of the buffer's timing can change that.
  // The fast clock is kept short, because the core then reads a word on every cycle and the delay line
  // fills beyond its window after about 70 cycles. Stream checks are off, because an overflow drops words.
  localparam real FAST_RX_PERIOD_NS = 0.50;
  localparam int FAST_CYCLES [2][LANES] = '{'{19, 21, 16, 24}, '{16, 22, 19, 17}};
  localparam int EVENT_RESET_EDGES [LANES] = '{3, 5, 8, 13};
  localparam int EVENT_CORE_RESET = 3;
  localparam real EVENT_SETTLE_NS = 100.0;
  localparam int EVENT_START_WORD = 400;

  // Both rounds run, and their faults are reported together at the end.
  string event_faults [$];

  task automatic event_fault(input string reason);
    $display("events: %s", reason);
    event_faults.push_back(reason);
  endtask

  task automatic status_snapshot(output logic [31:0] status [LANES]);
    frame_t frames [24];
    logic [31:0] data [24];
    ring_write(REG_CONTROL, 32'h1);
    wait_not_busy(0, "snapshot");
    for (int lane = 0; lane < LANES; lane++) frames[lane] = {1'b1, 1'b0, 1'b0, REG_LANE + 16'(8 * lane + 4), 32'h0};
    ring_burst(LANES, frames, data);
    for (int lane = 0; lane < LANES; lane++) status[lane] = data[lane];
  endtask

  task automatic overflow_round(input int round);
    logic [31:0] status [LANES];
    int first [LANES];
    int fast;

    // fast receive clocks
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = rx_rise_edges[lane];
      rx_shorten[lane] = lane_period[lane] - FAST_RX_PERIOD_NS;
    end
    fast = LANES;
    while (fast > 0 && !finished) begin
      @(posedge rx_clk[0] or posedge rx_clk[1] or posedge rx_clk[2] or posedge rx_clk[3]);
      #0.01;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_shorten[lane] != 0.0 && rx_rise_edges[lane] - first[lane] >= FAST_CYCLES[round][lane]) begin
          rx_shorten[lane] = 0.0;
          fast--;
        end
      end
    end
    #(EVENT_SETTLE_NS);

    // overflow reported once
    status_snapshot(status);
    for (int lane = 0; lane < LANES; lane++) begin
      if (status[lane][1] !== 1'b1) begin
        event_fault($sformatf("lane %0d: %0d receive cycles of %0.2f ns gave no overflow (status %h)", lane,
                              FAST_CYCLES[round][lane], FAST_RX_PERIOD_NS, status[lane]));
      end
    end
    status_snapshot(status);
    for (int lane = 0; lane < LANES; lane++) begin
      if (status[lane][1] !== 1'b0) event_fault($sformatf("lane %0d reports the overflow in two snapshots (status %h)", lane, status[lane]));
    end

    // reset
    if (round == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rx_reset_at_word[lane] = rx_index[lane] + 2;
        rx_reset_request[lane] = EVENT_RESET_EDGES[lane];
      end
      for (int lane = 0; lane < LANES; lane++) wait (rx_reset_request[lane] == 0 || finished);
    end else begin
      core_reset_request = EVENT_CORE_RESET;
      wait (core_rst_n == 1'b0);
      wait (core_rst_n == 1'b1);
    end
    #(EVENT_SETTLE_NS);
    status_snapshot(status);
    for (int lane = 0; lane < LANES; lane++) begin
      if (status[lane][1] !== 1'b0) begin
        event_fault($sformatf("lane %0d reports a receive overflow after the %0s reset, with none since the snapshot before it (status %h)",
                              lane, (round == 0) ? "receive" : "core", status[lane]));
      end
    end
    $display("round %0d done: %0s reset", round, (round == 0) ? "receive" : "core");
  endtask

  task automatic events_sequence();
    pause_snapshots();
    for (int lane = 0; lane < LANES; lane++) tx_checks_on[lane] = 1'b0;
    wait (rx_index[0] >= EVENT_START_WORD || finished);
    overflow_round(0);
    overflow_round(1);
    if (event_faults.size() > 0) fail($sformatf("%0d faults, the first: %s", event_faults.size(), event_faults[0]));
    if (ring_frames < 50) fail("ring barely exercised");
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // PPM RUN
  // Lanes 0 and 2 start at +100 ppm and lanes 1 and 3 at -100 ppm against the nominal receive and transmit
  // period, with the core clock nominal. Each lane changes to the other sign a few words ahead of codeword
  // PPM_SWITCH_CODEWORD, so the markers before it give one sign's latency and the markers from it the other's.
  // Each lane and sign is reported on one line:
  //   LATENCY lane=0 ppm=+100 markers=10 min_ns=145.301 max_ns=145.512
  localparam int PPM_SWITCH_CODEWORD = 48;
  localparam int PPM_SWITCH_LEAD = 8;         // rx words ahead of the codeword
  localparam real PPM_OFFSET = 100.0;
  localparam int PPM_MIN_MARKERS = 6;
  localparam real LATENCY_LIMIT_NS = 150.0;

  bit ppm_run;
  real lane_ppm [LANES];
  bit ppm_switched [LANES];

  function automatic real ppm_period(input real offset);
    return LANE_NOMINAL_NS / (1.0 + offset * 1.0e-6);
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_ppm
    always @(negedge rx_clk[l]) begin
      if (ppm_run && !ppm_switched[l] && rx_index[l] >= PPM_SWITCH_CODEWORD * LANE_BITS / 32 - PPM_SWITCH_LEAD) begin
        lane_ppm[l] = -lane_ppm[l];
        lane_period[l] = ppm_period(lane_ppm[l]);
        ppm_switched[l] = 1'b1;
        $display("lane %0d: receive and transmit clocks to %0d ppm at rx word %0d, %0.3f ns", l, int'(lane_ppm[l]), rx_index[l], $realtime);
      end
    end
  end

  task automatic ppm_table();
    string sign;
    real offset;
    real low;
    real high;
    int markers;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!ppm_switched[lane]) fail($sformatf("lane %0d never changed its clock rate", lane));
      for (int half = 0; half < 2; half++) begin
        offset = (half == 0) ? -lane_ppm[lane] : lane_ppm[lane];
        markers = 0;
        low = 1.0e9;
        high = 0.0;
        for (int c = (half == 0) ? 0 : PPM_SWITCH_CODEWORD; c < ((half == 0) ? PPM_SWITCH_CODEWORD : codewords); c += spacing) begin
          if (latency[lane][c] <= 0.0) continue;
          markers++;
          if (latency[lane][c] < low) low = latency[lane][c];
          if (latency[lane][c] > high) high = latency[lane][c];
        end
        sign = (offset > 0.0) ? $sformatf("+%0d", int'(offset)) : $sformatf("%0d", int'(offset));
        $display("LATENCY lane=%0d ppm=%s markers=%0d min_ns=%0.3f max_ns=%0.3f", lane, sign, markers, (markers > 0) ? low : 0.0, high);
        if (markers < PPM_MIN_MARKERS) fail($sformatf("lane %0d at %s ppm: %0d marker latencies, fewer than %0d", lane, sign, markers, PPM_MIN_MARKERS));
        if (high > LATENCY_LIMIT_NS) fail($sformatf("lane %0d at %s ppm: marker latency %0.3f ns above %0.1f ns", lane, sign, high, LATENCY_LIMIT_NS));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    finished = 1'b0;
    ppm_run = 1'b0;
    offsets_on = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    h2c_in = '0;
    h2c_sent[0] = '0;
    h2c_sent[1] = '0;
    h2c_cycles = 0;
    h2c_checked = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_edges = 100;
    ring_fall_edges = 100;
    core_reset_request = 0;
    ring_reset_request = 0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_last = '0;
    ring_last_drop = 1'b1;
    ring_checks_on = 1'b0;
    ring_frames = 0;
    ring_dropped = 0;
    snap_enable = 1'b0;
    snapshots = 0;
    holes_checked = 1'b0;
    receive_checked = 0;
    close_start = 1'b0;
    restart_start = 1'b0;
    core_period = 0.0;
    rx_period = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      tx_rst_n[lane] = 1'b0;
      rx_data[lane] = POISON;
      rx_shorten[lane] = 0.0;
      ppm_switched[lane] = 1'b0;
      rx_fall_edges[lane] = 100;
      tx_fall_edges[lane] = 100;
      rx_reset_request[lane] = 0;
      rx_reset_at_word[lane] = -1;
      rx_reset_high[lane] = 0;
      receive_pending[lane] = 1'b0;
      tx_reset_request[lane] = 0;
      rx_index[lane] = 0;
      arm_word[lane] = -1;
      arm_word_codeword[lane] = -1;
      mode[lane] = SEARCH;
      tx_total[lane] = 0;
      check_ptr[lane] = 0;
      last_zero_end[lane] = 0;
      last_zero_start[lane] = 0;
      earlier_zero_end[lane] = 0;
      search_floor[lane] = 0;
      candidate[lane] = -1;
      zeros_seen[lane] = 1'b0;
      arm_kind[lane] = ARM_NONE;
      arm_codeword[lane] = -1;
      tx_checks_on[lane] = 1'b0;
      watch_active[lane] = 1'b0;
      watch_found[lane] = 1'b0;
      watch_target[lane] = '0;
      anchors[lane] = 0;
      relocks[lane] = 0;
      hunt_bound[lane] = 1 << 30;
      epoch[lane] = 0;
      bits_checked[lane] = 0;
      stretch_first[lane] = 0.0;
      stretch_words[lane] = 0;
      stretch_number[lane] = -1;
      stretch_bit[lane] = -1;
      rate_span[lane] = 0.0;
      rate_words[lane] = 0;
      ranges[lane] = 0;
      range_open[lane] = 1'b0;
      ended[lane] = 1'b0;
      ended_time[lane] = 0.0;
      resumed[lane] = 1'b0;
      raw_regions[lane] = 0;
      raw_jumps[lane] = 0;
      deskewed_bits[lane] = 0;
      repeats[lane] = 0;
      raw_bits_checked[lane] = 0;
      never_locks[lane] = 1'b0;
      hunt_floor[lane] = 0;
      raw_next[lane] = -1;
      raw_gap[lane] = 1'b0;
      raw_paused[lane] = 1'b0;
      raw_resumes[lane] = 0;
      zero_words[lane] = 0;
      pauses[lane] = 0;
      pause_due[lane] = 0;
      resume_due[lane] = 0;
      pause_codeword[lane] = -1;
      loss_open[lane] = 1'b0;
      loss_early[lane] = 1'b0;
      ended_early[lane] = 1'b0;
      release_seen[lane] = 1'b0;
      release_edges[lane] = 0;
      release_time[lane] = 0.0;
      reset_lock[lane] = -1;
      receive_open[lane] = 1'b0;
      underflow_excuse[lane] = -1;
      pending_lock[lane] = -1;
      first_pending[lane] = 1'b0;
      follow_on[lane] = 1'b0;
      follow_ended[lane] = 1'b0;
      follow_need[lane] = NEED_UNKNOWN;
      follows[lane] = 0;
      reaches[lane] = 0;
      receive_fall[lane] = -1;
      prefix_armed[lane] = 1'b0;
      prefix_on[lane] = 1'b0;
      prefix_closed[lane] = 1'b0;
      prefix_first[lane] = 0;
      prefix_next[lane] = 0;
      prefix_fall[lane] = -1;
      prefixes[lane] = 0;
      lock_watch[lane] = -1;
      lock_fall[lane] = -1;
      short_lock[lane] = -1;
      short_tails[lane] = 0;
      respace_trials[lane] = 0;
      respace_gained[lane] = 0;
      respace_edges[lane] = 0;
      respace_kept[lane] = 0;
      lock_first_bit[lane] = -1;
      lock_next_bit[lane] = -1;
      lock_ended[lane] = 1'b0;
      locks_judged[lane] = 0;
      losses_planned[lane] = 0;
      losses_judged[lane] = 0;
      resume_times[lane].delete();
      allow_now[lane] = ALLOW_START;
      allow_since[lane] = ALLOW_START;
      settle[lane] = -1;
      lock_expected[lane] = 1'b0;
      lock_window[lane] = 1'b0;
      lock_lost_seen[lane] = 1'b0;
      count_exact[lane] = 1'b1;
      disruptions[lane] = 0;
      for (int r = 0; r < 4; r++) sums[lane][r] = 0;
      for (int p = 0; p < 4; p++) one_run[lane][p] = 0;
      for (int c = 0; c < MAX_CODEWORDS; c++) begin
        latency[lane][c] = -1.0;
        latency_epoch[lane][c] = -1;
      end
      for (int w = 0; w < HISTORY_WORDS; w++) begin
        history[lane][w] = '0;
        history_time[lane][w] = 0.0;
      end
    end

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    scan_clk = (test_name == "scan");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9411;
    ppm = (test_name == "slow") ? -100.0 : 100.0;
    watchdog_ns = WATCHDOG_NS;
    if (test_name == "restart") watchdog_ns = RESTART_WATCHDOG_NS;
    if (test_name == "errors") watchdog_ns = RESPACE_WATCHDOG_NS;
    case (test_name)
      "workload": case_set = "work";
      "slow": case_set = "brief";
      "resets", "lanes", "errors": case_set = test_name;
      "hunt": case_set = "brief";
      "scan": case_set = "work";
      "offsets": case_set = "lanes";
      "receive": case_set = "work";
      "events": case_set = "brief";
      "ppm": case_set = "work";
      "restart": case_set = "lanes";
      default: fail({"unknown test ", test_name});
    endcase
    $display("run %s: case set %s, core %0.4f ns, rx and tx %0.6f ns (%0.0f ppm)%s", test_name, case_set, core_period,
             ppm_period(ppm), ppm, (test_name == "ppm") ? " on lanes 0 and 2, the other sign on lanes 1 and 3" : "");
    load_cases();
    for (int lane = 0; lane < LANES; lane++) begin
      marker_header[lane] = tx_serial[lane][0];
      plan_break(lane, end_break);
    end
    if (test_name == "hunt") prepare_hunt();
    if (test_name == "offsets") prepare_offsets();
    if (test_name == "receive") prepare_receive();
    if (test_name == "restart") prepare_restart();
    if (test_name == "errors") prepare_respace();
    for (int lane = 0; lane < LANES; lane++) begin
      first_exact[lane] = {lane_map[lane][3], lane_map[lane][2], lane_map[lane][1], lane_map[lane][0]} != IDENTITY_MAP;
      for (int p = 0; p < 4; p++) if (skew[lane][p] != 0) first_exact[lane] = 1'b1;
    end
    ppm_run = test_name == "ppm";
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ppm[lane] = ppm;
      if (ppm_run) lane_ppm[lane] = (lane % 2 == 0) ? PPM_OFFSET : -PPM_OFFSET;
      lane_period[lane] = ppm_period(lane_ppm[lane]);
    end
    rx_period = ppm_period(ppm);

    // release every domain
    #20.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
      @(negedge tx_clk[lane]);
      tx_rst_n[lane] = 1'b1;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_checks_on = 1'b1;
    #30.0;
    for (int lane = 0; lane < LANES; lane++) tx_checks_on[lane] = 1'b1;

    // marker spacing through the ring
    ring_write(REG_SPACING, 32'(spacing));
    wait_not_busy(1, "configuration");
    for (int lane = 0; lane < LANES; lane++) hunt_from_now(lane);
    if (test_name == "hunt") begin
      hunt_bound[0] = hunt_floor[0];
      rx_reset_at_word[1] = 30 * LANE_BITS / 32;
      rx_reset_request[1] = 3;
    end
    check_registers();
    snap_enable = 1'b1;
    if (test_name == "scan") begin
      scan_sequence();
      wait (!finished);
    end
    if (test_name == "events") begin
      events_sequence();
      wait (!finished);
    end

    // run plan
    if (mid_break > 0) begin
      wait (rx_index[0] > (mid_break - 3 * spacing) * LANE_BITS / 32);
      for (int lane = 0; lane < LANES; lane++) plan_break(lane, mid_break);
      if (test_name == "lanes" || test_name == "errors") begin
        wait (rx_index[0] > (mid_break - 2 * spacing) * LANE_BITS / 32);
        pause_snapshots();
      end
      wait (rx_index[0] > (mid_break + 1) * LANE_BITS / 32);
      for (int lane = 0; lane < LANES; lane++) plan_break(lane, end_break);
      if (test_name == "lanes") wide_spacing_hold();
    end
    if (rx_reset_word > 0) begin
      rx_reset_at_word[0] = rx_reset_word - 2;
      watch_target[0] = rx_words[0][rx_reset_word];
      watch_active[0] = 1'b1;
      count_exact[0] = 1'b0;
      rx_reset_request[0] = 16;
      wait (rx_reset_request[0] == 0);
    end
    if (tx_reset_codeword > 0) begin
      wait (rx_index[0] >= tx_reset_codeword * LANE_BITS / 32);
      tx_reset_request[2] = 16;
      wait (tx_reset_request[2] == 0);
    end
    if (core_reset_codeword > 0) begin
      wait (rx_index[0] >= core_reset_codeword * LANE_BITS / 32);
      core_reset(24, 1'b1);
    end
    if (test_name == "resets") begin
      wait (rx_index[0] >= (core_reset_codeword + COMMAND_RESET_LEAD) * LANE_BITS / 32);
      command_snapshots = snapshots;
      wait (snapshots > command_snapshots || finished);
      core_reset(COMMAND_RESET_LENGTH, 1'b1, 1'b1);
    end
    if (ring_reset_codeword > 0) begin
      wait (rx_index[0] >= ring_reset_codeword * LANE_BITS / 32);
      pause_snapshots();
      ring_reset_sequence();
      snap_enable = 1'b1;
    end

    if (test_name == "offsets") begin
      offsets_sequence();
      wait (!finished);
    end

    if (test_name == "receive") begin
      -> receive_start;
      for (int i = 0; i < RECEIVE_RESETS; i++) begin
        receive_reset(RECEIVE_LANE[i], RECEIVE_LENGTH[i], (RECEIVE_FIRST + 4 * spacing * (i / 4)) * LANE_BITS / 32 + 30 * (i % 4),
                      RECEIVE_FIRST + 4 * spacing * (i / 4) + 3 + spacing);
      end
      close_start = 1'b1;
      for (int lane = 0; lane < LANES; lane++) wait (close_done[lane] || finished);
    end

    if (test_name == "restart") begin
      -> receive_start;
      restart_start = 1'b1;
      for (int lane = 0; lane < LANES; lane++) wait (restart_done[lane] || finished);
    end

    if (test_name == "errors") respace_sequence();

    if (test_name == "hunt") wait (rx_reset_request[1] == 0);
    for (int lane = 0; lane < LANES; lane++) wait (ended[lane] || never_locks[lane]);
    if (rx_reset_word > 0 && !watch_found[0]) fail("the first rx word accepted after rx reset never reached tx");
    if (tx_reset_codeword > 0 && !resumed[2]) fail("lane 2 did not resume after tx reset");
    if (test_name == "receive" && receive_checked != RECEIVE_RESETS + CLOSE_EVENTS + SHORT_PAIRS) begin
      fail($sformatf("only %0d of %0d rx resets were followed by a relock or a lock", receive_checked,
                     RECEIVE_RESETS + CLOSE_EVENTS + SHORT_PAIRS));
    end
    if (test_name == "receive" && follows.sum() != RECEIVE_RESETS + CLOSE_EVENTS + SHORT_PAIRS) begin
      fail($sformatf("the rx stream was followed after %0d of %0d rx resets", follows.sum(), RECEIVE_RESETS + CLOSE_EVENTS + SHORT_PAIRS));
    end
    if (test_name == "receive" && locks_judged.sum() != CLOSE_EVENTS - CLOSE_PAIRS) begin
      fail($sformatf("the lock codeword was judged for %0d of %0d rx resets after a lock", locks_judged.sum(), CLOSE_EVENTS - CLOSE_PAIRS));
    end
    if (test_name == "receive" && prefixes.sum() != CLOSE_PAIRS + SHORT_PAIRS) begin
      fail($sformatf("the rx stream between two rx resets was judged for %0d of %0d pairs", prefixes.sum(), CLOSE_PAIRS + SHORT_PAIRS));
    end
    if (test_name == "restart") check_restarts();
    if (test_name == "errors") check_respace();
    finish_run();
  end

  // WATCHDOG
  real watchdog_ns;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: mode %0d, %0d anchors, rx word %0d, %0d bits checked", lane, mode[lane], anchors[lane],
               rx_index[lane], bits_checked[lane]);
    end
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
  end

endmodule
