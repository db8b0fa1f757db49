// Transmit multiplexer and 160-to-128 gearbox: puts each word's symbols back on their bit positions.
module rsfec_tx_path
  import rsfec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_flags_t          in_flags,   // only the lane map is used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 out_valid,
  output logic [RX_BITS-1:0]   out_data
);

  localparam int LANE_BITS = WORD_BITS / 4;
  localparam int CHUNK_BITS = 32;
  localparam int IN_CHUNKS = WORD_BITS / CHUNK_BITS;
  localparam int OUT_CHUNKS = RX_BITS / CHUNK_BITS;
  localparam int SLOTS = 16;

  // BIT MULTIPLEXING
  // Stream bit 4m+p carries bit m of FEC lane map[p], which is word bit 10(4(m/10) + map[p]) + m%10.
  logic [WORD_BITS-1:0] stream;

  for (genvar p = 0; p < 4; p++) begin : g_position
    logic [1:0] lane;
    assign lane = in_flags.lane_map[2*p +: 2];
    for (genvar m = 0; m < LANE_BITS; m++) begin : g_bit
      localparam int GROUP = SYMBOL_BITS * 4 * (m / SYMBOL_BITS) + m % SYMBOL_BITS;
      logic [3:0] choice;
      for (genvar l = 0; l < 4; l++) begin : g_lane
        assign choice[l] = in_data[GROUP + SYMBOL_BITS*l];
      end
      assign stream[4*m + p] = choice[lane];
    end
  end

  // GEARBOX QUEUE
  // The queue holds 32-bit chunks from slot 4*read_quad on. A word adds five chunks, an output takes four,
  // and the output may take chunks of the word arriving in the same cycle. Sixteen slots absorb a run of up
  // to 16 words on consecutive cycles.
  logic [SLOTS-1:0][CHUNK_BITS-1:0]    slot;
  logic [IN_CHUNKS-1:0][CHUNK_BITS-1:0] chunk;
  logic [1:0]                          read_quad;
  logic [4:0]                          count;       // chunks held, 0 to 16
  logic [3:0]                          write_slot;
  logic                                take;

  assign chunk = stream;
  assign write_slot = {read_quad, 2'b00} + count[3:0];
  assign take = in_valid || (count >= 5'd4);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [3:0] offset;

    assign offset = 4'(k) - write_slot;

    always_ff @(posedge clk) begin
      if (in_valid && (offset < 4'(IN_CHUNKS))) begin
        slot[k] <= chunk[offset[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_quad <= '0;
      count     <= '0;
    end else begin
      if (take) begin
        read_quad <= read_quad + 2'd1;
      end
      count <= count + (in_valid ? 5'd5 : 5'd0) - (take ? 5'd4 : 5'd0);
    end
  end

  // OUTPUT
  logic [OUT_CHUNKS-1:0][CHUNK_BITS-1:0] head;

  always_comb begin
    for (int q = 0; q < OUT_CHUNKS; q++) begin
      if (5'(q) < count) begin
        head[q] = slot[{read_quad, 2'(q)}];
      end else begin
        head[q] = chunk[3'(q) - count[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= head;
  end

endmodule
