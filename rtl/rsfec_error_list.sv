// Double-buffered error list with the readout that expands it into error vectors.
module rsfec_error_list
  import rsfec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          value_valid,
  input  logic [2:0]    value_sequence,
  input  logic [3:0]    value_ordinal,
  input  logic [9:0]    value_position,
  input  symbol_t       value_data,

  input  logic          decision_valid,
  input  logic [2:0]    decision_sequence,
  input  logic          decision_skip,
  input  logic          decision_uncorrectable,

  input  logic          rd_start,
  input  logic          rd_valid,
  input  logic [5:0]    rd_index,
  output logic          ev_valid,
  output logic [159:0]  ev_data,
  output logic [5:0]    ev_index,
  output logic          ev_invert,
  output logic          late
);

  // BUFFERS
  // Codeword n owns buffer n[0]. The first write of a new owner clears the buffer, so an entry left from
  // an older codeword is never read. The readout of codeword n must therefore end before the first write
  // of codeword n+2. If it does not, the rest of that readout is all zero rather than wrong.
  logic [2:0] owner [2];
  logic       done [2];
  logic       skip [2];
  logic       uncorrectable [2];
  logic       entry_valid [2][MAX_ERRORS];
  logic [9:0] entry_position [2][MAX_ERRORS];
  symbol_t    entry_value [2][MAX_ERRORS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       value_hit;
    logic       decision_hit;
    logic       renew;
    logic [2:0] new_owner;

    assign value_hit    = value_valid && (value_sequence[0] == 1'(b));
    assign decision_hit = decision_valid && (decision_sequence[0] == 1'(b));
    assign new_owner    = value_hit ? value_sequence : decision_sequence;
    assign renew        = (value_hit || decision_hit) && (new_owner != owner[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner[b] <= 3'(b) + 3'd6;
        done[b]  <= 1'b0;
        for (int e = 0; e < MAX_ERRORS; e++) begin
          entry_valid[b][e] <= 1'b0;
        end
      end else begin
        if (renew) begin
          owner[b] <= new_owner;
          done[b]  <= 1'b0;
          for (int e = 0; e < MAX_ERRORS; e++) begin
            entry_valid[b][e] <= 1'b0;
          end
        end
        if (value_hit) begin
          entry_valid[b][value_ordinal] <= 1'b1;
        end
        if (decision_hit) begin
          done[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (value_hit) begin
        entry_position[b][value_ordinal] <= value_position;
        entry_value[b][value_ordinal]    <= value_data;
      end
      if (decision_hit) begin
        skip[b]          <= decision_skip;
        uncorrectable[b] <= decision_uncorrectable;
      end
    end
  end

  // READOUT SELECTION
  // rd_start takes the next codeword in order. If it has not been decided, that codeword is passed over
  // and reads as zero, so that later codewords stay aligned with their readout. The codeword ends with
  // its word 33, and the unlocked words that may follow before the next rd_start read as zero.
  logic [2:0] read_sequence;
  logic [2:0] current_sequence;
  logic       current_valid;
  logic       take;
  logic [2:0] select_sequence;
  logic       select_valid;
  logic       buffer;
  logic       usable;

  // read_sequence is always current_sequence + 1, so the buffer select is one XOR with rd_start.
  assign take            = done[read_sequence[0]] && (owner[read_sequence[0]] == read_sequence);
  assign select_sequence = rd_start ? read_sequence : current_sequence;
  assign select_valid    = rd_start ? take : current_valid;
  assign buffer          = current_sequence[0] ^ rd_start;
  assign usable          = select_valid && (owner[buffer] == select_sequence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sequence    <= '0;
      current_sequence <= 3'd7;
      current_valid    <= 1'b0;
      late             <= 1'b0;
    end else begin
      late <= rd_start && !take;
      if (rd_start) begin
        read_sequence    <= read_sequence + 3'd1;
        current_sequence <= read_sequence;
        current_valid    <= take;
      end else if (rd_valid && rd_index == 6'(CODEWORD_WORDS - 1)) begin
        current_valid <= 1'b0;
      end
    end
  end

  // EXPANSION
  // The word index is compared in both buffers before the buffer select, which then only steers the
  // match, slot and value of each entry.
  logic [159:0] vector;
  logic         hit [MAX_ERRORS];
  logic [3:0]   slot [MAX_ERRORS];
  symbol_t      value [MAX_ERRORS];

  always_comb begin
    for (int e = 0; e < MAX_ERRORS; e++) begin
      logic [1:0] word_hit;
      for (int b = 0; b < 2; b++) begin
        word_hit[b] = entry_valid[b][e] && (entry_position[b][e][9:4] == rd_index);
      end
      hit[e]   = word_hit[buffer];
      slot[e]  = entry_position[buffer][e][3:0];
      value[e] = entry_value[buffer][e];
    end
  end

  always_comb begin
    vector = '0;
    for (int s = 0; s < WORD_SYMBOLS; s++) begin
      for (int e = 0; e < MAX_ERRORS; e++) begin
        if (hit[e] && (slot[e] == 4'(s))) begin
          vector[10*s +: 10] = vector[10*s +: 10] | value[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_index  <= rd_index;
    ev_data   <= (rd_valid && usable && !skip[buffer] && !uncorrectable[buffer]) ? vector : '0;
    ev_invert <= rd_valid && usable && !skip[buffer] && uncorrectable[buffer];
  end

endmodule
