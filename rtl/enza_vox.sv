// Enza-VOX coincidence voxelizer top level.
module enza_vox #(
  parameter int UPDATE_ENTRIES = 24
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // DETECTIONS
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [55:0] det_data,

  // GEOMETRY
  input  logic        geo_valid,
  output logic        geo_ready,
  input  logic [31:0] geo_data,

  // VOXELS
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic [63:0] vox_data,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement; the ports stand here so that LEF and RTL agree
  assign scan_out = 8'd0;

endmodule
