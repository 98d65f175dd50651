// Detection intake: pin registers, two-entry skid buffer and the D0 stage with frame-start handling.
module vox_det_intake (
  input  logic        clk,
  input  logic        rst_n,

  // DETECTION PORT
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [55:0] det_data,

  // CONTROL
  input  logic        open,               // table clear finished
  input  logic        stall,              // update file full, D0 to L5 hold
  input  logic        hold,               // sweep pending: no new beats, no frame start
  input  logic        freeze,             // sweep reading the table: D0 holds
  input  logic        shadow_committed,
  input  logic        window_complete,    // the next frame start completes the window
  input  logic        active_set,

  // D0 TO THE LANES
  output logic [1:0]  lane_valid,
  output logic        lane_set,
  output logic        lane_set_next,      // lane_set after this edge
  output logic [1:0][4:0]  lane_row,
  output logic [1:0][6:0]  lane_col,
  output logic [1:0][13:0] lane_range,
  output logic        frame_opened,       // a frame-start beat leaves D0, the sets swap
  output logic        start_waiting,      // D0 holds a frame-start beat
  output logic        idle                // no beat ahead of a frame start is left
);

  // PIN REGISTERS
  logic        pin_valid;
  logic        pin_ready;
  logic [54:0] pin_data;                 // slot 1 start bit is reserved and dropped
  logic        taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= det_valid;
      pin_ready <= det_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= 55'd0;
    end else begin
      pin_data <= {det_data[55], det_data[53:0]};
    end
  end

  assign taken = pin_valid && pin_ready;

  // SKID BUFFER
  logic [1:0][54:0] skid_data;
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        skid_tail;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic        bypass;
  logic [54:0] skid_out;

  // D0
  logic        d0_valid;
  logic        d0_start;
  logic        d0_set;                   // set that projects the beat, swapped in by its own start
  logic        d0_set_next;
  logic        start_next;
  logic [1:0][26:0] d0_slot;              // valid, row, col, range
  logic        d0_release;
  logic        d0_load;
  logic        in_frame;

  assign d0_load = !d0_valid || d0_release;
  assign skid_pop = d0_load && (skid_count != 2'd0);
  assign bypass = d0_load && (skid_count == 2'd0) && taken;
  assign skid_push = taken && !bypass;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (skid_push) begin
      skid_data[skid_tail] <= pin_data;
    end
  end

  assign skid_out = skid_data[skid_head];

  // Ready assumes that a beat lands on every edge where ready is high and that
  // nothing leaves, so the two places always cover the beat after the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= open && !hold && (({1'b0, skid_count_next} + 3'(det_ready)) <= 3'd1);
    end
  end

  // D0 STAGE
  // Beats already taken still drain ahead of a sweep. A frame-start beat waits
  // for a committed shadow, for the window decision and for the sweep to end.
  assign d0_release = d0_valid && !stall && !freeze && (!d0_start || (!hold && shadow_committed && !window_complete));

  assign start_next = skid_pop ? skid_out[26] : (bypass && pin_data[26]);
  assign d0_set_next = d0_load ? active_set ^ frame_opened ^ start_next : d0_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d0_start <= 1'b0;
      d0_set <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      d0_set <= d0_set_next;
      if (d0_load) begin
        d0_valid <= skid_pop || bypass;
        d0_start <= start_next;
      end
      if (frame_opened) begin
        in_frame <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_slot <= '0;
    end else if (skid_pop) begin
      d0_slot <= {skid_out[54:27], skid_out[25:0]};
    end else if (bypass) begin
      d0_slot <= {pin_data[54:27], pin_data[25:0]};
    end
  end

  assign frame_opened = d0_release && d0_start;
  assign start_waiting = d0_valid && d0_start;
  assign idle = start_waiting || (!d0_valid && (skid_count == 2'd0) && !taken);

  // The active set only changes when D0 releases a frame start, so the set of
  // a beat is known when it loads
  assign lane_set = d0_set;
  assign lane_set_next = d0_set_next;

  // Beats ahead of the first frame start after reset are dropped here
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign lane_valid[lane] = d0_release && d0_slot[lane][26] && (in_frame || d0_start);
    assign lane_row[lane] = d0_slot[lane][25:21];
    assign lane_col[lane] = d0_slot[lane][20:14];
    assign lane_range[lane] = d0_slot[lane][13:0];
  end

endmodule
