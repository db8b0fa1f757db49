// Management ring node with the register map and the request-acknowledge crossings into the core domain.
module rsfec_ring_node (
  input  logic               ring_clk,
  input  logic               ring_rst_n,

  input  logic               ring_in_valid,
  input  logic               ring_in_write,
  input  logic               ring_in_ack,
  input  logic [15:0]        ring_in_addr,
  input  logic [31:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic               ring_out_write,
  output logic               ring_out_ack,
  output logic [15:0]        ring_out_addr,
  output logic [31:0]        ring_out_data,

  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic               snapshot,          // core pulse
  output logic [12:0]        cfg_spacing,       // core level
  output logic [2:0]         lane_select,       // ring domain, register of every lane's read word
  input  logic [3:0][31:0]   lane_words         // core domain, stable while no snapshot is pending
);

  localparam logic [7:0] NODE_WINDOW = 8'h40;
  localparam logic [31:0] NODE_ID = 32'h5253_4643;
  localparam logic [12:0] SPACING_RESET = 13'd4096;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SPACING = 8'h03;
  localparam logic [7:0] ADDR_LANES = 8'h10;

  // ADDRESS DECODE
  logic       serve;
  logic       serve_write;
  logic [7:0] offset;

  assign offset      = ring_in_addr[7:0];
  assign serve       = ring_in_valid && !ring_in_ack && ring_in_addr[15:8] == NODE_WINDOW;
  assign serve_write = serve && ring_in_write;

  // RING-SIDE HANDSHAKES
  logic        ring_up;
  logic        snap_request;
  logic        snap_accepted;
  logic        cfg_request;
  logic [12:0] spacing;
  logic        snap_acknowledge_ring;
  logic        cfg_acknowledge_ring;
  logic        snap_busy;
  logic        cfg_busy;

  assign snap_busy = snap_request ^ snap_acknowledge_ring;
  assign cfg_busy  = cfg_request ^ cfg_acknowledge_ring;

  // A command that arrives while its handshake is still busy is dropped. STATUS shows when to retry.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_up       <= 1'b0;
      snap_request  <= 1'b0;
      snap_accepted <= 1'b0;
      cfg_request   <= 1'b0;
      spacing       <= SPACING_RESET;
    end else begin
      ring_up <= 1'b1;
      if (serve_write && offset == ADDR_CONTROL && ring_in_data[0] && !snap_busy) begin
        snap_request  <= ~snap_request;
        snap_accepted <= 1'b1;
      end
      if (serve_write && offset == ADDR_SPACING && !cfg_busy) begin
        spacing     <= ring_in_data[12:0];
        cfg_request <= ~cfg_request;
      end
    end
  end

  // READ DATA
  // Each lane's counters return the snapshot register that lane_select names. Those are core-domain flops
  // read without a synchronizer. They have no reset and load only in the core cycle of a snapshot, so they
  // are sampled only after a first snapshot since the ring reset and while none is pending. They have then
  // been stable since before the acknowledgement, whatever the core reset does, and read as zero otherwise.
  logic [31:0] read_data;
  logic [7:0]  lane_offset;
  logic [1:0]  lane;
  logic [2:0]  lane_register;
  logic        lane_space;

  assign lane_offset   = offset - ADDR_LANES;
  assign lane          = lane_offset[4:3];
  assign lane_register = lane_offset[2:0];
  assign lane_space    = offset >= ADDR_LANES && lane_offset < 8'd32 && lane_register < 3'd5;
  assign lane_select   = lane_register;

  always_comb begin
    read_data = '0;
    if (offset == ADDR_ID) begin
      read_data = NODE_ID;
    end else if (offset == ADDR_STATUS) begin
      read_data = {30'd0, cfg_busy, snap_busy};
    end else if (offset == ADDR_SPACING) begin
      read_data = {19'd0, spacing};
    end else if (lane_space && snap_accepted && !snap_busy) begin
      read_data = lane_words[lane];
    end
  end

  // FRAME FORWARDING
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack   <= 1'b0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack   <= ring_in_ack || serve;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= (serve && !ring_in_write) ? read_data : ring_in_data;
    end
  end

  // CORE-SIDE HANDSHAKES
  // The core acts on a request edge only while the ring domain has been seen running for three cycles.
  // A ring reset returns both requests to zero, and the core follows that edge without acting on it. The
  // extra request stage makes sure a request edge is never seen ahead of the ring-running level.
  // During a core reset with the ring running, a request edge is held unacknowledged and acted on once the
  // core has left reset, so STATUS shows the command in progress until its snapshot or load is done.
  logic       ring_up_core;
  logic       ring_up_free;
  logic       follow;
  logic [1:0] ring_up_history;
  logic       ring_ok;
  logic [1:0] request_core;
  logic [1:0] request_late;
  logic       snap_seen;
  logic       cfg_seen;
  logic       cfg_loaded;
  logic       cfg_load;

  rsfec_sync u_sync_ring_up (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_up),
    .q    (ring_up_core)
  );

  rsfec_sync u_sync_ring_up_free (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (ring_up),
    .q    (ring_up_free)
  );

  rsfec_sync #(.WIDTH(2)) u_sync_request (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    ({cfg_request, snap_request}),
    .q    (request_core)
  );

  assign ring_ok  = ring_up_core && (&ring_up_history);
  assign snapshot = ring_ok && (request_late[0] != snap_seen);
  assign cfg_load = ring_ok && (request_late[1] != cfg_seen || !cfg_loaded);
  assign follow   = ring_ok || !ring_up_free;

  // The request stages and the acknowledge toggles have no core reset, while a core reset acts on the
  // ring-running history. An acknowledge toggle cleared by a short core reset would reach the ring as a
  // false acknowledge of a command accepted just then, ahead of its snapshot.
  always_ff @(posedge core_clk) begin
    request_late <= request_core;
    if (follow) begin
      snap_seen <= request_late[0];
      cfg_seen  <= request_late[1];
    end
  end

  // The spacing is loaded once after a core reset. A ring reset alone leaves the core value in place, so
  // traffic keeps its marker timing while the ring-side register shows 4096 until the next write.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_up_history <= '0;
      cfg_loaded      <= 1'b0;
      cfg_spacing     <= SPACING_RESET;
    end else begin
      ring_up_history <= {ring_up_history[0], ring_up_core};
      cfg_loaded      <= cfg_loaded || cfg_load;
      if (cfg_load) begin
        cfg_spacing <= spacing;
      end
    end
  end

  rsfec_sync #(.WIDTH(2)) u_sync_acknowledge (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    ({cfg_seen, snap_seen}),
    .q    ({cfg_acknowledge_ring, snap_acknowledge_ring})
  );

endmodule
