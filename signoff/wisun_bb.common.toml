# Sign-off settings that every revision of wisun_bb shares

# The long receive run takes over 20 minutes on the routed netlist. A larger value was measured not to
# lengthen the mutant proofs: at 20 as at 3, each survivor's reachability proof is stopped after 23 s of
# CPU and its first proof after 20 s, while the proofs of five survivors in this 32,000-cell design were
# still undecided after 1,200 s (runs/signoff_release_1_1.rst).
patience = 3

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


# Outline frozen with the RTL: the 2:1 core that the 46% starting utilization gave, and the die with its pin margin
[[goal]]
figure = "core_width_um"
min = 3152.63
max = 3152.65

[[goal]]
figure = "core_height_um"
min = 1576.25
max = 1576.27

[[goal]]
figure = "die_width_um"
min = 3172.79
max = 3172.81

[[goal]]
figure = "die_height_um"
min = 1598.93
max = 1598.95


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
to = ["u_reset_sync_bb.stage*", "u_reset_sync_bb_ring.stage*"]
reason = "the clear of the two-stage reset synchronizers u_reset_sync_bb in clk_bb and u_reset_sync_bb_ring in clk_ring, asserted asynchronously and released through the chain; the outputs reach only reset pins and synchronizers (own check check-reset-capture)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_sync_ring.stage*"]
reason = "the clear of the two-stage reset synchronizer u_reset_sync_ring in clk_ring, asserted asynchronously and released through the chain; its output reaches only reset pins (own check check-reset-capture)"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["rst_bb_n", "rst_ring_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift (case analysis in constraints/shift.sdc)"

# Feed points where the chip's TopMetal2 rails cross the block's TopMetal1 straps
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 170.0], ["TopMetal1", 137.08, 170.0], ["TopMetal1", 212.68, 170.0], ["TopMetal1", 288.28, 170.0], ["TopMetal1", 363.88, 170.0], ["TopMetal1", 439.48, 170.0], ["TopMetal1", 515.08, 170.0], ["TopMetal1", 590.68, 170.0], ["TopMetal1", 666.28, 170.0], ["TopMetal1", 741.88, 170.0], ["TopMetal1", 817.48, 170.0], ["TopMetal1", 893.08, 170.0], ["TopMetal1", 968.68, 170.0], ["TopMetal1", 1044.28, 170.0], ["TopMetal1", 1119.88, 170.0], ["TopMetal1", 1195.48, 170.0], ["TopMetal1", 1271.08, 170.0], ["TopMetal1", 1346.68, 170.0], ["TopMetal1", 1422.28, 170.0], ["TopMetal1", 1497.88, 170.0], ["TopMetal1", 1573.48, 170.0], ["TopMetal1", 1649.08, 170.0], ["TopMetal1", 1724.68, 170.0], ["TopMetal1", 1800.28, 170.0], ["TopMetal1", 1875.88, 170.0], ["TopMetal1", 1951.48, 170.0], ["TopMetal1", 2027.08, 170.0], ["TopMetal1", 2102.68, 170.0], ["TopMetal1", 2178.28, 170.0], ["TopMetal1", 2253.88, 170.0], ["TopMetal1", 2329.48, 170.0], ["TopMetal1", 2405.08, 170.0], ["TopMetal1", 2480.68, 170.0], ["TopMetal1", 2556.28, 170.0], ["TopMetal1", 2631.88, 170.0], ["TopMetal1", 2707.48, 170.0], ["TopMetal1", 2783.08, 170.0], ["TopMetal1", 2858.68, 170.0], ["TopMetal1", 2934.28, 170.0], ["TopMetal1", 3009.88, 170.0], ["TopMetal1", 3085.48, 170.0], ["TopMetal1", 3161.08, 170.0],
  ["TopMetal1", 61.48, 530.0], ["TopMetal1", 137.08, 530.0], ["TopMetal1", 212.68, 530.0], ["TopMetal1", 288.28, 530.0], ["TopMetal1", 363.88, 530.0], ["TopMetal1", 439.48, 530.0], ["TopMetal1", 515.08, 530.0], ["TopMetal1", 590.68, 530.0], ["TopMetal1", 666.28, 530.0], ["TopMetal1", 741.88, 530.0], ["TopMetal1", 817.48, 530.0], ["TopMetal1", 893.08, 530.0], ["TopMetal1", 968.68, 530.0], ["TopMetal1", 1044.28, 530.0], ["TopMetal1", 1119.88, 530.0], ["TopMetal1", 1195.48, 530.0], ["TopMetal1", 1271.08, 530.0], ["TopMetal1", 1346.68, 530.0], ["TopMetal1", 1422.28, 530.0], ["TopMetal1", 1497.88, 530.0], ["TopMetal1", 1573.48, 530.0], ["TopMetal1", 1649.08, 530.0], ["TopMetal1", 1724.68, 530.0], ["TopMetal1", 1800.28, 530.0], ["TopMetal1", 1875.88, 530.0], ["TopMetal1", 1951.48, 530.0], ["TopMetal1", 2027.08, 530.0], ["TopMetal1", 2102.68, 530.0], ["TopMetal1", 2178.28, 530.0], ["TopMetal1", 2253.88, 530.0], ["TopMetal1", 2329.48, 530.0], ["TopMetal1", 2405.08, 530.0], ["TopMetal1", 2480.68, 530.0], ["TopMetal1", 2556.28, 530.0], ["TopMetal1", 2631.88, 530.0], ["TopMetal1", 2707.48, 530.0], ["TopMetal1", 2783.08, 530.0], ["TopMetal1", 2858.68, 530.0], ["TopMetal1", 2934.28, 530.0], ["TopMetal1", 3009.88, 530.0], ["TopMetal1", 3085.48, 530.0], ["TopMetal1", 3161.08, 530.0],
  ["TopMetal1", 61.48, 890.0], ["TopMetal1", 137.08, 890.0], ["TopMetal1", 212.68, 890.0], ["TopMetal1", 288.28, 890.0], ["TopMetal1", 363.88, 890.0], ["TopMetal1", 439.48, 890.0], ["TopMetal1", 515.08, 890.0], ["TopMetal1", 590.68, 890.0], ["TopMetal1", 666.28, 890.0], ["TopMetal1", 741.88, 890.0], ["TopMetal1", 817.48, 890.0], ["TopMetal1", 893.08, 890.0], ["TopMetal1", 968.68, 890.0], ["TopMetal1", 1044.28, 890.0], ["TopMetal1", 1119.88, 890.0], ["TopMetal1", 1195.48, 890.0], ["TopMetal1", 1271.08, 890.0], ["TopMetal1", 1346.68, 890.0], ["TopMetal1", 1422.28, 890.0], ["TopMetal1", 1497.88, 890.0], ["TopMetal1", 1573.48, 890.0], ["TopMetal1", 1649.08, 890.0], ["TopMetal1", 1724.68, 890.0], ["TopMetal1", 1800.28, 890.0], ["TopMetal1", 1875.88, 890.0], ["TopMetal1", 1951.48, 890.0], ["TopMetal1", 2027.08, 890.0], ["TopMetal1", 2102.68, 890.0], ["TopMetal1", 2178.28, 890.0], ["TopMetal1", 2253.88, 890.0], ["TopMetal1", 2329.48, 890.0], ["TopMetal1", 2405.08, 890.0], ["TopMetal1", 2480.68, 890.0], ["TopMetal1", 2556.28, 890.0], ["TopMetal1", 2631.88, 890.0], ["TopMetal1", 2707.48, 890.0], ["TopMetal1", 2783.08, 890.0], ["TopMetal1", 2858.68, 890.0], ["TopMetal1", 2934.28, 890.0], ["TopMetal1", 3009.88, 890.0], ["TopMetal1", 3085.48, 890.0], ["TopMetal1", 3161.08, 890.0],
  ["TopMetal1", 61.48, 1250.0], ["TopMetal1", 137.08, 1250.0], ["TopMetal1", 212.68, 1250.0], ["TopMetal1", 288.28, 1250.0], ["TopMetal1", 363.88, 1250.0], ["TopMetal1", 439.48, 1250.0], ["TopMetal1", 515.08, 1250.0], ["TopMetal1", 590.68, 1250.0], ["TopMetal1", 666.28, 1250.0], ["TopMetal1", 741.88, 1250.0], ["TopMetal1", 817.48, 1250.0], ["TopMetal1", 893.08, 1250.0], ["TopMetal1", 968.68, 1250.0], ["TopMetal1", 1044.28, 1250.0], ["TopMetal1", 1119.88, 1250.0], ["TopMetal1", 1195.48, 1250.0], ["TopMetal1", 1271.08, 1250.0], ["TopMetal1", 1346.68, 1250.0], ["TopMetal1", 1422.28, 1250.0], ["TopMetal1", 1497.88, 1250.0], ["TopMetal1", 1573.48, 1250.0], ["TopMetal1", 1649.08, 1250.0], ["TopMetal1", 1724.68, 1250.0], ["TopMetal1", 1800.28, 1250.0], ["TopMetal1", 1875.88, 1250.0], ["TopMetal1", 1951.48, 1250.0], ["TopMetal1", 2027.08, 1250.0], ["TopMetal1", 2102.68, 1250.0], ["TopMetal1", 2178.28, 1250.0], ["TopMetal1", 2253.88, 1250.0], ["TopMetal1", 2329.48, 1250.0], ["TopMetal1", 2405.08, 1250.0], ["TopMetal1", 2480.68, 1250.0], ["TopMetal1", 2556.28, 1250.0], ["TopMetal1", 2631.88, 1250.0], ["TopMetal1", 2707.48, 1250.0], ["TopMetal1", 2783.08, 1250.0], ["TopMetal1", 2858.68, 1250.0], ["TopMetal1", 2934.28, 1250.0], ["TopMetal1", 3009.88, 1250.0], ["TopMetal1", 3085.48, 1250.0], ["TopMetal1", 3161.08, 1250.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 350.0], ["TopMetal1", 99.28, 350.0], ["TopMetal1", 174.88, 350.0], ["TopMetal1", 250.48, 350.0], ["TopMetal1", 326.08, 350.0], ["TopMetal1", 401.68, 350.0], ["TopMetal1", 477.28, 350.0], ["TopMetal1", 552.88, 350.0], ["TopMetal1", 628.48, 350.0], ["TopMetal1", 704.08, 350.0], ["TopMetal1", 779.68, 350.0], ["TopMetal1", 855.28, 350.0], ["TopMetal1", 930.88, 350.0], ["TopMetal1", 1006.48, 350.0], ["TopMetal1", 1082.08, 350.0], ["TopMetal1", 1157.68, 350.0], ["TopMetal1", 1233.28, 350.0], ["TopMetal1", 1308.88, 350.0], ["TopMetal1", 1384.48, 350.0], ["TopMetal1", 1460.08, 350.0], ["TopMetal1", 1535.68, 350.0], ["TopMetal1", 1611.28, 350.0], ["TopMetal1", 1686.88, 350.0], ["TopMetal1", 1762.48, 350.0], ["TopMetal1", 1838.08, 350.0], ["TopMetal1", 1913.68, 350.0], ["TopMetal1", 1989.28, 350.0], ["TopMetal1", 2064.88, 350.0], ["TopMetal1", 2140.48, 350.0], ["TopMetal1", 2216.08, 350.0], ["TopMetal1", 2291.68, 350.0], ["TopMetal1", 2367.28, 350.0], ["TopMetal1", 2442.88, 350.0], ["TopMetal1", 2518.48, 350.0], ["TopMetal1", 2594.08, 350.0], ["TopMetal1", 2669.68, 350.0], ["TopMetal1", 2745.28, 350.0], ["TopMetal1", 2820.88, 350.0], ["TopMetal1", 2896.48, 350.0], ["TopMetal1", 2972.08, 350.0], ["TopMetal1", 3047.68, 350.0], ["TopMetal1", 3123.28, 350.0],
  ["TopMetal1", 23.68, 710.0], ["TopMetal1", 99.28, 710.0], ["TopMetal1", 174.88, 710.0], ["TopMetal1", 250.48, 710.0], ["TopMetal1", 326.08, 710.0], ["TopMetal1", 401.68, 710.0], ["TopMetal1", 477.28, 710.0], ["TopMetal1", 552.88, 710.0], ["TopMetal1", 628.48, 710.0], ["TopMetal1", 704.08, 710.0], ["TopMetal1", 779.68, 710.0], ["TopMetal1", 855.28, 710.0], ["TopMetal1", 930.88, 710.0], ["TopMetal1", 1006.48, 710.0], ["TopMetal1", 1082.08, 710.0], ["TopMetal1", 1157.68, 710.0], ["TopMetal1", 1233.28, 710.0], ["TopMetal1", 1308.88, 710.0], ["TopMetal1", 1384.48, 710.0], ["TopMetal1", 1460.08, 710.0], ["TopMetal1", 1535.68, 710.0], ["TopMetal1", 1611.28, 710.0], ["TopMetal1", 1686.88, 710.0], ["TopMetal1", 1762.48, 710.0], ["TopMetal1", 1838.08, 710.0], ["TopMetal1", 1913.68, 710.0], ["TopMetal1", 1989.28, 710.0], ["TopMetal1", 2064.88, 710.0], ["TopMetal1", 2140.48, 710.0], ["TopMetal1", 2216.08, 710.0], ["TopMetal1", 2291.68, 710.0], ["TopMetal1", 2367.28, 710.0], ["TopMetal1", 2442.88, 710.0], ["TopMetal1", 2518.48, 710.0], ["TopMetal1", 2594.08, 710.0], ["TopMetal1", 2669.68, 710.0], ["TopMetal1", 2745.28, 710.0], ["TopMetal1", 2820.88, 710.0], ["TopMetal1", 2896.48, 710.0], ["TopMetal1", 2972.08, 710.0], ["TopMetal1", 3047.68, 710.0], ["TopMetal1", 3123.28, 710.0],
  ["TopMetal1", 23.68, 1070.0], ["TopMetal1", 99.28, 1070.0], ["TopMetal1", 174.88, 1070.0], ["TopMetal1", 250.48, 1070.0], ["TopMetal1", 326.08, 1070.0], ["TopMetal1", 401.68, 1070.0], ["TopMetal1", 477.28, 1070.0], ["TopMetal1", 552.88, 1070.0], ["TopMetal1", 628.48, 1070.0], ["TopMetal1", 704.08, 1070.0], ["TopMetal1", 779.68, 1070.0], ["TopMetal1", 855.28, 1070.0], ["TopMetal1", 930.88, 1070.0], ["TopMetal1", 1006.48, 1070.0], ["TopMetal1", 1082.08, 1070.0], ["TopMetal1", 1157.68, 1070.0], ["TopMetal1", 1233.28, 1070.0], ["TopMetal1", 1308.88, 1070.0], ["TopMetal1", 1384.48, 1070.0], ["TopMetal1", 1460.08, 1070.0], ["TopMetal1", 1535.68, 1070.0], ["TopMetal1", 1611.28, 1070.0], ["TopMetal1", 1686.88, 1070.0], ["TopMetal1", 1762.48, 1070.0], ["TopMetal1", 1838.08, 1070.0], ["TopMetal1", 1913.68, 1070.0], ["TopMetal1", 1989.28, 1070.0], ["TopMetal1", 2064.88, 1070.0], ["TopMetal1", 2140.48, 1070.0], ["TopMetal1", 2216.08, 1070.0], ["TopMetal1", 2291.68, 1070.0], ["TopMetal1", 2367.28, 1070.0], ["TopMetal1", 2442.88, 1070.0], ["TopMetal1", 2518.48, 1070.0], ["TopMetal1", 2594.08, 1070.0], ["TopMetal1", 2669.68, 1070.0], ["TopMetal1", 2745.28, 1070.0], ["TopMetal1", 2820.88, 1070.0], ["TopMetal1", 2896.48, 1070.0], ["TopMetal1", 2972.08, 1070.0], ["TopMetal1", 3047.68, 1070.0], ["TopMetal1", 3123.28, 1070.0],
  ["TopMetal1", 23.68, 1430.0], ["TopMetal1", 99.28, 1430.0], ["TopMetal1", 174.88, 1430.0], ["TopMetal1", 250.48, 1430.0], ["TopMetal1", 326.08, 1430.0], ["TopMetal1", 401.68, 1430.0], ["TopMetal1", 477.28, 1430.0], ["TopMetal1", 552.88, 1430.0], ["TopMetal1", 628.48, 1430.0], ["TopMetal1", 704.08, 1430.0], ["TopMetal1", 779.68, 1430.0], ["TopMetal1", 855.28, 1430.0], ["TopMetal1", 930.88, 1430.0], ["TopMetal1", 1006.48, 1430.0], ["TopMetal1", 1082.08, 1430.0], ["TopMetal1", 1157.68, 1430.0], ["TopMetal1", 1233.28, 1430.0], ["TopMetal1", 1308.88, 1430.0], ["TopMetal1", 1384.48, 1430.0], ["TopMetal1", 1460.08, 1430.0], ["TopMetal1", 1535.68, 1430.0], ["TopMetal1", 1611.28, 1430.0], ["TopMetal1", 1686.88, 1430.0], ["TopMetal1", 1762.48, 1430.0], ["TopMetal1", 1838.08, 1430.0], ["TopMetal1", 1913.68, 1430.0], ["TopMetal1", 1989.28, 1430.0], ["TopMetal1", 2064.88, 1430.0], ["TopMetal1", 2140.48, 1430.0], ["TopMetal1", 2216.08, 1430.0], ["TopMetal1", 2291.68, 1430.0], ["TopMetal1", 2367.28, 1430.0], ["TopMetal1", 2442.88, 1430.0], ["TopMetal1", 2518.48, 1430.0], ["TopMetal1", 2594.08, 1430.0], ["TopMetal1", 2669.68, 1430.0], ["TopMetal1", 2745.28, 1430.0], ["TopMetal1", 2820.88, 1430.0], ["TopMetal1", 2896.48, 1430.0], ["TopMetal1", 2972.08, 1430.0], ["TopMetal1", 3047.68, 1430.0], ["TopMetal1", 3123.28, 1430.0],
]
