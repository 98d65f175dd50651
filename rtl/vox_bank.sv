// Bank unit: input queue, read, forward and compare, saturating increment, linear probe and write on one SRAM.
module vox_bank #(
  parameter int BANK = 0,
  parameter int DEPTH = 5                   // input queue places, equal to the credits
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // UPDATES FROM R2
  input  logic [1:0]  push_valid,           // per drain port
  input  logic [1:0][8:0]  push_word,
  input  logic [1:0][11:0] push_tag,
  input  logic [1:0][9:0]  push_count,
  output logic        credit_return,        // a queue place freed on the last edge

  // SWEEP
  input  logic        sweep_read,
  input  logic [8:0]  sweep_word,
  output logic        return_valid,
  output logic        return_occupied,
  output logic [23:0] return_key,
  output logic [9:0]  return_count,

  // STATUS
  output logic [9:0]  probe_drop_count,     // count of an update dropped on the last edge, else zero
  output logic        cleared,              // all 512 words cleared after reset
  output logic        idle
);

  // PIPELINE REGISTERS
  logic        clearing;
  logic [8:0]  clear_word;
  logic        b0_valid;
  logic        b0_sweep;
  logic [8:0]  b0_word;
  logic [11:0] b0_tag;
  logic [1:0]  b0_offset;
  logic [9:0]  b0_delta;
  logic        b1_valid;
  logic        b1_sweep;
  logic [8:0]  b1_word;
  logic [11:0] b1_tag;
  logic [1:0]  b1_offset;
  logic [9:0]  b1_delta;
  logic        b2_valid;
  logic        b2_sweep;
  logic [8:0]  b2_word;
  logic [11:0] b2_tag;
  logic [1:0]  b2_offset;
  logic [9:0]  b2_delta;
  logic [2:0]  b2_forward;                  // address matches of W, W1 and W2, formed in B1
  logic [31:0] read_data;
  logic [24:0] read_word;
  logic        w_valid;
  logic [8:0]  w_word;
  logic [24:0] w_data;
  logic        w1_valid;
  logic [8:0]  w1_word;
  logic [24:0] w1_data;
  logic        w2_valid;
  logic [24:0] w2_data;

  // INPUT QUEUE
  // Both drain ports may push in one cycle, port 0 first
  logic [DEPTH-1:0][30:0] queue_data;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        retry;
  logic        pop;
  logic [2:0]  tail_next;
  logic [2:0]  tail_after;
  logic [30:0] first_push;

  function automatic logic [2:0] advance(input logic [2:0] place);
    return (place == 3'(DEPTH - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  assign queue_empty = (queue_count == 3'd0);
  assign pop = !retry && !queue_empty;
  assign tail_next = advance(queue_tail);
  assign tail_after = advance(tail_next);
  assign first_push = push_valid[0] ? {push_word[0], push_tag[0], push_count[0]} : {push_word[1], push_tag[1], push_count[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
      credit_return <= 1'b0;
    end else begin
      if (pop) begin
        queue_head <= advance(queue_head);
      end
      if (push_valid[0] && push_valid[1]) begin
        queue_tail <= tail_after;
      end else if (push_valid[0] || push_valid[1]) begin
        queue_tail <= tail_next;
      end
      queue_count <= queue_count + 3'(push_valid[0]) + 3'(push_valid[1]) - 3'(pop);
      credit_return <= pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data <= '0;
    end else begin
      for (int place = 0; place < DEPTH; place++) begin
        if ((push_valid[0] || push_valid[1]) && (queue_tail == 3'(place))) begin
          queue_data[place] <= first_push;
        end else if (push_valid[0] && push_valid[1] && (tail_next == 3'(place))) begin
          queue_data[place] <= {push_word[1], push_tag[1], push_count[1]};
        end
      end
    end
  end

  // CLOCK GATE
  logic bank_clk;
  logic bank_enable;

  assign bank_enable = clearing || !queue_empty || sweep_read
                    || b0_valid || b1_valid || b2_valid || w_valid || w1_valid || w2_valid;

  vox_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // B2 FORWARD AND COMPARE
  // The write port is driven from the W flops a cycle after B2, so a read misses
  // three writes: those latched on its own edge and on the two after it, held in
  // W2, W1 and W. The youngest matching write wins.
  logic [24:0] word;
  logic        word_valid;
  logic [11:0] word_tag;
  logic [1:0]  word_offset;
  logic [9:0]  word_count;
  logic        update;
  logic        hit;
  logic        drop;
  logic [10:0] sum;
  logic        write;
  logic [24:0] write_data;

  always_comb begin
    if (w_valid && b2_forward[0]) begin
      word = w_data;
    end else if (w1_valid && b2_forward[1]) begin
      word = w1_data;
    end else if (w2_valid && b2_forward[2]) begin
      word = w2_data;
    end else begin
      word = read_word;
    end
  end

  assign word_valid = word[24];
  assign word_tag = word[23:12];
  assign word_offset = word[11:10];
  assign word_count = word[9:0];

  // A neighbour along x shares the tag, so the offset must match too
  assign update = b2_valid && !b2_sweep;
  assign hit = word_valid && (word_tag == b2_tag) && (word_offset == b2_offset);
  assign sum = 11'(word_count) + 11'(b2_delta);
  assign retry = update && word_valid && !hit && (b2_offset != 2'd3);
  assign drop = update && word_valid && !hit && (b2_offset == 2'd3);
  assign write = (b2_valid && b2_sweep) || (update && (!word_valid || hit));

  always_comb begin
    if (b2_sweep) begin
      write_data = 25'd0;
    end else if (hit) begin
      write_data = {1'b1, b2_tag, b2_offset, sum[10] ? 10'd1023 : sum[9:0]};
    end else begin
      write_data = {1'b1, b2_tag, b2_offset, b2_delta};
    end
  end

  // B0 REQUEST AND READ PORT
  // A probe re-enters ahead of the queue, and the queue ahead of a sweep read,
  // though the sweep only starts once every queue is empty
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b0_sweep <= 1'b0;
    end else begin
      b0_valid <= retry || pop || sweep_read;
      b0_sweep <= !retry && !pop && sweep_read;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_word <= 9'd0;
      b0_tag <= 12'd0;
      b0_offset <= 2'd0;
      b0_delta <= 10'd0;
    end else if (retry) begin
      b0_word <= b2_word + 9'd1;
      b0_tag <= b2_tag;
      b0_offset <= b2_offset + 2'd1;
      b0_delta <= b2_delta;
    end else if (pop) begin
      {b0_word, b0_tag, b0_delta} <= queue_data[queue_head];
      b0_offset <= 2'd0;
    end else begin
      b0_word <= sweep_word;
      b0_offset <= 2'd0;
    end
  end

  // B1 AND THE FORWARD ADDRESSES
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_sweep <= 1'b0;
      b2_valid <= 1'b0;
      b2_sweep <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
      b1_sweep <= b0_sweep;
      b2_valid <= b1_valid;
      b2_sweep <= b1_sweep;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_word <= 9'd0;
      b1_tag <= 12'd0;
      b1_offset <= 2'd0;
      b1_delta <= 10'd0;
      b2_word <= 9'd0;
      b2_tag <= 12'd0;
      b2_offset <= 2'd0;
      b2_delta <= 10'd0;
      b2_forward <= 3'b000;
    end else begin
      b1_word <= b0_word;
      b1_tag <= b0_tag;
      b1_offset <= b0_offset;
      b1_delta <= b0_delta;
      b2_word <= b1_word;
      b2_tag <= b1_tag;
      b2_offset <= b1_offset;
      b2_delta <= b1_delta;
      b2_forward[0] <= (b1_word == b2_word);
      b2_forward[1] <= (b1_word == w_word);
      b2_forward[2] <= (b1_word == w1_word);
    end
  end

  // READ CAPTURE
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 25'd0;
    end else begin
      read_word <= read_data[24:0];
    end
  end

  // WRITE PORT AND HISTORY
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w_valid <= clearing || write;
      w1_valid <= w_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_word <= 9'd0;
      w_data <= 25'd0;
      w1_word <= 9'd0;
      w1_data <= 25'd0;
      w2_data <= 25'd0;
    end else begin
      w_word <= clearing ? clear_word : b2_word;
      w_data <= clearing ? 25'd0 : write_data;
      w1_word <= w_word;
      w1_data <= w_data;
      w2_data <= w1_data;
    end
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= 9'd0;
      cleared <= 1'b0;
    end else if (clearing) begin
      clear_word <= clear_word + 9'd1;
      if (clear_word == 9'd511) begin
        clearing <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // SRAM
  vox_sram_2p u_sram (
    .clk     (clk),
    .rd_en   (b0_valid),
    .rd_addr (b0_word),
    .rd_data (read_data),
    .wr_en   (w_valid),
    .wr_addr (w_word),
    .wr_data ({7'd0, w_data})
  );

  // SWEEP RETURN AND DROPS
  // key[11:0] = {bank, home} ^ tag, with the home word the address less the offset
  logic [8:0] home;

  assign home = b2_word - 9'(word_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_occupied <= 1'b0;
      probe_drop_count <= 10'd0;
    end else begin
      return_valid <= b2_valid && b2_sweep;
      return_occupied <= b2_valid && b2_sweep && word_valid;
      probe_drop_count <= drop ? b2_delta : 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_key <= 24'd0;
      return_count <= 10'd0;
    end else begin
      return_key <= {word_tag, {3'(BANK), home} ^ word_tag};
      return_count <= word_count;
    end
  end

  assign idle = !clearing && queue_empty && !b0_valid && !b1_valid && !b2_valid && !w_valid && !return_valid;

endmodule
