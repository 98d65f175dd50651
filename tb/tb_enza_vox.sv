// Self-checking top-level testbench of enza_vox, driven and checked at the ports only.
module tb_enza_vox;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_FRAMES      = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_WINDOW      = 8'h05;
  localparam logic [7:0] ADDR_GRID_DROPS  = 8'h06;
  localparam logic [7:0] ADDR_PROBE_DROPS = 8'h07;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h40;
  localparam logic [31:0] ID_VALUE        = 32'h564F5801;

  localparam int CLEAR_CYCLES   = 512;  // ready stays low at least this long after rst_n rises
  localparam int READY_CYCLES   = 530;  // and rises within this many cycles
  localparam int SWEEP_STALL    = 4000; // det_ready low this long after a trigger means a sweep ran
  localparam int READY_LOW_LIMIT = 40000; // longer than two sweeps with the output ready 40% of cycles
  localparam int CFG_WAIT_LIMIT = 20000;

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
  logic        vox_ready = 1'b0;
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
  real    clk_period_ns = 8.51;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.51;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  localparam real CFG_PERIOD_NS = 20.0;
  longint cfg_cycle = 0;
  real    clk_rise_time = 0.0;
  real    cfg_phase = 0.0;  // time from the last clk edge to the latest cfg_clk edge

  // cfg_clk starts 3.137 ns late, so its edges never meet those of clk.
  initial begin
    #3.137;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) clk_rise_time <= $realtime;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_phase <= $realtime - clk_rise_time;
  end

  // ERRORS AND END OF RUN
  string test_name = "";
  int    error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  always @(posedge clk) if (error_count > 30) finish_run();

  // PACKETS, BEATS AND KEYS
  typedef logic [11:0][31:0] packet_t;  // index 0 holds word 1

  typedef struct packed {
    logic [55:0] data;
    int          window;
    int          frame;
  } beat_t;

  localparam logic [27:0] NO_DETECTION = '0;

  // Pure helpers sit in a class because Verilator inlines every module function at each call site,
  // and the tests then compiled into a model too large to build in minutes.
  class Grid;

    static function automatic longint packet_field(input packet_t packet, input int index);
      if (index < 3) return longint'($signed(packet[index][23:0]));
      return longint'($signed(packet[index][19:0]));
    endfunction

    // Key of one detection, or -1 when it falls outside the grid
    static function automatic int project(input packet_t packet, input logic [27:0] slot);
      longint row = longint'(slot[25:21]);
      longint col = longint'(slot[20:14]);
      longint range_bin = longint'(slot[13:0]);
      longint voxel [3];
      for (int axis = 0; axis < 3; axis++) begin
        longint ray;
        longint position;
        ray = packet_field(packet, 3 + axis) + col * packet_field(packet, 6 + axis)
              + row * packet_field(packet, 9 + axis);
        position = packet_field(packet, axis) + ((range_bin * ray) >>> 6);
        voxel[axis] = position >>> 8;
      end
      if (voxel[0] < 0 || voxel[0] > 511 || voxel[1] < 0 || voxel[1] > 511 || voxel[2] < 0 || voxel[2] > 63)
        return -1;
      return int'({voxel[2][5:0], voxel[1][8:0], voxel[0][8:0]});
    endfunction

    static function automatic int key_of(input int x, input int y, input int z);
      return (z << 18) | (y << 9) | x;
    endfunction

    static function automatic int fold(input int key);
      return (key & 'hfff) ^ ((key >> 12) & 'hfff);
    endfunction

    static function automatic string voxel_name(input int key);
      return $sformatf("(%0d,%0d,%0d) key %06h slot %0d", key & 511, (key >> 9) & 511, key >> 18, key, fold(key));
    endfunction

    static function automatic logic [27:0] detection(input int row, input int col, input int range_bin);
      return {1'b1, 1'b0, 5'(row), 7'(col), 14'(range_bin)};
    endfunction

    static function automatic logic [55:0] beat(input logic [27:0] slot0, input logic [27:0] slot1, input bit start);
      logic [27:0] first;
      first = slot0;
      first[26] = start;
      return {slot1, first};
    endfunction

    static function automatic logic [27:0] random_detection();
      return detection($urandom_range(31), $urandom_range(127), $urandom_range(16383));
    endfunction

    static function automatic packet_t make_packet(input int origin [3], input int boresight [3], input int col_step [3],
                                                   input int row_step [3]);
      packet_t packet;
      for (int axis = 0; axis < 3; axis++) begin
        packet[axis] = origin[axis];
        packet[3 + axis] = boresight[axis];
        packet[6 + axis] = col_step[axis];
        packet[9 + axis] = row_step[axis];
      end
      return packet;
    endfunction

    // Geometry that maps row and column to one voxel each at range 1: x = x0 + col, y = y0 + row, z = z0
    static function automatic packet_t box_packet(input int x0, input int y0, input int z0);
      return make_packet('{x0 * 256 + 128, y0 * 256 + 128, z0 * 256 + 128}, '{0, 0, 0}, '{16384, 0, 0}, '{0, 16384, 0});
    endfunction

    // Geometry whose voxels spread around an in-grid origin over the whole range scale
    static function automatic packet_t random_packet();
      packet_t packet;
      packet[0] = $urandom_range(64 * 256, 448 * 256);
      packet[1] = $urandom_range(64 * 256, 448 * 256);
      packet[2] = $urandom_range(12 * 256, 52 * 256);
      packet[3] = $urandom_range(0, 400) - 200;
      packet[4] = $urandom_range(0, 400) - 200;
      packet[5] = $urandom_range(0, 60) - 30;
      packet[6] = $urandom_range(0, 4) - 2;
      packet[7] = $urandom_range(0, 4) - 2;
      packet[8] = $urandom_range(0, 2) - 1;
      packet[9] = $urandom_range(0, 8) - 4;
      packet[10] = $urandom_range(0, 8) - 4;
      packet[11] = $urandom_range(0, 2) - 1;
      return packet;
    endfunction

    // Fill the bits above each field with noise, which the block must ignore
    static function automatic packet_t dirty_packet(input packet_t packet);
      for (int i = 0; i < 12; i++) begin
        if (i < 3) packet[i][31:24] = 8'($urandom);
        else packet[i][31:20] = 12'($urandom);
      end
      return packet;
    endfunction

    static function automatic logic [27:0] place(input int x0, input int y0, input int z0, input int x, input int y, input int z);
      if (z != z0 || x < x0 || x > x0 + 127 || y < y0 || y > y0 + 31) return NO_DETECTION;
      return detection(y - y0, x - x0, 1);
    endfunction

    static function automatic int key_in_bank(input int x0, input int y0, input int z0, input int bank, input bit same_bank);
      int key;
      for (int tries = 0; tries < 10000; tries++) begin
        key = key_of(x0 + $urandom_range(127), y0 + $urandom_range(31), z0);
        if (((fold(key) >> 9) == bank) == same_bank) return key;
      end
      return -1;
    endfunction

    // Voxels of a box, in one bank or outside it, each on a home that no key taken so far has,
    // so that none is ever displaced
    static function automatic void pick_spread(input int x0, input int y0, input int z0, input int bank, input bit same_bank,
                                               input int count, ref int taken [$], ref int keys [$]);
      for (int tries = 0; tries < 20000 && keys.size() < count; tries++) begin
        int key = key_of(x0 + $urandom_range(127), y0 + $urandom_range(31), z0);
        int slot = fold(key);
        bit clear = ((slot >> 9) == bank) == same_bank;
        foreach (taken[i]) begin
          int other = fold(taken[i]);
          if (other == slot) clear = 0;
        end
        if (clear) begin
          taken.push_back(key);
          keys.push_back(key);
        end
      end
    endfunction

    // Geometry that puts a detection at voxel (range * col, range * row, range)
    static function automatic packet_t scaled_packet();
      return make_packet('{128, 128, 128}, '{0, 0, 16384}, '{16384, 0, 0}, '{0, 16384, 0});
    endfunction

    // True when no slot within three words of this one, in its bank, is taken yet
    static function automatic bit home_clear(input int slot, ref bit taken [int]);
      for (int d = -3; d <= 3; d++)
        if (taken.exists((slot & 'he00) | ((slot + d) & 'h1ff))) return 0;
      return 1;
    endfunction

    // Two detections of the scaled geometry whose keys differ in key bit b alone, on homes at
    // least four words from every home taken so far, so that neither ever probes
    static function automatic bit bit_pair(input int b, ref bit taken [int], output logic [27:0] first,
                                           output logic [27:0] second);
      packet_t packet = scaled_packet();
      for (int tries = 0; tries < 2000; tries++) begin
        int row = $urandom_range(31);
        int col = $urandom_range(127);
        int key0;
        int key1;
        if (b < 7) begin
          first = detection(row, col, 1);
          second = detection(row, col ^ (1 << b), 1);
        end
        else if (b < 9) begin
          first = detection(row, col, 4);
          second = detection(row, col ^ (1 << (b - 2)), 4);
        end
        else if (b < 14) begin
          first = detection(row, col, 1);
          second = detection(row ^ (1 << (b - 9)), col, 1);
        end
        else if (b < 18) begin
          col = col % 32;
          first = detection(row, col, 16);
          second = detection(row ^ (1 << (b - 13)), col, 16);
        end
        else begin
          first = detection(0, 0, col % 64);
          second = detection(0, 0, (col % 64) ^ (1 << (b - 18)));
        end
        key0 = project(packet, first);
        key1 = project(packet, second);
        if (key0 < 0 || key1 < 0 || (key0 ^ key1) != (1 << b)) return 0;
        if (home_clear(fold(key0), taken) && home_clear(fold(key1), taken) && fold(key0) != fold(key1)) begin
          taken[fold(key0)] = 1;
          taken[fold(key1)] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // Detections of the scaled geometry in one bank, each on a home clear of all others
    static function automatic void spaced_in_bank(input int bank, input int count, ref bit taken [int],
                                                  ref logic [27:0] slots [$]);
      packet_t packet = scaled_packet();
      for (int tries = 0; tries < 100000 && slots.size() < count; tries++) begin
        logic [27:0] slot = detection($urandom_range(31), $urandom_range(127), $urandom_range(1, 7));
        int key = project(packet, slot);
        if (key >= 0 && (fold(key) >> 9) == bank && home_clear(fold(key), taken)) begin
          taken[fold(key)] = 1;
          slots.push_back(slot);
        end
      end
    endfunction

    // Every voxel of a box whose slot lies in [first, first + count)
    static function automatic void box_voxels_in_slots(input int x0, input int y0, input int z0, input int first,
                                                       input int count, ref int keys [$]);
      for (int index = 0; index < 4096; index++) begin
        int x = x0 + index % 128;
        int y = y0 + index / 128;
        int key;
        int slot;
        if (x < 0 || x > 511 || y < 0 || y > 511 || z0 < 0 || z0 > 63) continue;
        key = key_of(x, y, z0);
        slot = fold(key);
        if ((slot & 'he00) == (first & 'he00) && ((slot - first) & 'h1ff) < count) keys.push_back(key);
      end
    endfunction

    static function automatic int signed_random(input int low, input int high);
      int magnitude = $urandom_range(low, high);
      return $urandom_range(1) ? magnitude : -magnitude;
    endfunction

    // Geometry near the middle of the grid with every word far from zero, for detections with row
    // and column 1 to 7 and range 48 to 80
    static function automatic packet_t tilted_packet();
      packet_t packet;
      for (int axis = 0; axis < 3; axis++) begin
        bit vertical = axis == 2;
        packet[axis] = vertical ? $urandom_range(28 * 256, 36 * 256) : $urandom_range(160 * 256, 352 * 256);
        packet[3 + axis] = signed_random(260, vertical ? 800 : 2700);
        packet[6 + axis] = signed_random(260, vertical ? 500 : 1500);
        packet[9 + axis] = signed_random(260, vertical ? 500 : 1500);
      end
      return packet;
    endfunction

    // True when the detection lands on another voxel, or outside the grid, once any one word of the
    // packet is replaced by the word that the set held before
    static function automatic bit stale_word_moves(input packet_t packet, input packet_t old, input logic [27:0] slot);
      int key = project(packet, slot);
      for (int word = 0; word < 12; word++) begin
        packet_t mixed = packet;
        mixed[word] = old[word];
        if (project(mixed, slot) == key) return 0;
      end
      return 1;
    endfunction

    // Detection of a tilted packet on a home clear of all taken so far, optionally one that every
    // stale word moves
    static function automatic logic [27:0] clear_detection(input packet_t packet, input packet_t old, input bit telling,
                                                           ref bit taken [int]);
      for (int tries = 0; tries < 1000; tries++) begin
        logic [27:0] slot = detection($urandom_range(1, 7), $urandom_range(1, 7), $urandom_range(48, 80));
        int key = project(packet, slot);
        if (key >= 0 && home_clear(fold(key), taken) && (!telling || stale_word_moves(packet, old, slot))) begin
          taken[fold(key)] = 1;
          return slot;
        end
      end
      return NO_DETECTION;
    endfunction

    static function automatic bit telling_start(input packet_t old, ref bit taken [int], output packet_t packet,
                                                output logic [27:0] first, output logic [27:0] second);
      for (int tries = 0; tries < 50; tries++) begin
        packet = tilted_packet();
        first = clear_detection(packet, old, 1'b1, taken);
        second = clear_detection(packet, old, 1'b1, taken);
        if (first[27] && second[27]) return 1;
      end
      return 0;
    endfunction

    // Every voxel of a box in the grid, listed under its slot
    static function automatic void box_slots(input int x0, input int y0, input int z0, ref int members [int][$]);
      for (int index = 0; index < 4096; index++) begin
        int key = key_of(x0 + index % 128, y0 + index / 128, z0);
        members[fold(key)].push_back(key);
      end
    endfunction
  endclass

  function automatic int project(input packet_t packet, input logic [27:0] slot);
    return Grid::project(packet, slot);
  endfunction

  function automatic int key_of(input int x, input int y, input int z);
    return Grid::key_of(x, y, z);
  endfunction

  function automatic int fold(input int key);
    return Grid::fold(key);
  endfunction

  function automatic string voxel_name(input int key);
    return Grid::voxel_name(key);
  endfunction

  function automatic logic [27:0] detection(input int row, input int col, input int range_bin);
    return Grid::detection(row, col, range_bin);
  endfunction

  function automatic logic [55:0] beat(input logic [27:0] slot0, input logic [27:0] slot1, input bit start);
    return Grid::beat(slot0, slot1, start);
  endfunction

  function automatic logic [27:0] random_detection();
    return Grid::random_detection();
  endfunction

  function automatic packet_t box_packet(input int x0, input int y0, input int z0);
    return Grid::box_packet(x0, y0, z0);
  endfunction

  function automatic packet_t random_packet();
    return Grid::random_packet();
  endfunction

  function automatic packet_t dirty_packet(input packet_t packet);
    return Grid::dirty_packet(packet);
  endfunction

  // SCOREBOARD STATE
  packet_t     packets [$];            // committed since reset, packet k projects frame k
  packet_t     loading_packet;
  int          loading_words;
  beat_t       beats [$];              // taken since reset, discarded beats left out
  int          beat_keys [$];          // two per projected beat: key, -1 outside the grid, -2 no detection
  int          beats_projected;
  logic [63:0] voxels [$];             // emitted since reset
  int          frame_seq;
  bit          frame_open;
  int          frame_count_model;
  int          frames_model;
  int          window_model;
  int          threshold_model [64];
  int          window_threshold [int]; // window * 64 + layer
  int          windows_checked;
  int          voxels_checked;
  int          eval_beat_index;
  longint      grid_drops_model;
  longint      probe_drops_read;

  // activity for the throughput figure
  longint      detections_taken;
  longint      first_beat_cycle;
  longint      last_beat_cycle;
  longint      sweep_trigger_cycle;
  longint      sweep_cycles;
  longint      last_voxel_cycle;

  // sweep state as seen from the ports
  bit          sweep_pending;
  bit          long_stall_seen;
  bit          vox_quiet_required;
  int          vox_idle_run;
  int          det_low_run;

  // expected voxels of the workload
  logic [63:0] expected_voxels [$];
  bit          compare_expected;
  int          expected_index;
  int          reordered_voxels;

  function automatic void model_reset();
    packets.delete();
    loading_words = 0;
    beats.delete();
    beat_keys.delete();
    beats_projected = 0;
    voxels.delete();
    frame_seq = 0;
    frame_open = 0;
    frame_count_model = 0;
    frames_model = 4;
    window_model = 0;
    foreach (threshold_model[z]) threshold_model[z] = 1;
    window_threshold.delete();
    windows_checked = 0;
    voxels_checked = 0;
    eval_beat_index = 0;
    grid_drops_model = 0;
    probe_drops_read = 0;
    sweep_pending = 0;
    long_stall_seen = 0;
    vox_quiet_required = 1;
    vox_idle_run = 0;
  endfunction

  function automatic void close_window();
    for (int z = 0; z < 64; z++) window_threshold[window_model * 64 + z] = threshold_model[z];
    window_model++;
    sweep_pending = 1;
    long_stall_seen = 0;
    vox_quiet_required = 0;
    vox_idle_run = 0;
    sweep_trigger_cycle = cycle;
  endfunction

  function automatic void take_beat(input logic [55:0] data);
    int slots;
    if (sweep_pending && long_stall_seen) begin
      sweep_pending = 0;
      if (first_beat_cycle >= 0) sweep_cycles += cycle - sweep_trigger_cycle - 1;
    end

    if (data[26]) begin
      if (frame_count_model == 0) frame_count_model = 1;
      else if (frames_model != 0 && frame_count_model >= frames_model) begin
        close_window();
        frame_count_model = 1;
      end
      else if (frame_count_model < 65535) frame_count_model++;
      frame_open = 1;
      frame_seq++;
    end
    else if (!frame_open) return;

    beats.push_back('{data: data, window: window_model, frame: frame_seq - 1});
    slots = int'(data[27]) + int'(data[55]);
    detections_taken += slots;
    if (first_beat_cycle < 0) first_beat_cycle = cycle;
    last_beat_cycle = cycle;
  endfunction

  function automatic void take_geometry(input logic [31:0] word);
    if (packets.size() > frame_seq)
      fail("geometry word taken while a committed shadow waits for its frame start");
    loading_packet[loading_words] = word;
    loading_words++;
    if (loading_words == 12) begin
      packets.push_back(loading_packet);
      loading_words = 0;
    end
  endfunction

  function automatic void take_voxel(input logic [63:0] word);
    int window = int'(word[63:34]);
    if (window >= window_model)
      fail($sformatf("voxel %s carries window %0d, but only %0d sweeps were started", voxel_name(int'(word[23:0])), window, window_model));
    if (voxels.size() != 0 && window < int'(voxels[voxels.size() - 1][63:34]))
      fail($sformatf("voxel of window %0d emitted after one of window %0d", window, voxels[voxels.size() - 1][63:34]));
    voxels.push_back(word);
    last_voxel_cycle = cycle;
  endfunction

  // DETECTION SOURCE AND MONITOR
  logic [55:0] det_queue [$];
  int          det_idle_pct = 0;
  longint      take_count = 0;        // beats accepted at the port, discarded ones included
  longint      last_take_cycle = 0;

  always @(posedge clk) begin
    if (det_valid && det_ready) begin
      if (!rst_n) fail("detection beat taken during rst_n");
      else take_beat(det_data);
      void'(det_queue.pop_front());
      take_count++;
      last_take_cycle = cycle;
    end

    if (rst_n && !det_ready) det_low_run++;
    else det_low_run = 0;
    if (sweep_pending && det_low_run >= SWEEP_STALL) long_stall_seen = 1;
    if (det_low_run == READY_LOW_LIMIT) begin
      fail($sformatf("det_ready low for %0d cycles, so a sweep or a stall never ends", READY_LOW_LIMIT));
      finish_run();
    end

    if (det_queue.size() == 0) det_valid <= 1'b0;
    else if ((det_valid && !det_ready) || $urandom_range(99) >= det_idle_pct) begin
      det_valid <= 1'b1;
      det_data <= det_queue[0];
    end
    else det_valid <= 1'b0;
  end

  // GEOMETRY SOURCE AND MONITOR
  logic [31:0] geo_queue [$];
  int          geo_idle_pct = 0;

  always @(posedge clk) begin
    if (geo_valid && geo_ready) begin
      if (!rst_n) fail("geometry word taken during rst_n");
      else take_geometry(geo_data);
      void'(geo_queue.pop_front());
    end

    if (geo_queue.size() == 0) geo_valid <= 1'b0;
    else if ((geo_valid && !geo_ready) || $urandom_range(99) >= geo_idle_pct) begin
      geo_valid <= 1'b1;
      geo_data <= geo_queue[0];
    end
    else geo_valid <= 1'b0;
  end

  // VOXEL SINK AND MONITOR
  int          vox_ready_pct = 100;
  int          vox_ready_every = 0;   // when set, vox_ready is high one cycle in this many
  bit          vox_hold;
  logic [63:0] vox_data_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (vox_valid) fail("vox_valid high during rst_n");
      vox_hold = 0;
    end
    else begin
      if (vox_hold && (!vox_valid || vox_data != vox_data_held))
        fail("vox_valid fell or vox_data changed while vox_ready was low");
      if (vox_valid && vox_quiet_required) fail("vox_valid outside a sweep");
      if (vox_valid && vox_ready) take_voxel(vox_data);
      vox_hold = vox_valid && !vox_ready;
      vox_data_held = vox_data;

      if (!sweep_pending) begin
        vox_idle_run = vox_valid ? 0 : vox_idle_run + 1;
        if (vox_idle_run >= 16) vox_quiet_required = 1;
      end
    end
    if (vox_ready_every > 0) vox_ready <= cycle % vox_ready_every == 0;
    else vox_ready <= $urandom_range(99) < vox_ready_pct;
  end

  // RESET AND CLEAR
  int  since_release = 0;
  int  clear_length = 0;  // cycles from the release of rst_n to the rise of geo_ready
  bit  det_ready_seen;
  bit  geo_ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_release = 0;
      det_ready_seen = 0;
      geo_ready_seen = 0;
      if (det_ready || geo_ready) fail("det_ready or geo_ready high during rst_n");
    end
    else begin
      if (since_release < 1000000) since_release++;
      if (since_release <= CLEAR_CYCLES && (det_ready || geo_ready))
        fail($sformatf("det_ready or geo_ready high %0d cycles after rst_n rose, during the table clear", since_release));
      if (det_ready) det_ready_seen = 1;
      if (geo_ready && !geo_ready_seen) clear_length = since_release;
      if (geo_ready) geo_ready_seen = 1;
      if (since_release == READY_CYCLES + 1 && !(det_ready_seen && geo_ready_seen))
        fail($sformatf("det_ready or geo_ready did not rise within %0d cycles of the release of rst_n", READY_CYCLES));
    end
  end

  real rst_fall_time = 0.0;

  // A pulse of rst_n may fall between two clk edges and still reset the core, so the count
  // restarts here and not only at an edge that finds rst_n low.
  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    since_release = 0;
    det_ready_seen = 0;
    geo_ready_seen = 0;
    #0.5;
    if (det_ready || geo_ready || vox_valid) fail("det_ready, geo_ready or vox_valid did not fall at once with rst_n");
    if (cfg_ack) fail("cfg_ack did not fall at once with rst_n");
  end

  // REGISTER PORT MONITOR
  bit          cfg_ack_q;
  bit          cfg_req_q;
  bit          cfg_reading;
  logic [31:0] cfg_rdata_q;
  bit          core_quiet_q;         // rst_n high and the table clear over at the last cfg_clk edge
  bit          reset_fell = 0;       // rst_n or cfg_rst_n fell since the last cfg_clk edge
  real         cfg_ack_rise_time = 0.0;
  int          cfg_ack_rise_release; // since_release when cfg_ack last rose

  always @(negedge rst_n or negedge cfg_rst_n) reset_fell = 1;

  always @(posedge cfg_ack) begin
    cfg_ack_rise_time = $realtime;
    cfg_ack_rise_release = since_release;
  end

  // Each rise of cfg_ack is judged by the state at the edge that raised it, so an acknowledge
  // given just before rst_n falls stands, and one given after it never does. Either reset pulls
  // cfg_ack down at once, also while cfg_req is high, and holds it low until the port may
  // acknowledge again, so only a fall since the last edge is exempt.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_ack) fail("cfg_ack high during cfg_rst_n");
    end
    else begin
      if (cfg_ack && !cfg_ack_q && !cfg_req_q) fail("cfg_ack rose without a request");
      if (!cfg_ack && cfg_ack_q && cfg_req_q && !reset_fell) fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && cfg_ack_q && cfg_reading && cfg_rdata != cfg_rdata_q) fail("cfg_rdata changed while cfg_ack was high");
      if (cfg_ack && !cfg_ack_q && !core_quiet_q) fail("register access acknowledged during rst_n or the table clear");
    end
    reset_fell = 0;
    core_quiet_q = rst_n && since_release > CLEAR_CYCLES;
    cfg_ack_q = cfg_rst_n && cfg_ack;
    cfg_req_q = cfg_req;
    cfg_reading = cfg_req && !cfg_we;
    cfg_rdata_q = cfg_rdata;
  end

  always @(negedge cfg_rst_n) begin
    #0.5;
    if (cfg_ack) fail("cfg_ack did not fall at once with cfg_rst_n");
  end

  // REGISTER PORT MASTER
  // One process runs every access, so the handshake code exists once. Inputs on cfg_* change
  // 1 ns after the cfg_clk edge because a task called from an initial block cannot make a true
  // non-blocking assignment in Verilator.
  bit          cfg_abort = 0;
  bit          access_write [$];
  logic [7:0]  access_address [$];
  logic [31:0] access_data [$];
  logic [31:0] access_result [int];
  bit          access_done [int];
  int          accesses_posted = 0;
  int          accesses_finished = 0;

  initial begin
    forever begin
      bit write;
      logic [7:0] address;
      logic [31:0] data;
      int waited;
      bit done;
      logic [31:0] result;

      wait (access_write.size() != 0);
      write = access_write.pop_front();
      address = access_address.pop_front();
      data = access_data.pop_front();
      done = 0;
      result = '0;
      waited = 0;
      @(posedge cfg_clk);
      while ((cfg_ack || !cfg_rst_n) && waited <= CFG_WAIT_LIMIT) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (waited > CFG_WAIT_LIMIT) fail("cfg_ack stayed high after the previous access");
      else begin
        #1.0;
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          if (cfg_abort || cfg_ack || waited > CFG_WAIT_LIMIT) break;
          waited++;
        end
        if (!cfg_abort && !cfg_ack) fail($sformatf("no cfg_ack for the %s of address %02h", write ? "write" : "read", address));
        done = !cfg_abort && cfg_ack;
        result = cfg_rdata;
        #1.0;
        cfg_req = 1'b0;
      end
      access_result[accesses_finished] = result;
      access_done[accesses_finished] = done;
      accesses_finished++;
    end
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int ticket = accesses_posted;
    accesses_posted++;
    access_write.push_back(write);
    access_address.push_back(address);
    access_data.push_back(data);
    wait (accesses_finished > ticket);
    read_data = access_result[ticket];
    done = access_done[ticket];
    access_result.delete(ticket);
    access_done.delete(ticket);
  endtask

  function automatic void model_register_write(input logic [7:0] address, input logic [31:0] data);
    if (address == ADDR_FRAMES) frames_model = int'(data[15:0]);
    if (address >= ADDR_THRESHOLD && address < ADDR_THRESHOLD + 64) threshold_model[address - ADDR_THRESHOLD] = int'(data[9:0]);
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, address, data, unused, done);
    if (done) model_register_write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // SEQUENCE HELPERS
  int box_x0;
  int box_y0;
  int box_z0;

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_packet(input packet_t packet);
    for (int i = 0; i < 12; i++) geo_queue.push_back(packet[i]);
  endtask

  task automatic send_beat(input logic [27:0] slot0, input logic [27:0] slot1);
    det_queue.push_back(beat(slot0, slot1, 1'b0));
  endtask

  task automatic send_idle_beats(input int count);
    repeat (count) det_queue.push_back(beat(NO_DETECTION, NO_DETECTION, 1'b0));
  endtask

  // Packet of a box frame; the detections that follow are placed in that box
  task automatic open_box(input int x0, input int y0, input int z0);
    send_packet(box_packet(x0, y0, z0));
    box_x0 = x0;
    box_y0 = y0;
    box_z0 = z0;
  endtask

  task automatic send_start(input logic [27:0] slot0, input logic [27:0] slot1);
    det_queue.push_back(beat(slot0, slot1, 1'b1));
  endtask

  task automatic open_frame(input packet_t packet);
    send_packet(packet);
    det_queue.push_back(beat(random_detection(), random_detection(), 1'b1));
  endtask

  // A voxel outside the box is only counted here and reported at the end, because a call to fail
  // at every one of these call sites made the generated model too large.
  int outside_box = 0;

  function automatic logic [27:0] at(input int x, input int y, input int z);
    logic [27:0] slot = Grid::place(box_x0, box_y0, box_z0, x, y, z);
    if (!slot[27]) outside_box++;
    return slot;
  endfunction

  function automatic logic [27:0] at_key(input int key);
    return at(key & 511, (key >> 9) & 511, key >> 18);
  endfunction

  task automatic wait_det_drained(input int limit);
    int waited = 0;
    while (det_queue.size() != 0 || det_valid) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d detection beats still waiting after %0d cycles", det_queue.size(), limit));
        det_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_geo_drained(input int limit);
    int waited = 0;
    while (geo_queue.size() != 0 || geo_valid) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d geometry words still waiting after %0d cycles", geo_queue.size(), limit));
        geo_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_vox_quiet();
    int quiet = 0;
    int waited = 0;
    if (vox_ready_pct == 0) vox_ready_pct = 50;
    while (quiet < 32) begin
      @(negedge clk);
      quiet = vox_valid ? 0 : quiet + 1;
      if (++waited > 200000) begin
        fail("vox_valid stayed high");
        return;
      end
    end
  endtask

  task automatic wait_vox_valid(input int limit);
    int waited = 0;
    while (!vox_valid) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("no voxel within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Both resets, asserted with an edge just after time 0, then the table clear
  task automatic power_on();
    #2.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    model_reset();
    #53.3;
    cfg_rst_n = 1'b1;
    #17.9;
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!geo_ready) begin
      @(negedge clk);
      if (++waited > READY_CYCLES + 20) begin
        fail("geo_ready did not rise after the reset");
        return;
      end
    end
  endtask

  // FORCED SWEEPS AND CHECKPOINTS
  task automatic force_sweep();
    close_window();
    frame_count_model = 0;
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic wait_sweeps_done();
    logic [31:0] value;
    int polls = 0;
    do begin
      reg_read(ADDR_CONTROL, value);
      polls++;
    end while (value[0] && polls < 3000);
    if (value[0]) fail("CONTROL.FORCE_SWEEP did not clear");
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (value[0] && polls < 3000);
    if (value[0]) fail("STATUS.SWEEPING did not clear");
    reg_expect(ADDR_WINDOW, window_model, "WINDOW after the sweep");
    sweep_pending = 0;
    wait_vox_quiet();
  endtask

  // WINDOW EVALUATION
  int  eval_hits [int];
  byte eval_state [int];          // 0 below threshold or unknown, 1 emitted, 2 missing
  int  eval_at_slot [int][$];

  function automatic void project_beats();
    while (beats_projected < beats.size() && beats[beats_projected].frame < packets.size()) begin
      beat_t item = beats[beats_projected];
      for (int lane = 0; lane < 2; lane++) begin
        logic [27:0] slot = item.data[28 * lane +: 28];
        int key = -2;
        if (slot[27]) begin
          key = project(packets[item.frame], slot);
          if (key < 0) grid_drops_model++;
        end
        beat_keys.push_back(key);
      end
      beats_projected++;
    end
  endfunction

  // True when four other voxels of the window can hold the four words from the voxel's home
  function automatic bit blocked(input int key, input bit any_state);
    int slot = fold(key);
    int base = slot & 'he00;
    int home = slot & 'h1ff;
    int low [$];
    int high [$];
    bit used [$];
    for (int d = -3; d <= 3; d++) begin
      int neighbour = base | ((home + d) & 'h1ff);
      if (eval_at_slot.exists(neighbour))
        foreach (eval_at_slot[neighbour][i]) begin
          int other = eval_at_slot[neighbour][i];
          if (other != key && (any_state || eval_state[other] != 2)) begin
            low.push_back(d < 0 ? 0 : d);
            high.push_back(d > 0 ? 3 : d + 3);
            used.push_back(1'b0);
          end
        end
    end
    for (int word = 0; word < 4; word++) begin
      int best = -1;
      foreach (low[i])
        if (!used[i] && low[i] <= word && word <= high[i] && (best < 0 || high[i] < high[best])) best = i;
      if (best < 0) return 0;
      used[best] = 1'b1;
    end
    return 1;
  endfunction

  function automatic void evaluate_window(input int w, input bit complete, inout longint drop_min, inout longint drop_max);
    int previous_slot = -1;

    eval_hits.delete();
    eval_state.delete();
    eval_at_slot.delete();
    while (eval_beat_index < beats_projected && beats[eval_beat_index].window <= w) begin
      for (int lane = 0; lane < 2; lane++) begin
        int key = beat_keys[2 * eval_beat_index + lane];
        if (key >= 0 && beats[eval_beat_index].window == w) begin
          if (!eval_hits.exists(key)) begin
            eval_hits[key] = 0;
            eval_state[key] = 0;
            eval_at_slot[fold(key)].push_back(key);
          end
          eval_hits[key]++;
        end
      end
      eval_beat_index++;
    end

    // emitted voxels, in the order they came out
    while (voxels_checked < voxels.size() && int'(voxels[voxels_checked][63:34]) == w) begin
      logic [63:0] word = voxels[voxels_checked];
      int key = int'(word[23:0]);
      int count = int'(word[33:24]);
      int slot = fold(key);
      int chosen = -1;
      voxels_checked++;
      if (!eval_hits.exists(key))
        fail($sformatf("window %0d: voxel %s emitted with count %0d but not hit in the window", w, voxel_name(key), count));
      else begin
        int expected = eval_hits[key] > 1023 ? 1023 : eval_hits[key];
        if (eval_state[key] == 1) fail($sformatf("window %0d: voxel %s emitted twice", w, voxel_name(key)));
        eval_state[key] = 1;
        if (count != expected)
          fail($sformatf("window %0d: voxel %s has count %0d, expected %0d", w, voxel_name(key), count, expected));
      end
      if (count < window_threshold[w * 64 + (key >> 18)])
        fail($sformatf("window %0d: voxel %s emitted with count %0d below its threshold %0d", w, voxel_name(key), count,
                       window_threshold[w * 64 + (key >> 18)]));
      for (int j = 0; j < 4; j++) begin
        int candidate = (slot & 'he00) | ((slot + j) & 'h1ff);
        if (candidate > previous_slot && (chosen < 0 || candidate < chosen)) chosen = candidate;
      end
      if (chosen < 0)
        fail($sformatf("window %0d: voxel %s cannot sit after slot %0d, so the sweep is out of slot order", w, voxel_name(key), previous_slot));
      else previous_slot = chosen;
    end
    if (!complete) return;

    // voxels that were not emitted
    foreach (eval_hits[key]) begin
      int count = eval_hits[key] > 1023 ? 1023 : eval_hits[key];
      if (eval_state[key] == 0 && count >= window_threshold[w * 64 + (key >> 18)]) eval_state[key] = 2;
    end
    foreach (eval_hits[key]) begin
      if (eval_state[key] == 2) begin
        if (!blocked(key, 1'b0))
          fail($sformatf("window %0d: voxel %s with %0d hits is missing, but other voxels cannot fill the four words from its home",
                         w, voxel_name(key), eval_hits[key]));
        drop_min += eval_hits[key] > 1023 ? 1023 : eval_hits[key];
        drop_max += eval_hits[key];
      end
      else if (eval_state[key] == 0 && blocked(key, 1'b0)) drop_max += eval_hits[key];
    end

    if (compare_expected) compare_with_expected(w);
  endfunction

  function automatic void compare_with_expected(input int w);
    int expected_count [int];
    while (expected_index < expected_voxels.size() && int'(expected_voxels[expected_index][63:34]) == w) begin
      int key = int'(expected_voxels[expected_index][23:0]);
      if (expected_count.exists(key)) fail($sformatf("expected file lists voxel %s twice in window %0d", voxel_name(key), w));
      expected_count[key] = int'(expected_voxels[expected_index][33:24]);
      expected_index++;
    end
    foreach (expected_count[key]) begin
      if (!eval_hits.exists(key) || (eval_hits[key] > 1023 ? 1023 : eval_hits[key]) != expected_count[key])
        fail($sformatf("window %0d: expected file has voxel %s with count %0d, the testbench projects %0d hits", w,
                       voxel_name(key), expected_count[key], eval_hits.exists(key) ? eval_hits[key] : 0));
      else if (eval_state[key] == 2) reordered_voxels++;
      else if (eval_state[key] != 1)
        fail($sformatf("window %0d: expected voxel %s is below the testbench's threshold", w, voxel_name(key)));
    end
    foreach (eval_state[key])
      if (eval_state[key] == 1 && !expected_count.exists(key)) begin
        if (blocked(key, 1'b1)) reordered_voxels++;
        else fail($sformatf("window %0d: voxel %s was emitted but is not in the expected file", w, voxel_name(key)));
      end
  endfunction

  // Window checks run in this one process, so that their code is not copied into every test.
  // A complete check closes the windows; a partial one checks only the voxels that came out
  // before a reset cut the sweep short.
  int     checks_requested = 0;
  int     checks_done = 0;
  bit     check_complete;
  longint check_drop_min;
  longint check_drop_max;

  initial begin
    forever begin
      wait (checks_requested > checks_done);
      check_drop_min = 0;
      check_drop_max = 0;
      project_beats();
      if (check_complete && beats_projected != beats.size())
        fail($sformatf("%0d beats have no committed packet", beats.size() - beats_projected));
      for (int w = windows_checked; w < window_model; w++) evaluate_window(w, check_complete, check_drop_min, check_drop_max);
      if (check_complete) begin
        windows_checked = window_model;
        if (voxels_checked != voxels.size()) fail("voxels left over after the last closed window");
      end
      checks_done++;
    end
  end

  task automatic check_windows(input bit complete);
    check_complete = complete;
    checks_requested++;
    wait (checks_done == checks_requested);
  endtask

  // CORE RESET
  task automatic core_reset_assert();
    rst_n = 1'b0;
    check_windows(1'b0);
    model_reset();
    det_queue.delete();
    geo_queue.delete();
  endtask

  // TEST HELPERS
  function automatic int box_key_in_bank(input int bank, input bit same_bank);
    int key = Grid::key_in_bank(box_x0, box_y0, box_z0, bank, same_bank);
    if (key < 0) fail("testbench error: no voxel of the wanted bank in the box");
    return key;
  endfunction

  function automatic logic [27:0] box_random();
    return at(box_x0 + $urandom_range(127), box_y0 + $urandom_range(31), box_z0);
  endfunction

  function automatic int read_hex(input string path, ref logic [63:0] items [$]);
    int fd;
    int count = -1;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0) begin
      logic [63:0] value;
      int cut = line.len();
      for (int i = 0; i + 1 < line.len(); i++)
        if (line[i] == "/" && line[i + 1] == "/") begin
          cut = i;
          break;
        end
      if (cut == 0) continue;
      line = line.substr(0, cut - 1);
      if ($sscanf(line, "%h", value) == 1) begin
        if (count < 0) count = int'(value);
        else items.push_back(value);
      end
    end
    $fclose(fd);
    if (count != items.size()) return -2;
    return count;
  endfunction

  // Closes the windows that a sweep already emitted, without forcing another
  task automatic check_closed_windows(input string label);
    logic [31:0] value;
    longint delta;
    int first = windows_checked;
    int emitted = voxels_checked;

    check_windows(1'b1);

    reg_expect(ADDR_FRAME_COUNT, frame_count_model, "FRAME_COUNT");
    reg_expect(ADDR_GRID_DROPS, 32'(grid_drops_model), "GRID_DROPS");
    reg_read(ADDR_PROBE_DROPS, value);
    delta = longint'(32'(value - 32'(probe_drops_read)));
    if (delta < check_drop_min || delta > check_drop_max)
      fail($sformatf("PROBE_DROPS rose by %0d, expected %0d to %0d", delta, check_drop_min, check_drop_max));
    probe_drops_read = value;
    $display("%s: windows %0d to %0d, %0d voxels out, GRID_DROPS %0d, PROBE_DROPS %0d (%0d to %0d new)",
             label, first, window_model - 1, voxels_checked - emitted, grid_drops_model, value, check_drop_min, check_drop_max);
  endtask

  // A frame-start beat is taken only once its packet has committed, so the geometry source must be
  // empty too before a forced sweep can be placed between two beats.
  task automatic wait_sources_idle();
    wait_det_drained(100000);
    wait_geo_drained(100000);
    clocks(40);
  endtask

  // Forced sweep of the current window with the sources idle, then every closed window checked
  task automatic checkpoint(input string label);
    wait_sources_idle();
    force_sweep();
    wait_sweeps_done();
    check_closed_windows(label);
  endtask

  // TESTS

  // workload: flight-line files, register set-up, sources always valid, throughput and cycles,
  // voxels against the expected file and the scoreboard, where colliding voxels may be placed
  // otherwise than in the file (DR-15)
  task automatic test_workload();
    logic [63:0] config_items [$];
    logic [63:0] geo_items [$];
    logic [63:0] det_items [$];
    longint active_cycles;
    int status [4];

    status[0] = read_hex("tests/cases/flight_line_cfg.hex", config_items);
    status[1] = read_hex("tests/cases/flight_line_geo.hex", geo_items);
    status[2] = read_hex("tests/cases/flight_line_det.hex", det_items);
    status[3] = read_hex("tests/cases/flight_line_expected.hex", expected_voxels);
    foreach (status[i])
      if (status[i] < 0) begin
        fail($sformatf("workload file %0d of 4 cannot be read or its entry count is wrong (%0d)", i + 1, status[i]));
        return;
      end
    if (geo_items.size() % 12 != 0) fail("geometry file does not hold whole packets");
    $display("workload: %0d register writes, %0d packets, %0d beats, %0d expected voxels",
             config_items.size(), geo_items.size() / 12, det_items.size(), expected_voxels.size());

    power_on();
    vox_ready_pct = 100;
    foreach (config_items[i]) reg_write(config_items[i][39:32], config_items[i][31:0]);

    compare_expected = 1;
    foreach (geo_items[i]) geo_queue.push_back(geo_items[i][31:0]);
    foreach (det_items[i]) det_queue.push_back(det_items[i][55:0]);
    wait_det_drained(det_items.size() * 4 + 50000);
    checkpoint("workload");
    if (expected_index != expected_voxels.size())
      fail($sformatf("%0d expected voxels belong to windows that never closed", expected_voxels.size() - expected_index));

    // Detections taken per cycle from the first beat taken to the last, leaving out every cycle
    // from a beat that completes a window to the first beat taken after that sweep.
    active_cycles = last_beat_cycle - first_beat_cycle + 1 - sweep_cycles;
    $display("workload: %0d detections in %0d cycles outside sweeps", detections_taken, active_cycles);
    if (reordered_voxels != 0)
      $display("workload: %0d voxels placed otherwise than in the expected file, each free to move among colliding voxels",
               reordered_voxels);
    $display("FIGURE sustained_rate %0.4f", real'(detections_taken) / real'(active_cycles));
    if (active_cycles <= 0 || real'(detections_taken) / real'(active_cycles) < 1.6)
      fail("the workload was taken at less than 1.6 detections a cycle between sweeps");
    $display("FIGURE cycles %0d", last_voxel_cycle - first_beat_cycle + 1);
  endtask

  // merge: back-to-back hits on one voxel in one lane and in both, hits 1 to 8 beats apart with
  // other banks and with the same bank in between (DR-2), alternating lanes, tag-sharing neighbours
  // close together, saturation at 1022, 1023, 1024 and 1100 hits while probe storms hold the bank back (DR-9),
  // keys one bit apart meeting in the file for each of the 24 key bits
  task automatic test_merge();
    int p;
    int q;
    int s;
    int v;
    int x;
    int bank;
    int storm [$];
    int hot [4];
    int taken [$];
    int same_bank [$];
    int other_bank [$];

    power_on();
    reg_write(ADDR_FRAMES, 0);

    // fillers never share words with the voxels under test, so no hit of this window is dropped
    open_box(128, 64, 9);
    send_start(NO_DETECTION, NO_DETECTION);
    p = key_of(130, 70, 9);
    q = key_of(131, 70, 9);
    s = key_of(180, 80, 9);
    v = key_of(200, 66, 9);
    x = key_of(201, 66, 9);
    taken = '{p, q, s, v, x};
    for (int i = 141; i < 169; i++) taken.push_back(key_of(i, 75, 9));
    bank = fold(key_of(141, 75, 9)) >> 9;
    Grid::pick_spread(128, 64, 9, bank, 1'b1, 16, taken, same_bank);
    Grid::pick_spread(128, 64, 9, bank, 1'b0, 24, taken, other_bank);
    if (same_bank.size() < 16 || other_bank.size() < 24) fail("testbench error: too few filler voxels");
    repeat (200) send_beat(at_key(p), NO_DETECTION);
    repeat (150) send_beat(at_key(q), at_key(q));
    repeat (100) send_beat(NO_DETECTION, at_key(p));

    for (int gap = 1; gap <= 8; gap++)
      for (int same = 0; same < 2; same++) begin
        int r = key_of(140 + gap + 20 * same, 75, 9);
        for (int n = 0; n < 16; n++) begin
          send_beat(at_key(r), n % 3 == 0 ? at_key(other_bank[$urandom_range(23)]) : NO_DETECTION);
          for (int i = 1; i < gap; i++)
            send_beat(at_key(same == 1 ? same_bank[$urandom_range(15)] : other_bank[$urandom_range(23)]), NO_DETECTION);
        end
      end

    for (int i = 0; i < 100; i++)
      if (i % 2 == 0) send_beat(at_key(s), at_key(other_bank[$urandom_range(23)]));
      else send_beat(at_key(same_bank[$urandom_range(15)]), at_key(s));

    repeat (20) send_beat(at_key(v), at_key(x));
    for (int gap = 1; gap <= 3; gap++)
      repeat (10) begin
        send_beat(at_key(v), NO_DETECTION);
        send_idle_beats(gap - 1);
        send_beat(at_key(x), NO_DETECTION);
        send_idle_beats(gap - 1);
      end
    checkpoint("merge: back-to-back and spaced hits");

    // saturation with the bank held back by re-entering probes
    vox_ready_pct = 70;
    open_box(256, 96, 20);
    send_start(NO_DETECTION, NO_DETECTION);
    Grid::box_voxels_in_slots(256, 96, 20, fold(key_of(300, 100, 20)) & ~1, 2, storm);
    if (storm.size() < 6) fail("testbench error: too few colliding voxels for the storm");
    bank = fold(storm[0]) >> 9;
    for (int i = 0; i < 4; i++) begin
      int home;
      int distance;
      bit repeated;
      do begin
        hot[i] = box_key_in_bank(bank, 1'b1);
        home = fold(hot[i]) & 'h1ff;
        distance = (home - (fold(storm[0]) & 'h1ff)) & 'h1ff;
        repeated = 0;
        for (int j = 0; j < i; j++) if (hot[j] == hot[i]) repeated = 1;
      end while (distance < 16 || distance > 496 || repeated);
    end
    for (int i = 0; i < 400; i++) send_beat(at_key(storm[i % storm.size()]), at_key(hot[0]));
    repeat (350) send_beat(at_key(hot[0]), at_key(hot[0]));
    for (int i = 0; i < 300; i++) send_beat(at_key(storm[i % storm.size()]), at_key(hot[1]));
    repeat (361) send_beat(at_key(hot[1]), at_key(hot[1]));
    send_beat(at_key(hot[1]), at_key(hot[2]));
    for (int i = 0; i < 511; i++) send_beat(at_key(hot[2]), i % 2 == 0 ? at_key(hot[2]) : at_key(storm[i % storm.size()]));
    repeat (256) send_beat(at_key(hot[2]), at_key(hot[3]));
    repeat (383) send_beat(at_key(hot[3]), at_key(hot[3]));
    checkpoint("merge: saturation");

    // keys that differ in one bit, for each of the 24 bits and in both orders: the first waits in
    // the file behind a backlog of its own bank when the second arrives in lane 1, then both meet
    // in one beat with the lanes swapped
    begin
      bit taken_homes [int];
      logic [27:0] pair [24][2];
      logic [27:0] backlog [8][$];
      int next [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      packet_t scaled = Grid::scaled_packet();

      for (int b = 0; b < 24; b++)
        if (!Grid::bit_pair(b, taken_homes, pair[b][0], pair[b][1])) fail($sformatf("testbench error: no voxels for key bit %0d", b));
      for (int bank = 0; bank < 8; bank++) begin
        Grid::spaced_in_bank(bank, 40, taken_homes, backlog[bank]);
        if (backlog[bank].size() < 40) fail($sformatf("testbench error: too few backlog voxels in bank %0d", bank));
      end

      send_packet(scaled);
      send_start(NO_DETECTION, NO_DETECTION);
      for (int b = 0; b < 24; b++)
        for (int order = 0; order < 2; order++) begin
          logic [27:0] held = pair[b][order];
          logic [27:0] other = pair[b][1 - order];
          int bank = fold(project(scaled, held)) >> 9;
          logic [27:0] fill [29];
          foreach (fill[i]) fill[i] = backlog[bank][(next[bank] + i) % backlog[bank].size()];
          next[bank] += 29;
          for (int i = 0; i < 12; i++) send_beat(fill[2 * i], fill[2 * i + 1]);
          send_beat(held, fill[24]);
          send_beat(fill[25], other);
          send_beat(fill[26], fill[27]);
          send_beat(fill[28], other);
          send_beat(other, held);
        end
      checkpoint("merge: keys one bit apart");
    end
  endtask

  // probe: DR-1 neighbours along x that share a tag (A on V's home, then V, then X; then V and X
  // back to back and in one beat; X ahead of V), probing across the end of a bank, five voxels on
  // one home word with the drop counter, and random collision storms in two banks, where any legal
  // choice of the dropped voxels is accepted (DR-15)
  task automatic test_probe();
    int a;
    int v;
    int x;
    int wrap [$];
    int wrap_home [$];
    int five [$];
    int storm [$];

    power_on();
    reg_write(ADDR_FRAMES, 0);

    open_box(0, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    a = key_of(1, 8, 0);
    v = key_of(0, 0, 0);
    x = key_of(1, 0, 0);
    if (fold(a) != fold(v) || (a >> 12) == (v >> 12) || (v >> 12) != (x >> 12) || fold(x) != fold(v) + 1)
      fail("testbench error: shared-tag voxels");
    repeat (3) send_beat(at_key(a), NO_DETECTION);
    send_idle_beats(40);
    repeat (5) send_beat(at_key(v), NO_DETECTION);
    send_idle_beats(40);
    repeat (7) send_beat(at_key(x), NO_DETECTION);
    send_idle_beats(40);

    // four voxels on home 510 of bank 3 and one on home 0
    open_box(384, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    Grid::box_voxels_in_slots(384, 0, 0, 3 * 512 + 510, 1, wrap);
    for (int i = 0; i < wrap.size(); i++) repeat (2 + i) send_beat(at_key(wrap[i]), NO_DETECTION);
    send_idle_beats(30);
    open_box(0, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    Grid::box_voxels_in_slots(0, 0, 0, 3 * 512, 1, wrap_home);
    if (wrap.size() != 4 || wrap_home.size() == 0) fail("testbench error: voxels at the end of bank 3");
    repeat (6) send_beat(at_key(wrap_home[0]), NO_DETECTION);
    checkpoint("probe: shared tags and the end of a bank");

    // five voxels on one home word, the fifth one last
    open_box(0, 32, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    Grid::box_voxels_in_slots(0, 32, 0, 5 * 512 + 77, 1, five);
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < five.size(); i++) if (n <= i) send_beat(at_key(five[i]), NO_DETECTION);
    send_idle_beats(30);
    open_box(0, 64, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    Grid::box_voxels_in_slots(0, 64, 0, 5 * 512 + 77, 1, five);
    if (five.size() != 8) fail("testbench error: voxels of home 77");
    repeat (5) send_beat(at_key(five[4]), NO_DETECTION);
    send_beat(at_key(five[5]), at_key(five[6]));
    checkpoint("probe: five voxels on one home word");

    // V moves past A while X, its neighbour, is updated in the next beat and in the same beat
    open_box(0, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    repeat (3) send_beat(at_key(a), NO_DETECTION);
    send_idle_beats(30);
    repeat (15) begin
      send_beat(at_key(v), NO_DETECTION);
      send_beat(at_key(x), NO_DETECTION);
    end
    repeat (15) send_beat(at_key(v), at_key(x));
    repeat (10) send_beat(at_key(x), at_key(v));

    // X first on its own home, then V past A and X
    open_box(0, 8, 1);
    send_start(NO_DETECTION, NO_DETECTION);
    a = key_of(2, 16, 1);
    v = key_of(1, 8, 1);
    x = key_of(0, 8, 1);
    if (fold(a) != fold(v) || fold(x) != fold(v) + 1) fail("testbench error: second shared-tag set");
    repeat (2) send_beat(at_key(a), NO_DETECTION);
    send_idle_beats(20);
    repeat (4) send_beat(at_key(x), NO_DETECTION);
    send_idle_beats(20);
    repeat (6) send_beat(at_key(v), NO_DETECTION);
    repeat (8) send_beat(at_key(x), at_key(v));

    // random storms on ten homes of two banks
    open_box(128, 128, 7);
    send_start(NO_DETECTION, NO_DETECTION);
    Grid::box_voxels_in_slots(128, 128, 7, fold(key_of(140, 131, 7)), 10, storm);
    Grid::box_voxels_in_slots(128, 128, 7, fold(key_of(200, 134, 7)), 10, storm);
    for (int i = 0; i < 600; i++) begin
      int first = storm[$urandom_range(storm.size() - 1)];
      int second = $urandom_range(3) == 0 ? first : storm[$urandom_range(storm.size() - 1)];
      send_beat(at_key(first), $urandom_range(7) == 0 ? NO_DETECTION : at_key(second));
    end
    checkpoint("probe: shared tags with forwarding and storms");
  endtask

  // grid: boxes across every face of the grid on every axis and sign, random and extreme geometry
  // with noise in the ignored bits, the floor of negative positions, GRID_DROPS read while counting
  task automatic test_grid();
    int corners [8][3] = '{'{-4, 100, 10}, '{500, 200, 11}, '{50, -5, 12}, '{60, 500, 13},
                           '{70, 70, -1}, '{80, 80, 64}, '{90, 90, 63}, '{384, 480, 0}};
    logic [31:0] value;
    logic [31:0] previous;
    packet_t edge_packets [3];

    power_on();
    reg_write(ADDR_FRAMES, 0);

    // origins on voxel edges with rays of a few units, so that every short range lands on either
    // side of an edge by the floor alone: just below (100,200,30), just below 0, and at or above the top
    edge_packets[0] = Grid::make_packet('{100 * 256, 200 * 256, 30 * 256}, '{-1, -1, -1}, '{-1, 0, 0}, '{0, -1, 0});
    edge_packets[1] = Grid::make_packet('{0, 0, 0}, '{-1, -1, -1}, '{0, 0, 0}, '{0, 0, 0});
    edge_packets[2] = Grid::make_packet('{512 * 256 - 1, 512 * 256 - 1, 64 * 256 - 1}, '{1, 1, 1}, '{0, 0, 0}, '{0, 0, 0});
    foreach (edge_packets[i]) begin
      send_packet(edge_packets[i]);
      det_queue.push_back(beat(detection(0, 0, 1), detection(31, 127, 127), 1'b1));
      repeat (40) send_beat(detection($urandom_range(31), $urandom_range(127), $urandom_range(1, 127)),
                            detection($urandom_range(31), $urandom_range(127), $urandom_range(1, 127)));
    end

    foreach (corners[i]) begin
      send_packet(box_packet(corners[i][0], corners[i][1], corners[i][2]));
      det_queue.push_back(beat(detection(0, 0, 1), detection(31, 127, 1), 1'b1));
      repeat (60) send_beat(detection($urandom_range(31), $urandom_range(24), 1),
                            detection($urandom_range(31), $urandom_range(127), $urandom_range(1)));
    end
    checkpoint("grid: faces of the grid");

    for (int f = 0; f < 12; f++) begin
      packet_t packet = random_packet();
      if (f % 3 == 1) begin
        for (int i = 0; i < 12; i++) packet[i] = $urandom;
      end
      if (f % 2 == 0) packet = dirty_packet(packet);
      open_frame(packet);
      repeat (50) send_beat(random_detection(), $urandom_range(5) == 0 ? NO_DETECTION : random_detection());
    end
    previous = 0;
    repeat (12) begin
      reg_read(ADDR_GRID_DROPS, value);
      if (value < previous) fail($sformatf("GRID_DROPS went back from %0d to %0d", previous, value));
      previous = value;
    end
    checkpoint("grid: random and extreme geometry");
  endtask

  // Cycle of the take that brings the beats taken since mark to count
  task automatic wait_taken(input longint mark, input int count, output longint take_cycle);
    int waited = 0;
    while (take_count - mark < count && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (take_count - mark < count) fail($sformatf("only %0d of %0d beats taken in 20000 cycles", take_count - mark, count));
    take_cycle = last_take_cycle;
  endtask

  // pressure: two new voxels a cycle at full rate, every drain aimed at one bank (DR-5), one hot bank
  // that also probes, every bank held back by probe storms with the update file full (DR-3), two
  // banks held back by probe chains with each lane on its own bank, lane 1 pushed down to the low
  // entries of the update file by a slow bank, each bank in turn hot at full rate after bursts of two
  // drains a cycle to it; no detection may be lost
  task automatic test_pressure();
    longint mark;
    longint first_cycle;
    longint last_cycle;
    real rate;
    int waited = 0;

    power_on();
    reg_write(ADDR_FRAMES, 0);
    vox_ready_pct = 80;

    open_box(0, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);

    // full rate: two new voxels a beat, lane 0 on banks 0 to 3 and lane 1 on banks 4 to 7, each on
    // its own home. With two drains a cycle the block takes a beat every cycle. With one drain a
    // cycle, at most 18 detections wait between the pins and the file (pin register, skid buffer,
    // D0 and L1 to L5) and at most 32 in the file, so 2N detections take at least 2N - 50 cycles
    // and 400 beats come in at 800 / 750 = 1.07 a cycle at best. We require 1.9.
    wait_det_drained(60000);
    clocks(20);
    mark = take_count;
    for (int i = 0; i < 400; i++) send_beat(at(i / 4, i % 4, 0), at(i / 4, 4 + i % 4, 0));
    while (take_count == mark && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    first_cycle = last_take_cycle;
    wait_det_drained(5000);
    rate = 800.0 / real'(last_take_cycle - first_cycle + 1);
    $display("pressure: 400 beats of new voxels in distinct banks taken at %0.3f detections a cycle", rate);
    if (take_count - mark != 400 || rate < 1.9)
      fail($sformatf("new voxels in distinct banks taken at %0.3f detections a cycle, below two drains a cycle", rate));
    for (int i = 0; i < 640; i++) send_beat(at((2 * i) % 128, 6, 0), at((2 * i + 1) % 128, 6, 0));
    for (int i = 0; i < 600; i++)
      send_beat(at($urandom_range(127), 6 + 8 * $urandom_range(3), 0), at($urandom_range(127), 6 + 8 * $urandom_range(3), 0));
    checkpoint("pressure: one bank");

    open_box(256, 256, 33);
    send_start(NO_DETECTION, NO_DETECTION);
    for (int i = 0; i < 1200; i++) send_beat(box_random(), box_random());
    open_box(256, 256, 34);
    send_start(NO_DETECTION, NO_DETECTION);
    for (int i = 0; i < 400; i++) send_beat(box_random(), $urandom_range(1) ? box_random() : at(300, 260, 34));
    checkpoint("pressure: every bank");

    // Lane 0 draws from 32 voxels of bank 2 and lane 1 from 32 of bank 5, each set made of chains of
    // four voxels on one home with the homes four words apart. The voxel on the fourth word of a chain
    // probes four times, so both banks fall behind, the file stays full and both queues stay full. Lane
    // 1 then allocates into whichever entry is free, the low ones included, and no voxel is dropped.
    begin
      int members [int][$];
      int chain [2][$];

      open_box(0, 32, 21);
      send_start(NO_DETECTION, NO_DETECTION);
      Grid::box_slots(0, 32, 21, members);
      for (int lane = 0; lane < 2; lane++) begin
        int base = (lane == 0 ? 2 : 5) * 512;
        int last = -4;
        for (int home = 0; home < 512 && chain[lane].size() < 32; home++)
          if (home >= last + 4 && members.exists(base + home) && members[base + home].size() == 4) begin
            foreach (members[base + home][i]) chain[lane].push_back(members[base + home][i]);
            last = home;
          end
        if (chain[lane].size() < 32) fail("testbench error: too few chains of four voxels");
      end
      for (int i = 0; i < 1500; i++) send_beat(at_key(chain[0][$urandom_range(31)]), at_key(chain[1][$urandom_range(31)]));
      checkpoint("pressure: probe chains in two banks");
    end

    // Lane 1 brings the voxels of one slow bank and lane 0 those of the other seven, each alone on its
    // home. The slow bank's voxels form chains of four on one home, so that the bank probes and takes
    // about 0.3 updates a cycle while its queue stays full. Lane 1's entries wait and lane 0's drain
    // at once, so lane 1, which takes the highest free entry, is pushed down to entries 2 and 1, each
    // last used by a voxel of another bank. Such an entry must drain against the slow bank's credits,
    // or that bank's queue overflows and a count comes out wrong or the bank stops. Banks 3 and 6 are
    // slow in turn. Lane 1 can never take entry 0, since two entries are free whenever keys are taken.
    begin
      int members [int][$];
      int other [8][$];
      int slow_banks [2] = '{3, 6};

      open_box(0, 32, 22);
      send_start(NO_DETECTION, NO_DETECTION);
      Grid::box_slots(0, 32, 22, members);
      for (int bank = 0; bank < 8; bank++) begin
        for (int home = 511; home >= 0 && other[bank].size() < 48; home--)
          if (members.exists(bank * 512 + home)) other[bank].push_back(members[bank * 512 + home][0]);
        if (other[bank].size() < 48) fail("testbench error: too few homes in a bank of the box");
      end

      foreach (slow_banks[turn]) begin
        int slow = slow_banks[turn];
        int chain [$];
        int last = -4;

        // chains end well below the homes of the single voxels
        for (int home = 0; home < 448 && chain.size() < 32; home++)
          if (home >= last + 4 && members.exists(slow * 512 + home) && members[slow * 512 + home].size() == 4) begin
            foreach (members[slow * 512 + home][i]) chain.push_back(members[slow * 512 + home][i]);
            last = home;
          end
        if (chain.size() < 32) fail("testbench error: too few chains of four voxels");

        // every chain voxel once, then only the third and fourth of each chain, which probe twice and
        // three times
        for (int i = 0; i < 400; i++) begin
          int bank = (slow + 1 + i % 7) % 8;
          int pick = i < 32 ? i : 4 * ((i / 2) % 8) + 2 + i % 2;
          send_beat(at_key(other[bank][(i / 7) % 48]), at_key(chain[pick]));
        end
      end
      checkpoint("pressure: lane 1 pushed into the low entries");
    end

    // Each bank in turn, with one voxel on each of its 128 homes, so that no update probes and a voxel
    // comes back only after 127 others of its bank, long after it has drained. A burst stretch gives
    // the bank one update a beat, two in one beat a quarter of the time, so drains of two a cycle to
    // it meet credits coming back. A hot stretch then gives it three updates every two beats.
    //
    // Bound of the hot stretch. The bank takes one update a cycle and its queue covers the credit
    // round trip, so while it has a backlog it pops every cycle. Beats bring 1.5 of its updates each,
    // so from the 60th beat taken the backlog never runs out. The next 300 beats carry 450 updates,
    // and when the span starts at most 43 more wait between the pins and the bank's queue (18 before
    // the file, 16 in it, 4 in R1 and R2, 5 in the queue). The bank pops in every cycle of the span
    // and can pop no more than those 493 updates, so the span is at most 493 cycles and the rate at
    // least 450 / 493 = 0.91 updates a cycle.
    begin
      int members [int][$];
      int own [8][$];
      int next [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      int bursts = 0;

      open_box(128, 64, 40);
      send_start(NO_DETECTION, NO_DETECTION);
      Grid::box_slots(128, 64, 40, members);
      foreach (members[slot]) own[slot >> 9].push_back(members[slot][0]);
      foreach (own[bank]) if (own[bank].size() != 128) fail("testbench error: a bank without 128 homes in the box");

      for (int hot = 0; hot < 8; hot++) begin
        for (int i = 0; i < 800; i++) begin
          int pick [2];
          int on_hot = 0;
          for (int lane = 0; lane < 2; lane++) begin
            int bank = hot;
            bit elsewhere;
            if (i < 400) elsewhere = $urandom_range(1) == 1;
            else elsewhere = lane == 1 && i % 2 == 1;
            if (elsewhere) bank = (hot + 1 + $urandom_range(6)) % 8;
            else on_hot++;
            pick[lane] = own[bank][next[bank] % 128];
            next[bank]++;
          end
          if (i < 400 && on_hot == 2) bursts++;
          if (i == 400) begin
            wait_det_drained(20000);
            clocks(40);
            mark = take_count;
          end
          send_beat(at_key(pick[0]), at_key(pick[1]));
        end
        wait_taken(mark, 60, first_cycle);
        wait_taken(mark, 360, last_cycle);
        rate = 450.0 / real'(last_cycle - first_cycle);
        $display("pressure: bank %0d hot, %0.3f updates a cycle", hot, rate);
        if (rate < 0.91) fail($sformatf("hot bank %0d took %0.3f updates a cycle, below 0.91", hot, rate));
      end
      if (bursts < 400) fail("testbench error: too few beats with both lanes on the hot bank");
      checkpoint("pressure: each bank hot");
    end
  endtask

  // geometry: beats before the first frame start, a start waiting for a late packet after reset
  // (DR-4), early packets offered at once with swaps under load and sweeps at frame starts, frames
  // of one beat, packets with noise above their fields, late packets, STATUS shadow flags; the
  // next packet offered while the last beats of the previous frame are in the lanes, with and
  // without the lanes stalled by a full update file (DR-12); a waiting frame-start beat released
  // by the last word of its packet
  task automatic test_geometry();
    power_on();
    reg_write(ADDR_FRAMES, 3);

    repeat (3) send_beat(random_detection(), random_detection());
    det_queue.push_back(beat(random_detection(), random_detection(), 1'b1));
    repeat (20) send_beat(random_detection(), random_detection());
    clocks(150);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with no packet");
    send_packet(random_packet());

    for (int f = 1; f < 8; f++) begin
      packet_t packet = random_packet();
      send_packet(f % 2 == 1 ? dirty_packet(packet) : packet);
      if (f % 3 == 0) det_queue.push_back(beat(NO_DETECTION, NO_DETECTION, 1'b1));
      else det_queue.push_back(beat(random_detection(), random_detection(), 1'b1));
      if (f % 4 != 2) repeat ($urandom_range(8, 50)) send_beat(random_detection(), random_detection());
    end
    wait_det_drained(60000);

    for (int f = 0; f < 2; f++) begin
      det_queue.push_back(beat(random_detection(), random_detection(), 1'b1));
      repeat (30) send_beat(random_detection(), random_detection());
      clocks(120);
      send_packet(random_packet());
      wait_det_drained(60000);
    end

    send_packet(random_packet());
    wait_geo_drained(1000);
    clocks(10);
    reg_expect(ADDR_STATUS, 32'h6, "STATUS with a committed shadow");
    det_queue.push_back(beat(random_detection(), random_detection(), 1'b1));
    wait_det_drained(60000);
    clocks(40);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after the swap");
    checkpoint("geometry");

    // Frame A's last beats are still in the lanes when B's start beat swaps the sets, and C's packet
    // is offered on geo_* from before the swap (even rounds) or from the cycle after B's start beat is
    // taken at the port (odd rounds). Rounds 2 and 3 keep the update file full with four voxels on
    // every home of bank 6, so the lanes stall around the swap. C's origin lies 256 voxels east of
    // A's, so any detection of A projected with a word of C lands on a voxel that nobody hit.
    reg_write(ADDR_FRAMES, 0);
    for (int round = 0; round < 4; round++) begin
      bit stalled = round >= 2;
      bit offered_late = round % 2 == 1;
      int first_frame;
      longint mark;
      longint start_cycle;

      wait_sources_idle();
      first_frame = frame_seq;
      mark = take_count;
      start_cycle = cycle;
      open_box(0, 0, 0);
      send_start(NO_DETECTION, NO_DETECTION);
      if (stalled)
        repeat (300) send_beat(at($urandom_range(127), 6 + 8 * $urandom_range(3), 0), at($urandom_range(127), 6 + 8 * $urandom_range(3), 0));
      else
        for (int i = 0; i < 60; i++) send_beat(at(i, 20, 0), at(64 + i, 21, 0));
      open_box(0, 0, 1);
      send_start(at(3, 14, 1), at(5, 6, 1));
      if (stalled)
        repeat (100) send_beat(at($urandom_range(127), 6 + 8 * $urandom_range(3), 1), at($urandom_range(127), 6 + 8 * $urandom_range(3), 1));
      else
        for (int i = 0; i < 20; i++) send_beat(at(2 * i, 12, 1), at(2 * i + 1, 12, 1));
      if (!offered_late) send_packet(box_packet(256, 0, 2));

      wait (frame_seq == first_frame + 2);
      @(negedge clk);
      if (offered_late) send_packet(box_packet(256, 0, 2));
      wait_det_drained(60000);
      if (stalled && real'(take_count - mark) / real'(cycle - start_cycle) > 0.75)
        fail($sformatf("testbench error: the storm rounds took %0d beats in %0d cycles, so the lanes never stalled",
                       take_count - mark, cycle - start_cycle));

      box_x0 = 256;
      box_y0 = 0;
      box_z0 = 2;
      send_start(box_random(), box_random());
      repeat (10) send_beat(box_random(), box_random());
    end
    checkpoint("geometry: a packet offered while the old set drains");

    // A frame-start beat waits with no committed shadow, and the twelfth word then releases it as
    // early as the block allows. The packet goes into the set that held the packet two frames back.
    // Its start beat is chosen so that any one word of that old packet, used in place of the new
    // one, moves each of its detections to another voxel. Rounds 0 to 7 offer the last word 0 to 3
    // idle cycles after the eleventh, words 1 to 11 back to back or with random gaps. Rounds 8 to 11
    // offer the start beat from two cycles before the last word to one cycle after it.
    begin
      bit homes [int];
      int expected [int];
      int emitted [int];
      int case_window;

      wait_sources_idle();
      case_window = window_model;
      for (int round = 0; round < 12; round++) begin
        int gap = round % 4;
        bit waiting = round < 8;
        int committed = packets.size();
        int first_frame = frame_seq;
        int waited = 0;
        packet_t old = packets[committed - 2];
        packet_t packet;
        logic [27:0] first;
        logic [27:0] second;
        logic [27:0] followers [6];

        if (loading_words != 0) fail("testbench error: a packet is partly loaded");
        if (!Grid::telling_start(old, homes, packet, first, second))
          fail("testbench error: no start beat that every stale geometry word moves");
        foreach (followers[i]) followers[i] = Grid::clear_detection(packet, old, 1'b0, homes);
        expected[project(packet, first)] += 2;
        expected[project(packet, second)] += 2;
        foreach (followers[i])
          if (followers[i][27]) expected[project(packet, followers[i])]++;
          else fail("testbench error: no clear home for a detection of the tilted packet");

        if (waiting) begin
          send_start(first, second);
          send_beat(second, first);
          for (int i = 0; i < 6; i += 2) send_beat(followers[i], followers[i + 1]);
          while (frame_seq == first_frame && waited < 1000) begin
            @(negedge clk);
            waited++;
          end

          geo_idle_pct = round >= 4 ? 40 : 0;
          for (int i = 0; i < 11; i++) geo_queue.push_back(packet[i]);
          if (gap == 0) begin
            geo_queue.push_back(packet[11]);
            while (loading_words < 10 && waited < 2000) begin
              @(negedge clk);
              waited++;
            end
            geo_idle_pct = 0;
          end
          else begin
            wait_geo_drained(2000);
            geo_idle_pct = 0;
            clocks(gap - 1);
            geo_queue.push_back(packet[11]);
          end

          while (packets.size() == committed && waited < 3000) begin
            @(negedge clk);
            waited++;
          end
          if (packets.size() == committed) fail("the last geometry word was not taken");
          else if (!det_valid || det_ready)
            fail("testbench error: the frame-start beat was not held when its packet committed");
        end
        else begin
          int lead = round - 10;
          for (int i = 0; i < 11; i++) geo_queue.push_back(packet[i]);
          wait_geo_drained(2000);
          clocks(2);
          if (lead >= 0) geo_queue.push_back(packet[11]);
          clocks(lead > 0 ? lead : 0);
          send_start(first, second);
          send_beat(second, first);
          for (int i = 0; i < 6; i += 2) send_beat(followers[i], followers[i + 1]);
          clocks(lead < 0 ? -lead : 0);
          if (lead < 0) geo_queue.push_back(packet[11]);
        end
        wait_det_drained(2000);
        wait_geo_drained(2000);
      end
      checkpoint("geometry: a frame start released by the last word of its packet");

      // The voxels of that window, exactly
      foreach (voxels[i])
        if (int'(voxels[i][63:34]) == case_window) emitted[int'(voxels[i][23:0])] = int'(voxels[i][33:24]);
      foreach (expected[key])
        if (!emitted.exists(key) || emitted[key] != expected[key])
          fail($sformatf("released start: voxel %s has count %0d, expected %0d", voxel_name(key),
                         emitted.exists(key) ? emitted[key] : 0, expected[key]));
      foreach (emitted[key])
        if (!expected.exists(key)) fail($sformatf("released start: voxel %s emitted but not projected", voxel_name(key)));
      $display("geometry: %0d voxels of released frame starts as projected", expected.size());
    end
  endtask

  // sweep: sweeps with random output stalls, a sweep that starts under full load (DR-10), layer
  // thresholds 0 to 1023, a threshold write during a stalled sweep, STATUS.SWEEPING, a forced
  // sweep requested while a sweep runs, the last words of every bank read one at a time while a
  // threshold write waits, forced sweeps requested behind updates still in flight (DR-10)
  task automatic test_sweep();
    logic [31:0] value;

    power_on();
    vox_ready_pct = 40;
    reg_write(ADDR_THRESHOLD + 10, 3);
    reg_write(ADDR_THRESHOLD + 11, 5);
    reg_write(ADDR_THRESHOLD + 12, 0);
    reg_write(ADDR_THRESHOLD + 13, 1023);
    reg_write(ADDR_THRESHOLD + 14, 2);
    reg_write(ADDR_FRAMES, 2);

    // window 0, ended by a frame start that meets a full update file
    open_box(128, 64, 10);
    send_start(NO_DETECTION, NO_DETECTION);
    repeat (300) send_beat(at(130 + $urandom_range(11), 66 + $urandom_range(7), 10), at(130 + $urandom_range(11), 66 + $urandom_range(7), 10));
    open_box(128, 64, 11);
    send_start(NO_DETECTION, NO_DETECTION);
    repeat (200) send_beat(at(150 + $urandom_range(11), 70 + $urandom_range(7), 11), at(150 + $urandom_range(11), 70 + $urandom_range(7), 11));
    repeat (20) send_beat(at(200, 90, 11), at(201, 90, 11));
    for (int i = 0; i < 150; i++) send_beat(at(128 + (2 * i) % 128, 69, 11), at(128 + (2 * i + 1) % 128, 69, 11));
    open_box(0, 0, 12);
    send_start(box_random(), box_random());
    repeat (200) send_beat(box_random(), box_random());
    open_box(0, 32, 13);
    send_start(box_random(), box_random());
    repeat (100) send_beat(box_random(), box_random());
    wait_det_drained(60000);

    // window 1 swept with the output held back, and a threshold write made during it
    vox_ready_pct = 0;
    open_box(0, 64, 14);
    send_start(box_random(), box_random());
    repeat (100) send_beat(at($urandom_range(15), 64 + $urandom_range(3), 14), at($urandom_range(15), 64 + $urandom_range(3), 14));
    wait_vox_valid(20000);
    reg_read(ADDR_STATUS, value);
    if (!value[0]) fail("STATUS.SWEEPING low while a sweep waits for the output");
    fork
      reg_write(ADDR_THRESHOLD + 12, 2);
      begin
        clocks(60);
        vox_ready_pct = 40;
      end
    join
    wait_det_drained(60000);

    // window 2 on layer 12 again, now with threshold 2
    open_box(0, 0, 12);
    send_start(NO_DETECTION, NO_DETECTION);
    for (int i = 0; i < 100; i++) send_beat(at(i, 5, 12), at(i, 9, 12));
    for (int i = 0; i < 100; i++) send_beat(at(i, 9, 12), NO_DETECTION);
    wait_det_drained(60000);

    // window 2 ended by a forced sweep, and another one asked for while that sweep waits for the output
    wait_sources_idle();
    vox_ready_pct = 0;
    force_sweep();
    wait_vox_valid(20000);
    force_sweep();
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL.FORCE_SWEEP while a sweep runs");
    reg_read(ADDR_STATUS, value);
    if (!value[0]) fail("STATUS.SWEEPING low during a stalled sweep");
    vox_ready_pct = 40;
    wait_sweeps_done();
    check_closed_windows("sweep: thresholds, stalls and a forced sweep during a sweep");

    // word 511 of every bank and slots 4,080 to 4,095 with two hits each, and the output taking one
    // voxel in twelve cycles, so that the full FIFO lets the last reads out one at a time. A write
    // of THRESHOLD[0] to 3 waits for the end of the sweep, which must come after slot 4,095 has
    // been compared against the old threshold.
    reg_write(ADDR_FRAMES, 0);
    vox_ready_pct = 100;
    open_box(384, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    for (int bank = 0; bank < 7; bank++) send_beat(at(511, bank, 0), at(511, bank, 0));
    for (int word = 496; word < 512; word++) send_beat(at(word, 7, 0), at(word, 7, 0));
    wait_sources_idle();
    vox_ready_every = 12;
    force_sweep();
    for (int polls = 0; polls < 100; polls++) begin
      reg_read(ADDR_STATUS, value);
      if (value[0]) break;
    end
    if (!value[0]) fail("STATUS.SWEEPING low after a forced sweep");
    reg_write(ADDR_THRESHOLD, 3);
    vox_ready_every = 0;
    wait_sweeps_done();
    reg_write(ADDR_THRESHOLD, 1);

    // the next window hits three of them once, and none of the others may come out again
    open_box(384, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    send_beat(at(511, 7, 0), at(511, 3, 0));
    send_beat(at(504, 7, 0), NO_DETECTION);
    checkpoint("sweep: the last words of every bank");

    // DR-10 with forced sweeps: as in the window test, but the write of FORCE_SWEEP is made 0 to 7
    // cycles after the beat on bank 0 words 0 and 1 has been taken. The register crossing adds a few
    // cycles of its own, so the request lands while those updates are in the lanes, the file, R1 or R2.
    for (int delay = 0; delay < 8; delay++) begin
      open_box(0, 0, 0);
      send_start(NO_DETECTION, NO_DETECTION);
      for (int i = 0; i < 7; i++) send_beat(at(16 + 8 * i, 1 + i, 0), at(20 + 8 * i, 1 + i, 0));
      send_idle_beats(12);
      send_beat(at(0, 0, 0), at(1, 0, 0));
      wait_det_drained(60000);
      clocks(delay);
      force_sweep();
      wait_sweeps_done();
      check_closed_windows($sformatf("sweep: forced %0d cycles after the last updates", delay));
      if (error_count != 0) finish_run();
    end
  endtask

  // window: FRAMES = 0 with many frames, FRAMES written below FRAME_COUNT, forced sweeps after a
  // partial and after a full window, each followed by a frame start that must open frame 1 without
  // a sweep (DR-16), detections between a forced sweep and the next frame start, FRAMES = 1 with
  // back-to-back sweeps, FRAME_COUNT and WINDOW after each, frame starts that complete a window
  // behind updates still in flight (DR-10)
  task automatic test_window();
    power_on();
    vox_ready_pct = 70;
    reg_write(ADDR_FRAMES, 0);

    for (int f = 0; f < 5; f++) begin
      open_box(64 * f, 100, 20 + f);
      send_start(box_random(), box_random());
      repeat (20) send_beat(box_random(), box_random());
    end
    wait_det_drained(60000);
    clocks(100);
    reg_expect(ADDR_FRAME_COUNT, 5, "FRAME_COUNT with FRAMES = 0");
    reg_expect(ADDR_WINDOW, 0, "WINDOW with FRAMES = 0");

    reg_write(ADDR_FRAMES, 3);
    open_box(0, 200, 30);
    send_start(box_random(), box_random());
    repeat (20) send_beat(box_random(), box_random());
    open_box(0, 232, 30);
    send_start(box_random(), box_random());
    repeat (20) send_beat(box_random(), box_random());
    wait_det_drained(60000);
    reg_expect(ADDR_FRAME_COUNT, 2, "FRAME_COUNT after FRAMES was written below it");

    reg_write(ADDR_FRAMES, 4);
    checkpoint("window: FRAMES below FRAME_COUNT, then a partial window");
    repeat (20) send_beat(box_random(), box_random());
    wait_det_drained(60000);
    clocks(50);
    reg_expect(ADDR_FRAME_COUNT, 0, "FRAME_COUNT before the first frame start after a forced sweep");
    open_box(100, 300, 40);
    send_start(box_random(), box_random());
    repeat (20) send_beat(box_random(), box_random());
    wait_det_drained(60000);
    reg_expect(ADDR_FRAME_COUNT, 1, "FRAME_COUNT after the frame start that follows a forced sweep");
    reg_expect(ADDR_WINDOW, window_model, "WINDOW after the frame start that follows a forced sweep");

    reg_write(ADDR_FRAMES, 3);
    for (int f = 0; f < 2; f++) begin
      open_box(100, 340 + 32 * f, 41);
      send_start(box_random(), box_random());
      repeat (20) send_beat(box_random(), box_random());
    end
    wait_det_drained(60000);
    reg_expect(ADDR_FRAME_COUNT, 3, "FRAME_COUNT of a full window");
    checkpoint("window: a full window");
    open_box(200, 300, 42);
    send_start(box_random(), box_random());
    wait_det_drained(60000);
    clocks(50);
    reg_expect(ADDR_FRAME_COUNT, 1, "FRAME_COUNT after a full window was forced");
    reg_expect(ADDR_WINDOW, window_model, "WINDOW after a full window was forced");

    reg_write(ADDR_FRAMES, 1);
    for (int f = 0; f < 2; f++) begin
      open_box(300, 100 + 32 * f, 43);
      send_start(box_random(), box_random());
      repeat (30) send_beat(box_random(), box_random());
    end
    checkpoint("window: FRAMES = 1");

    // DR-10: a window ends with a burst of 14 voxels, 12 idle beats and then one beat on bank 0
    // words 0 and 1, and the frame start that completes it comes 0 to 10 beats later. The last two
    // updates are then anywhere from D0 to the bank queue when the sweep is requested, with every
    // other unit idle. A sweep started while they are in R1 or R2 reads words 0 and 1 before they
    // are written. Each window is checked as it closes, and the run stops at the first one that
    // fails, because a sweep that has missed its reads may never end.
    reg_write(ADDR_FRAMES, 1);
    open_box(0, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    for (int gap = 0; gap <= 10; gap++) begin
      for (int i = 0; i < 7; i++) send_beat(at(16 + 8 * i, 1 + i, 0), at(20 + 8 * i, 1 + i, 0));
      send_idle_beats(12);
      send_beat(at(0, 0, 0), at(1, 0, 0));
      send_idle_beats(gap);
      open_box(0, 0, 0);
      send_start(NO_DETECTION, NO_DETECTION);
      send_idle_beats(4);
      wait_det_drained(60000);
      wait_vox_quiet();
      check_closed_windows($sformatf("window: frame start %0d beats behind the last updates", gap));
      if (error_count != 0) finish_run();
    end
    checkpoint("window: after the frame starts behind updates in flight");
  endtask

  // core_reset: rst_n alone in mid-traffic with a packet half loaded and a read in flight, during a
  // stalled sweep with a write in flight, a write made during the reset, resets at several phases of
  // a write, resets while the acknowledge of a write or a read crosses to cfg_clk or after it, or
  // while a back-to-back write waits for the previous acknowledge to fall; sources offering from
  // the first cycle after each release (DR-6); register values after reset; window numbering and
  // table contents after reset, also after a reset in a burst that holds the update file full;
  // resets in mid-frame and after word 5 of a packet, with both sources restarting at a frame
  // boundary (DR-13)
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit done;

    power_on();
    vox_ready_pct = 60;
    reg_write(ADDR_THRESHOLD + 5, 9);
    reg_write(ADDR_FRAMES, 2);
    for (int f = 0; f < 3; f++) begin
      open_frame(random_packet());
      repeat (40) send_beat(random_detection(), random_detection());
    end
    wait_det_drained(60000);
    for (int polls = 0; polls < 2000 && value == 0; polls++) reg_read(ADDR_WINDOW, value);
    if (value == 0) fail("no sweep at the third frame start with FRAMES = 2");

    // mid-traffic, half a packet loaded, a read of WINDOW in flight
    for (int f = 0; f < 2; f++) begin
      open_frame(random_packet());
      repeat (200) send_beat(random_detection(), random_detection());
    end
    for (int i = 0; i < 5; i++) geo_queue.push_back($urandom);
    clocks(150);
    fork
      reg_read(ADDR_WINDOW, value);
      begin
        @(posedge cfg_req);
        #2.0;
        core_reset_assert();
        send_beat(random_detection(), random_detection());
        det_queue.push_back(beat(random_detection(), random_detection(), 1'b1));
        repeat (30) send_beat(random_detection(), random_detection());
        send_packet(random_packet());
        #61.7;
        rst_n = 1'b1;
      end
    join
    if (value != 0) fail($sformatf("read of WINDOW in flight during rst_n returned %0d, not its reset value", value));
    wait_ready();
    reg_expect(ADDR_THRESHOLD + 5, 1, "THRESHOLD[5] after rst_n");
    reg_expect(ADDR_FRAMES, 4, "FRAMES after rst_n");
    checkpoint("core reset in mid-traffic");

    // during a sweep held back by the output, with a write in flight
    open_frame(random_packet());
    repeat (150) send_beat(random_detection(), random_detection());
    wait_sources_idle();
    vox_ready_pct = 0;
    force_sweep();
    wait_vox_valid(20000);
    fork
      reg_write(ADDR_FRAMES, 9);
      begin
        @(posedge cfg_req);
        #2.0;
        core_reset_assert();
        #44.1;
        rst_n = 1'b1;
      end
    join
    vox_ready_pct = 60;
    reg_expect(ADDR_FRAMES, 9, "FRAMES written while rst_n fell");
    reg_expect(ADDR_WINDOW, 0, "WINDOW after rst_n");
    reg_expect(ADDR_STATUS, 0, "STATUS after rst_n");

    // a write made during the reset, and half a packet before it
    open_frame(random_packet());
    repeat (10) send_beat(random_detection(), random_detection());
    wait_det_drained(60000);
    for (int i = 0; i < 5; i++) geo_queue.push_back($urandom);
    wait_geo_drained(1000);
    #3.3;
    core_reset_assert();
    fork
      reg_write(ADDR_THRESHOLD + 6, 77);
      begin
        #100.0;
        rst_n = 1'b1;
      end
    join
    reg_expect(ADDR_THRESHOLD + 6, 77, "THRESHOLD[6] written during rst_n");
    reg_expect(ADDR_FRAMES, 4, "FRAMES after rst_n");
    reg_expect(ADDR_FRAME_COUNT, 0, "FRAME_COUNT after rst_n");
    reg_expect(ADDR_GRID_DROPS, 0, "GRID_DROPS after rst_n");
    reg_expect(ADDR_PROBE_DROPS, 0, "PROBE_DROPS after rst_n");

    // resets at several phases of a write, each followed by a read in the first cfg_clk cycle
    for (int phase = 0; phase < 5; phase++) begin
      int written = 10 + phase;
      real delay = 3.0 + 14.3 * phase;
      fork
        cfg_access(1'b1, ADDR_FRAMES, written, unused, done);
        begin
          @(posedge cfg_req);
          #(delay);
          core_reset_assert();
          #39.9;
          rst_n = 1'b1;
        end
      join
      reg_read(ADDR_FRAMES, value);
      // Only a write acknowledged before rst_n fell may be undone by the reset.
      if (value != written && !(value == 4 && cfg_ack_rise_time < rst_fall_time))
        fail($sformatf("FRAMES reads %0d after a reset %0.1f ns into its write of %0d", value, delay, written));
      frames_model = int'(value);
      reg_expect(ADDR_THRESHOLD + 6, 1, "THRESHOLD[6] after rst_n");
      wait_ready();
    end

    reset_under_acknowledge();
    reset_under_back_to_back();

    reg_write(ADDR_FRAMES, 2);
    for (int f = 0; f < 3; f++) begin
      open_frame(random_packet());
      repeat (60) send_beat(random_detection(), random_detection());
    end
    checkpoint("core reset: traffic after the last reset");

    // in a pressure burst: four voxels on every home of bank 6 words 0 to 127, two a beat, so the
    // bank probes and drops, the update file is full and the lanes hold. After the reset neither
    // the table nor PROBE_DROPS may show anything but the hits taken after it.
    begin
      longint mark;
      open_box(0, 0, 0);
      send_start(NO_DETECTION, NO_DETECTION);
      wait_det_drained(60000);
      mark = take_count;
      for (int i = 0; i < 400; i++)
        send_beat(at($urandom_range(127), 6 + 8 * $urandom_range(3), 0), at($urandom_range(127), 6 + 8 * $urandom_range(3), 0));
      clocks(200);
      if (take_count - mark > 150) fail($sformatf("testbench error: %0d beats in 200 cycles, so the burst never filled the file", take_count - mark));
      #1.7;
      core_reset_assert();
      #37.3;
      rst_n = 1'b1;
      wait_ready();
      open_box(0, 0, 0);
      send_start(NO_DETECTION, NO_DETECTION);
      for (int i = 0; i < 40; i++) send_beat(at(i % 128, 6, 0), at((3 * i) % 128, 6, 0));
      checkpoint("core reset: in a pressure burst");
    end

    // In mid-frame, once after the loader has taken five words of the next packet and once with no
    // packet loading. Both sources restart at once, and the first beat after the release is not a
    // frame start, so it must be discarded. The next packet must load from its word 1.
    for (int round = 0; round < 2; round++) begin
      packet_t partial = box_packet(200, 300, 30);
      open_box(64, 64, 10 + round);
      send_start(box_random(), box_random());
      repeat (300) send_beat(box_random(), box_random());
      if (round == 0) begin
        for (int i = 0; i < 5; i++) geo_queue.push_back(partial[i]);
        wait_geo_drained(2000);
        clocks(3);
      end
      else clocks(120);
      if (det_queue.size() < 100) fail("testbench error: the frame ended before the reset");
      #1.7;
      core_reset_assert();
      #37.3;
      rst_n = 1'b1;
      send_beat(box_random(), box_random());
      open_box(100, 400, 40 + round);
      send_start(box_random(), box_random());
      repeat (40) send_beat(box_random(), box_random());
      wait_det_drained(60000);
      clocks(40);
      reg_expect(ADDR_FRAME_COUNT, 1, "FRAME_COUNT after the restart");
      reg_expect(ADDR_WINDOW, 0, "WINDOW after the restart");
      checkpoint(round == 0 ? "core reset: restart after a reset in mid-frame and mid-packet" : "core reset: restart after a reset in mid-frame");
    end
  endtask

  // RESET UNDER AN ACKNOWLEDGE
  // Returns just after a cfg_clk edge that leaves cfg_ack low and comes before one whose phase to
  // clk lies within 0.2 ns of phase, so that a request posted now rises 1 ns after that edge.
  task automatic wait_cfg_phase(input real phase);
    for (int waited = 0; waited < 2000; waited++) begin
      @(posedge cfg_clk);
      #0.1;
      if (!cfg_ack && clk_phase_error(cfg_phase + CFG_PERIOD_NS - phase) < 0.2) return;
    end
    fail($sformatf("testbench error: no cfg_clk edge %0.1f ns after a clk edge", phase));
  endtask

  // Time from the rise of cfg_req to the rise of cfg_ack for an undisturbed access of FRAMES, which
  // must hold 100 for a read. The time depends on the phase to clk alone, so two accesses at one
  // phase must agree.
  task automatic ack_latency(input bit write, input real phase, output real latency);
    real first = 0.0;

    for (int i = 0; i < 2; i++) begin
      real request_time;

      wait_cfg_phase(phase);
      fork
        begin
          if (write) reg_write(ADDR_FRAMES, 100);
          else reg_expect(ADDR_FRAMES, 100, "FRAMES before the resets under its read");
        end
        begin
          @(posedge cfg_req);
          request_time = $realtime;
        end
      join
      latency = cfg_ack_rise_time - request_time;
      if (i == 0) first = latency;
      else if (latency > first + 0.01 || latency < first - 0.01)
        fail($sformatf("testbench error: two accesses at %0.1f ns to clk acknowledged after %0.1f and %0.1f ns", phase, first, latency));
    end
  endtask

  // rst_n falls while the acknowledge of a write or a read of FRAMES crosses to cfg_clk, at 24
  // points over the three cfg_clk cycles before cfg_ack would rise with 2 ns pulses, then at four
  // points with pulses of 10 to 40 ns. Each request rises at one of three phases to clk, for which
  // the undisturbed time to cfg_ack is measured first. The request must be taken again after the
  // clear and complete on the reset values, so the write reads back its value and the read returns
  // the reset value 4, never the value from before the reset. Last, a write request still held
  // high through a reset that falls after its acknowledge must be taken again.
  task automatic reset_under_acknowledge();
    localparam int  POINTS = 24;
    localparam int  PHASES = 3;
    localparam real STEP_NS = 2.5;
    real widths [4] = '{10.0, 20.0, 30.0, 40.0};
    real phases [PHASES] = '{0.7, 3.5, 6.3};  // ns from a clk edge to the cfg_clk edge before cfg_req rises

    for (int kind = 0; kind < 2; kind++) begin
      bit    write = kind == 0;
      string access = write ? "write" : "read";
      real   latency [PHASES];

      if (!write) reg_write(ADDR_FRAMES, 100);
      foreach (phases[i]) ack_latency(write, phases[i], latency[i]);

      for (int point = 0; point < POINTS + 4; point++) begin
        int          phase = point % PHASES;
        real         lead = 0.4 + STEP_NS * (point < POINTS ? point : 5 * (point - POINTS) + 3);
        real         width = point < POINTS ? 2.0 : widths[point - POINTS];
        logic [31:0] stored = 100 + point;
        logic [31:0] value;
        bit          done;
        string       label;

        if (!write) reg_write(ADDR_FRAMES, stored);
        wait_cfg_phase(phases[phase]);
        fork
          cfg_access(write, ADDR_FRAMES, stored, value, done);
          begin
            @(posedge cfg_req);
            #(latency[phase] - lead);
            core_reset_assert();
            #(width);
            rst_n = 1'b1;
          end
        join

        label = $sformatf("%s of FRAMES at %0.1f ns to clk with rst_n low for %0.1f ns from %0.1f ns before cfg_ack would rise",
                          access, phases[phase], width, lead);
        if (done && cfg_ack_rise_time < rst_fall_time)
          fail($sformatf("testbench error: %s: cfg_ack rose %0.1f ns before rst_n fell", label, rst_fall_time - cfg_ack_rise_time));
        else if (done && cfg_ack_rise_release <= CLEAR_CYCLES)
          fail($sformatf("%s: cfg_ack rose %0.1f ns after rst_n fell, before the clear ended", label, cfg_ack_rise_time - rst_fall_time));

        if (write) begin
          reg_expect(ADDR_FRAMES, stored, label);
          frames_model = int'(stored);
        end
        else begin
          if (done && value !== 4) fail($sformatf("%s: the read returns %0d, not the reset value 4", label, value));
          reg_expect(ADDR_FRAMES, 4, "FRAMES after a reset under its read");
        end
        wait_ready();
      end

      $display("core reset: %0d resets under the acknowledge of a %s of FRAMES, cfg_ack %0.1f, %0.1f and %0.1f ns after cfg_req when undisturbed",
               POINTS + 4, access, latency[0], latency[1], latency[2]);
    end

    // request held through the reset
    begin
      int waited = 0;

      do @(posedge cfg_clk); while (cfg_ack);
      #1.0;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = ADDR_FRAMES;
      cfg_wdata = 200;
      @(posedge cfg_ack);
      #1.7;
      core_reset_assert();
      #2.0;
      rst_n = 1'b1;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (!cfg_ack && waited < CFG_WAIT_LIMIT);
      if (!cfg_ack) fail("a write request held through rst_n after its acknowledge was never acknowledged again");
      #1.0;
      cfg_req = 1'b0;
      reg_expect(ADDR_FRAMES, 200, "FRAMES held through rst_n after its acknowledge");
      frames_model = 200;
    end
  endtask

  // RESET UNDER A BACK-TO-BACK WRITE
  // Writes FRAMES, then raises a write of THRESHOLD[layer] 1 ns after the edge on which cfg_ack
  // falls. Call it 1 ns after a cfg_clk edge. It returns with the second request high.
  task automatic back_to_back_writes(input logic [31:0] first, input int layer, input logic [31:0] second,
                                     output real second_time);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = ADDR_FRAMES;
    cfg_wdata = first;
    @(posedge cfg_ack);
    model_register_write(ADDR_FRAMES, first);
    #1.0;
    cfg_req = 1'b0;

    @(negedge cfg_ack);
    #1.0;
    cfg_req = 1'b1;
    cfg_addr = ADDR_THRESHOLD + 8'(layer);
    cfg_wdata = second;
    second_time = $realtime;
  endtask

  task automatic back_to_back_end(output bit done);
    int waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < CFG_WAIT_LIMIT);
    done = cfg_ack;
    #1.0;
    cfg_req = 1'b0;
  endtask

  // The second write of a back-to-back pair is held off while the cfg_clk side still sees the
  // first acknowledge, and rst_n clears that view at once, between edges. rst_n falls for 3 ns at
  // seven points from 16 to 2 ns before each of the three edges after the second request rises,
  // with each pair started at the three phases to clk of the sweep above. The second write must be
  // acknowledged only after the clear, and its own value must reach its own layer alone, so FRAMES
  // must read 4 and the layers beside it and one far from it 1.
  task automatic reset_under_back_to_back();
    localparam int  LEADS = 7;
    localparam int  EDGES = 3;
    localparam int  PHASES = 3;
    real leads [LEADS] = '{2.0, 3.0, 7.0, 9.0, 12.0, 14.0, 16.0};  // ns before the edge
    real phases [PHASES] = '{0.7, 3.5, 6.3};
    int  latency [PHASES];  // edges from the second request to cfg_ack, undisturbed

    // undisturbed pairs
    foreach (phases[i]) begin
      real second_time;
      bit  done;

      wait_cfg_phase(phases[i]);
      @(posedge cfg_clk);
      #1.0;
      back_to_back_writes(32'h155, 40 + i, 32'h2aa, second_time);
      back_to_back_end(done);
      if (done) model_register_write(ADDR_THRESHOLD + 8'(40 + i), 32'h2aa);
      latency[i] = $rtoi((cfg_ack_rise_time - second_time + 1.0) / CFG_PERIOD_NS + 0.5);
      reg_expect(ADDR_THRESHOLD + 8'(40 + i), 32'h2aa, "second write of an undisturbed back-to-back pair");
    end
    // A lone request is acknowledged by the fifth edge.
    if (latency[0] < 6 && latency[1] < 6 && latency[2] < 6)
      fail("testbench error: the second request of a back-to-back pair was never held off");

    for (int point = 0; point < PHASES * LEADS * EDGES; point++) begin
      int          phase = point % PHASES;
      real         lead = leads[(point / PHASES) % LEADS];
      int          edge_number = 1 + point / (PHASES * LEADS);
      int          layer = 1 + (5 + 23 * point) % 62;
      int          distant = (layer + 32) % 64;
      logic [31:0] first = 32'h155 ^ 32'(point);
      logic [31:0] second = 32'h2aa ^ 32'(point);
      real         second_time;
      bit          done;
      string       label;

      wait_cfg_phase(phases[phase]);
      @(posedge cfg_clk);
      #1.0;
      back_to_back_writes(first, layer, second, second_time);
      fork
        back_to_back_end(done);
        begin
          #(CFG_PERIOD_NS * edge_number - 1.0 - lead);
          core_reset_assert();
          #3.0;
          rst_n = 1'b1;
        end
      join

      label = $sformatf("write of THRESHOLD[%0d] after one of FRAMES at %0.1f ns to clk, rst_n falling %0.1f ns before edge %0d of its wait",
                        layer, phases[phase], lead, edge_number);
      if (!done) fail($sformatf("%s: no cfg_ack", label));
      else if (cfg_ack_rise_time < rst_fall_time)
        fail($sformatf("testbench error: %s: cfg_ack rose %0.1f ns before rst_n fell", label, rst_fall_time - cfg_ack_rise_time));
      else if (cfg_ack_rise_release <= CLEAR_CYCLES)
        fail($sformatf("%s: cfg_ack rose %0.1f ns after rst_n fell, before the clear ended", label, cfg_ack_rise_time - rst_fall_time));
      if (done) model_register_write(ADDR_THRESHOLD + 8'(layer), second);

      reg_expect(ADDR_THRESHOLD + 8'(layer), second, label);
      reg_expect(ADDR_THRESHOLD + 8'(layer - 1), 1, label);
      reg_expect(ADDR_THRESHOLD + 8'(layer + 1), 1, label);
      reg_expect(ADDR_THRESHOLD + 8'(distant), 1, label);
      reg_expect(ADDR_FRAMES, 4, label);
      wait_ready();
    end

    $display("core reset: %0d resets under a back-to-back write of FRAMES then THRESHOLD, the second acknowledged on edge %0d, %0d and %0d when undisturbed",
             PHASES * LEADS * EDGES, latency[0], latency[1], latency[2]);
  endtask

  // cfg_reset: cfg_rst_n alone at six phases of a write with detection traffic and sweeps running on
  // the clk side, a read in the first cfg_clk cycle after each release, a request held high across
  // the reset before and after its acknowledge, abandoned writes never applied later (DR-6); a
  // write abandoned while the core clears its table, then a read at once, no request until the
  // clear has ended, or a new write near the end of the clear (DR-14); the first request after a
  // release taken exactly at the third cfg_clk edge
  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit done;
    int layer = 60;

    power_on();
    vox_ready_pct = 70;
    reg_write(ADDR_FRAMES, 3);
    for (int f = 0; f < 10; f++) begin
      open_box(64 * (f % 6), 96, 20 + f % 4);
      send_start(box_random(), box_random());
      repeat (60) send_beat(box_random(), box_random());
    end

    for (int phase = 0; phase < 6; phase++) begin
      int previous = threshold_model[layer];
      int written = (previous + 100 + 37 * phase) & 'h3ff;
      fork
        cfg_access(1'b1, ADDR_THRESHOLD + layer, written, unused, done);
        begin
          @(posedge cfg_req);
          case (phase)
            0: #1.1;
            1: #21.3;
            2: #61.9;
            3: @(posedge cfg_ack);
            4: begin
                 @(posedge cfg_ack);
                 @(negedge cfg_req);
               end
            default: #37.7;
          endcase
          #1.3;
          cfg_rst_n = 1'b0;
          cfg_abort = 1'b1;
          #47.3;
          cfg_rst_n = 1'b1;
          cfg_abort = 1'b0;
        end
      join
      reg_read(ADDR_THRESHOLD + layer, value);
      if (value != previous && value != written)
        fail($sformatf("THRESHOLD[%0d] reads %0d after cfg_rst_n during its write of %0d over %0d", layer, value, written, previous));
      threshold_model[layer] = int'(value);
      reg_expect(ADDR_FRAMES, 3, "FRAMES after cfg_rst_n");
      reg_expect(ADDR_THRESHOLD + layer + 1, threshold_model[layer + 1], "neighbouring threshold after cfg_rst_n");
      repeat (20) @(posedge cfg_clk);
      reg_expect(ADDR_THRESHOLD + layer, value, "threshold after an abandoned write");
    end

    // a write request held high across cfg_rst_n, reset before and after its acknowledge
    for (int phase = 0; phase < 2; phase++) begin
      int written = 200 + phase;
      int waited = 0;
      do @(posedge cfg_clk); while (cfg_ack);
      #1.0;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = ADDR_THRESHOLD + layer + 2;
      cfg_wdata = written;
      if (phase == 0) #25.1;
      else @(posedge cfg_ack);
      #1.7;
      cfg_rst_n = 1'b0;
      #43.9;
      cfg_rst_n = 1'b1;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (!cfg_ack && waited < CFG_WAIT_LIMIT);
      if (!cfg_ack) fail("a request held across cfg_rst_n was never acknowledged");
      #1.0;
      cfg_req = 1'b0;
      threshold_model[layer + 2] = written;
      reg_expect(ADDR_THRESHOLD + layer + 2, written, "write held across cfg_rst_n");
    end

    checkpoint("cfg reset: traffic across the configuration resets");

    // A write starts while the core clears its table after rst_n, and a pulse of cfg_rst_n abandons
    // it, with cfg_req falling in the same pulse. Round 0 posts a read during the pulse, so that it
    // starts in the first cfg_clk cycle after the release. Round 1 asks nothing until the clear has
    // ended. Later rounds start a write to another layer from 16 cycles before to 11 cycles after
    // the end of the clear. The abandoned write must never be applied.
    for (int round = 0; round < 12; round++) begin
      int victim = 8 + round;
      int other = 32 + round;
      logic [31:0] stale = 32'h100 + 32'(round);
      logic [31:0] fresh = 32'h300 + 32'(round);
      int new_at = clear_length - 16 + 3 * (round - 2);
      real release_time;
      real request_time;

      #1.3;
      core_reset_assert();
      #41.3;
      rst_n = 1'b1;
      wait (since_release >= 40 + 7 * round);
      @(posedge cfg_clk);
      #1.0;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = ADDR_THRESHOLD + victim;
      cfg_wdata = stale;
      repeat (6 + round % 4) @(posedge cfg_clk);
      #(2.9 + 1.7 * (round % 5));
      if (cfg_ack) fail("cfg_ack high for a write made during the table clear");
      cfg_rst_n = 1'b0;
      #0.4;
      cfg_req = 1'b0;

      if (round == 0) begin
        fork
          reg_read(ADDR_THRESHOLD + victim, value);
          begin
            #47.3;
            cfg_rst_n = 1'b1;
            release_time = $realtime;
            @(posedge cfg_req);
            request_time = $realtime;
          end
        join
        if (request_time > release_time + 21.0) fail("testbench error: the read after cfg_rst_n was late");
        if (value != 1)
          fail($sformatf("THRESHOLD[%0d] reads %0h after the clear, so a write abandoned during the clear was applied", victim, value));
      end
      else begin
        #47.3;
        cfg_rst_n = 1'b1;
        if (round == 1) begin
          wait_ready();
          clocks(40);
        end
        else begin
          wait (since_release >= new_at);
          reg_write(ADDR_THRESHOLD + other, fresh);
        end
      end

      wait_ready();
      repeat (8) @(posedge cfg_clk);
      if (cfg_ack) fail("cfg_ack still high eight cfg_clk cycles after the last request ended");
      reg_expect(ADDR_THRESHOLD + victim, 1, "threshold after a write abandoned during the clear");
      if (round >= 2) reg_expect(ADDR_THRESHOLD + other, fresh, "write made near the end of the clear");
    end
    $display("cfg reset: abandoned writes during a clear of %0d cycles", clear_length);

    open_box(64, 64, 8);
    send_start(box_random(), box_random());
    repeat (40) send_beat(box_random(), box_random());
    checkpoint("cfg reset: a write abandoned during the table clear");

    first_request_after_cfg_reset();
  endtask

  // FIRST REQUEST AFTER A CONFIGURATION RESET
  task automatic cfg_edges_until(input longint target);
    while (cfg_cycle < target) begin
      @(posedge cfg_clk);
      #0.1;
    end
  endtask

  // Distance from a time interval to the nearest whole number of clk periods
  function automatic real clk_phase_error(input real interval);
    real error = interval - clk_period_ns * $floor(interval / clk_period_ns + 0.5);
    return error < 0.0 ? -error : error;
  endfunction

  // Raises cfg_req for a read, at once or 1 ns after cfg_clk edge rise_edge, and returns the edge
  // that raised cfg_ack, the data read there and the phase to clk of edge phase_edge.
  task automatic timed_read(input logic [7:0] address, input longint rise_edge, input longint phase_edge,
                            output longint ack_edge, output logic [31:0] data, output real phase);
    int waited = 0;
    phase = -1.0;
    if (rise_edge >= 0) begin
      cfg_edges_until(rise_edge);
      #0.9;
    end
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_wdata = '0;
    do begin
      @(posedge cfg_clk);
      #0.1;
      waited++;
      if (cfg_cycle == phase_edge) phase = cfg_phase;
    end while (!cfg_ack && waited < 100);
    ack_edge = cfg_cycle;
    data = cfg_rdata;
    if (!cfg_ack) fail($sformatf("no cfg_ack for the read of %02h", address));
    #0.9;
    cfg_req = 1'b0;
  endtask

  // A read is held high from the release of cfg_rst_n, raised just after the first edge, or raised
  // just after the second edge, and every one must be taken exactly at the third edge. Its cfg_ack
  // must then come as many edges after the third as that of a normal read taken at an edge of the
  // same phase to clk. The two clocks line up again after a whole number of cfg_clk cycles, so each
  // normal read is made that many cycles ahead of its reset case. Three phases about 3 ns apart are
  // tried for each start, because at some phases a request taken one edge early is acknowledged
  // at the same edge.
  task automatic first_request_after_cfg_reset();
    localparam int CASES = 9;
    localparam int SPACING = 21;  // cfg_clk cycles between cases, 3.01 ns of phase to clk
    logic [7:0]  address [3];
    logic [31:0] expected [3];
    longint      reference_edge [CASES];
    real         reference_phase [CASES];
    int          reference_latency [CASES];
    int          repeat_cycles = 0;
    longint      base;
    longint      ack_edge;
    logic [31:0] value;
    real         phase;
    int          latency_min = 1000;
    int          latency_max = 0;

    address = '{ADDR_ID, ADDR_FRAMES, ADDR_THRESHOLD + 34};
    expected = '{ID_VALUE, 32'(frames_model), 32'(threshold_model[34])};

    for (int cycles = 1; cycles <= 4000 && repeat_cycles == 0; cycles++)
      if (clk_phase_error(cycles * CFG_PERIOD_NS) < 0.001) repeat_cycles = cycles;
    if (repeat_cycles == 0) begin
      fail($sformatf("testbench error: cfg_clk and a clk of %0.3f ns never line up", clk_period_ns));
      return;
    end

    // normal reads
    do @(posedge cfg_clk); while (cfg_ack);
    #0.1;
    base = cfg_cycle + 8;
    for (int i = 0; i < CASES; i++) begin
      int start = i / 3;
      reference_edge[i] = base + SPACING * i;
      cfg_edges_until(reference_edge[i] - 2);
      if (cfg_ack) fail("testbench error: cfg_ack still high before a normal read");
      timed_read(address[start], reference_edge[i] - 1, reference_edge[i], ack_edge, value, reference_phase[i]);
      reference_latency[i] = int'(ack_edge - reference_edge[i]);
      if (value !== expected[start])
        fail($sformatf("normal read of %02h returns %08h, expected %08h", address[start], value, expected[start]));
    end

    // the same reads after a configuration reset
    for (int i = 0; i < CASES; i++) begin
      int start = i / 3;
      longint third = reference_edge[i] + repeat_cycles;
      longint expected_ack = third + reference_latency[i];

      cfg_edges_until(third - 4);
      if (cfg_ack) fail("testbench error: cfg_ack still high before a configuration reset");
      #1.2;
      cfg_rst_n = 1'b0;
      cfg_edges_until(third - 3);
      #6.1;
      cfg_rst_n = 1'b1;
      timed_read(address[start], start == 0 ? -1 : third - 3 + start, third, ack_edge, value, phase);

      if (phase >= 0.0 && clk_phase_error(phase - reference_phase[i]) > 0.001)
        fail($sformatf("testbench error: a reset case at %0.3f ns to clk and its normal read at %0.3f ns", phase, reference_phase[i]));
      if (ack_edge != expected_ack)
        fail($sformatf("read of %02h %s of cfg_rst_n: cfg_ack at edge %0d after the release, expected %0d (taken at edge 3, cfg_ack %0d edges later)",
                       address[start], start == 0 ? "held from the release" : $sformatf("raised after edge %0d of the release", start),
                       ack_edge - (third - 3), expected_ack - (third - 3), reference_latency[i]));
      if (value !== expected[start])
        fail($sformatf("first read of %02h after cfg_rst_n returns %08h, expected %08h", address[start], value, expected[start]));
      if (reference_latency[i] < latency_min) latency_min = reference_latency[i];
      if (reference_latency[i] > latency_max) latency_max = reference_latency[i];
    end
    $display("cfg reset: %0d first requests after a release, normal reads acknowledged %0d to %0d edges after they were taken, phases repeat every %0d cycles",
             CASES, latency_min, latency_max, repeat_cycles);
  endtask

  // registers: reset values, every unlisted address, read-only registers and bits, field masks,
  // all 64 thresholds, back-to-back accesses, STATUS flags, counters read while they count
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] unused;
    logic [7:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_WINDOW, ADDR_GRID_DROPS, ADDR_PROBE_DROPS};
    logic [31:0] reset_value [6] = '{ID_VALUE, 0, 0, 0, 0, 0};
    bit done;

    power_on();
    vox_ready_pct = 90;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 0, "CONTROL reset value");
    reg_expect(ADDR_STATUS, 0, "STATUS reset value");
    reg_expect(ADDR_FRAMES, 4, "FRAMES reset value");
    reg_expect(ADDR_FRAME_COUNT, 0, "FRAME_COUNT reset value");
    reg_expect(ADDR_WINDOW, 0, "WINDOW reset value");
    reg_expect(ADDR_GRID_DROPS, 0, "GRID_DROPS reset value");
    reg_expect(ADDR_PROBE_DROPS, 0, "PROBE_DROPS reset value");
    begin
      int wrong = 0;
      for (int z = 0; z < 64; z++) begin
        reg_read(ADDR_THRESHOLD + z, value);
        if (value != 1) begin
          if (wrong == 0) fail($sformatf("THRESHOLD[%0d] reads %0d after reset, expected 1", z, value));
          wrong++;
        end
      end
      if (wrong > 1) fail($sformatf("%0d of 64 THRESHOLD registers read other than 1 after reset", wrong));
    end
    for (int address = 8; address < 256; address++)
      if (address < 'h40 || address > 'h7f) reg_expect(address, 0, "unlisted address");

    foreach (read_only[i]) begin
      cfg_access(1'b1, read_only[i], 32'hffffffff, unused, done);
      reg_expect(read_only[i], reset_value[i], "read-only register after a write");
    end
    for (int address = 8; address < 256; address += 13)
      if (address < 'h40 || address > 'h7f) begin
        cfg_access(1'b1, address, $urandom | 32'h1, unused, done);
        reg_expect(address, 0, "unlisted address after a write");
      end
    reg_write(ADDR_CONTROL, 32'hfffffffe);
    reg_expect(ADDR_CONTROL, 0, "CONTROL after writing its unused bits");
    reg_write(ADDR_FRAMES, 32'habcd1234);
    reg_expect(ADDR_FRAMES, 32'h1234, "FRAMES keeps bits 15:0");
    reg_write(ADDR_FRAMES, 0);
    for (int z = 0; z < 64; z++) reg_write(ADDR_THRESHOLD + z, $urandom);
    for (int z = 0; z < 64; z++) reg_expect(ADDR_THRESHOLD + z, threshold_model[z], "THRESHOLD keeps bits 9:0");
    for (int z = 0; z < 8; z++) begin
      reg_write(ADDR_THRESHOLD + z, z + 1);
      reg_expect(ADDR_THRESHOLD + z, z + 1, "THRESHOLD read right after its write");
    end
    reg_expect(ADDR_WINDOW, 0, "WINDOW after a CONTROL write without FORCE_SWEEP");

    // STATUS and GRID_DROPS as out-of-grid detections stream in
    send_packet(box_packet(100, 100, -1));
    wait_geo_drained(1000);
    clocks(10);
    reg_expect(ADDR_STATUS, 32'h6, "STATUS with the first committed packet");
    det_queue.push_back(beat(detection(1, 1, 1), detection(2, 2, 1), 1'b1));
    repeat (600) send_beat(detection($urandom_range(31), $urandom_range(127), 1), detection($urandom_range(31), $urandom_range(127), 1));
    previous = 0;
    repeat (15) begin
      reg_read(ADDR_GRID_DROPS, value);
      if (value < previous) fail($sformatf("GRID_DROPS went back from %0d to %0d", previous, value));
      previous = value;
    end
    wait_det_drained(60000);
    clocks(40);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after the swap");
    reg_expect(ADDR_GRID_DROPS, 1202, "GRID_DROPS after 1,202 detections below the grid");

    // PROBE_DROPS while a storm drops hits, then SWEEPING during a stalled sweep
    open_box(0, 0, 0);
    send_start(NO_DETECTION, NO_DETECTION);
    reg_write(ADDR_THRESHOLD, 1);
    repeat (800) send_beat(at($urandom_range(127), 6 + 8 * $urandom_range(3), 0), at($urandom_range(127), 6 + 8 * $urandom_range(3), 0));
    previous = 0;
    repeat (15) begin
      reg_read(ADDR_PROBE_DROPS, value);
      if (value < previous) fail($sformatf("PROBE_DROPS went back from %0d to %0d", previous, value));
      previous = value;
    end
    wait_sources_idle();
    vox_ready_pct = 0;
    force_sweep();
    wait_vox_valid(20000);
    reg_read(ADDR_STATUS, value);
    if (value[0] != 1'b1) fail("STATUS.SWEEPING low while a sweep waits for the output");
    vox_ready_pct = 50;
    wait_sweeps_done();
    check_closed_windows("registers");
  endtask

  task automatic corner_frame(input int z);
    open_box(0, 0, z);
    send_start(NO_DETECTION, NO_DETECTION);
    send_idle_beats(40);
  endtask

  // corners: the counterexamples of the bank and update-file models, each on its own layer after
  // idle beats: a tag shared at another offset, a read on the write's own edge, the younger forward
  // first, hits on a draining entry in one lane and in both, the room flag, two drains to one bank
  task automatic test_corners();
    power_on();
    reg_write(ADDR_FRAMES, 0);

    // on layer z, A = (0,0,z) and C = (1,8,z) share home h, X = (1,0,z) and P = (0,8,z) have home h + 1
    corner_frame(0);
    send_beat(at(0, 8, 0), NO_DETECTION);
    send_idle_beats(4);
    send_beat(at(0, 0, 0), NO_DETECTION);
    send_idle_beats(4);
    send_beat(at(1, 8, 0), NO_DETECTION);
    send_idle_beats(40);

    corner_frame(1);
    send_beat(at(0, 0, 1), NO_DETECTION);
    send_beat(at(1, 0, 1), NO_DETECTION);
    send_beat(at(0, 0, 1), NO_DETECTION);
    send_idle_beats(40);

    corner_frame(2);
    repeat (4) send_beat(at(0, 0, 2), NO_DETECTION);
    send_idle_beats(40);

    corner_frame(3);
    repeat (2) send_beat(at(0, 0, 3), NO_DETECTION);
    send_idle_beats(40);

    corner_frame(4);
    send_beat(at(0, 0, 4), NO_DETECTION);
    send_beat(at(0, 0, 4), at(0, 0, 4));
    send_idle_beats(40);

    corner_frame(8);
    for (int x = 0; x < 80; x += 2) send_beat(at(x, 0, 8), at(x + 1, 0, 8));
    send_idle_beats(40);

    corner_frame(16);
    for (int x = 0; x < 128; x += 2) send_beat(at(x, 0, 16), at(x + 1, 0, 16));
    checkpoint("corners");
  endtask

  // MAIN
  bit test_started = 0;

  initial begin
    real watchdog_us = 1500.0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    detections_taken = 0;
    sweep_cycles = 0;
    last_voxel_cycle = 0;
    compare_expected = 0;
    expected_index = 0;
    reordered_voxels = 0;
    model_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
    test_started = 1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic end_test();
    if (det_queue.size() != 0 || geo_queue.size() != 0) fail("sources still hold data at the end of the test");
    if (outside_box != 0) fail($sformatf("testbench error: %0d detections were placed outside their box", outside_box));
    $display("test %s ended at %0.1f us, cycle %0d", test_name, $realtime / 1000.0, cycle);
    finish_run();
  endtask

  // Each test runs in a process of its own, which keeps every generated coroutine small.
  initial begin wait (test_started); if (test_name == "workload") begin test_workload(); end_test(); end end
  initial begin wait (test_started); if (test_name == "merge") begin test_merge(); end_test(); end end
  initial begin wait (test_started); if (test_name == "probe") begin test_probe(); end_test(); end end
  initial begin wait (test_started); if (test_name == "grid") begin test_grid(); end_test(); end end
  initial begin wait (test_started); if (test_name == "pressure") begin test_pressure(); end_test(); end end
  initial begin wait (test_started); if (test_name == "geometry") begin test_geometry(); end_test(); end end
  initial begin wait (test_started); if (test_name == "sweep") begin test_sweep(); end_test(); end end
  initial begin wait (test_started); if (test_name == "window") begin test_window(); end_test(); end end
  initial begin wait (test_started); if (test_name == "core_reset") begin test_core_reset(); end_test(); end end
  initial begin wait (test_started); if (test_name == "cfg_reset") begin test_cfg_reset(); end_test(); end end
  initial begin wait (test_started); if (test_name == "registers") begin test_registers(); end_test(); end end
  initial begin wait (test_started); if (test_name == "corners") begin test_corners(); end_test(); end end

  initial begin
    wait (test_started);
    case (test_name)
      "workload", "merge", "probe", "grid", "pressure", "geometry", "sweep", "window",
      "core_reset", "cfg_reset", "registers", "corners": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
