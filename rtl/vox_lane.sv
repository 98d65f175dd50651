// Projection lane: ray, range product, origin, grid test and voxel key.
module vox_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,            // D0 to L5 hold, registered in the update file

  // DETECTION FROM D0
  input  logic             in_valid,
  input  logic             in_set,
  input  logic [4:0]       in_row,
  input  logic [6:0]       in_col,
  input  logic [13:0]      in_range,

  // GEOMETRY
  input  logic [2:0][19:0] boresight,        // set in_set, axis 0 is x
  input  logic [2:0][19:0] col_step,
  input  logic [2:0][19:0] row_step,
  input  logic [1:0][2:0][23:0] origin,      // both sets

  // KEY TO THE UPDATE FILE
  output logic             out_valid,
  output logic [23:0]      out_key,
  output logic [2:0]       out_bank,
  output logic             grid_drop,        // an out-of-grid point leaves L4 in this cycle
  output logic [1:0]       set_busy,         // a detection in L1 to L4 uses this set
  output logic             busy
);

  // CLOCK GATE
  logic lane_clk;
  logic lane_enable;
  logic l1_valid;
  logic l2_valid;
  logic l3_valid;
  logic l4_valid;
  logic l5_valid;

  assign lane_enable = !stall && (in_valid || l1_valid || l2_valid || l3_valid || l4_valid || l5_valid);

  vox_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // CARRY-SAVE TREE
  // Nine rows to sum and carry in four levels of full adders
  function automatic logic [1:0][41:0] compress(input logic [41:0] first, input logic [41:0] second, input logic [41:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  function automatic logic [1:0][41:0] reduce(input logic [8:0][41:0] rows);
    logic [1:0][41:0] level_a;
    logic [1:0][41:0] level_b;
    logic [1:0][41:0] level_c;
    logic [1:0][41:0] level_d;
    logic [1:0][41:0] level_e;
    logic [1:0][41:0] level_f;
    level_a = compress(rows[0], rows[1], rows[2]);
    level_b = compress(rows[3], rows[4], rows[5]);
    level_c = compress(rows[6], rows[7], rows[8]);
    level_d = compress(level_a[0], level_a[1], level_b[0]);
    level_e = compress(level_b[1], level_c[0], level_c[1]);
    level_f = compress(level_d[0], level_d[1], level_e[0]);
    return compress(level_f[0], level_f[1], level_e[1]);
  endfunction

  // RADIX-4 BOOTH ROWS
  // The sign bit of every row is inverted, so no row needs sign extension and
  // one constant row takes the 2**msb of each row back out.
  function automatic logic [20:0] step_row(input logic [2:0] digit, input logic [19:0] step);
    logic one;
    logic two;
    logic [20:0] magnitude;
    one = digit[1] ^ digit[0];
    two = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
    magnitude = ({21{one}} & {step[19], step}) | ({21{two}} & {step, 1'b0});
    magnitude = magnitude ^ {21{digit[2]}};
    return {!magnitude[20], magnitude[19:0]};
  endfunction

  function automatic logic [28:0] ray_row(input logic [2:0] digit, input logic [27:0] ray);
    logic one;
    logic two;
    logic [28:0] magnitude;
    one = digit[1] ^ digit[0];
    two = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
    magnitude = ({29{one}} & {ray[27], ray}) | ({29{two}} & {ray, 1'b0});
    magnitude = magnitude ^ {29{digit[2]}};
    return {!magnitude[28], magnitude[27:0]};
  endfunction

  // Four column rows and three row rows at 2**20 each, boresight at 2**19
  localparam logic [41:0] RAY_CORRECTION = 42'(-((64'd85 << 20) + (64'd21 << 20) + (64'd1 << 19)));
  // Eight range rows at 2**28
  localparam logic [41:0] PRODUCT_CORRECTION = 42'(-(64'h5555 << 28));

  // L1 RAY
  logic        l1_set;
  logic [13:0] l1_range;
  logic [2:0][27:0] l1_ray;
  logic [2:0][27:0] ray;
  logic [8:0]  col_digits;
  logic [6:0]  row_digits;

  assign col_digits = {1'b0, in_col, 1'b0};
  assign row_digits = {1'b0, in_row, 1'b0};

  for (genvar axis = 0; axis < 3; axis++) begin : gen_ray
    logic [8:0][41:0] rows;
    logic [1:0][41:0] partial;

    for (genvar digit = 0; digit < 4; digit++) begin : gen_col
      if (digit == 0) begin : gen_first
        assign rows[digit] = 42'(step_row(col_digits[2:0], col_step[axis]));
      end else begin : gen_next
        assign rows[digit] = (42'(step_row(col_digits[2*digit +: 3], col_step[axis])) << (2*digit))
                           | (42'(col_digits[2*digit]) << (2*digit - 2));
      end
    end

    for (genvar digit = 0; digit < 3; digit++) begin : gen_row
      if (digit == 0) begin : gen_first
        assign rows[4 + digit] = 42'(step_row(row_digits[2:0], row_step[axis]));
      end else begin : gen_next
        assign rows[4 + digit] = (42'(step_row(row_digits[2*digit +: 3], row_step[axis])) << (2*digit))
                               | (42'(row_digits[2*digit]) << (2*digit - 2));
      end
    end

    assign rows[7] = 42'({!boresight[axis][19], boresight[axis][18:0]});
    assign rows[8] = RAY_CORRECTION;
    assign partial = reduce(rows);
    assign ray[axis] = partial[0][27:0] + partial[1][27:0];
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_set <= 1'b0;
      l1_range <= 14'd0;
      l1_ray <= '0;
    end else begin
      l1_set <= in_set;
      l1_range <= in_range;
      l1_ray <= ray;
    end
  end

  // L2 RANGE PRODUCT IN CARRY-SAVE FORM
  logic l2_set;
  logic [2:0][1:0][41:0] l2_partial;
  logic [2:0][1:0][41:0] partial_product;
  logic [16:0] range_digits;

  assign range_digits = {2'b00, l1_range, 1'b0};

  for (genvar axis = 0; axis < 3; axis++) begin : gen_partial
    logic [8:0][41:0] rows;

    for (genvar digit = 0; digit < 8; digit++) begin : gen_digit
      if (digit == 0) begin : gen_first
        assign rows[digit] = 42'(ray_row(range_digits[2:0], l1_ray[axis]));
      end else begin : gen_next
        assign rows[digit] = (42'(ray_row(range_digits[2*digit +: 3], l1_ray[axis])) << (2*digit))
                           | (42'(range_digits[2*digit]) << (2*digit - 2));
      end
    end

    assign rows[8] = PRODUCT_CORRECTION;
    assign partial_product[axis] = reduce(rows);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_set <= 1'b0;
      l2_partial <= '0;
    end else begin
      l2_set <= l1_set;
      l2_partial <= partial_product;
    end
  end

  // L3 PRODUCT
  logic l3_set;
  logic [2:0][41:0] l3_product;
  logic [2:0][41:0] product;

  for (genvar axis = 0; axis < 3; axis++) begin : gen_product
    assign product[axis] = l2_partial[axis][0] + l2_partial[axis][1];
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_set <= 1'b0;
      l3_product <= '0;
    end else begin
      l3_set <= l2_set;
      l3_product <= product;
    end
  end

  // L4 ORIGIN AND GRID TEST
  logic        l4_set;
  logic        l4_in_grid;
  logic [23:0] l4_key;
  logic [2:0][36:0] position;
  logic [2:0]  axis_in_grid;
  logic [2:0][23:0] origin_set;

  assign origin_set = l3_set ? origin[1] : origin[0];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_position
    assign position[axis] = 37'(signed'(origin_set[axis])) + 37'(signed'(l3_product[axis]) >>> 6);
  end

  // x and y run 0 to 511, z 0 to 63
  assign axis_in_grid[0] = (position[0][36:17] == '0);
  assign axis_in_grid[1] = (position[1][36:17] == '0);
  assign axis_in_grid[2] = (position[2][36:14] == '0);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l4_set <= 1'b0;
      l4_in_grid <= 1'b0;
      l4_key <= 24'd0;
    end else begin
      l4_set <= l3_set;
      l4_in_grid <= &axis_in_grid;
      l4_key <= {position[2][13:8], position[1][16:8], position[0][16:8]};
    end
  end

  // L5 KEY AND BANK
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= l4_valid && l4_in_grid;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_key <= 24'd0;
      out_bank <= 3'd0;
    end else begin
      out_key <= l4_key;
      out_bank <= l4_key[11:9] ^ l4_key[23:21];
    end
  end

  assign out_valid = l5_valid;
  assign grid_drop = l4_valid && !l4_in_grid && !stall;

  // SETS IN USE
  for (genvar set = 0; set < 2; set++) begin : gen_set_busy
    assign set_busy[set] = (l1_valid && (l1_set == set[0]))
                        || (l2_valid && (l2_set == set[0]))
                        || (l3_valid && (l3_set == set[0]))
                        || (l4_valid && (l4_set == set[0]));
  end

  assign busy = l1_valid || l2_valid || l3_valid || l4_valid || l5_valid;

endmodule
