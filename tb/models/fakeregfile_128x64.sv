// Behavioural model of the 128x64 two-port register-file macro for the project's own simulations.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word written at the same edge is undefined in the macro. The model returns X on the
  // bits being written and reports the access, so that a design relying on either order shows up.
  // The check assumes rclk and wclk are the same clock, as they are in this design.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        $error("fakeregfile_128x64: read and write of address %0d at the same edge", raddr_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
