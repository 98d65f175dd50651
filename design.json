{
  "top": "enza_vox",
  "files": [
    "rtl/vox_sync.sv",
    "rtl/vox_reset_sync.sv",
    "rtl/vox_clock_gate.sv",
    "rtl/vox_sram_2p.sv",
    "rtl/vox_cfg_bridge.sv",
    "rtl/vox_regs.sv",
    "rtl/vox_det_intake.sv",
    "rtl/vox_geometry.sv",
    "rtl/vox_lane.sv",
    "rtl/vox_update_file.sv",
    "rtl/vox_drain_router.sv",
    "rtl/vox_bank.sv",
    "rtl/vox_sweep.sv",
    "rtl/enza_vox.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_enza_vox",
    "files": ["tb/tb_enza_vox.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=merge", "+test=probe", "+test=grid", "+test=pressure", "+test=geometry",
                 "+test=sweep", "+test=window", "+test=core_reset", "+test=cfg_reset", "+test=registers", "+test=corners"]
  },
  "spec": "doc/specification.rst",
  "model": "model/enza_vox_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/enza_vox.sdc"]},
  "goal": {"figure": "bench_sustained_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
