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
