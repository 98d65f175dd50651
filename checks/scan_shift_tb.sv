// Scan shift of every chain of the enza_vox netlist, checked at scan_out after exactly the chain's length.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int REGISTER_CHAIN = 7;     // clocked by cfg_clk
  localparam int PATTERN = 96;           // bits checked at each scan_out

  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  enza_vox dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .det_valid (1'b0),
    .det_ready (),
    .det_data  (56'd0),
    .geo_valid (1'b0),
    .geo_ready (),
    .geo_data  (32'd0),
    .vox_valid (),
    .vox_ready (1'b0),
    .vox_data  (),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT CLOCKS
  // 25 MHz on both, cfg_clk a quarter period behind
  always #20.0 clk = ~clk;

  initial begin
    #10.0;
    forever #20.0 cfg_clk = ~cfg_clk;
  end

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int finished = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_shift: FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    wire chain_clock = (chain == REGISTER_CHAIN) ? cfg_clk : clk;
    bit pattern [];
    int edges = 0;

    // Bit n is driven ahead of rising edge n + 1. Every flop starts unknown,
    // so scan_out must still be unknown after length - 1 edges and must then
    // give the pattern back in order, bit n after length + n edges.
    initial begin
      logic [31:0] state;
      #1;
      state = 32'h9E37_79B9 ^ (chain + 1);
      pattern = new[length[chain] + PATTERN];
      foreach (pattern[index]) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[index] = state[0];
      end
      scan_in[chain] = pattern[0];
      forever begin
        @(posedge chain_clock);
        edges++;
        @(negedge chain_clock);
        if (edges == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
          errors[chain]++;
          $display("scan_shift: chain %0d gives %b after %0d edges, expected the unknown power-up state", chain, scan_out[chain], edges);
        end
        if (edges >= length[chain] && edges < length[chain] + PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[edges - length[chain]] ^ invert[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan_shift: chain %0d bit %0d is %b after %0d edges, expected %b", chain, edges - length[chain],
                       scan_out[chain], edges, pattern[edges - length[chain]] ^ invert[chain]);
          end
        end
        if (edges == length[chain] + PATTERN - 1)
          finished++;
        scan_in[chain] = (edges < pattern.size()) ? pattern[edges] : 1'b0;
      end
    end
  end

  // VERDICT
  initial begin
    static int failed = 0;
    static int flops = 0;
    #2;
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (errors[chain] != 0 || checked[chain] != PATTERN) begin
        failed++;
        $display("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);
      end else begin
        $display("scan_shift: chain %0d of %0d flops: %0d bits out after exactly %0d edges", chain, length[chain], checked[chain], length[chain]);
      end
    end
    if (failed != 0)
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("scan_shift: PASS %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule
