// Transmit multiplexer and 160-to-128 gearbox: puts each word's symbols back on their bit positions.
module rsfec_tx_path
  import rsfec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_flags_t          in_flags,   // lane map, filler and closing are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]           drop,       // newest chunks to discard, in a refill pause only
  output logic                 out_valid,
  output logic [RX_BITS-1:0]   out_data,
  output logic                 out_last    // ends the stream before a refill pause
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
  logic [SLOTS-1:0]                    slot_filler;
  logic [SLOTS-1:0]                    slot_end;
  logic [IN_CHUNKS-1:0][CHUNK_BITS-1:0] chunk;
  logic [IN_CHUNKS-1:0]                chunk_filler;
  logic [IN_CHUNKS-1:0]                chunk_end;     // last chunk of a closing word
  logic [1:0]                          read_quad;
  logic [4:0]                          count;       // chunks held, 0 to 16
  logic [3:0]                          write_slot;
  logic                                take;

  assign chunk = stream;
  assign chunk_filler = {IN_CHUNKS{in_flags.filler}};
  assign chunk_end = {in_flags.closing, {(IN_CHUNKS-1){1'b0}}};
  assign write_slot = {read_quad, 2'b00} + count[3:0];
  assign take = in_valid || (count >= 5'd4);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [3:0] offset;

    assign offset = 4'(k) - write_slot;

    always_ff @(posedge clk) begin
      if (in_valid && (offset < 4'(IN_CHUNKS))) begin
        slot[k]        <= chunk[offset[2:0]];
        slot_filler[k] <= chunk_filler[offset[2:0]];
        slot_end[k]    <= chunk_end[offset[2:0]];
      end
    end
  end

  // Chunk drop
  // A drop waits until enough chunks are held, which takes a cycle or two in the refill pause.
  logic [1:0] drop_pending;
  logic [4:0] count_next;
  logic       dropping;

  assign count_next = count + (in_valid ? 5'd5 : 5'd0) - (take ? 5'd4 : 5'd0);
  assign dropping = (drop_pending | drop) != 2'd0 && count_next >= {3'd0, drop_pending | drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_quad    <= '0;
      count        <= '0;
      drop_pending <= '0;
    end else begin
      if (take) begin
        read_quad <= read_quad + 2'd1;
      end
      count        <= count_next - (dropping ? {3'd0, drop_pending | drop} : 5'd0);
      drop_pending <= dropping ? 2'd0 : (drop_pending | drop);
    end
  end

  // OUTPUT
  // A transmit word that holds filler bits is dropped. The bits after the end of a closing word are sent
  // as zeros, because the refill pause follows that word.
  logic [OUT_CHUNKS-1:0][CHUNK_BITS-1:0] head;
  logic [OUT_CHUNKS-1:0]                 head_filler;
  logic [OUT_CHUNKS-1:0]                 head_end;
  logic [OUT_CHUNKS-1:0]                 head_kept;

  always_comb begin
    for (int q = 0; q < OUT_CHUNKS; q++) begin
      if (5'(q) < count) begin
        head[q]        = slot[{read_quad, 2'(q)}];
        head_filler[q] = slot_filler[{read_quad, 2'(q)}];
        head_end[q]    = slot_end[{read_quad, 2'(q)}];
      end else begin
        head[q]        = chunk[3'(q) - count[2:0]];
        head_filler[q] = chunk_filler[3'(q) - count[2:0]];
        head_end[q]    = chunk_end[3'(q) - count[2:0]];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < OUT_CHUNKS; q++) begin
      head_kept[q] = !(|(head_end & OUT_CHUNKS'((1 << q) - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= take && !(|head_filler);
      out_last  <= take && (|head_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < OUT_CHUNKS; q++) begin
      out_data[CHUNK_BITS*q +: CHUNK_BITS] <= head_kept[q] ? head[q] : '0;
    end
  end

endmodule
