// Register file and threshold table in the clk domain.
module vox_regs (
  input  logic        clk,
  input  logic        rst_n,             // synchronized core reset
  input  logic        scan_en,           // test enable of the table's clock gate

  // ACCESS FROM THE BRIDGE
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,      // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_done,       // access_valid, clear finished, and no threshold write meeting a sweep
  output logic [31:0] access_rdata,      // read mux, valid with access_done

  // CORE STATE
  input  logic        clear_done,        // table clear after reset has finished
  input  logic        sweeping,
  input  logic        shadow_committed,
  input  logic        geometry_valid,
  input  logic [15:0] frame_count,
  input  logic [29:0] window,
  input  logic [31:0] grid_drops,
  input  logic [31:0] probe_drops,

  // CONTROLS
  output logic [15:0] frames_per_window,
  output logic        force_sweep,       // CONTROL.FORCE_SWEEP, a level
  input  logic        force_sweep_taken, // pulse when a sweep starts; clears force_sweep unless a write sets it in the same cycle
  input  logic [5:0]  threshold_layer,
  output logic [9:0]  threshold_value    // THRESHOLD[threshold_layer]
);

  localparam logic [31:0] BLOCK_ID = 32'h564F_5801;

  logic       table_access;            // THRESHOLD, 0x40 to 0x7F
  logic       write_done;
  logic       control_write;
  logic       frames_write;
  logic [9:0] threshold [64];
  logic [9:0] table_rdata;

  // DECODE
  assign table_access = (access_addr[7:6] == 2'b01);

  // A threshold write waits while a sweep reads the table.
  assign access_done = access_valid && clear_done && !(access_write && table_access && sweeping);
  assign write_done = access_done && access_write;
  assign control_write = write_done && (access_addr == 8'h01);
  assign frames_write = write_done && (access_addr == 8'h03);

  // CONTROL AND FRAMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_sweep <= 1'b0;
      frames_per_window <= 16'd4;
    end else begin
      if (control_write && access_wdata[0]) begin
        force_sweep <= 1'b1;
      end else if (force_sweep_taken) begin
        force_sweep <= 1'b0;
      end
      if (frames_write) begin
        frames_per_window <= access_wdata[15:0];
      end
    end
  end

  // THRESHOLD TABLE
  // One clock gate per layer, so that the entries need no load multiplexers.
  for (genvar layer = 0; layer < 64; layer++) begin : g_layer
    logic       layer_write;
    logic       layer_clk;
    logic [9:0] entry;

    assign layer_write = write_done && table_access && (access_addr[5:0] == 6'(layer));

    // The gate also opens during reset. A simulator that starts with the
    // reset already low sees no reset edge, and the entry would keep its
    // start value until the first clock through the gate.
    vox_clock_gate u_gate (
      .clk         (clk),
      .enable      (layer_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 10'd1;
      end else begin
        entry <= access_wdata[9:0];
      end
    end

    assign threshold[layer] = entry;
  end

  assign threshold_value = threshold[threshold_layer];
  assign table_rdata = threshold[access_addr[5:0]];

  // READ MULTIPLEXER
  always_comb begin
    casez (access_addr)
      8'h00:        access_rdata = BLOCK_ID;
      8'h01:        access_rdata = {31'd0, force_sweep};
      8'h02:        access_rdata = {29'd0, geometry_valid, shadow_committed, sweeping};
      8'h03:        access_rdata = {16'd0, frames_per_window};
      8'h04:        access_rdata = {16'd0, frame_count};
      8'h05:        access_rdata = {2'd0, window};
      8'h06:        access_rdata = grid_drops;
      8'h07:        access_rdata = probe_drops;
      8'b01??_????: access_rdata = {22'd0, table_rdata};
      default:      access_rdata = 32'd0;
    endcase
  end

endmodule
