include = ["signoff/rsfec_top.limits.toml", "signoff/rsfec_top.power.toml"]
design = "designs/rsfec_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rsfec_lane"
lef = "build/rsfec_lane/abstract/rsfec_lane.lef"
gds = "build/rsfec_lane/9_final.gds"
lib = { slow = "build/rsfec_lane/abstract/rsfec_lane_SS.lib", typical = "build/rsfec_lane/abstract/rsfec_lane_TT.lib", fast = "build/rsfec_lane/abstract/rsfec_lane_FF.lib" }

[files]
synth = "build/rsfec_top/1_synth.v"
odb = "build/rsfec_top/9_final.odb"
gds = "build/rsfec_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rsfec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rsfec_top.shift.sdc"]

[[timing.port]]
name = ["rx*_data*"]
modes = ["shift"]
input_ns = [0.060, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx*_rst_n", "tx*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n", "u_lane*.tx_rst_n"]
modes = ["func"]
reason = "raw reset ports wired to the hardened lanes' reset pins with no register between; each lane releases them through its own rsfec_reset_sync, which the lane's own run judges under its reset entry"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "chain inputs of the lanes: scan_en is held low in this mode, so the lanes' scan flops take their functional input and the chain input is not sampled"

[[crossing]]
scheme = "static"
from = ["u_lane*.sts_fault[7]"]
reason = "reserved fault bit, tied low inside the lane, so the lane's timing view gives it no clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw reset ports, asserted asynchronously and released through rsfec_reset_sync in their own domain at the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_up_reg", "u_ring_node.snap_request_reg", "u_ring_node.cfg_request_reg", "u_ring_node.snap_seen_reg", "u_ring_node.cfg_seen_reg"]
reason = "ring-running level and the request and acknowledge toggles of the snapshot and configuration handshakes, each through rsfec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.spacing[*]_reg"]
reason = "SPACING is held in the ring domain and loaded into core_clk only after the synchronized configuration request"

[[crossing]]
scheme = "other"
from = ["gen_lane*.u_counters.snap_*_reg"]
reason = "snapshot registers without reset that load only in the core cycle of a snapshot, so a core reset leaves them unchanged. The ring node passes them on only after a snapshot command accepted since the ring reset, and only while the synchronized acknowledge shows no snapshot pending"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL has the scan ports with the top's own outputs tied low"

[[coverage.exclude]]
module = "rsfec_clock_mux"
text = ["test_mode ? clk_scan : clk_func"]
reason = "the scan-clock arm is taken only under test_mode in shift mode, where the chains are flushed by the scan flow. The functional bench holds test_mode at 0 and never toggles scan_clk, which has no period in the design file"

[[coverage.exclude]]
module = "rsfec_reset_sync"
text = ["test_mode ? rst_n_in : settled"]
reason = "the bypass arm is taken only under test_mode in shift mode, and the functional bench holds test_mode at 0"

[[coverage.exclude]]
module = "rsfec_counters"
text = ["sum[32] ? '1 : sum[31:0]"]
reason = "saturation needs 2^32 counts, which takes at least 14 s of traffic (one codeword every 51 ns with 15 corrected symbols each) against a few microseconds per bench run"

[[coverage.exclude]]
module = "rsfec_rx_fifo"
text = ["if (resync) begin"]
reason = "a resync needs the reader more than 8 words behind the writer. The core reads a word in every 0.941 ns cycle while one is present and the receive side writes one every 1.204 ns, so with the specified clocks the synchronized fill stays far below 8"
