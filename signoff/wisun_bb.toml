# Sign-off configuration of wisun_bb
include = "signoff/wisun_bb.limits.toml"
design = "design.json"

[files]
synth = "build/wisun_bb/synth.v"
def = "build/wisun_bb/final.def"
gds = "build/wisun_bb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"


[[timing.port]]
name = ["clk_bb", "clk_ring"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_bb_n", "rst_ring_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["adc_*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["dac_*"]
load_ff = 5

[[timing.port]]
name = ["tx_axis_*", "rx_axis_*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["synth_*"]
load_ff = 50

[[timing.port]]
name = ["ring_*"]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["scan_in", "scan_out"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = ["adc_*", "dac_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["tx_axis_*", "rx_axis_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["synth_*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]


[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_request"]
to = ["u_ring_bridge.u_sync_request.stage1*"]
reason = "four-phase request level from clk_ring, taken by the two-stage sync_cell u_sync_request in clk_bb"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.bb_acknowledge"]
to = ["u_ring_bridge.u_sync_acknowledge.stage1*"]
reason = "four-phase acknowledge level from clk_bb, taken by the two-stage sync_cell u_sync_acknowledge in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.request_write", "u_ring_bridge.request_addr", "u_ring_bridge.request_wdata"]
reason = "request fields held in clk_ring registers without reset, stable while the request is up, and taken by clk_bb only on cfg_req, which follows from u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_rdata", "u_ring_bridge.response_unmapped"]
reason = "response held in clk_bb registers while the acknowledge is up, and taken by clk_ring only after u_sync_acknowledge has seen it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_bb_n"]
reason = "asserted asynchronously, released through u_reset_sync_bb in clk_bb and u_reset_sync_bb_ring in clk_ring"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
reason = "asserted asynchronously, released through u_reset_sync_ring in clk_ring"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["rst_bb_n", "rst_ring_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift (case analysis in constraints/shift.sdc)"
