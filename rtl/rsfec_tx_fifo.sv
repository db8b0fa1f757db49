// Transmit elastic buffer from core_clk to tx_clk that restarts half full after every break in the stream.
module rsfec_tx_fifo
  import rsfec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [RX_BITS-1:0] in_data,
  input  logic               in_last,     // the reader pauses after this word
  input  logic               restart,     // core-side break: lock change or receive restart
  output logic               overflow,
  output logic               underflow,
  output logic               refill,
  input  logic               tx_clk,
  input  logic               tx_rst_n,
  output logic [RX_BITS-1:0] tx_data
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = $clog2(ENTRIES) + 1;
  localparam int RESET_DELAY = 4;
  localparam int HOLD_CYCLES = 8;
  localparam int SETTLE_CYCLES = 7;
  localparam int ARM_CYCLES = 3;

  // The reader resumes when its synchronized view holds three words. The view lags the write pointer by two
  // to three tx cycles, and the gearbox can deliver those words in bursts, so with a view of two the true
  // level could start as low as three and the view later reach zero with words still held.
  localparam logic [POINTER_BITS-1:0] RESUME_LEVEL = POINTER_BITS'(3);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int b = POINTER_BITS - 2; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray[b];
    end
    return value;
  endfunction

  // WRITE SIDE (core_clk)

  // Pointer reset delay
  // The write pointer is cleared four core cycles after write_on falls, so the reader has already stopped
  // trusting the synchronized pointer when it jumps.
  logic [RESET_DELAY-1:0] core_reset_history;
  logic                   write_reset_n;

  always_ff @(posedge clk) begin
    core_reset_history <= {core_reset_history[RESET_DELAY-2:0], rst_n};
  end

  assign write_reset_n = core_reset_history[RESET_DELAY-1];

  // Synchronizers from the tx side
  pointer_t read_gray;
  pointer_t read_gray_seen;
  pointer_t read_pointer_seen;
  logic     reading;             // tx side: reader owns the pointers and may read
  logic     reading_seen;
  logic     tx_alive;            // tx side: out of reset and re-synchronized once
  logic     tx_alive_seen;

  rsfec_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

  rsfec_sync u_reading_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reading),
    .q    (reading_seen)
  );

  rsfec_sync u_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_alive),
    .q    (tx_alive_seen)
  );

  assign read_pointer_seen = from_gray(read_gray_seen);

  // Write enable
  // write_on drops for HOLD_CYCLES on a core reset, a restart request or an overflow. The reader takes
  // the low level as its own restart request. After a last word the writer drains: it writes nothing until
  // the reader has sent that word and stopped, so that the word leaves before the refill pause.
  logic                             write_on;
  logic                             draining;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold_count;
  pointer_t                         write_pointer;
  pointer_t                         write_gray;
  pointer_t                         write_level;
  logic                             accept;
  logic                             write;
  logic                             overflow_event;

  assign write_level = write_pointer - read_pointer_seen;
  assign accept = in_valid && write_on && reading_seen && !draining;
  assign write = accept && !write_level[POINTER_BITS-1];
  assign overflow_event = accept && write_level[POINTER_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_on   <= 1'b0;
      hold_count <= HOLD_CYCLES[$bits(hold_count)-1:0];
      overflow   <= 1'b0;
    end else begin
      overflow <= overflow_event;
      if (restart || overflow_event) begin
        write_on   <= 1'b0;
        hold_count <= HOLD_CYCLES[$bits(hold_count)-1:0];
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end else begin
        write_on <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || overflow_event || !reading_seen) begin
      draining <= 1'b0;
    end else if (write && in_last) begin
      draining <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // Storage
  // One clock gate per entry replaces the enable multiplexer of its 128 flops.
  logic [ENTRIES-1:0]              entry_clk;
  logic [ENTRIES-1:0][RX_BITS-1:0] entry;
  logic [ENTRIES-1:0]              entry_last;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               enable;
    logic [RX_BITS-1:0] stored;
    logic               stored_last;

    assign enable = write && (write_pointer[POINTER_BITS-2:0] == ($clog2(ENTRIES))'(e));

    rsfec_clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .scan_en  (scan_en),
      .clk_gated(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored      <= in_data;
      stored_last <= in_last;
    end

    assign entry[e] = stored;
    assign entry_last[e] = stored_last;
  end

  // READ SIDE (tx_clk)

  logic [RESET_DELAY-1:0] tx_reset_history;
  logic                   read_reset_n;

  always_ff @(posedge tx_clk) begin
    tx_reset_history <= {tx_reset_history[RESET_DELAY-2:0], tx_rst_n};
  end

  assign read_reset_n = tx_reset_history[RESET_DELAY-1];

  // Synchronizers from the core side
  pointer_t write_gray_seen;
  pointer_t write_pointer_seen;
  logic     write_on_seen;

  rsfec_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  rsfec_sync u_write_on_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (write_on),
    .q    (write_on_seen)
  );

  assign write_pointer_seen = from_gray(write_gray_seen);

  // Reader states
  // PAUSE waits until the writer has stopped and its pointer has settled, then takes that pointer. ARM lets
  // the new read pointer settle in the core domain before the writer may use it. FILL waits for the resume
  // level, and READ reads on every cycle.
  typedef enum logic [1:0] {
    PAUSE,
    ARM,
    FILL,
    READ
  } reader_state_t;

  reader_state_t                       state;
  logic [$clog2(SETTLE_CYCLES+1)-1:0]  wait_count;
  pointer_t                            read_pointer;
  pointer_t                            read_level;
  logic                                jump;
  logic                                read;
  logic                                read_last;
  logic                                underflow_event;
  logic                                refill_event;

  assign read_level = write_pointer_seen - read_pointer;
  assign jump = (state == PAUSE) && write_on_seen && (wait_count == SETTLE_CYCLES[$bits(wait_count)-1:0]);
  assign read = write_on_seen && (((state == FILL) && (read_level >= RESUME_LEVEL))
                                  || ((state == READ) && (read_level != '0)));
  assign read_last = read && entry_last[read_pointer[POINTER_BITS-2:0]];
  assign underflow_event = write_on_seen && (state == READ) && (read_level == '0);
  assign refill_event = write_on_seen && (state == FILL) && (read_level >= RESUME_LEVEL);

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      state      <= PAUSE;
      wait_count <= '0;
      reading    <= 1'b0;
      tx_alive   <= 1'b0;
    end else if (!write_on_seen || underflow_event || read_last) begin
      state      <= PAUSE;
      wait_count <= '0;
      reading    <= 1'b0;
    end else begin
      case (state)
        PAUSE: begin
          wait_count <= wait_count + 1'b1;
          if (jump) begin
            state      <= ARM;
            wait_count <= '0;
          end
        end
        ARM: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == ARM_CYCLES[$bits(wait_count)-1:0]) begin
            state    <= FILL;
            reading  <= 1'b1;
            tx_alive <= 1'b1;
          end
        end
        FILL: begin
          if (read) begin
            state <= READ;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (jump) begin
      read_pointer <= write_pointer_seen;
      read_gray    <= write_gray_seen;
    end else if (read) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  // Entries are written at least two tx cycles before the synchronized write pointer covers them, so the
  // read multiplexer samples stable data.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_data <= '0;
    end else if (read) begin
      tx_data <= entry[read_pointer[POINTER_BITS-2:0]];
    end else begin
      tx_data <= '0;
    end
  end

  // STATUS INTO core_clk
  // The toggles are cleared with the delayed tx reset, after tx_alive has fallen, core ignores tx status
  // while tx_alive is low, and it also ignores the first cycles after its own reset. These masks are
  // redundant, because rsfec_pulse_sync never makes up an event from a reset on either side.
  logic underflow_pulse;
  logic refill_pulse;

  rsfec_pulse_sync u_underflow_sync (
    .src_clk  (tx_clk),
    .src_rst_n(read_reset_n),
    .src_pulse(underflow_event),
    .dst_clk  (clk),
    .dst_rst_n(rst_n),
    .dst_pulse(underflow_pulse)
  );

  rsfec_pulse_sync u_refill_sync (
    .src_clk  (tx_clk),
    .src_rst_n(read_reset_n),
    .src_pulse(refill_event),
    .dst_clk  (clk),
    .dst_rst_n(rst_n),
    .dst_pulse(refill_pulse)
  );

  assign underflow = underflow_pulse && tx_alive_seen && (&core_reset_history);
  assign refill = refill_pulse && tx_alive_seen && (&core_reset_history);

endmodule
