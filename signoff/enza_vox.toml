include = "signoff/enza_vox.limits.toml"
design = "design.json"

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
# Both resets are asserted asynchronously and released through vox_reset_sync in their own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its vox_reset_sync, which releases it on two edges of its own clock"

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
