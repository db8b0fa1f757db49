// Saturating event counters and sticky status of one lane with a snapshot that clears them.
module rsfec_counters (
  input  logic        clk,
  input  logic        core_rst_n,        // raw port reset
  input  logic        test_mode,

  input  logic        sts_locked,
  input  logic        sts_event,
  input  logic        sts_uncorrectable,
  input  logic [3:0]  sts_symbols,
  input  logic [7:0]  sts_fault,
  input  logic        line_overflow,
  input  logic        line_underflow,
  input  logic        index_mismatch,

  input  logic        snapshot,          // copy live values to the snapshot and clear them

  input  logic [2:0]  read_select,       // ring domain, lane register 0 to 4
  output logic [31:0] read_word          // selected snapshot register, 0 above 4
);

  // LOCAL RESET
  // Each lane's counters synchronize the core reset themselves, because one synchronizer could not reach
  // the counters in four lane columns within a core cycle.
  logic rst_n;

  rsfec_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // INPUT REGISTERS
  logic       locked;
  logic       count_codeword;
  logic       count_corrected;
  logic       count_uncorrectable;
  logic [3:0] count_symbols;
  logic [10:0] status_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked              <= 1'b0;
      count_codeword      <= 1'b0;
      count_corrected     <= 1'b0;
      count_uncorrectable <= 1'b0;
      count_symbols       <= '0;
      status_events       <= '0;
    end else begin
      locked              <= sts_locked;
      count_codeword      <= sts_event;
      count_corrected     <= sts_event && !sts_uncorrectable && sts_symbols != 4'd0;
      count_uncorrectable <= sts_event && sts_uncorrectable;
      count_symbols       <= sts_event ? sts_symbols : 4'd0;
      status_events       <= {index_mismatch, line_underflow, line_overflow, sts_fault};
    end
  end

  // The ring node's snapshot pulse reaches every counter of four lanes, so each lane takes its own copy
  // one cycle later. The acknowledgement to the ring takes far longer than that cycle.
  // This stage has no reset, because the node's reset synchronizer can release its pulse a cycle after
  // this lane's synchronizer has entered reset. The pulse then still loads the snapshot registers, with
  // the cleared live values, and the acknowledged command is never left without a snapshot.
  logic take_snapshot;

  always_ff @(posedge clk) begin
    take_snapshot <= snapshot;
  end

  // SATURATING ADD
  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // LIVE COUNTERS
  // On a snapshot the live value restarts from this cycle's increment, so no event is lost or counted twice.
  logic [31:0] live_codewords;
  logic [31:0] live_corrected;
  logic [31:0] live_uncorrectable;
  logic [31:0] live_symbols;
  logic [10:0] live_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_codewords     <= '0;
      live_corrected     <= '0;
      live_uncorrectable <= '0;
      live_symbols       <= '0;
      live_status        <= '0;
    end else if (take_snapshot) begin
      live_codewords     <= {31'd0, count_codeword};
      live_corrected     <= {31'd0, count_corrected};
      live_uncorrectable <= {31'd0, count_uncorrectable};
      live_symbols       <= {28'd0, count_symbols};
      live_status        <= status_events;
    end else begin
      live_codewords     <= saturating_add(live_codewords, {3'd0, count_codeword});
      live_corrected     <= saturating_add(live_corrected, {3'd0, count_corrected});
      live_uncorrectable <= saturating_add(live_uncorrectable, {3'd0, count_uncorrectable});
      live_symbols       <= saturating_add(live_symbols, count_symbols);
      live_status        <= live_status | status_events;
    end
  end

  // SNAPSHOT
  // The ring reads these registers without a synchronizer, so they have no reset and change only in the
  // core cycle of a snapshot. A core reset would otherwise clear them at any phase of a ring read.
  logic [31:0] snap_codewords;
  logic [31:0] snap_corrected;
  logic [31:0] snap_uncorrectable;
  logic [31:0] snap_symbols;
  logic [11:0] snap_status;            // locked, faults [8:1], overflow, underflow, index mismatch

  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      snap_codewords     <= live_codewords;
      snap_corrected     <= live_corrected;
      snap_uncorrectable <= live_uncorrectable;
      snap_symbols       <= live_symbols;
      snap_status        <= {live_status, locked};
    end
  end

  // READ SELECT
  // No register stands between this multiplexer and the ring node's output register in the west strip. The
  // select follows the ring address within the ring cycle, and the snapshot registers are still while read.
  always_comb begin
    case (read_select)
      3'd0:    read_word = snap_codewords;
      3'd1:    read_word = snap_corrected;
      3'd2:    read_word = snap_uncorrectable;
      3'd3:    read_word = snap_symbols;
      3'd4:    read_word = {20'd0, snap_status};
      default: read_word = '0;
    endcase
  end

endmodule
