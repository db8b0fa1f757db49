// Receive elastic buffer that carries 128-bit words from rx_clk into core_clk.
module rsfec_rx_fifo (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         restart,    // stream discontinuity, core pulse
  output logic         overflow,   // core pulse
  output logic         underflow   // core pulse
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // WRITE SIDE
  logic [3:0] stop_shift;
  logic       write_enable;
  logic       writing;      // registered copy of write_enable for the core side
  logic       cleared;      // the pointer was cleared in the last reset
  logic [2:0] resume_shift;
  logic [3:0] write_ptr;
  logic [3:0] write_gray;
  logic [3:0] write_next;

  assign write_next = write_ptr + 4'd1;

  // Writing stops at the first reset edge, but the pointer is cleared only after four reset
  // cycles, so the core side has already seen writing low and never uses a jumping pointer.
  // Writing resumes with the word at the first edge after the reset. A clear at the last reset
  // edge may not have settled in the core domain when the reader takes its start pointer, so
  // cleared tells the reader to start at entry 0 instead. It is held for three cycles of writing,
  // which covers the reader's start.
  assign write_enable = rx_rst_n;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      writing      <= 1'b0;
      stop_shift   <= {stop_shift[2:0], 1'b1};
      resume_shift <= '0;
      if (stop_shift[3]) begin
        write_ptr  <= '0;
        write_gray <= '0;
        cleared    <= 1'b1;
      end else if (!stop_shift[0]) begin
        cleared    <= 1'b0;
      end
    end else begin
      writing      <= write_enable;
      stop_shift   <= '0;
      resume_shift <= {resume_shift[1:0], 1'b1};
      if (resume_shift[2]) begin
        cleared <= 1'b0;
      end
      if (write_enable) begin
        write_ptr  <= write_next;
        write_gray <= binary_to_gray(write_next);
      end
    end
  end

  // STORAGE
  logic [127:0] entry_word [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    rsfec_clock_gate u_gate (
      .clk      (rx_clk),
      .enable   (write_enable && write_ptr[2:0] == entry),
      .scan_en  (scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= rx_data;
    end

    assign entry_word[entry] = word;
  end

  // OVERFLOW CHECK
  logic [3:0] read_gray;
  logic       reading;
  logic [3:0] read_gray_rx;
  logic       reading_rx;
  logic       reading_rx_seen;
  logic [3:0] fill_rx;
  logic       overflow_rx;

  rsfec_sync #(.WIDTH(4)) u_read_sync (
    .clk  (rx_clk),
    .rst_n(rx_rst_n),
    .d    (read_gray),
    .q    (read_gray_rx)
  );

  rsfec_sync u_reading_sync (
    .clk  (rx_clk),
    .rst_n(rx_rst_n),
    .d    (reading),
    .q    (reading_rx)
  );

  assign fill_rx = write_ptr - gray_to_binary(read_gray_rx);

  // The read pointer is trusted one cycle after the reader is seen running, which covers the
  // skew between the two synchronizers when the reader jumps.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      reading_rx_seen <= 1'b0;
      overflow_rx     <= 1'b0;
    end else begin
      reading_rx_seen <= reading_rx;
      overflow_rx     <= writing && reading_rx && reading_rx_seen && fill_rx >= 4'(DEPTH);
    end
  end

  logic overflow_core;

  rsfec_pulse_sync u_overflow_sync (
    .src_clk  (rx_clk),
    .src_rst_n(rx_rst_n),
    .src_pulse(overflow_rx),
    .dst_clk  (core_clk),
    .dst_rst_n(core_rst_n),
    .dst_pulse(overflow_core)
  );

  // READ SIDE
  logic [3:0] write_gray_core;
  logic       writing_core;
  logic       cleared_core;
  logic [3:0] write_binary_core;
  logic       writing_last;
  logic [3:0] read_ptr;
  logic [3:0] fill;
  logic       start;
  logic       resync;
  logic       read;

  // The write pointer is synchronized through a core reset as well, so the stopped reader can
  // keep following it and the writer never sees a stale read pointer.
  rsfec_sync #(.WIDTH(4)) u_write_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (write_gray),
    .q    (write_gray_core)
  );

  rsfec_sync u_writing_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (writing),
    .q    (writing_core)
  );

  // cleared changes at least one rx cycle before writing rises, so it is never seen later
  rsfec_sync u_cleared_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (cleared),
    .q    (cleared_core)
  );

  assign write_binary_core = gray_to_binary(write_gray_core);
  assign fill   = write_binary_core - read_ptr;
  assign start  = !reading && writing_core;
  assign resync = reading && fill > 4'd8;
  assign read   = reading && fill != 4'd0 && fill <= 4'd8;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writing_last <= 1'b0;
      reading      <= 1'b0;
      out_valid    <= 1'b0;
      restart      <= 1'b0;
      overflow     <= 1'b0;
      underflow    <= 1'b0;
    end else begin
      writing_last <= writing_core;
      out_valid    <= read;
      restart      <= (writing_last && !writing_core) || resync;
      overflow     <= overflow_core;
      underflow    <= resync;
      if (!writing_core) begin
        reading <= 1'b0;
      end else if (start) begin
        reading <= 1'b1;
      end
    end
  end

  // A stopped reader, also under core reset, follows the write pointer, so it restarts from
  // there and the read pointer never jumps while the writer checks it. The pointer and writing
  // change on the same rx edge and may be seen one core cycle apart, so the reader follows the
  // pointer one cycle late and stops when writing is seen. It then holds the pointer from before
  // the first new write and reads that word first. After a reset that cleared the pointer that
  // word is in entry 0.
  logic [3:0] write_gray_last;

  always_ff @(posedge core_clk) begin
    write_gray_last <= write_gray_core;
  end

  always_ff @(posedge core_clk) begin
    if (resync) begin
      read_ptr  <= write_binary_core;
      read_gray <= write_gray_core;
    end else if (start && cleared_core) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (!reading && !writing_core) begin
      read_ptr  <= gray_to_binary(write_gray_last);
      read_gray <= write_gray_last;
    end else if (read) begin
      read_ptr  <= read_ptr + 4'd1;
      read_gray <= binary_to_gray(read_ptr + 4'd1);
    end
  end

  // READ DATA
  logic read_clk;

  rsfec_clock_gate u_read_gate (
    .clk      (core_clk),
    .enable   (read),
    .scan_en  (scan_en),
    .clk_gated(read_clk)
  );

  always_ff @(posedge read_clk) begin
    out_data <= entry_word[read_ptr[2:0]];
  end

endmodule
