// Shared constants and GF(2^10) arithmetic of the RS(544,514) lane.
package rsfec_pkg;

  // CODE
  localparam int SYMBOL_BITS = 10;
  localparam int CODE_SYMBOLS = 544;
  localparam int PARITY_SYMBOLS = 30;
  localparam int MAX_ERRORS = 15;
  localparam int WORD_SYMBOLS = 16;
  localparam int WORD_BITS = 160;
  localparam int CODEWORD_WORDS = 34;
  localparam int RX_BITS = 128;
  localparam int FLAG_BITS = 18;
  localparam logic [10:0] PRIMITIVE = 11'h409;  // x^10 + x^3 + 1

  typedef logic [SYMBOL_BITS-1:0] symbol_t;

  // FLAGS OF A FRAMED WORD
  typedef struct packed {
    logic       filler;    // carries no stream bits, sent after a restart
    logic       closing;   // last word of a codeword framed under a lock that has ended
    logic [7:0] lane_map;  // FEC lane on bit position p at [2p+1:2p]
    logic       marker;    // codeword carries the marker group
    logic       locked;    // word framed under alignment lock
    logic [5:0] index;     // word of the codeword, 0 to 33
  } word_flags_t;

  localparam logic [7:0] IDENTITY_MAP = 8'b11_10_01_00;

  // ALIGNMENT MARKER
  localparam logic [23:0] MARKER_COMMON = 24'hC16821;
  localparam logic [7:0] MARKER_UNIQUE [4] = '{8'h17, 8'h2B, 8'h4D, 8'h8E};

  // GF(2^10) MULTIPLY
  function automatic symbol_t gf_mul(input symbol_t a, input symbol_t b);
    logic [2*SYMBOL_BITS-2:0] product;
    product = '0;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i]) begin
        product = product ^ ({{(SYMBOL_BITS-1){1'b0}}, a} << i);
      end
    end
    for (int i = 2*SYMBOL_BITS-2; i >= SYMBOL_BITS; i--) begin
      if (product[i]) begin
        product = product ^ ({{(SYMBOL_BITS-2){1'b0}}, PRIMITIVE} << (i - SYMBOL_BITS));
      end
    end
    return product[SYMBOL_BITS-1:0];
  endfunction

  // ALPHA^N, CONSTANT FUNCTION
  function automatic symbol_t gf_alpha(input int exponent);
    symbol_t value;
    int steps;
    steps = exponent % 1023;
    if (steps < 0) begin
      steps = steps + 1023;
    end
    value = 10'd1;
    for (int i = 0; i < steps; i++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? PRIMITIVE[9:0] : 10'd0);
    end
    return value;
  endfunction

endpackage
