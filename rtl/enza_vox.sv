// Enza-VOX coincidence voxelizer top level.
module enza_vox #(
  parameter int UPDATE_ENTRIES = 16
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

  localparam int QUEUE_DEPTH = 6;          // covers the six-cycle credit round trip

  // RESETS
  logic core_rst_n;
  logic cfg_reset_n;
  logic core_cfg_reset_n;

  vox_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vox_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // Core reset released in the cfg_clk domain, for the register acknowledge
  vox_reset_sync u_core_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_cfg_reset_n)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  vox_cfg_bridge u_cfg_bridge (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .core_cfg_rst_n (core_cfg_reset_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic        open;
  logic        sweeping;
  logic        shadow_committed;
  logic        geometry_valid;
  logic [15:0] frame_count;
  logic [29:0] window;
  logic [31:0] grid_drops;
  logic [31:0] probe_drops;
  logic [15:0] frames_per_window;
  logic        force_sweep;
  logic        force_sweep_taken;
  logic [5:0]  threshold_layer;
  logic [9:0]  threshold_value;

  vox_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .clear_done        (open),
    .sweeping          (sweeping),
    .shadow_committed  (shadow_committed),
    .geometry_valid    (geometry_valid),
    .frame_count       (frame_count),
    .window            (window),
    .grid_drops        (grid_drops),
    .probe_drops       (probe_drops),
    .frames_per_window (frames_per_window),
    .force_sweep       (force_sweep),
    .force_sweep_taken (force_sweep_taken),
    .threshold_layer   (threshold_layer),
    .threshold_value   (threshold_value)
  );

  // DETECTION INTAKE
  logic        stall;
  logic        hold;
  logic        freeze;
  logic        intake_idle;
  logic        window_complete;
  logic        active_set;
  logic [1:0]  lane_valid;
  logic        lane_set;
  logic        lane_set_next;
  logic [1:0][4:0]  lane_row;
  logic [1:0][6:0]  lane_col;
  logic [1:0][13:0] lane_range;
  logic        frame_opened;
  logic        start_waiting;

  vox_det_intake u_det_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_data         (det_data),
    .open             (open),
    .stall            (stall),
    .hold             (hold),
    .freeze           (freeze),
    .shadow_committed (shadow_committed),
    .window_complete  (window_complete),
    .active_set       (active_set),
    .lane_valid       (lane_valid),
    .lane_set         (lane_set),
    .lane_set_next    (lane_set_next),
    .lane_row         (lane_row),
    .lane_col         (lane_col),
    .lane_range       (lane_range),
    .frame_opened     (frame_opened),
    .start_waiting    (start_waiting),
    .idle             (intake_idle)
  );

  // GEOMETRY
  logic [1:0][1:0]  set_busy;
  logic [2:0][19:0] boresight;
  logic [2:0][19:0] col_step;
  logic [2:0][19:0] row_step;
  logic [1:0][2:0][23:0] origin;

  vox_geometry u_geometry (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .geo_valid        (geo_valid),
    .geo_ready        (geo_ready),
    .geo_data         (geo_data),
    .open             (open),
    .frame_opened     (frame_opened),
    .set_busy         (set_busy[0] | set_busy[1]),
    .active_set       (active_set),
    .shadow_committed (shadow_committed),
    .geometry_valid   (geometry_valid),
    .ray_set_next     (lane_set_next),
    .boresight        (boresight),
    .col_step         (col_step),
    .row_step         (row_step),
    .origin           (origin)
  );

  // LANES
  logic [1:0]       key_valid;
  logic [1:0][23:0] key;
  logic [1:0][2:0]  key_bank;
  logic [1:0]       grid_drop;
  logic [1:0]       lane_busy;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    vox_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .stall     (stall),
      .in_valid  (lane_valid[lane]),
      .in_set    (lane_set),
      .in_row    (lane_row[lane]),
      .in_col    (lane_col[lane]),
      .in_range  (lane_range[lane]),
      .boresight (boresight),
      .col_step  (col_step),
      .row_step  (row_step),
      .origin    (origin),
      .out_valid (key_valid[lane]),
      .out_key   (key[lane]),
      .out_bank  (key_bank[lane]),
      .grid_drop (grid_drop[lane]),
      .set_busy  (set_busy[lane]),
      .busy      (lane_busy[lane])
    );
  end

  // UPDATE FILE
  logic [1:0]       drain_valid;
  logic [1:0][23:0] drain_key;
  logic [1:0][9:0]  drain_count;
  logic [7:0]       credit_return;
  logic             file_empty;

  vox_update_file #(
    .ENTRIES (UPDATE_ENTRIES),
    .CREDITS (QUEUE_DEPTH)
  ) u_update_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_valid    (key_valid),
    .lane_key      (key),
    .lane_bank     (key_bank),
    .stall         (stall),
    .drain_valid   (drain_valid),
    .drain_key     (drain_key),
    .drain_count   (drain_count),
    .credit_return (credit_return),
    .empty         (file_empty)
  );

  // DRAIN ROUTER
  logic [7:0][1:0] push_valid;
  logic [1:0][8:0]  push_word;
  logic [1:0][11:0] push_tag;
  logic [1:0][9:0]  push_count;
  logic [7:0]       bank_credit_return;
  logic             router_empty;

  vox_drain_router u_drain_router (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .drain_valid        (drain_valid),
    .drain_key          (drain_key),
    .drain_count        (drain_count),
    .credit_return      (credit_return),
    .push_valid         (push_valid),
    .push_word          (push_word),
    .push_tag           (push_tag),
    .push_count         (push_count),
    .bank_credit_return (bank_credit_return),
    .empty              (router_empty)
  );

  // BANKS
  logic [7:0]       read_bank;
  logic [8:0]       read_word;
  logic [7:0]       return_valid;
  logic [7:0]       return_occupied;
  logic [7:0][23:0] return_key;
  logic [7:0][9:0]  return_count;
  logic [7:0][9:0]  probe_drop_count;
  logic [7:0]       bank_cleared;
  logic [7:0]       bank_idle;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    vox_bank #(
      .BANK  (bank),
      .DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .push_valid       (push_valid[bank]),
      .push_word        (push_word),
      .push_tag         (push_tag),
      .push_count       (push_count),
      .credit_return    (bank_credit_return[bank]),
      .sweep_read       (read_bank[bank]),
      .sweep_word       (read_word),
      .return_valid     (return_valid[bank]),
      .return_occupied  (return_occupied[bank]),
      .return_key       (return_key[bank]),
      .return_count     (return_count[bank]),
      .probe_drop_count (probe_drop_count[bank]),
      .cleared          (bank_cleared[bank]),
      .idle             (bank_idle[bank])
    );
  end

  assign open = &bank_cleared;

  // SWEEP AND VOXEL OUTPUT
  logic pipeline_empty;

  assign pipeline_empty = intake_idle && !lane_busy[0] && !lane_busy[1] && file_empty && router_empty && (&bank_idle);

  vox_sweep u_sweep (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_waiting     (start_waiting),
    .frame_opened      (frame_opened),
    .window_complete   (window_complete),
    .hold              (hold),
    .freeze            (freeze),
    .pipeline_empty    (pipeline_empty),
    .frames_per_window (frames_per_window),
    .force_sweep       (force_sweep),
    .force_sweep_taken (force_sweep_taken),
    .sweeping          (sweeping),
    .frame_count       (frame_count),
    .window            (window),
    .grid_drops        (grid_drops),
    .probe_drops       (probe_drops),
    .threshold_layer   (threshold_layer),
    .threshold_value   (threshold_value),
    .grid_drop         (grid_drop),
    .probe_drop_count  (probe_drop_count),
    .read_bank         (read_bank),
    .read_word         (read_word),
    .return_valid      (return_valid),
    .return_occupied   (return_occupied),
    .return_key        (return_key),
    .return_count      (return_count),
    .vox_valid         (vox_valid),
    .vox_ready         (vox_ready),
    .vox_data          (vox_data)
  );

  // SCAN
  // Chains are stitched after placement; the ports stand here so that LEF and RTL agree
  assign scan_out = 8'd0;

endmodule
