// Behavioural two-port 512x32 SRAM macro with undefined same-edge collisions, for simulation.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;

  // last access of each port, to find two accesses to one word on one edge
  realtime     a_time = -1.0;
  logic [8:0]  a_addr_q;
  logic        a_write_q;
  logic        a_read_q;
  realtime     b_time = -1.0;
  logic [8:0]  b_addr_q;
  logic        b_write_q;
  logic        b_read_q;

  assign A_DOUT = a_dout_q;
  assign B_DOUT = b_dout_q;

  // POWER-UP CONTENTS
  initial begin
    for (int i = 0; i < 512; i++) memory[i] = $urandom;
    a_dout_q = $urandom;
    b_dout_q = $urandom;
  end

  // PORT A
  always @(posedge A_CLK) begin
    if (A_MEN && (A_WEN || A_REN)) begin
      if (A_WEN) memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) a_dout_q <= A_WEN ? $urandom : memory[A_ADDR];

      // The macro has no collision logic, so whatever meets on one word on one edge is undefined.
      if (b_time == $realtime && b_addr_q == A_ADDR) begin
        if (A_REN && b_write_q) a_dout_q <= $urandom;
        if (A_WEN && b_read_q) b_dout_q <= $urandom;
        if (A_WEN && b_write_q) memory[A_ADDR] = $urandom;
      end

      a_time = $realtime;
      a_addr_q = A_ADDR;
      a_write_q = A_WEN;
      a_read_q = A_REN;
    end
  end

  // PORT B
  always @(posedge B_CLK) begin
    if (B_MEN && (B_WEN || B_REN)) begin
      if (B_WEN) memory[B_ADDR] = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (B_REN) b_dout_q <= B_WEN ? $urandom : memory[B_ADDR];

      if (a_time == $realtime && a_addr_q == B_ADDR) begin
        if (B_REN && a_write_q) b_dout_q <= $urandom;
        if (B_WEN && a_read_q) a_dout_q <= $urandom;
        if (B_WEN && a_write_q) memory[B_ADDR] = $urandom;
      end

      b_time = $realtime;
      b_addr_q = B_ADDR;
      b_write_q = B_WEN;
      b_read_q = B_REN;
    end
  end

endmodule
