include = "signoff/rsfec_top.limits.toml"
design = "designs/rsfec_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rsfec_lane"
lef = "build/rsfec_lane/rsfec_lane.lef"
gds = "build/rsfec_lane/6_final.gds"
lib = { slow = "build/rsfec_lane/rsfec_lane_slow.lib", typical = "build/rsfec_lane/rsfec_lane_typical.lib", fast = "build/rsfec_lane/rsfec_lane_fast.lib" }

[files]
synth = "build/rsfec_top/1_synth.v"
odb = "build/rsfec_top/6_final.odb"
gds = "build/rsfec_top/6_final.gds"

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
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "rx*_rst_n", "tx*_rst_n"]
modes = ["func"]
reason = "raw reset ports, asserted asynchronously and released through rsfec_reset_sync in their own domain, here or in a lane"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx*_rst_n", "tx*_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses rsfec_reset_sync, so each port reaches its whole domain; the tester holds the resets inactive while shifting"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func, so no scan flop selects its scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_up", "u_ring_node.snap_request", "u_ring_node.cfg_request", "u_ring_node.snap_seen", "u_ring_node.cfg_seen"]
reason = "ring-running level and the request and acknowledge toggles of the snapshot and configuration handshakes, each through rsfec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.spacing"]
reason = "SPACING is held in the ring domain and loaded into core_clk only after the synchronized configuration request"

[[crossing]]
scheme = "other"
from = ["gen_lane*.u_counters.snap_*"]
reason = "snapshot registers change only in the core cycle of a snapshot, and the ring reads them only after the synchronized acknowledge has cleared the busy bit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL has the scan ports with the top's own outputs tied low"
