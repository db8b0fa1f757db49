include = "signoff/rsfec_lane.limits.toml"
design = "designs/rsfec_lane.json"

[files]
synth = "build/rsfec_lane/1_synth.v"
odb = "build/rsfec_lane/9_final.odb"
gds = "build/rsfec_lane/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rsfec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rsfec_lane.shift.sdc"]

[[timing.port]]
name = ["rx_data*"]
modes = ["func", "shift"]
input_ns = [0.060, 0.480]

[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["cw_*", "ev_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.6117]

[[timing.port]]
name = ["cd_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.6117]

[[timing.port]]
name = ["tx_data*"]
modes = ["shift"]
output_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw reset ports, asserted asynchronously and released through rsfec_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_rx_fifo.write_gray[*]_reg", "u_frontend.u_rx_fifo.read_gray[*]_reg", "u_frontend.u_rx_fifo.writing_reg", "u_frontend.u_rx_fifo.cleared_reg", "u_frontend.u_rx_fifo.reading_reg", "u_tx_fifo.write_gray[*]_reg", "u_tx_fifo.read_gray[*]_reg", "u_tx_fifo.write_on_reg", "u_tx_fifo.reading_reg", "u_tx_fifo.tx_alive_reg"]
reason = "Gray-coded pointers, running levels and the pointer-cleared level of the elastic buffers, each through rsfec_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_rx_fifo.u_overflow_sync.src_toggle_reg", "u_tx_fifo.u_refill_sync.src_toggle_reg", "u_tx_fifo.u_underflow_sync.src_toggle_reg"]
reason = "toggles of rsfec_pulse_sync, which carry the elastic buffers' fault pulses into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_rx_fifo.u_overflow_sync.src_live_reg", "u_tx_fifo.u_refill_sync.src_live_reg", "u_tx_fifo.u_underflow_sync.src_live_reg"]
reason = "source-running levels of rsfec_pulse_sync, through their own rsfec_sync, so that core_clk ignores a toggle that a source reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.u_rx_fifo.entry_word[*]_reg", "u_tx_fifo.entry[*]_reg", "u_tx_fifo.g_entry[*].stored_last_reg"]
reason = "elastic buffer words and their last-word flags, read only at entries that the synchronized write pointer shows as written"

[[allow]]
what = "constant_output"
names = ["sts_fault[7]"]
reason = "reserved bit of the lane fault pulses, 0 by the interface"

[[allow]]
what = "unread_input"
names = ["cd_flags[0]", "cd_flags[1]", "cd_flags[2]", "cd_flags[3]", "cd_flags[4]", "cd_flags[5]", "cd_flags[6]", "cd_flags[7]"]
reason = "the corrected words carry the whole flag word, and the transmit path reads only its filler and closing flags and its lane map (bits 17:8)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL has the scan ports with outputs tied low"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[coverage.exclude]]
module = "rsfec_clock_mux"
text = ["test_mode ? clk_scan : clk_func"]
reason = "the scan-clock arm is taken only under test_mode in shift mode, where the chains are flushed by the scan flow. The functional bench holds test_mode at 0 and never toggles scan_clk, which has no period in the design file"

[[coverage.exclude]]
module = "rsfec_reset_sync"
text = ["test_mode ? rst_n_in : settled"]
reason = "the bypass arm is taken only under test_mode in shift mode, and the functional bench holds test_mode at 0"

[[coverage.exclude]]
module = "rsfec_rx_fifo"
text = ["if (resync) begin"]
reason = "a resync needs the reader more than 8 words behind the writer. The core reads a word in every 0.941 ns cycle while one is present and the receive side writes one every 1.204 ns, so with the specified clocks the synchronized fill stays far below 8"
