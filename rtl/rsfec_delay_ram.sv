// Delay-line storage of one lane, 128 words of 178 bits in three register-file macros.
module rsfec_delay_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [177:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [177:0] read_data       // valid after the edge that samples read_enable
);

  localparam int BANKS = 3;
  localparam int BANK_BITS = 64;
  localparam int USED_BITS = 178;

  logic [BANKS*BANK_BITS-1:0] bank_write_data;
  logic [BANKS*BANK_BITS-1:0] bank_write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS*BANK_BITS-1:0] bank_read_data;   // top 14 bits never written
  /* verilator lint_on UNUSEDSIGNAL */

  // The top 14 bits of the last bank are never written, so their mask stays 0.
  assign bank_write_data = {{(BANKS*BANK_BITS-USED_BITS){1'b0}}, write_data};
  assign bank_write_mask = {{(BANKS*BANK_BITS-USED_BITS){1'b0}}, {USED_BITS{1'b1}}};

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    fakeregfile_128x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .ren_in   (read_enable),
      .wen_in   (write_enable),
      .raddr_in (read_address),
      .waddr_in (write_address),
      .wdata_in (bank_write_data[bank*BANK_BITS +: BANK_BITS]),
      .wmask_in (bank_write_mask[bank*BANK_BITS +: BANK_BITS]),
      .rdata_out(bank_read_data[bank*BANK_BITS +: BANK_BITS])
    );
  end

  assign read_data = bank_read_data[USED_BITS-1:0];

endmodule
