// Reformulated inversionless Berlekamp-Massey solver, one iteration a cycle.
module rsfec_key_equation
  import rsfec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                syn_valid,
  input  logic                                syn_skip,
  input  logic [PARITY_SYMBOLS-1:0][9:0]      syn_data,
  output logic                                kes_valid,
  output logic                                kes_skip,
  output logic [MAX_ERRORS:0][9:0]            kes_lambda,
  output logic [MAX_ERRORS-1:0][9:0]          kes_omega
);

  localparam int ELEMENTS = 3 * MAX_ERRORS + 1;
  localparam int LAST_ITERATION = PARITY_SYMBOLS - 1;

  symbol_t           delta [ELEMENTS];
  symbol_t           theta [ELEMENTS];
  symbol_t           discrepancy [SYMBOL_BITS];  // delta_0 * alpha^j
  symbol_t           gamma [SYMBOL_BITS];        // gamma * alpha^j
  logic signed [6:0] order;                      // r - 2L, sign selects the update
  logic              update;
  logic [4:0]        iteration;
  logic              running;

  // BROADCAST OPERANDS
  // delta_0 and gamma reach all 46 elements, so both are kept as their ten multiples by alpha^j. Each
  // element then forms a product with AND gates and one XOR tree, and the broadcast starts at a register.
  function automatic void expand(input symbol_t value, output symbol_t multiple [SYMBOL_BITS]);
    for (int j = 0; j < SYMBOL_BITS; j++) begin
      multiple[j] = gf_mul(value, symbol_t'(1) << j);
    end
  endfunction

  function automatic symbol_t multiply(input symbol_t multiple [SYMBOL_BITS], input symbol_t value);
    symbol_t product;
    product = '0;
    for (int j = 0; j < SYMBOL_BITS; j++) begin
      product = product ^ (multiple[j] & {SYMBOL_BITS{value[j]}});
    end
    return product;
  endfunction

  // ITERATION
  symbol_t delta_next [ELEMENTS];

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    symbol_t upper;
    symbol_t initial_value;

    if (i == ELEMENTS - 1) begin : g_top
      assign upper = '0;
    end else begin : g_inner
      assign upper = delta[i+1];
    end

    if (i < PARITY_SYMBOLS) begin : g_syndrome
      assign initial_value = syn_data[i];
    end else if (i == ELEMENTS - 1) begin : g_one
      assign initial_value = symbol_t'(1);
    end else begin : g_zero
      assign initial_value = '0;
    end

    assign delta_next[i] = multiply(gamma, upper) ^ multiply(discrepancy, theta[i]);

    always_ff @(posedge clk) begin
      if (syn_valid) begin
        delta[i] <= initial_value;
        theta[i] <= initial_value;
      end else if (running) begin
        delta[i] <= delta_next[i];
        if (update) begin
          theta[i] <= upper;
        end
      end
    end
  end

  // CONTROL
  // The update select of the next iteration is registered with it, from the next delta_0 and order.
  logic signed [6:0] order_next;
  symbol_t           initial_discrepancy [SYMBOL_BITS];
  symbol_t           discrepancy_next [SYMBOL_BITS];
  symbol_t           unit [SYMBOL_BITS];

  assign order_next = update ? -order - 7'sd1 : order + 7'sd1;

  always_comb begin
    expand(syn_data[0], initial_discrepancy);
    expand(delta_next[0], discrepancy_next);
    expand(symbol_t'(1), unit);
  end

  always_ff @(posedge clk) begin
    if (syn_valid) begin
      discrepancy <= initial_discrepancy;
      gamma       <= unit;
      order       <= '0;
      update      <= (syn_data[0] != '0);
    end else if (running) begin
      discrepancy <= discrepancy_next;
      if (update) begin
        gamma <= discrepancy;
      end
      order  <= order_next;
      update <= (delta_next[0] != '0) && !order_next[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      iteration <= '0;
      kes_valid <= 1'b0;
      kes_skip  <= 1'b0;
    end else begin
      kes_valid <= running && (iteration == 5'(LAST_ITERATION));
      if (syn_valid) begin
        running   <= 1'b1;
        iteration <= '0;
        kes_skip  <= syn_skip;
      end else if (running) begin
        iteration <= iteration + 5'd1;
        if (iteration == 5'(LAST_ITERATION)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // DEGREE CHECK
  // The array keeps only lambda_0..15. A locator whose length L exceeds 15, or whose degree differs from
  // L, is reported by a zero lambda_0, which the inversionless update never produces otherwise.
  logic [4:0] degree;
  logic       length_fault;

  always_comb begin
    degree = '0;
    for (int i = 1; i <= MAX_ERRORS; i++) begin
      if (delta[MAX_ERRORS+i] != '0) begin
        degree = 5'(i);
      end
    end
  end

  assign length_fault = order[6] || ({1'b0, degree, 1'b0} + order != 7'sd30);

  // OUTPUT
  // kes_omega is the high-order evaluator, coefficients 30..44 of Lambda*S. The Forney unit multiplies by
  // x^30 at the root to get the conventional value.
  for (genvar i = 0; i <= MAX_ERRORS; i++) begin : g_lambda
    if (i == 0) begin : g_constant
      assign kes_lambda[i] = length_fault ? '0 : delta[MAX_ERRORS];
    end else begin : g_term
      assign kes_lambda[i] = delta[MAX_ERRORS+i];
    end
  end

  for (genvar i = 0; i < MAX_ERRORS; i++) begin : g_omega
    assign kes_omega[i] = delta[i];
  end

endmodule
