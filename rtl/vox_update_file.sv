// Update file: associative merge of both lanes' hits, oldest-first drain against per-bank credits.
module vox_update_file #(
  parameter int ENTRIES = 16,
  parameter int CREDITS = 5                      // places in each bank's input queue
) (
  input  logic        clk,
  input  logic        rst_n,

  // SEARCH PORTS FROM L5
  input  logic [1:0]  lane_valid,
  input  logic [1:0][23:0] lane_key,
  input  logic [1:0][2:0]  lane_bank,
  output logic        stall,                     // L5 is not taken in this cycle, D0 to L5 hold

  // DRAIN PORTS
  output logic [1:0]  drain_valid,
  output logic [1:0][23:0] drain_key,
  output logic [1:0][9:0]  drain_count,
  input  logic [7:0]  credit_return,
  output logic        empty                      // registered, no entry is valid in this cycle
);

  localparam int WIDTH = 2 ** $clog2(ENTRIES);   // reduction trees pad to a power of two

  // ENTRIES
  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][23:0]      entry_key;
  logic [ENTRIES-1:0][7:0]       entry_bank;    // one-hot
  logic [ENTRIES-1:0][9:0]       entry_count;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] entry_older; // one bit per pair i < j, set when entry i was allocated first

  // DRAIN STAGE
  logic [1:0][ENTRIES-1:0] fire;                 // one-hot, zero when idle
  logic [1:0]              fire_valid;
  logic [1:0][7:0]         fire_bank;           // one-hot, zero when idle
  logic [ENTRIES-1:0]      draining;

  assign draining = fire[0] | fire[1];

  // SEARCH
  logic [1:0]              take;
  logic [1:0][ENTRIES-1:0] match;
  logic [1:0]              hit;
  logic                    same_key;
  logic [1:0]              allocate;

  assign take[0] = lane_valid[0] && !stall;
  assign take[1] = lane_valid[1] && !stall;
  assign same_key = (lane_key[0] == lane_key[1]);

  // A draining entry takes no more hits, so a hit in its last cycle allocates afresh
  for (genvar lane = 0; lane < 2; lane++) begin : gen_search
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      assign match[lane][entry] = take[lane] && entry_valid[entry] && !draining[entry] && (entry_key[entry] == lane_key[lane]);
    end
    assign hit[lane] = |match[lane];
  end

  assign allocate[0] = take[0] && !hit[0];
  assign allocate[1] = take[1] && !hit[1] && !(take[0] && same_key);

  // FREE ENTRIES
  // Lane 0 gets the lowest free entry and lane 1 the highest. Keys are taken
  // only while the room flag is clear, and then at least two entries are free,
  // so the two picks never coincide when both lanes are taken.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_low;
  logic [ENTRIES-1:0] free_high;

  assign free = ~entry_valid;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_free
    if (entry == 0) begin : gen_bottom
      assign free_low[entry] = free[entry];
    end else begin : gen_above
      assign free_low[entry] = free[entry] && !(|free[entry-1:0]);
    end

    if (entry == ENTRIES - 1) begin : gen_top
      assign free_high[entry] = free[entry];
    end else begin : gen_below
      assign free_high[entry] = free[entry] && !(|free[ENTRIES-1:entry+1]);
    end
  end

  // ENTRY WRITES
  // The key, bank and first count go into the lane's free entry whenever the
  // lane is taken, hit or not. An entry that is not valid holds don't-care
  // data, so only the valid bit and the age order wait for the compare.
  logic [ENTRIES-1:0] load_first;
  logic [ENTRIES-1:0] load_second;
  logic [ENTRIES-1:0] write_first;
  logic [ENTRIES-1:0] write_second;
  logic [9:0]         first_count;

  assign load_first = free_low & {ENTRIES{take[0]}};
  assign load_second = free_high & {ENTRIES{take[1]}};
  assign write_first = free_low & {ENTRIES{allocate[0]}};
  assign write_second = free_high & {ENTRIES{allocate[1]}};
  assign first_count = (take[1] && same_key) ? 10'd2 : 10'd1;

  logic [1:0][7:0] lane_bank_select;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_bank_decode
    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
      assign lane_bank_select[lane][bank] = (lane_bank[lane] == bank[2:0]);
    end
  end

  // Both saturated sums are formed from the entry flops alone, so the late hit
  // only selects between them
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_write
    logic [1:0] delta;
    logic [9:0] plus_one;
    logic [9:0] plus_two;

    assign delta = 2'(match[0][entry]) + 2'(match[1][entry]);
    assign plus_one = (entry_count[entry] == 10'd1023) ? 10'd1023 : entry_count[entry] + 10'd1;
    assign plus_two = (entry_count[entry] >= 10'd1022) ? 10'd1023 : entry_count[entry] + 10'd2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (write_first[entry] || write_second[entry]) begin
        entry_valid[entry] <= 1'b1;
      end else if (draining[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    // Loads go to free entries and hits to valid ones, so the branches never meet
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_key[entry] <= 24'd0;
        entry_bank[entry] <= 8'd0;
        entry_count[entry] <= 10'd0;
      end else if (load_first[entry]) begin
        entry_key[entry] <= lane_key[0];
        entry_bank[entry] <= lane_bank_select[0];
        entry_count[entry] <= first_count;
      end else if (load_second[entry]) begin
        entry_key[entry] <= lane_key[1];
        entry_bank[entry] <= lane_bank_select[1];
        entry_count[entry] <= 10'd1;
      end else if (delta[1]) begin
        entry_count[entry] <= plus_two;
      end else if (delta[0]) begin
        entry_count[entry] <= plus_one;
      end
    end
  end

  // AGE ORDER
  // Two entries of a pair are written in one cycle only by the two lanes, and
  // the lower index is then always the first lane's free pick. A written
  // column entry is therefore always the younger of its pair, which keeps the
  // late allocation two gates from the age flops.
  logic [ENTRIES-1:0] written;

  assign written = write_first | write_second;

  function automatic int pair(input int first, input int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  for (genvar row = 0; row < ENTRIES; row++) begin : gen_age_row
    for (genvar column = row + 1; column < ENTRIES; column++) begin : gen_age_column
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_older[pair(row, column)] <= 1'b0;
        end else begin
          entry_older[pair(row, column)] <= written[column] || (entry_older[pair(row, column)] && !written[row]);
        end
      end
    end
  end

  // Exactly one bit set, as a balanced tree of (one, two or more) pairs
  function automatic logic single(input logic [ENTRIES-1:0] bits);
    logic [WIDTH-1:0] one;
    logic [WIDTH-1:0] two;
    one = WIDTH'(bits);
    two = '0;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int base = 0; base < WIDTH; base = base + 2 * span) begin
        two[base] = two[base] || two[base + span] || (one[base] && one[base + span]);
        one[base] = one[base] || one[base + span];
      end
    end
    return one[0] && !two[0];
  endfunction

  // CREDITS
  // Each bank's count is held as a thermometer code, bit i set while more
  // than i credits are left. The select sees the credits after this cycle's
  // debits and return, so a credit comes back into use two cycles after the
  // bank pops. Debits and return both come from flops, which leaves a
  // four-way AND-OR of the code in front of the select.
  logic [7:0][CREDITS-1:0] credit;
  logic [7:0]              credit_one;           // at least one credit left for this cycle's select
  logic [7:0]              credit_two;           // at least two

  function automatic logic at_least(input logic [CREDITS-1:0] code, input int level);
    if (level <= 0) begin
      return 1'b1;
    end
    if (level > CREDITS) begin
      return 1'b0;
    end
    return code[level-1];
  endfunction

  for (genvar bank = 0; bank < 8; bank++) begin : gen_credit
    logic returned;
    logic spent_first;
    logic spent_second;
    logic gain;                                  // net change +1
    logic level;                                 // net change 0
    logic lose_one;                              // net change -1
    logic lose_two;                              // net change -2
    logic [CREDITS-1:0] credit_next;

    assign returned = credit_return[bank];
    assign spent_first = fire_bank[0][bank];
    assign spent_second = fire_bank[1][bank];
    assign gain = returned && !spent_first && !spent_second;
    assign level = (returned && (spent_first ^ spent_second)) || (!returned && !spent_first && !spent_second);
    assign lose_one = (returned && spent_first && spent_second) || (!returned && (spent_first ^ spent_second));
    assign lose_two = !returned && spent_first && spent_second;

    assign credit_one[bank] = gain || (level && at_least(credit[bank], 1)) || (lose_one && at_least(credit[bank], 2))
                           || (lose_two && at_least(credit[bank], 3));
    assign credit_two[bank] = (gain && at_least(credit[bank], 1)) || (level && at_least(credit[bank], 2))
                           || (lose_one && at_least(credit[bank], 3)) || (lose_two && at_least(credit[bank], 4));

    for (genvar place = 0; place < CREDITS; place++) begin : gen_place
      assign credit_next[place] = (gain && at_least(credit[bank], place)) || (level && at_least(credit[bank], place + 1))
                               || (lose_one && at_least(credit[bank], place + 2))
                               || (lose_two && at_least(credit[bank], place + 3));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[bank] <= '1;
      end else begin
        credit[bank] <= credit_next;
      end
    end
  end

  // DRAIN SELECT
  // The two oldest entries with a credit fire in the next cycle. The second
  // may go to the same bank when the first leaves it a credit.
  //
  // Both picks are formed side by side. An eligible entry behind an older
  // eligible entry of its own bank, when that bank has one credit, cannot
  // fire in this cycle and is set aside. The second pick is then the entry
  // with exactly one older entry among those left.
  //
  // Whether an entry has an older waiting entry of its own bank is known from
  // flops, so each entry only picks credit_one or credit_two of its bank by
  // its one-hot bank, and the credits enter the select as late as possible.
  logic [ENTRIES-1:0] waiting;                   // valid and not draining
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] effective;
  logic [ENTRIES-1:0] select_first;
  logic [ENTRIES-1:0] select_second;
  logic [7:0]         select_bank;
  logic [7:0]         second_bank;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] same_bank;   // one bit per pair, as the age order

  assign waiting = entry_valid & ~draining;

  for (genvar row = 0; row < ENTRIES; row++) begin : gen_same_row
    for (genvar column = row + 1; column < ENTRIES; column++) begin : gen_same_column
      assign same_bank[pair(row, column)] = |(entry_bank[row] & entry_bank[column]);
    end
  end


  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_eligible
    logic [ENTRIES-1:0] ahead_same;              // older waiting entries of the same bank
    logic [7:0]         need_one;
    logic [7:0]         need_two;

    for (genvar other = 0; other < ENTRIES; other++) begin : gen_other
      // The pair's bits are read in place, since a function reading module state
      // in a continuous assignment is not re-evaluated by an event simulator
      if (other == entry) begin : gen_self
        assign ahead_same[other] = 1'b0;
      end else if (other < entry) begin : gen_below
        assign ahead_same[other] = waiting[other] && entry_older[pair(other, entry)] && same_bank[pair(other, entry)];
      end else begin : gen_above
        assign ahead_same[other] = waiting[other] && !entry_older[pair(entry, other)] && same_bank[pair(entry, other)];
      end
    end

    assign need_one = entry_bank[entry] & {8{!(|ahead_same)}};
    assign need_two = entry_bank[entry] & {8{|ahead_same}};

    assign eligible[entry] = waiting[entry] && (|(entry_bank[entry] & credit_one));
    assign effective[entry] = waiting[entry] && (|((need_one & credit_one) | (need_two & credit_two)));
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_select
    logic [ENTRIES-1:0] ahead;                   // older entries, from the age matrix

    for (genvar other = 0; other < ENTRIES; other++) begin : gen_other
      if (other == entry) begin : gen_self
        assign ahead[other] = 1'b0;
      end else if (other < entry) begin : gen_below
        assign ahead[other] = entry_older[pair(other, entry)];
      end else begin : gen_above
        assign ahead[other] = !entry_older[pair(entry, other)];
      end
    end

    assign select_first[entry] = eligible[entry] && !(|(eligible & ahead));
    assign select_second[entry] = effective[entry] && single(effective & ahead);
  end

  always_comb begin
    select_bank = 8'd0;
    second_bank = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_bank = select_bank | (entry_bank[entry] & {8{select_first[entry]}});
      second_bank = second_bank | (entry_bank[entry] & {8{select_second[entry]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= '0;
      fire_valid <= 2'b00;
      fire_bank <= '0;
    end else begin
      fire[0] <= select_first;
      fire[1] <= select_second;
      fire_valid[0] <= |select_first;
      fire_valid[1] <= |select_second;
      fire_bank[0] <= select_bank;
      fire_bank[1] <= second_bank;
    end
  end

  // DRAIN PORTS
  // One-hot AND-OR by the fire vectors, zero when a port is idle
  for (genvar port = 0; port < 2; port++) begin : gen_drain
    logic [ENTRIES-1:0] chosen;

    assign chosen = fire[port];

    always_comb begin
      drain_key[port] = '0;
      drain_count[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        drain_key[port] = drain_key[port] | (entry_key[entry] & {24{chosen[entry]}});
        drain_count[port] = drain_count[port] | (entry_count[entry] & {10{chosen[entry]}});
      end
    end
  end

  assign drain_valid = fire_valid;

  // ROOM FLAG
  // Set for the next cycle when the entries free at the start of this one,
  // less the keys taken in it, are fewer than two. Keys are only taken while
  // the flag is clear, so at least two entries are free whenever they are.
  // The free count saturates at four, which is all the test needs.
  logic [2:0] free_count;
  logic [1:0] taken_count;

  always_comb begin
    logic [WIDTH-1:0]      free_padded;
    logic [WIDTH-1:0][2:0] partial;
    free_padded = WIDTH'(free);
    for (int entry = 0; entry < WIDTH; entry++) begin
      partial[entry] = 3'(free_padded[entry]);
    end
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int base = 0; base < WIDTH; base = base + 2 * span) begin
        partial[base] = (4'(partial[base]) + 4'(partial[base + span]) >= 4'd4) ? 3'd4 : partial[base] + partial[base + span];
      end
    end
    free_count = partial[0];
  end

  assign taken_count = 2'(take[0]) + 2'(take[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= (free_count < 3'd2 + 3'(taken_count));
    end
  end

  // EMPTY FLAG
  // A taken key always leaves a valid entry, by a hit or an allocation, so
  // the file is empty in the next cycle exactly when no key is taken and
  // every valid entry drains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !take[0] && !take[1] && ((entry_valid & ~draining) == '0);
    end
  end

endmodule
