// Syndrome accumulator of the RS(544,514) code, sixteen symbols a cycle.
module rsfec_syndrome
  import rsfec_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               in_valid,
  input  logic [WORD_BITS-1:0]               in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_flags_t                        in_flags,   // lane map and marker are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               in_abort,
  output logic                               syn_valid,
  output logic                               syn_skip,
  output symbol_t [PARITY_SYMBOLS-1:0]       syn_data
);

  localparam int ORDER = 1023;
  localparam int HALF_BITS = SYMBOL_BITS / 2;
  localparam int HALF_FORMS = 1 << HALF_BITS;
  localparam int PARTS = 2;
  localparam int PART_SYMBOLS = WORD_SYMBOLS / PARTS;
  localparam logic [5:0] LAST_INDEX = 6'(CODEWORD_WORDS - 1);

  // CONSTANT TABLES
  function automatic logic [ORDER-1:0][SYMBOL_BITS-1:0] power_table();
    logic [ORDER-1:0][SYMBOL_BITS-1:0] table_value;
    symbol_t value;
    value = 10'd1;
    for (int e = 0; e < ORDER; e++) begin
      table_value[e] = value;
      value = {value[8:0], 1'b0} ^ (value[9] ? PRIMITIVE[9:0] : 10'd0);
    end
    return table_value;
  endfunction

  localparam logic [ORDER-1:0][SYMBOL_BITS-1:0] POWER = power_table();

  // Bit b of the mask selects input bit b for output bit i of a product by alpha^exponent.
  function automatic logic [SYMBOL_BITS-1:0] product_mask(input int exponent, input int i);
    logic [SYMBOL_BITS-1:0] mask;
    for (int b = 0; b < SYMBOL_BITS; b++) begin
      mask[b] = POWER[(exponent + b) % ORDER][i % SYMBOL_BITS];
    end
    return mask;
  endfunction

  // Lower half of the set bits of a mask, the first operand of its form.
  function automatic int split_mask(input int mask);
    int weight;
    int taken;
    int result;
    weight = $countones(mask);
    taken = 0;
    result = 0;
    for (int b = 0; b < HALF_BITS; b++) begin
      if (mask[b] && (2 * taken < weight)) begin
        result = result | (1 << b);
        taken++;
      end
    end
    return result;
  endfunction

  // LINEAR FORMS OF THE RECEIVED SYMBOLS
  // Every output bit of a constant product is the XOR of one form of the low five bits and one of the high
  // five bits. Building all 31 forms of each half once is cheaper than flattening 480 constant multipliers,
  // and forms that no coefficient selects are removed in synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_SYMBOLS-1:0][HALF_FORMS-1:0] low_form;
  logic [WORD_SYMBOLS-1:0][HALF_FORMS-1:0] high_form;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < WORD_SYMBOLS; s++) begin : g_symbol
    assign low_form[s][0] = 1'b0;
    assign high_form[s][0] = 1'b0;
    for (genvar m = 1; m < HALF_FORMS; m++) begin : g_form
      localparam int FIRST = split_mask(m);
      if (FIRST == m) begin : g_bit
        assign low_form[s][m] = in_data[SYMBOL_BITS*s + $clog2(m)];
        assign high_form[s][m] = in_data[SYMBOL_BITS*s + HALF_BITS + $clog2(m)];
      end else begin : g_join
        assign low_form[s][m] = low_form[s][FIRST] ^ low_form[s][m ^ FIRST];
        assign high_form[s][m] = high_form[s][FIRST] ^ high_form[s][m ^ FIRST];
      end
    end
  end

  // WORD SUMS
  // Symbol 16w+s is weighted by alpha^(j(15-s)). The sum is registered in two halves to split the XOR depth.
  logic [PARTS-1:0][PARITY_SYMBOLS-1:0][SYMBOL_BITS-1:0] part_sum;
  logic [PARTS-1:0][PARITY_SYMBOLS-1:0][SYMBOL_BITS-1:0] part_sum_q;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar j = 0; j < PARITY_SYMBOLS; j++) begin : g_syndrome
      for (genvar i = 0; i < SYMBOL_BITS; i++) begin : g_bit
        logic [PART_SYMBOLS-1:0] term;
        for (genvar k = 0; k < PART_SYMBOLS; k++) begin : g_term
          localparam int S = p * PART_SYMBOLS + k;
          localparam logic [SYMBOL_BITS-1:0] MASK = product_mask(j * (WORD_SYMBOLS - 1 - S), i);
          assign term[k] = low_form[S][MASK[HALF_BITS-1:0]] ^ high_form[S][MASK[SYMBOL_BITS-1:HALF_BITS]];
        end
        assign part_sum[p][j][i] = ^term;
      end
    end
  end

  // CODEWORD TRACKING
  logic is_first;
  logic is_last;
  logic take;
  logic cut;
  logic active;

  assign is_first = in_flags.index == 6'd0;
  assign is_last = in_flags.index == LAST_INDEX;
  assign take = in_valid && in_flags.locked && (is_first || active);

  // An abort, or a new word 0, cuts the codeword in progress, unless this cycle's word completes it.
  assign cut = active && ((in_abort && !(take && is_last)) || (take && is_first));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (take) begin
      active <= !is_last;
    end else if (cut) begin
      active <= 1'b0;
    end
  end

  // SUM STAGE
  logic stage_valid;
  logic stage_first;
  logic stage_last;
  logic stage_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
      stage_skip  <= 1'b0;
    end else begin
      stage_valid <= take;
      stage_first <= take && is_first;
      stage_last  <= take && is_last;
      stage_skip  <= cut;
    end
  end

  always_ff @(posedge clk) begin
    part_sum_q <= part_sum;
  end

  // ACCUMULATOR
  logic [PARITY_SYMBOLS-1:0][SYMBOL_BITS-1:0] feedback;
  logic [PARITY_SYMBOLS-1:0][SYMBOL_BITS-1:0] next_syndrome;

  for (genvar j = 0; j < PARITY_SYMBOLS; j++) begin : g_accumulate
    for (genvar i = 0; i < SYMBOL_BITS; i++) begin : g_bit
      localparam logic [SYMBOL_BITS-1:0] MASK = product_mask(j * WORD_SYMBOLS, i);
      assign feedback[j][i] = ^(syn_data[j] & MASK);
    end
    always_comb begin
      next_syndrome[j] = stage_first ? '0 : feedback[j];
      for (int p = 0; p < PARTS; p++) begin
        next_syndrome[j] = next_syndrome[j] ^ part_sum_q[p][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      syn_data <= next_syndrome;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
      syn_skip  <= 1'b0;
    end else begin
      syn_valid <= stage_last || stage_skip;
      syn_skip  <= stage_skip;
    end
  end

endmodule
