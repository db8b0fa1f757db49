// Delay line and correction of one lane: stores framed words and applies the error vectors on readout.
module rsfec_correct
  import rsfec_pkg::*;
#(
  parameter int READOUT_DELAY = 132   // must equal READOUT_DELAY of rsfec_lane
) (
  input  logic         clk,
  input  logic         core_rst_n,       // raw port reset
  input  logic         test_mode,

  input  logic         cw_valid,
  input  logic [159:0] cw_data,
  input  logic [FLAG_BITS-1:0] cw_flags,

  input  logic         ev_valid,
  input  logic [159:0] ev_data,
  input  logic [5:0]   ev_index,
  input  logic         ev_invert,

  output logic         cd_valid,
  output logic [159:0] cd_data,
  output logic [FLAG_BITS-1:0] cd_flags,

  output logic         line_overflow,    // write into a full line, word dropped
  output logic         line_underflow,   // read of an empty line
  output logic         index_mismatch    // stored index differs from ev_index on a locked word
);

  localparam int DEPTH = 128;
  localparam int HEADERS = 20;
  localparam int MARKER_HEADERS = 5;
  localparam int HEADER_SPACING = 257;

  // Occupancy seen at a read counts the words written in the READOUT_DELAY + 1 cycles that start with the
  // write of the word being read. At 5 words in 8 cycles that is 0.625 (D + 1) words, and the slack covers
  // the receive buffer refill (8 entries), the gearbox residue and a framing restart.
  localparam int OCCUPANCY_SLACK = 12;
  localparam int OCCUPANCY_MAX = (5 * (READOUT_DELAY + 1) + 7) / 8 + OCCUPANCY_SLACK;

  // LOCAL RESET
  // Each correction channel synchronizes the core reset itself, because one synchronizer in the west strip
  // could not reach the far channel's pointers within a core cycle.
  logic rst_n;

  rsfec_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // HEADER MASK
  function automatic logic [WORD_BITS-1:0] header_mask(input logic [5:0] index, input logic marker);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int k = 0; k < HEADERS; k++) begin
      if (index == 6'((HEADER_SPACING * k) / WORD_BITS) && !(marker && k < MARKER_HEADERS)) begin
        mask[(HEADER_SPACING * k) % WORD_BITS] = 1'b1;
      end
    end
    return mask;
  endfunction

  // INPUT REGISTERS
  logic         write_valid;
  logic [159:0] write_data;
  logic [FLAG_BITS-1:0] write_flags;
  logic         read_valid;
  logic [159:0] read_error;
  logic [5:0]   read_index;
  logic         read_invert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= cw_valid;
      read_valid  <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data  <= cw_data;
    write_flags <= cw_flags;
    read_error  <= ev_data;
    read_index  <= ev_index;
    read_invert <= ev_invert;
  end

  // POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] occupancy;
  logic       line_full;
  logic       line_empty;
  logic       write_accept;
  logic       read_accept;

  assign occupancy    = write_pointer - read_pointer;
  assign line_full    = occupancy == 8'(DEPTH);
  assign line_empty   = occupancy == 8'd0;
  assign write_accept = write_valid && !line_full;
  assign read_accept  = read_valid && !line_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_accept) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // STORAGE
  logic [WORD_BITS+FLAG_BITS-1:0] stored_word;

  rsfec_delay_ram u_ram (
    .clk          (clk),
    .write_enable (write_accept),
    .write_address(write_pointer[6:0]),
    .write_data   ({write_flags, write_data}),
    .read_enable  (read_accept),
    .read_address (read_pointer[6:0]),
    .read_data    (stored_word)
  );

  // READ ALIGNMENT
  logic         stored_valid;
  logic         stored_present;
  logic [159:0] stored_error;
  logic [5:0]   stored_expected_index;
  logic         stored_invert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid   <= 1'b0;
      stored_present <= 1'b0;
    end else begin
      stored_valid   <= read_valid;
      stored_present <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    stored_error          <= read_error;
    stored_expected_index <= read_index;
    stored_invert         <= read_invert;
  end

  // CORRECTION
  word_flags_t          stored_flags;
  logic [WORD_BITS-1:0] stored_data;
  logic [WORD_BITS-1:0] invert_mask;

  assign stored_flags = word_flags_t'(stored_word[WORD_BITS +: FLAG_BITS]);
  assign stored_data  = stored_word[WORD_BITS-1:0];
  assign invert_mask  = (stored_invert && stored_flags.locked) ?
                        header_mask(stored_flags.index, stored_flags.marker) : '0;

  // An underflowed read still returns a word so that the lane keeps its output rate, but its data is zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
    end else begin
      cd_valid <= stored_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_present) begin
      cd_data  <= stored_data ^ stored_error ^ invert_mask;
      cd_flags <= stored_flags;
    end else begin
      cd_data  <= '0;
      cd_flags <= '0;
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_overflow  <= 1'b0;
      line_underflow <= 1'b0;
      index_mismatch <= 1'b0;
    end else begin
      line_overflow  <= write_valid && line_full;
      line_underflow <= read_valid && line_empty;
      index_mismatch <= stored_present && stored_flags.locked && stored_flags.index != stored_expected_index;
    end
  end

  // OCCUPANCY WINDOW
  // The raw port reset guards the check too, because the synchronized reset holds any value until the
  // port reset has reached it, and a gate-level run starts from random register contents.
  occupancy_window : assert property (@(posedge clk)
    !core_rst_n || !rst_n || !read_valid || (occupancy >= 8'd1 && occupancy <= 8'(OCCUPANCY_MAX)));

endmodule
