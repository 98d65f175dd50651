// Register request/acknowledge crossing between cfg_clk and clk.
module vox_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,       // synchronized configuration reset
  input  logic        core_cfg_rst_n,  // core reset, released in the cfg_clk domain
  input  logic        clk,
  input  logic        rst_n,           // synchronized core reset

  // REGISTER PORT, cfg_clk
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // ACCESS, clk
  output logic        access_valid,    // an access waits; held until access_done, dropped if abandoned
  output logic        access_write,    // stable while access_valid
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,     // the access is applied on this edge
  input  logic [31:0] access_rdata     // valid with access_done
);

  // CFG SIDE
  logic        request;
  logic        request_start;
  logic        acknowledge_seen;       // clk-side acknowledge, synchronized
  logic        acknowledge_rst_n;      // configuration or core reset
  logic        write_hold;
  logic [7:0]  address_hold;
  logic [31:0] wdata_hold;

  // CLK SIDE
  logic        request_seen;           // cfg-side request, synchronized
  logic        acknowledge;
  logic [31:0] rdata_hold;

  // REQUEST
  // A request starts only while the synchronized acknowledge is low, so the
  // clk side has seen the previous request end before the holders reload.
  // After a configuration reset the acknowledge synchronizer starts low and
  // gives no such proof. The request is then held low through the two-cycle
  // release of the reset synchronizer, which the faster clk side always sees.
  // A core reset clears both sides' synchronizers, and the clk side takes no
  // access until its synchronizer has seen the request high again.
  // Either reset clears the acknowledge synchronizer at once, so request_start
  // can move between edges. The request shares that reset to avoid taking
  // it there, and is set with the holders on the first edge after release.
  assign request_start = cfg_req && !request && !acknowledge_seen;

  always_ff @(posedge cfg_clk or negedge acknowledge_rst_n) begin
    if (!acknowledge_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= request_start || (request && cfg_req);
    end
  end

  // REQUEST HOLDERS
  // No reset, so that a configuration reset never changes them under an access.
  // A load as a reset falls is never used, since the request is held in reset
  // and the holders load again on the edge that sets it.
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      write_hold <= cfg_we;
      address_hold <= cfg_addr;
      wdata_hold <= cfg_wdata;
    end
  end

  vox_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // ACCESS
  // The access waits while the request is seen and not yet acknowledged. A
  // low request cancels it, and after a core reset a request still high is
  // taken again.
  assign access_valid = request_seen && !acknowledge;
  assign access_write = write_hold;
  assign access_addr = address_hold;
  assign access_wdata = wdata_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen && (acknowledge || access_done);
    end
  end

  // READ HOLDER
  always_ff @(posedge clk) begin
    if (access_done) begin
      rdata_hold <= access_rdata;
    end
  end

  // ACKNOWLEDGE
  // A core reset clears the acknowledge on the cfg_clk side as well, so that
  // an acknowledge crossing when it falls never reaches cfg_ack. A cfg_req
  // still high is taken again once the clear has ended.
  assign acknowledge_rst_n = cfg_rst_n && core_cfg_rst_n;

  vox_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (acknowledge_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // REGISTER PORT OUTPUTS
  // The read data is taken again on cfg_clk, once, as cfg_ack rises, so that
  // the port is timed against its own clock.
  always_ff @(posedge cfg_clk or negedge acknowledge_rst_n) begin
    if (!acknowledge_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledge_seen && request;
    end
  end

  // The load enable of cfg_rdata can move as the core reset falls. The value
  // is then marked invalid by cfg_ack, which the same reset clears, and is
  // loaded again before cfg_ack next rises.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      if (acknowledge_seen && request && !cfg_ack) begin
        cfg_rdata <= rdata_hold;
      end
    end
  end

  // CHECKS
  // The master's inputs settle by mid-cycle, so a request_start that moves
  // between the falling edge and the next rising one while the request runs
  // was moved by an asynchronous clear.
  logic request_start_falling;
  logic request_running_falling;

  always_ff @(negedge cfg_clk) begin
    request_start_falling <= request_start;
    request_running_falling <= acknowledge_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (request_running_falling && acknowledge_rst_n) begin
      assert (request_start == request_start_falling)
        else $error("request_start moved between cfg_clk edges while the request runs");
    end
  end

endmodule
