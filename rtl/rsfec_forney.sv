// Pipelined Forney evaluator, one root a cycle, value = x^30 * Omega_high(x) / Lambda_odd(x).
module rsfec_forney
  import rsfec_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               load,
  input  logic                               load_bank,
  input  logic [MAX_ERRORS:0][9:0]           load_lambda,
  input  logic [MAX_ERRORS-1:0][9:0]         load_omega,

  input  logic                               root_valid,
  input  logic [2:0]                         root_sequence,
  input  logic [3:0]                         root_ordinal,
  input  logic [9:0]                         root_position,
  input  symbol_t                            root_base,       // x at the first position of the cycle
  input  symbol_t                            root_step,       // alpha^(position - first position)

  output logic                               value_valid,
  output logic [2:0]                         value_sequence,
  output logic [3:0]                         value_ordinal,
  output logic [9:0]                         value_position,
  output symbol_t                            value_data
);

  localparam int HORNER_STAGES = 7;
  localparam int ODD_TERMS = (MAX_ERRORS + 1) / 2;

  // FIELD HELPERS
  function automatic symbol_t gf_square(input symbol_t a);
    logic [2*SYMBOL_BITS-2:0] spread;
    spread = '0;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      spread[2*i] = a[i];
    end
    for (int i = 2*SYMBOL_BITS-2; i >= SYMBOL_BITS; i--) begin
      if (spread[i]) begin
        spread = spread ^ ({{(SYMBOL_BITS-2){1'b0}}, PRIMITIVE} << (i - SYMBOL_BITS));
      end
    end
    return spread[SYMBOL_BITS-1:0];
  endfunction

  function automatic symbol_t gf_power_of_two(input symbol_t a, input int squarings);
    symbol_t result;
    result = a;
    for (int i = 0; i < squarings; i++) begin
      result = gf_square(result);
    end
    return result;
  endfunction

  // COEFFICIENT BANKS
  // Two banks, selected by the codeword sequence bit, because the last roots of one codeword can still be
  // in the pipeline when the next codeword's pass has loaded new coefficients.
  symbol_t lambda_odd [2][ODD_TERMS];
  symbol_t omega [2][MAX_ERRORS];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < ODD_TERMS; j++) begin
        lambda_odd[load_bank][j] <= load_lambda[2*j+1];
      end
      for (int i = 0; i < MAX_ERRORS; i++) begin
        omega[load_bank][i] <= load_omega[i];
      end
    end
  end

  // LOCATION
  logic       locate_valid;
  logic [2:0] locate_sequence;
  logic [3:0] locate_ordinal;
  logic [9:0] locate_position;
  symbol_t    locate_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locate_valid <= 1'b0;
    end else begin
      locate_valid <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    locate_sequence <= root_sequence;
    locate_ordinal  <= root_ordinal;
    locate_position <= root_position;
    locate_x        <= gf_mul(root_base, root_step);
  end

  // HORNER EVALUATION IN y = x^2
  // even = Omega_even(y), odd = Omega_odd(y) / x, lower = Lambda_odd(y) / x
  logic       horner_valid [HORNER_STAGES];
  logic [2:0] horner_sequence [HORNER_STAGES];
  logic [3:0] horner_ordinal [HORNER_STAGES];
  logic [9:0] horner_position [HORNER_STAGES];
  symbol_t    horner_x [HORNER_STAGES];
  symbol_t    horner_y [HORNER_STAGES];
  symbol_t    horner_even [HORNER_STAGES];
  symbol_t    horner_odd [HORNER_STAGES];
  symbol_t    horner_lower [HORNER_STAGES];

  for (genvar h = 0; h < HORNER_STAGES; h++) begin : g_horner
    logic       in_valid;
    logic [2:0] in_sequence;
    logic [3:0] in_ordinal;
    logic [9:0] in_position;
    symbol_t    in_x;
    symbol_t    y;
    symbol_t    even;
    symbol_t    odd;
    symbol_t    lower;
    logic       bank;

    if (h == 0) begin : g_first
      assign in_valid    = locate_valid;
      assign in_sequence = locate_sequence;
      assign in_ordinal  = locate_ordinal;
      assign in_position = locate_position;
      assign in_x        = locate_x;
      assign y           = gf_square(locate_x);
      assign bank        = locate_sequence[0];
      assign even  = gf_mul(omega[bank][14], y) ^ omega[bank][12];
      assign lower = gf_mul(lambda_odd[bank][7], y) ^ lambda_odd[bank][6];
      assign odd   = omega[bank][13];
    end else begin : g_next
      assign in_valid    = horner_valid[h-1];
      assign in_sequence = horner_sequence[h-1];
      assign in_ordinal  = horner_ordinal[h-1];
      assign in_position = horner_position[h-1];
      assign in_x        = horner_x[h-1];
      assign y           = horner_y[h-1];
      assign bank        = horner_sequence[h-1][0];
      assign even  = gf_mul(horner_even[h-1], y) ^ omega[bank][12-2*h];
      assign lower = gf_mul(horner_lower[h-1], y) ^ lambda_odd[bank][6-h];
      assign odd   = gf_mul(horner_odd[h-1], y) ^ omega[bank][13-2*h];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        horner_valid[h] <= 1'b0;
      end else begin
        horner_valid[h] <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      horner_sequence[h] <= in_sequence;
      horner_ordinal[h]  <= in_ordinal;
      horner_position[h] <= in_position;
      horner_x[h]        <= in_x;
      horner_y[h]        <= y;
      horner_even[h]     <= even;
      horner_odd[h]      <= odd;
      horner_lower[h]    <= lower;
    end
  end

  // NUMERATOR AND INVERSE
  // Inverse by Itoh-Tsujii, a^-1 = (a^511)^2 with a^511 from a^3, a^15 and a^255.
  localparam int LAST = HORNER_STAGES - 1;
  localparam int TAIL_STAGES = 4;

  logic       tail_valid [TAIL_STAGES];
  logic [2:0] tail_sequence [TAIL_STAGES];
  logic [3:0] tail_ordinal [TAIL_STAGES];
  logic [9:0] tail_position [TAIL_STAGES];
  symbol_t    tail_base [TAIL_STAGES];        // Lambda_odd(x) / x
  symbol_t    tail_power [TAIL_STAGES];       // base^3, ^15, ^255, ^511
  symbol_t    tail_numerator [TAIL_STAGES];
  symbol_t    tail_x [4];                     // x, x^4, x^8, x^16
  symbol_t    tail_x_low;                     // x^5
  symbol_t    tail_x_high;                    // x^24
  symbol_t    tail_scale;                     // x^29

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TAIL_STAGES; s++) begin
        tail_valid[s] <= 1'b0;
      end
    end else begin
      tail_valid[0] <= horner_valid[LAST];
      for (int s = 1; s < TAIL_STAGES; s++) begin
        tail_valid[s] <= tail_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_sequence[0]  <= horner_sequence[LAST];
    tail_ordinal[0]   <= horner_ordinal[LAST];
    tail_position[0]  <= horner_position[LAST];
    tail_base[0]      <= horner_lower[LAST];
    tail_power[0]     <= gf_mul(gf_square(horner_lower[LAST]), horner_lower[LAST]);
    tail_numerator[0] <= horner_even[LAST] ^ gf_mul(horner_x[LAST], horner_odd[LAST]);
    tail_x[0]         <= horner_x[LAST];
    tail_x[1]         <= gf_power_of_two(horner_x[LAST], 2);
    tail_x[2]         <= gf_power_of_two(horner_x[LAST], 3);
    tail_x[3]         <= gf_power_of_two(horner_x[LAST], 4);

    for (int s = 1; s < TAIL_STAGES; s++) begin
      tail_sequence[s] <= tail_sequence[s-1];
      tail_ordinal[s]  <= tail_ordinal[s-1];
      tail_position[s] <= tail_position[s-1];
      tail_base[s]     <= tail_base[s-1];
    end

    tail_power[1]     <= gf_mul(gf_power_of_two(tail_power[0], 2), tail_power[0]);
    tail_x_low        <= gf_mul(tail_x[0], tail_x[1]);
    tail_x_high       <= gf_mul(tail_x[2], tail_x[3]);
    tail_numerator[1] <= tail_numerator[0];

    tail_power[2]     <= gf_mul(gf_power_of_two(tail_power[1], 4), tail_power[1]);
    tail_scale        <= gf_mul(tail_x_low, tail_x_high);
    tail_numerator[2] <= tail_numerator[1];

    tail_power[3]     <= gf_mul(gf_square(tail_power[2]), tail_base[2]);
    tail_numerator[3] <= gf_mul(tail_scale, tail_numerator[2]);
  end

  // VALUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= tail_valid[TAIL_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    value_sequence <= tail_sequence[TAIL_STAGES-1];
    value_ordinal  <= tail_ordinal[TAIL_STAGES-1];
    value_position <= tail_position[TAIL_STAGES-1];
    value_data     <= gf_mul(tail_numerator[TAIL_STAGES-1], gf_square(tail_power[TAIL_STAGES-1]));
  end

endmodule
