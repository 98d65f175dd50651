// Four-state reset check: no control output of enza_vox is unknown after its domain's reset.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int READY_LIMIT = 600;      // det_ready and geo_ready rise within 530 cycles of rst_n
  localparam int ACK_LIMIT   = 2000;     // cfg_clk cycles for one register access
  localparam int SWEEP_LIMIT = 6000;     // clk cycles for a forced sweep of 4,096 slots

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        det_valid = 1'b0;
  logic        det_ready;
  logic [55:0] det_data = '0;
  logic        geo_valid = 1'b0;
  logic        geo_ready;
  logic [31:0] geo_data = '0;
  logic        vox_valid;
  logic        vox_ready = 1'b1;
  logic [63:0] vox_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  enza_vox dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data),
    .geo_valid (geo_valid),
    .geo_ready (geo_ready),
    .geo_data  (geo_data),
    .vox_valid (vox_valid),
    .vox_ready (vox_ready),
    .vox_data  (vox_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // cfg_clk starts off phase so that the two domains never share an edge.
  always #4.255 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  // X MONITORS
  // A domain's outputs are checked from the first assertion of its reset on,
  // at every falling edge of its clock and during the reset itself.
  bit core_armed = 0;
  bit cfg_armed = 0;
  int core_samples = 0;
  int cfg_samples = 0;
  int errors = 0;
  int vox_words = 0;

  always @(negedge rst_n) core_armed = 1;
  always @(negedge cfg_rst_n) cfg_armed = 1;

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      // One signal a call, because Icarus reports a concatenation of port
      // nets as unknown when none of its bits is.
      if ($isunknown(det_ready) || $isunknown(geo_ready) || $isunknown(vox_valid)) begin
        errors++;
        if (errors <= 10)
          $display("xcheck: unknown at %0t: det_ready=%b geo_ready=%b vox_valid=%b", $realtime, det_ready, geo_ready, vox_valid);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) begin
        errors++;
        if (errors <= 10)
          $display("xcheck: unknown at %0t: cfg_ack=%b", $realtime, cfg_ack);
      end
    end
  end

  always @(posedge clk) begin
    if (vox_valid === 1'b1 && vox_ready === 1'b1)
      vox_words++;
  end

  // DRIVERS
  string phase = "power-up";

  task automatic fail(input string reason);
    $display("xcheck: FAIL %s at %0t (%s)", reason, $realtime, phase);
    $finish;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic wait_ready();
    int count = 0;
    while (det_ready !== 1'b1 || geo_ready !== 1'b1) begin
      core_cycles(1);
      if (++count > READY_LIMIT)
        fail("det_ready and geo_ready not high after the bank clear");
    end
  endtask

  task automatic core_reset(input int cycles);
    #1.7 rst_n = 1'b0;
    core_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    #2.9 cfg_rst_n = 1'b0;
    cfg_cycles(cycles);
    cfg_rst_n = 1'b1;
  endtask

  logic [31:0] read_data;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int count = 0;
    @(posedge cfg_clk);
    #1.0;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      cfg_cycles(1);
      if (++count > ACK_LIMIT)
        fail($sformatf("no cfg_ack for address 0x%02h", address));
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      cfg_cycles(1);
      if (++count > ACK_LIMIT)
        fail($sformatf("cfg_ack stuck high for address 0x%02h", address));
    end
  endtask

  // Origin (100, 100, 10), boresight along x, column step along y, so slot
  // (row, col, range) lands on voxel (100 + range, 100 + col * range, 10).
  task automatic send_packet();
    logic [31:0] words [12];
    words = '{32'd25600, 32'd25600, 32'd2560,
              32'd16384, 32'd0, 32'd0,
              32'd0, 32'd16384, 32'd0,
              32'd0, 32'd0, 32'd0};
    foreach (words[index]) begin
      int count = 0;
      geo_valid = 1'b1;
      geo_data = words[index];
      @(posedge clk);
      while (geo_ready !== 1'b1) begin
        @(posedge clk);
        if (++count > READY_LIMIT)
          fail("geometry word not taken");
      end
      #0.5;
    end
    geo_valid = 1'b0;
  endtask

  function automatic logic [27:0] slot(input bit start, input int col, input int range);
    return {1'b1, start, 5'd0, 7'(col), 14'(range)};
  endfunction

  task automatic send_beats(input int count);
    for (int beat = 0; beat < count; beat++) begin
      int wait_count = 0;
      det_valid = 1'b1;
      det_data = {slot(1'b0, beat % 3, 2 + beat % 5), slot(beat == 0, beat % 4, 3 + beat % 2)};
      @(posedge clk);
      while (det_ready !== 1'b1) begin
        @(posedge clk);
        if (++wait_count > SWEEP_LIMIT)
          fail("detection beat not taken");
      end
      #0.5;
    end
    det_valid = 1'b0;
  endtask

  // Polls WINDOW until the forced sweep has counted itself
  task automatic wait_sweep();
    int count = 0;
    read_data = '0;
    while (read_data[29:0] != 30'd1) begin
      core_cycles(50);
      register_access(1'b0, 8'h05, 32'd0);
      if (++count > SWEEP_LIMIT / 50)
        fail("forced sweep did not end");
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 2, " ns", 12);

    // Power-up with every flop unknown and both resets inactive
    core_cycles(5);

    phase = "core reset";
    core_reset(4);
    wait_ready();
    core_cycles(100);

    phase = "configuration reset";
    cfg_reset(3);
    cfg_cycles(20);

    phase = "traffic";
    register_access(1'b0, 8'h00, 32'd0);
    register_access(1'b1, 8'h03, 32'd8);
    send_packet();
    send_beats(24);
    core_cycles(100);
    vox_ready = 1'b0;
    register_access(1'b1, 8'h01, 32'd1);
    core_cycles(30);
    vox_ready = 1'b1;
    phase = "forced sweep";
    wait_sweep();

    phase = "core reset in traffic";
    fork
      begin
        send_packet();
        send_beats(8);
      end
      register_access(1'b0, 8'h04, 32'd0);
    join_none
    core_cycles(10);
    core_reset(3);
    disable fork;
    det_valid = 1'b0;
    geo_valid = 1'b0;
    cfg_req = 1'b0;
    core_cycles(1);
    wait_ready();
    core_cycles(50);

    phase = "configuration reset in an access";
    fork
      register_access(1'b0, 8'h05, 32'd0);
    join_none
    cfg_cycles(2);
    cfg_reset(2);
    disable fork;
    cfg_req = 1'b0;
    cfg_cycles(1);
    register_access(1'b0, 8'h00, 32'd0);
    send_packet();
    send_beats(6);
    core_cycles(300);

    if (core_samples < 1000 || cfg_samples < 200)
      fail($sformatf("too few samples (core %0d, cfg %0d)", core_samples, cfg_samples));
    if (vox_words == 0)
      fail("the forced sweep emitted no voxel, so vox_valid was never exercised high");
    if (errors != 0)
      fail($sformatf("%0d unknown control outputs", errors));
    $display("xcheck: PASS no unknown on det_ready, geo_ready, vox_valid or cfg_ack (%0d clk and %0d cfg_clk samples, %0d voxels)",
             core_samples, cfg_samples, vox_words);
    $finish;
  end

endmodule
