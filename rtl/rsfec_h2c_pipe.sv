// Two-stage retiming of the host-to-core bus across the block.
module rsfec_h2c_pipe #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage    <= in_data;
    out_data <= stage;
  end

endmodule
