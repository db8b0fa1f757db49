// Readout pacing of one lane: replays the framed-word schedule a fixed number of cycles later.
module rsfec_readout
  import rsfec_pkg::*;
#(
  parameter int DELAY = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,    // framed word accepted
  input  logic       in_start,    // word 0 of a locked codeword
  output logic       rd_valid,
  output logic       rd_start,
  output logic [5:0] rd_index
);

  // SCHEDULE DELAY
  logic [DELAY-2:0] valid_line;
  logic [DELAY-2:0] start_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      start_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAY-3:0], in_valid};
      start_line <= {start_line[DELAY-3:0], in_valid && in_start};
    end
  end

  // WORD INDEX
  // The index is counted here rather than carried along the delay, so the top's index check compares two
  // independent sources.
  logic       line_valid;
  logic       line_start;
  logic [5:0] count;
  logic [5:0] next_index;

  assign line_valid = valid_line[DELAY-2];
  assign line_start = start_line[DELAY-2];
  assign next_index = line_start ? 6'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      rd_valid <= 1'b0;
      rd_start <= 1'b0;
      rd_index <= '0;
    end else begin
      rd_valid <= line_valid;
      rd_start <= line_valid && line_start;
      if (line_valid) begin
        rd_index <= next_index;
        count    <= (next_index == 6'(CODEWORD_WORDS - 1)) ? 6'd0 : next_index + 6'd1;
      end
    end
  end

endmodule
