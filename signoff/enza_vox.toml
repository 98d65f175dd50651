include = "signoff/enza_vox.limits.toml"
design = "design.json"

# The flat block has about 80,000 cells, and the gate-level runs and decks take
# several times a small design's time.
patience = 3

[files]
synth = "build/orfs/results/ihp-sg13g2/enza_vox/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/enza_vox/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/enza_vox/base/6_final.gds"

# The bench's macro model returns random data for a read that meets a write of the same word
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/enza_vox.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/enza_vox_shift.sdc"]

# RESETS
# Both resets are asserted asynchronously and released through vox_reset_sync,
# cfg_rst_n on cfg_clk and rst_n on clk and, for the register request and
# acknowledge, on cfg_clk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only vox_reset_sync instances, each of which releases it on two edges of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins reach every flop; the tester holds them steady through shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains stitched after global placement"

# REGISTER PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.acknowledge"]
reason = "the request and the acknowledge are single registers of their own clock, each taken into the other domain by a two-stage vox_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.access_write", "u_cfg_bridge.access_addr", "u_cfg_bridge.access_wdata"]
reason = "the request holders load only when a request starts and stay steady until the acknowledge has come back, and every clk register that reads them is enabled through access_valid, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.rdata_hold"]
reason = "the read holder loads with access_done, a cycle before the acknowledge rises, and cfg_rdata takes it only as the synchronized acknowledge rises"

# UNREAD PORT BITS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field reaches above bit 15, and unlisted bits ignore writes"

[[allow]]
what = "unread_input"
names = ["geo_data[24]", "geo_data[25]", "geo_data[26]", "geo_data[27]", "geo_data[28]", "geo_data[29]", "geo_data[30]", "geo_data[31]"]
reason = "geometry words use bits 23 to 0, and the sender sign-extends into the ignored upper bits"

[[allow]]
what = "unread_input"
names = ["det_data[54]"]
reason = "the frame start bit is read in slot 0 only, and is reserved in slot 1"

# DRC
# Runs without the release bars take the kit's extra rules as well. A release
# of over 10,000 cells leaves them out whatever this says, so make signoff runs
# drc once more beside the release run.
[decks]
extra_rules = true
