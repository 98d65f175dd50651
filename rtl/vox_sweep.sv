// Frame and window counters, drop counters, sweep sequencer, threshold compare and voxel output.
module vox_sweep (
  input  logic        clk,
  input  logic        rst_n,

  // FRAMES
  input  logic        start_waiting,        // D0 holds a frame-start beat
  input  logic        frame_opened,
  output logic        window_complete,
  output logic        hold,                 // intake takes no beat and opens no frame
  output logic        freeze,               // D0 holds while the table is read
  input  logic        pipeline_empty,       // lanes, update file, router and banks

  // REGISTERS
  input  logic [15:0] frames_per_window,
  input  logic        force_sweep,
  output logic        force_sweep_taken,
  output logic        sweeping,
  output logic [15:0] frame_count,
  output logic [29:0] window,
  output logic [31:0] grid_drops,
  output logic [31:0] probe_drops,
  output logic [5:0]  threshold_layer,
  input  logic [9:0]  threshold_value,

  // DROPS
  input  logic [1:0]  grid_drop,
  input  logic [7:0][9:0] probe_drop_count, // zero when the bank dropped nothing

  // BANK READS
  output logic [7:0]  read_bank,
  output logic [8:0]  read_word,
  input  logic [7:0]  return_valid,
  input  logic [7:0]  return_occupied,
  input  logic [7:0][23:0] return_key,
  input  logic [7:0][9:0]  return_count,

  // VOXEL PORT
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic [63:0] vox_data
);

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FLUSH
  } state_t;

  state_t state;
  logic   sweep_start;
  logic   run_start;
  logic   sweep_end;
  logic   output_empty;
  logic [11:0] slot;
  logic   issue;
  logic [3:0] reserved;
  logic   merge_valid;
  logic   emit;
  logic   discard;
  logic   fifo_pop;

  // FRAME DECISION
  assign window_complete = (frames_per_window != 16'd0) && (frame_count != 16'd0) && (frame_count >= frames_per_window);
  assign sweep_start = (state == IDLE) && (force_sweep || (start_waiting && window_complete));
  assign hold = (state != IDLE) || force_sweep;
  assign freeze = (state == RUN) || (state == FLUSH);
  assign force_sweep_taken = sweep_start && force_sweep;

  // SEQUENCER
  assign run_start = (state == DRAIN) && pipeline_empty && output_empty;
  assign sweep_end = (state == FLUSH) && pipeline_empty && (read_bank == 8'd0) && !merge_valid;
  assign issue = (state == RUN) && (reserved < 4'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 12'd0;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (run_start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (issue && (slot == 12'd4095)) begin
            state <= FLUSH;
          end
        end
        default: begin
          if (sweep_end) begin
            state <= IDLE;
          end
        end
      endcase
      if (run_start) begin
        slot <= 12'd0;
      end else if (issue) begin
        slot <= slot + 12'd1;
      end
    end
  end

  assign sweeping = (state != IDLE);

  // S0 READ REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        read_bank[bank] <= issue && (slot[11:9] == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 9'd0;
    end else begin
      read_word <= slot[8:0];
    end
  end

  // MERGE OF BANK RETURNS
  logic        merge_occupied;
  logic [23:0] merge_key;
  logic [9:0]  merge_count;
  logic        any_occupied;
  logic [23:0] any_key;
  logic [9:0]  any_count;

  // Sweep reads are one per cycle and every bank has the same latency, so at
  // most one return is valid in a cycle.
  always_comb begin
    any_occupied = 1'b0;
    any_key = 24'd0;
    any_count = 10'd0;
    for (int bank = 0; bank < 8; bank++) begin
      any_occupied = any_occupied | (return_valid[bank] & return_occupied[bank]);
      any_key = any_key | (return_key[bank] & {24{return_valid[bank]}});
      any_count = any_count | (return_count[bank] & {10{return_valid[bank]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_occupied <= 1'b0;
    end else begin
      merge_valid <= |return_valid;
      merge_occupied <= any_occupied;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_key <= 24'd0;
      merge_count <= 10'd0;
    end else begin
      merge_key <= any_key;
      merge_count <= any_count;
    end
  end

  // THRESHOLD COMPARE
  assign threshold_layer = merge_key[23:18];
  assign emit = merge_valid && merge_occupied && (merge_count >= threshold_value);
  assign discard = merge_valid && !emit;

  // Every read in flight holds a FIFO place until it is discarded or leaves the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(issue) - 4'(discard) - 4'(fifo_pop);
    end
  end

  // OUTPUT FIFO
  logic [FIFO_DEPTH-1:0][33:0] fifo_data;
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic [3:0] fifo_count;
  logic [29:0] sweep_window;

  assign fifo_pop = (fifo_count != 4'd0) && (!vox_valid || vox_ready);
  assign output_empty = (fifo_count == 4'd0) && !vox_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (emit) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 4'(emit) - 4'(fifo_pop);
    end
  end

  // Every return is written at the tail and only an emit advances it, which
  // keeps the threshold compare off the write enables. The return holds a
  // reserved place, so the tail place is always free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data <= '0;
    end else if (merge_valid) begin
      fifo_data[fifo_tail] <= {merge_count, merge_key};
    end
  end

  // VOXEL PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
    end else if (fifo_pop) begin
      vox_valid <= 1'b1;
    end else if (vox_ready) begin
      vox_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_data <= 64'd0;
    end else if (fifo_pop) begin
      vox_data <= {sweep_window, fifo_data[fifo_head]};
    end
  end

  // COUNTERS
  // The window's increment is registered ahead of use to keep the adder off
  // the end-of-sweep path. It is stale only in the cycle after a sweep ends,
  // and no sweep can end in that cycle.
  logic [12:0] probe_drop_sum;
  logic [29:0] window_plus_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      window <= 30'd0;
      window_plus_one <= 30'd1;
      sweep_window <= 30'd0;
      grid_drops <= 32'd0;
      probe_drop_sum <= 13'd0;
      probe_drops <= 32'd0;
    end else begin
      if (sweep_end) begin
        frame_count <= 16'd0;
      end else if (frame_opened && (frame_count != 16'hFFFF)) begin
        frame_count <= frame_count + 16'd1;
      end
      if (sweep_end) begin
        window <= window_plus_one;
      end
      window_plus_one <= window + 30'd1;
      if (run_start) begin
        sweep_window <= window;
      end
      grid_drops <= grid_drops + 32'(grid_drop[0]) + 32'(grid_drop[1]);
      probe_drop_sum <= 13'(probe_drop_count[0]) + 13'(probe_drop_count[1])
                      + 13'(probe_drop_count[2]) + 13'(probe_drop_count[3])
                      + 13'(probe_drop_count[4]) + 13'(probe_drop_count[5])
                      + 13'(probe_drop_count[6]) + 13'(probe_drop_count[7]);
      probe_drops <= probe_drops + 32'(probe_drop_sum);
    end
  end

endmodule
