// Update file: associative merge of both lanes' hits, oldest-first drain against per-bank credits.
module vox_update_file #(
  parameter int ENTRIES = 24,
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
  output logic        empty
);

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
  logic [1:0][4:0]         fire_index;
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
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_second;

  always_comb begin
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_first[entry] = !entry_valid[entry] && !seen_one;
      free_second[entry] = !entry_valid[entry] && seen_one && !seen_two;
      seen_two = seen_two || (seen_one && !entry_valid[entry]);
      seen_one = seen_one || !entry_valid[entry];
    end
  end

  // ENTRY WRITES
  logic [ENTRIES-1:0] write_first;
  logic [ENTRIES-1:0] write_second;
  logic [9:0]         first_count;

  assign write_first = free_first & {ENTRIES{allocate[0]}};
  assign write_second = free_second & {ENTRIES{allocate[1]}};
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

    always_ff @(posedge clk) begin
      if (write_first[entry]) begin
        entry_key[entry] <= lane_key[0];
        entry_bank[entry] <= lane_bank[0];
        entry_count[entry] <= first_count;
      end else if (write_second[entry]) begin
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

  // CREDITS
  // The select sees the credits after this cycle's debits and return, so a
  // credit comes back into use two cycles after the bank pops.
  logic [7:0][2:0] credit;
  logic [7:0][2:0] credit_next;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_credit
    logic [1:0] debit;

    assign debit = 2'(fire_valid[0] && (fire_bank[0] == bank[2:0])) + 2'(fire_valid[1] && (fire_bank[1] == bank[2:0]));
    assign credit_next[bank] = credit[bank] - 3'(debit) + 3'(credit_return[bank]);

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
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_second;
  logic [ENTRIES-1:0] select_first;
  logic [ENTRIES-1:0] select_second;
  logic [2:0]         select_bank;
  logic [2:0]         second_bank;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_eligible
    assign eligible[entry] = entry_valid[entry] && !draining[entry] && (credit_next[entry_bank[entry]] != 3'd0);
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_first[entry] = eligible[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          select_first[entry] = select_first[entry] && !(eligible[other] && older(other, entry));
        end
      end
    end
  end

  always_comb begin
    select_bank = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_bank = select_bank | (entry_bank[entry] & {3{select_first[entry]}});
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_eligible_second
    assign eligible_second[entry] = eligible[entry] && !select_first[entry]
                                 && ((entry_bank[entry] != select_bank) || (credit_next[entry_bank[entry]] >= 3'd2));
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_second[entry] = eligible_second[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          select_second[entry] = select_second[entry] && !(eligible_second[other] && older(other, entry));
        end
      end
    end
  end

  always_comb begin
    second_bank = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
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
      fire_valid[0] <= (select_first != '0);
      fire_valid[1] <= (select_second != '0);
      fire_bank[0] <= select_bank;
      fire_bank[1] <= second_bank;
    end
  end

  always_ff @(posedge clk) begin
    fire_index[0] <= 5'd0;
    fire_index[1] <= 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select_first[entry]) begin
        fire_index[0] <= 5'(entry);
      end
      if (select_second[entry]) begin
        fire_index[1] <= 5'(entry);
      end
    end
  end

  // DRAIN PORTS
  for (genvar port = 0; port < 2; port++) begin : gen_drain
    assign drain_valid[port] = fire_valid[port];
    assign drain_key[port] = entry_key[fire_index[port]];
    assign drain_count[port] = entry_count[fire_index[port]];
  end

  // ROOM FLAG
  // Entries free at the start of the cycle less the keys taken in it
  logic [5:0] free_count;
  logic [5:0] free_floor;

  always_comb begin
    free_count = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + 6'(!entry_valid[entry]);
    end
  end

  assign free_floor = free_count - 6'(take[0]) - 6'(take[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= (free_floor < 6'd2);
    end
  end

  assign empty = (entry_valid == '0);

endmodule
