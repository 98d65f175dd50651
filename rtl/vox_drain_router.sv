// Drain router: two drained updates a cycle through R1 and R2 to the bank input queues.
module vox_drain_router (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE UPDATE FILE
  input  logic [1:0]  drain_valid,
  input  logic [1:0][23:0] drain_key,
  input  logic [1:0][9:0]  drain_count,
  output logic [7:0]  credit_return,

  // TO THE BANKS
  output logic [7:0][1:0]  push_valid,      // per bank and drain port
  output logic [1:0][8:0]  push_word,       // per drain port, shared by the banks
  output logic [1:0][11:0] push_tag,
  output logic [1:0][9:0]  push_count,
  input  logic [7:0]  bank_credit_return,
  output logic        empty
);

  // R1, NEXT TO THE UPDATE FILE
  logic [1:0]       r1_valid;
  logic [1:0][2:0]  r1_bank;
  logic [1:0][8:0]  r1_word;
  logic [1:0][11:0] r1_tag;
  logic [1:0][9:0]  r1_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 2'b00;
    end else begin
      r1_valid <= drain_valid;
    end
  end

  // Slot is key[11:0] ^ key[23:12], its top three bits name the bank
  for (genvar port = 0; port < 2; port++) begin : gen_r1
    logic [23:0] key;

    assign key = drain_key[port];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        r1_bank[port] <= 3'd0;
        r1_word[port] <= 9'd0;
        r1_tag[port] <= 12'd0;
        r1_count[port] <= 10'd0;
      end else begin
        r1_bank[port] <= key[11:9] ^ key[23:21];
        r1_word[port] <= key[8:0] ^ key[20:12];
        r1_tag[port] <= key[23:12];
        r1_count[port] <= drain_count[port];
      end
    end
  end

  // R2, BANK DECODED
  for (genvar bank = 0; bank < 8; bank++) begin : gen_r2
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        push_valid[bank] <= 2'b00;
      end else begin
        push_valid[bank][0] <= r1_valid[0] && (r1_bank[0] == bank[2:0]);
        push_valid[bank][1] <= r1_valid[1] && (r1_bank[1] == bank[2:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_word <= '0;
      push_tag <= '0;
      push_count <= '0;
    end else begin
      push_word <= r1_word;
      push_tag <= r1_tag;
      push_count <= r1_count;
    end
  end

  // RETURN REGISTER
  // The banks sit up to 1.5 mm east of the update file, so each credit crosses
  // the die in a cycle of its own before it reaches the drain select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 8'd0;
    end else begin
      credit_return <= bank_credit_return;
    end
  end

  assign empty = (r1_valid == 2'b00) && (push_valid == '0);

endmodule
