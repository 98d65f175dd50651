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
  logic [ENTRIES-1:0][2:0]       entry_bank;
  logic [ENTRIES-1:0][9:0]       entry_count;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] entry_older; // one bit per pair i < j, set when entry i was allocated first

  // DRAIN STAGE
  logic [1:0][ENTRIES-1:0] fire;                 // one-hot, zero when idle
  logic [1:0]              fire_valid;
  logic [1:0][2:0]         fire_bank;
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
        entry_bank[entry] <= 3'd0;
        entry_count[entry] <= 10'd0;
      end else if (load_first[entry]) begin
        entry_key[entry] <= lane_key[0];
        entry_bank[entry] <= lane_bank[0];
        entry_count[entry] <= first_count;
      end else if (load_second[entry]) begin
        entry_key[entry] <= lane_key[1];
        entry_bank[entry] <= lane_bank[1];
        entry_count[entry] <= 10'd1;
      end else if (delta[1]) begin
        entry_count[entry] <= plus_two;
      end else if (delta[0]) begin
        entry_count[entry] <= plus_one;
      end
    end
  end

  // AGE ORDER
  // The first lane's new entry counts as older than the second lane's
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
        end else if (written[row] && written[column]) begin
          entry_older[pair(row, column)] <= write_first[row];
        end else if (written[column]) begin
          entry_older[pair(row, column)] <= 1'b1;
        end else if (written[row]) begin
          entry_older[pair(row, column)] <= 1'b0;
        end
      end
    end
  end

  function automatic logic older(input int first, input int second);
    if (first < second) begin
      return entry_older[pair(first, second)];
    end
    return !entry_older[pair(second, first)];
  endfunction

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
  // The select sees the credits after this cycle's debits and return, so a
  // credit comes back into use two cycles after the bank pops.
  logic [7:0][2:0] credit;
  logic [7:0][2:0] credit_next;
  logic [7:0]      credit_one;                   // at least one credit left for this cycle's select
  logic [7:0]      credit_two;                   // at least two

  for (genvar bank = 0; bank < 8; bank++) begin : gen_credit
    logic [1:0] debit;

    assign debit = 2'(fire_valid[0] && (fire_bank[0] == bank[2:0])) + 2'(fire_valid[1] && (fire_bank[1] == bank[2:0]));
    assign credit_next[bank] = credit[bank] - 3'(debit) + 3'(credit_return[bank]);
    assign credit_one[bank] = (credit_next[bank] != 3'd0);
    assign credit_two[bank] = (credit_next[bank] >= 3'd2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[bank] <= 3'(CREDITS);
      end else begin
        credit[bank] <= credit_next[bank];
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
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] effective;
  logic [ENTRIES-1:0] select_first;
  logic [ENTRIES-1:0] select_second;
  logic [2:0]         select_bank;
  logic [2:0]         second_bank;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_eligible
    assign eligible[entry] = entry_valid[entry] && !draining[entry] && credit_one[entry_bank[entry]];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_select
    logic [ENTRIES-1:0] ahead;                   // older entries, from the age matrix
    logic [ENTRIES-1:0] same_bank;
    logic [ENTRIES-1:0] ahead_effective;

    for (genvar other = 0; other < ENTRIES; other++) begin : gen_other
      if (other == entry) begin : gen_self
        assign ahead[other] = 1'b0;
        assign same_bank[other] = 1'b0;
      end else begin : gen_pair
        assign ahead[other] = older(other, entry);
        assign same_bank[other] = (entry_bank[other] == entry_bank[entry]);
      end
    end

    assign effective[entry] = eligible[entry] && !((|(eligible & ahead & same_bank)) && !credit_two[entry_bank[entry]]);
    assign ahead_effective = effective & ahead;
    assign select_first[entry] = eligible[entry] && !(|(eligible & ahead));
    assign select_second[entry] = effective[entry] && single(ahead_effective);
  end

  always_comb begin
    select_bank = 3'd0;
    second_bank = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_bank = select_bank | (entry_bank[entry] & {3{select_first[entry]}});
      second_bank = second_bank | (entry_bank[entry] & {3{select_second[entry]}});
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
  always_comb begin
    drain_key = '0;
    drain_count = '0;
    for (int port = 0; port < 2; port++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        drain_key[port] = drain_key[port] | (entry_key[entry] & {24{fire[port][entry]}});
        drain_count[port] = drain_count[port] | (entry_count[entry] & {10{fire[port][entry]}});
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
