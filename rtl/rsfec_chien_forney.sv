// Chien search at P positions a cycle, root queue, Forney unit and error list of one lane.
module rsfec_chien_forney
  import rsfec_pkg::*;
#(
  parameter int P = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          kes_valid,
  input  logic                          kes_skip,
  input  logic [MAX_ERRORS:0][9:0]      kes_lambda,
  input  logic [MAX_ERRORS-1:0][9:0]    kes_omega,

  input  logic                          rd_start,
  input  logic                          rd_valid,
  input  logic [5:0]                    rd_index,
  output logic                          ev_valid,
  output logic [159:0]                  ev_data,
  output logic [5:0]                    ev_index,
  output logic                          ev_invert,

  output logic                          dec_valid,
  output logic                          dec_skip,
  output logic                          dec_uncorrectable,
  output logic [3:0]                    dec_symbols,
  output logic                          dec_late
);

  localparam int CYCLES = (CODE_SYMBOLS + P - 1) / P;
  localparam int FIRST_EXPONENT = 1023 - (CODE_SYMBOLS - 1);
  localparam int LAST_WIDTH = CODE_SYMBOLS - (CYCLES - 1) * P;
  localparam int STEP_BITS = $clog2(P);
  localparam int QUEUE_DEPTH = 16;

  // PASS CONTROL
  logic       searching;
  logic [5:0] cycle;
  logic [2:0] sequence_count;
  logic [2:0] pass_sequence;
  logic       pass_skip;
  logic       pass_fault;
  logic [4:0] pass_degree;
  symbol_t    constant_term;
  symbol_t    locator_term [MAX_ERRORS];

  logic [4:0] kes_degree;

  always_comb begin
    kes_degree = '0;
    for (int i = 1; i <= MAX_ERRORS; i++) begin
      if (kes_lambda[i] != '0) begin
        kes_degree = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching      <= 1'b0;
      cycle          <= '0;
      sequence_count <= '0;
    end else if (kes_valid) begin
      searching      <= 1'b1;
      cycle          <= '0;
      sequence_count <= sequence_count + 3'd1;
    end else if (searching) begin
      cycle <= cycle + 6'd1;
      if (cycle == 6'(CYCLES - 1)) begin
        searching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kes_valid) begin
      pass_sequence <= sequence_count;
      pass_skip     <= kes_skip;
      pass_fault    <= (kes_lambda[0] == '0);  // length check failed in the key equation
      pass_degree   <= kes_degree;
      constant_term <= kes_lambda[0];
    end
  end

  // LOCATOR TERMS
  // locator_term[i-1] = lambda_i * x^i at the first position of the current cycle
  for (genvar i = 1; i <= MAX_ERRORS; i++) begin : g_term
    localparam symbol_t START = gf_alpha(FIRST_EXPONENT * i);
    localparam symbol_t ADVANCE = gf_alpha(P * i);

    always_ff @(posedge clk) begin
      if (kes_valid) begin
        locator_term[i-1] <= gf_mul(kes_lambda[i], START);
      end else if (searching) begin
        locator_term[i-1] <= gf_mul(locator_term[i-1], ADVANCE);
      end
    end
  end

  // EVALUATION
  // The sum is registered as two halves, terms 0..7 and 8..15, and the halves are added in the detection
  // stage.
  localparam int HALF = MAX_ERRORS / 2;

  symbol_t    evaluation_low [P];
  symbol_t    evaluation_high [P];
  logic       evaluate_valid;
  logic       evaluate_last;
  logic [5:0] evaluate_cycle;
  logic [9:0] evaluate_offset;
  logic [2:0] evaluate_sequence;
  logic       evaluate_enable;

  for (genvar p = 0; p < P; p++) begin : g_position
    symbol_t product [MAX_ERRORS];
    symbol_t low;
    symbol_t high;

    for (genvar i = 1; i <= MAX_ERRORS; i++) begin : g_product
      localparam symbol_t STEP = gf_alpha(i * p);
      assign product[i-1] = gf_mul(locator_term[i-1], STEP);
    end

    always_comb begin
      low  = constant_term;
      high = '0;
      for (int i = 0; i < MAX_ERRORS; i++) begin
        if (i < HALF) begin
          low = low ^ product[i];
        end else begin
          high = high ^ product[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      evaluation_low[p]  <= low;
      evaluation_high[p] <= high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
    end else begin
      evaluate_valid <= searching && !kes_valid;
    end
  end

  always_ff @(posedge clk) begin
    evaluate_last     <= (cycle == 6'(CYCLES - 1));
    evaluate_cycle    <= cycle;
    evaluate_offset   <= 10'(cycle * P);
    evaluate_sequence <= pass_sequence;
    evaluate_enable   <= !pass_skip && !pass_fault;
  end

  // ROOT DETECTION
  logic [P-1:0] root_found;
  logic [4:0]   found_count;
  logic [P-1:0] root_mask;
  logic [4:0]   mask_count;
  logic         detect_valid;
  logic         detect_last;
  logic [5:0]   detect_cycle;
  logic [9:0]   detect_offset;
  logic [2:0]   detect_sequence;

  always_comb begin
    found_count = '0;
    for (int p = 0; p < P; p++) begin
      root_found[p] = evaluate_enable && (evaluation_low[p] == evaluation_high[p])
                      && (!evaluate_last || (p < LAST_WIDTH));
      found_count   = found_count + 5'(root_found[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= evaluate_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_mask       <= root_found;
    mask_count      <= found_count;
    detect_last     <= evaluate_last;
    detect_cycle    <= evaluate_cycle;
    detect_offset   <= evaluate_offset;
    detect_sequence <= evaluate_sequence;
  end

  // DECISION
  logic [4:0] root_count;
  logic [4:0] total_count;

  assign total_count = root_count + mask_count;

  always_ff @(posedge clk) begin
    if (kes_valid) begin
      root_count <= '0;
    end else if (detect_valid) begin
      root_count <= total_count;
    end
  end

  logic       decision_valid;
  logic [2:0] decision_sequence;
  logic       decision_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= detect_valid && detect_last;
    end
  end

  // Skip and fault were captured at the start of the pass and hold until the next kes_valid, which cannot
  // arrive before the decision.
  always_ff @(posedge clk) begin
    decision_sequence      <= detect_sequence;
    decision_uncorrectable <= !pass_skip && (pass_fault || (total_count != pass_degree));
    dec_skip               <= pass_skip;
    dec_symbols            <= (!pass_skip && !pass_fault && (total_count == pass_degree)) ? total_count[3:0] : 4'd0;
  end

  assign dec_valid         = decision_valid;
  assign dec_uncorrectable = decision_uncorrectable;

  // ROOT QUEUE
  // One entry per search cycle with roots. A locator has at most 15 roots and the Forney unit takes one a
  // cycle, so 16 entries also cover the tail of one codeword overlapping the start of the next.
  logic [P-1:0]     queue_mask [QUEUE_DEPTH];
  logic [5:0]       queue_cycle [QUEUE_DEPTH];
  logic [9:0]       queue_offset [QUEUE_DEPTH];
  logic [2:0]       queue_sequence [QUEUE_DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic             queue_empty;
  logic             push;
  logic             pop;

  logic             queue_first [QUEUE_DEPTH];
  logic [4:0]       queue_count [QUEUE_DEPTH];
  logic             pass_pushed;
  logic             first_push;

  assign push        = detect_valid && (root_mask != '0);
  assign queue_empty = (write_pointer == read_pointer);
  assign first_push  = (detect_cycle == '0) || !pass_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pushed <= 1'b0;
    end else if (detect_valid) begin
      pass_pushed <= push || (pass_pushed && (detect_cycle != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_mask[write_pointer[3:0]]     <= root_mask;
      queue_cycle[write_pointer[3:0]]    <= detect_cycle;
      queue_offset[write_pointer[3:0]]   <= detect_offset;
      queue_sequence[write_pointer[3:0]] <= detect_sequence;
      queue_first[write_pointer[3:0]]    <= first_push;
      queue_count[write_pointer[3:0]]    <= mask_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // ROOT SELECTION
  // The head register holds the roots of one queue entry not yet sent. One root a cycle leaves it, lowest
  // position first, and the next entry is loaded in the cycle its last root leaves. The root count is kept
  // with the mask so that the load does not wait for the priority logic.
  logic [P-1:0]         head_mask;
  logic [4:0]           head_count;
  logic [9:0]           head_offset;      // first position of the entry's cycle
  logic [5:0]           head_cycle;
  logic [2:0]           head_sequence;
  logic                 head_fresh;       // first root of the pass still in the head
  logic [P-1:0]         below;
  logic [P-1:0]         lowest;
  logic [P-1:0]         rest;
  logic [STEP_BITS-1:0] lowest_step;
  symbol_t              lowest_power;
  logic                 emit;
  logic                 load;
  logic [3:0]           ordinal;
  logic [3:0]           next_ordinal;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < P; p++) begin
      below[p] = seen;
      seen     = seen | head_mask[p];
    end
  end

  assign lowest = head_mask & ~below;
  assign rest   = head_mask & ~lowest;
  assign emit   = (head_count != '0);
  assign load   = (head_count <= 5'd1) && !queue_empty;
  assign pop    = load;

  symbol_t step_power [P];

  for (genvar p = 0; p < P; p++) begin : g_step
    localparam symbol_t STEP = gf_alpha(p);
    assign step_power[p] = STEP;
  end

  always_comb begin
    lowest_step  = '0;
    lowest_power = '0;
    for (int p = 0; p < P; p++) begin
      if (lowest[p]) begin
        lowest_step  = STEP_BITS'(p);
        lowest_power = lowest_power | step_power[p];
      end
    end
  end

  assign next_ordinal = head_fresh ? 4'd0 : ordinal + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_mask  <= '0;
      head_count <= '0;
      ordinal    <= '0;
    end else begin
      head_mask  <= load ? queue_mask[read_pointer[3:0]] : rest;
      head_count <= load ? queue_count[read_pointer[3:0]] : head_count - 5'(emit);
      if (emit) begin
        ordinal <= next_ordinal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_offset   <= queue_offset[read_pointer[3:0]];
      head_cycle    <= queue_cycle[read_pointer[3:0]];
      head_sequence <= queue_sequence[read_pointer[3:0]];
      head_fresh    <= queue_first[read_pointer[3:0]];
    end else if (emit) begin
      head_fresh <= 1'b0;
    end
  end

  // ROOT LOCATION
  symbol_t    base_power [CYCLES];
  logic       root_valid;
  logic [2:0] root_sequence;
  logic [3:0] root_ordinal;
  logic [9:0] root_position;
  symbol_t    root_base;
  symbol_t    root_step;

  for (genvar c = 0; c < CYCLES; c++) begin : g_base
    localparam symbol_t BASE = gf_alpha(FIRST_EXPONENT + c * P);
    assign base_power[c] = BASE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    root_sequence <= head_sequence;
    root_ordinal  <= next_ordinal;
    root_position <= head_offset + 10'(lowest_step);
    root_base     <= base_power[head_cycle];
    root_step     <= lowest_power;
  end

  // FORNEY UNIT
  logic       value_valid;
  logic [2:0] value_sequence;
  logic [3:0] value_ordinal;
  logic [9:0] value_position;
  symbol_t    value_data;

  rsfec_forney u_forney (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (kes_valid),
    .load_bank     (sequence_count[0]),
    .load_lambda   (kes_lambda),
    .load_omega    (kes_omega),
    .root_valid    (root_valid),
    .root_sequence (root_sequence),
    .root_ordinal  (root_ordinal),
    .root_position (root_position),
    .root_base     (root_base),
    .root_step     (root_step),
    .value_valid   (value_valid),
    .value_sequence(value_sequence),
    .value_ordinal (value_ordinal),
    .value_position(value_position),
    .value_data    (value_data)
  );

  // ERROR LIST
  rsfec_error_list u_error_list (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .value_valid           (value_valid),
    .value_sequence        (value_sequence),
    .value_ordinal         (value_ordinal),
    .value_position        (value_position),
    .value_data            (value_data),
    .decision_valid        (decision_valid),
    .decision_sequence     (decision_sequence),
    .decision_skip         (dec_skip),
    .decision_uncorrectable(decision_uncorrectable),
    .rd_start              (rd_start),
    .rd_valid              (rd_valid),
    .rd_index              (rd_index),
    .ev_valid              (ev_valid),
    .ev_data               (ev_data),
    .ev_index              (ev_index),
    .ev_invert             (ev_invert),
    .late                  (dec_late)
  );

endmodule
