// Unit testbench of the fine line buffer, the 7x7 census and the fine cost.
module dpd_fine_tb;

  localparam int WIDTH = 512;
  localparam int STRIPES = 3;
  localparam int MAX_ROWS = 24;
  localparam int CENSUS_LATENCY = 5;
  localparam int COST_LATENCY = 10;
  localparam int PARITY_ROW = 5;
  localparam int PARITY_UP_ROW = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SLOT DESCRIPTOR
  logic        fs_go = 1'b0;
  logic [8:0]  fs_x_in = '0;
  logic        fs_pix_valid = 1'b0;
  logic [9:0]  fs_left = '0;
  logic [9:0]  fs_right = '0;
  logic        fs_cap_valid = 1'b0;
  logic [11:0] fs_cap_y = '0;
  logic [1:0]  fs_cap_top = '0;
  logic [1:0]  fs_cap_bottom = '0;
  logic        fs_cen_valid = 1'b0;
  logic [8:0]  fs_cen_x = '0;
  logic [11:0] fs_cen_y = '0;
  logic        fs_cen_ctx = 1'b0;
  logic [2:0]  fs_cen_field = '0;
  logic [2:0]  fs_cen_field_up = '0;
  logic        fs_cen_parity = 1'b0;
  logic        fs_fcap_valid = 1'b0;
  logic [11:0] fs_fcap_y = '0;
  logic [1:0]  fs_fcap_top = '0;
  logic [1:0]  fs_fcap_bottom = '0;
  logic        fs_flt_valid = 1'b0;
  logic [8:0]  fs_flt_x = '0;
  logic [11:0] fs_flt_y = '0;
  logic        fs_flt_ctx = 1'b0;

  // UNITS UNDER TEST
  wire         lines_go;
  wire [119:0] lines_rows;
  wire         c7_go;
  wire         c7_valid;
  wire [8:0]   c7_x;
  wire [11:0]  c7_y;
  wire         c7_ctx;
  wire [47:0]  c7_census_left;
  wire [47:0]  c7_census_right;
  wire [9:0]   c7_luma_c;
  wire [9:0]   c7_luma_l;
  wire [9:0]   c7_luma_ul;
  wire [9:0]   c7_luma_u;
  wire [9:0]   c7_luma_ur;
  wire [2:0]   c7_field;
  wire [2:0]   c7_field_up;
  wire         c7_parity;
  wire [39:0]  c7_side;
  wire         cd_rd_req;
  wire [7:0]   cd_rd_col;
  logic [29:0] cd_rd_word;
  logic [5:0]  cd_rd_parity;
  wire         fc_go;
  wire         fc_valid;
  wire [8:0]   fc_x;
  wire [11:0]  fc_y;
  wire         fc_ctx;
  wire [95:0]  fc_cost;
  wire [5:0]   fc_base;
  wire [5:0]   fc_base_l;
  wire [5:0]   fc_base_ul;
  wire [5:0]   fc_base_u;
  wire [5:0]   fc_base_ur;
  wire [9:0]   fc_luma_c;
  wire [9:0]   fc_luma_l;
  wire [9:0]   fc_luma_ul;
  wire [9:0]   fc_luma_u;
  wire [9:0]   fc_luma_ur;
  wire [39:0]  fc_side;
  wire         err_parity;

  dpd_fine_lines u_fine_lines (
    .clk        (clk),
    .core_rst   (core_rst),
    .fs_go      (fs_go),
    .fs_x_in    (fs_x_in),
    .fs_left    (fs_left),
    .fs_right   (fs_right),
    .lines_go   (lines_go),
    .lines_rows (lines_rows)
  );

  dpd_census7 u_census7 (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .fs_left         (fs_left),
    .fs_right        (fs_right),
    .fs_cap_top      (fs_cap_top),
    .fs_cap_bottom   (fs_cap_bottom),
    .fs_cen_valid    (fs_cen_valid),
    .fs_cen_x        (fs_cen_x),
    .fs_cen_y        (fs_cen_y),
    .fs_cen_ctx      (fs_cen_ctx),
    .fs_cen_field    (fs_cen_field),
    .fs_cen_field_up (fs_cen_field_up),
    .fs_cen_parity   (fs_cen_parity),
    .fs_fcap_valid   (fs_fcap_valid),
    .fs_fcap_y       (fs_fcap_y),
    .fs_fcap_top     (fs_fcap_top),
    .fs_fcap_bottom  (fs_fcap_bottom),
    .fs_flt_valid    (fs_flt_valid),
    .fs_flt_x        (fs_flt_x),
    .fs_flt_y        (fs_flt_y),
    .fs_flt_ctx      (fs_flt_ctx),
    .lines_go        (lines_go),
    .lines_rows      (lines_rows),
    .c7_go           (c7_go),
    .c7_valid        (c7_valid),
    .c7_x            (c7_x),
    .c7_y            (c7_y),
    .c7_ctx          (c7_ctx),
    .c7_census_left  (c7_census_left),
    .c7_census_right (c7_census_right),
    .c7_luma_c       (c7_luma_c),
    .c7_luma_l       (c7_luma_l),
    .c7_luma_ul      (c7_luma_ul),
    .c7_luma_u       (c7_luma_u),
    .c7_luma_ur      (c7_luma_ur),
    .c7_field        (c7_field),
    .c7_field_up     (c7_field_up),
    .c7_parity       (c7_parity),
    .c7_side         (c7_side)
  );

  dpd_fine_cost u_fine_cost (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .c7_go           (c7_go),
    .c7_valid        (c7_valid),
    .c7_x            (c7_x),
    .c7_y            (c7_y),
    .c7_ctx          (c7_ctx),
    .c7_census_left  (c7_census_left),
    .c7_census_right (c7_census_right),
    .c7_luma_c       (c7_luma_c),
    .c7_luma_l       (c7_luma_l),
    .c7_luma_ul      (c7_luma_ul),
    .c7_luma_u       (c7_luma_u),
    .c7_luma_ur      (c7_luma_ur),
    .c7_field        (c7_field),
    .c7_field_up     (c7_field_up),
    .c7_parity       (c7_parity),
    .c7_side         (c7_side),
    .cd_rd_req       (cd_rd_req),
    .cd_rd_col       (cd_rd_col),
    .cd_rd_word      (cd_rd_word),
    .cd_rd_parity    (cd_rd_parity),
    .fc_go           (fc_go),
    .fc_valid        (fc_valid),
    .fc_x            (fc_x),
    .fc_y            (fc_y),
    .fc_ctx          (fc_ctx),
    .fc_cost         (fc_cost),
    .fc_base         (fc_base),
    .fc_base_l       (fc_base_l),
    .fc_base_ul      (fc_base_ul),
    .fc_base_u       (fc_base_u),
    .fc_base_ur      (fc_base_ur),
    .fc_luma_c       (fc_luma_c),
    .fc_luma_l       (fc_luma_l),
    .fc_luma_ul      (fc_luma_ul),
    .fc_luma_u       (fc_luma_u),
    .fc_luma_ur      (fc_luma_ur),
    .fc_side         (fc_side),
    .err_parity      (err_parity)
  );

  // STRIPES
  // Stripe 1 joins at column 0 of the third flush row of stripe 0. Stripe 2
  // arrives after the flush rows of stripe 1 and a gap. Stripe 1 uses few luma
  // levels, so equal neighbours are common.
  int         height [STRIPES] = '{16, 20, 16};
  int         coarse_base [STRIPES];
  logic [9:0] image_left [STRIPES][MAX_ROWS][WIDTH];
  logic [9:0] image_right [STRIPES][MAX_ROWS][WIDTH];

  initial begin
    coarse_base[0] = 3;
    for (int s = 1; s < STRIPES; s++) begin
      coarse_base[s] = coarse_base[s-1] + height[s-1] / 2;
    end
    for (int s = 0; s < STRIPES; s++) begin
      for (int y = 0; y < MAX_ROWS; y++) begin
        for (int x = 0; x < WIDTH; x++) begin
          if (s == 1) begin
            image_left[s][y][x] = 10'($urandom_range(500, 503));
            image_right[s][y][x] = 10'($urandom_range(500, 503));
          end else begin
            image_left[s][y][x] = 10'($urandom);
            image_right[s][y][x] = 10'($urandom);
          end
        end
      end
    end
  end

  // REFERENCE MODEL
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int luma(int s, int x, int y, bit right);
    int cx = clamp(x, 0, WIDTH - 1);
    int cy = clamp(y, 0, height[s] - 1);
    return right ? int'(image_right[s][cy][cx]) : int'(image_left[s][cy][cx]);
  endfunction

  function automatic logic [47:0] census(int s, int x, int y, bit right);
    logic [47:0] code = '0;
    int centre = luma(s, x, y, right);
    int index = 0;
    for (int dy = -3; dy <= 3; dy++) begin
      for (int dx = -3; dx <= 3; dx++) begin
        if (dx != 0 || dy != 0) begin
          code[index] = luma(s, x + dx, y + dy, right) < centre;
          index++;
        end
      end
    end
    return code;
  endfunction

  function automatic int coarse_row(int s, int y);
    return coarse_base[s] + ((y < 0) ? -1 : y / 2);
  endfunction

  // Planned coarse disparities, with the clamp ends of the base visited often.
  function automatic int planned_disparity(int row, int column);
    int mix = (row * 37 + column * 11 + (column * column) % 7 + (row * column) % 5) % 32;
    if ((row + column) % 13 == 0) return 0;
    if ((row + column) % 11 == 0) return 31;
    return mix;
  endfunction

  function automatic int window_base(int row, int column);
    return clamp(2 * planned_disparity(row, column) - 8, 0, 48);
  endfunction

  function automatic int popcount(logic [47:0] bits);
    int total = 0;
    for (int i = 0; i < 48; i++) total += bits[i];
    return total;
  endfunction

  // COARSE ROW STAND-IN
  // Each field holds the coarse row that the latest descriptor placed in it.
  // Reads return the planned disparities two cycles after the request, and
  // random data in every other cycle. In the even stripes the parity of the
  // own field is flipped in one row and that of the up field in two, one of
  // them row 0, where the up field is not checked.
  int   field_row [6];
  logic field_parity [6];
  logic read_stage;
  logic [7:0] read_column;
  logic read_corrupt;
  logic read_corrupt_up;

  initial begin
    for (int f = 0; f < 6; f++) begin
      field_row[f] = 0;
      field_parity[f] = 1'b0;
    end
  end

  always @(posedge clk) begin
    read_stage <= cd_rd_req;
    read_column <= cd_rd_col;
    read_corrupt <= c7_valid && !c7_ctx && c7_y == 12'(PARITY_ROW);
    read_corrupt_up <= c7_valid && !c7_ctx && (c7_y == 12'(PARITY_UP_ROW) || c7_y == 12'd0);
    if (read_stage) begin
      for (int f = 0; f < 6; f++) begin
        cd_rd_word[5*f +: 5] <= 5'(planned_disparity(field_row[f], int'(read_column)));
        cd_rd_parity[f] <= field_parity[f] ^ ((read_corrupt && 3'(f) == c7_field) || (read_corrupt_up && 3'(f) == c7_field_up));
      end
    end else begin
      cd_rd_word <= 30'($urandom);
      cd_rd_parity <= 6'($urandom);
    end
  end

  always @(posedge clk) begin
    if (!core_rst && cd_rd_req && !(c7_x[0] || c7_x == 9'd0)) begin
      $error("CD read at even column x=%0d", c7_x);
    end
  end

  // EXPECTED SLOTS
  typedef struct {
    int   start;
    bit   valid;
    int   stripe;
    int   x;
    int   y;
    logic [2:0]  field;
    logic [2:0]  field_up;
    logic [39:0] side;
  } slot_t;

  slot_t census_queue[$];
  slot_t cost_queue[$];
  int    errors = 0;
  int    checked_census = 0;
  int    checked_cost = 0;
  int    parity_pulses = 0;

  int go_cycles[$];

  always @(posedge clk) begin
    if (fs_go && !core_rst) go_cycles.push_back(cycle);
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("MISMATCH at cycle %0d: %s", cycle, what);
  endtask

  // INPUT SIDE
  // The input side is the current stripe and its input row, and during a join
  // also the flushing previous stripe and its flush row.
  int current = 0;
  int current_row = 0;
  int previous = -1;
  int previous_row = 0;

  task automatic resolve(input int row_lag, input int column_lag, input int x_in,
                         output bit valid, output int stripe, output int x, output int y);
    int lag = row_lag;
    x = x_in - column_lag;
    if (x < 0) begin
      x += WIDTH;
      lag++;
    end
    valid = 1'b0;
    stripe = 0;
    y = 0;
    if (previous >= 0 && previous_row - lag < height[previous]) begin
      valid = 1'b1;
      stripe = previous;
      y = previous_row - lag;
    end else if (current_row - lag >= 0 && current_row - lag < height[current]) begin
      valid = 1'b1;
      stripe = current;
      y = current_row - lag;
    end
  endtask

  task automatic run_slot(input int x_in, input int gap);
    bit   valid;
    int   stripe;
    int   x;
    int   y;
    slot_t slot;

    repeat (gap) @(posedge clk);

    fs_go <= 1'b1;
    fs_x_in <= 9'(x_in);
    fs_pix_valid <= current_row < height[current];
    fs_left <= (current_row < height[current]) ? image_left[current][current_row][x_in] : 10'($urandom);
    fs_right <= (current_row < height[current]) ? image_right[current][current_row][x_in] : 10'($urandom);

    resolve(3, 0, x_in, valid, stripe, x, y);
    fs_cap_valid <= valid;
    fs_cap_y <= 12'(y);
    fs_cap_top <= valid ? 2'(clamp(y, 0, 3)) : 2'($urandom);
    fs_cap_bottom <= valid ? 2'(clamp(height[stripe] - 1 - y, 0, 3)) : 2'($urandom);

    resolve(3, 3, x_in, valid, stripe, x, y);
    slot.valid = valid;
    slot.stripe = stripe;
    slot.x = x;
    slot.y = y;
    slot.field = 3'(coarse_row(stripe, y) % 6);
    slot.field_up = 3'(coarse_row(stripe, y - 1) % 6);
    fs_cen_valid <= valid;
    fs_cen_x <= 9'(x);
    fs_cen_y <= 12'(y);
    fs_cen_ctx <= stripe[0];
    fs_cen_field <= slot.field;
    fs_cen_field_up <= slot.field_up;
    fs_cen_parity <= stripe[0];
    if (valid) begin
      field_row[slot.field] = coarse_row(stripe, y);
      field_parity[slot.field] = stripe[0];
      if (y > 0) begin
        field_row[slot.field_up] = coarse_row(stripe, y - 1);
        field_parity[slot.field_up] = stripe[0];
      end
    end

    resolve(5, 3, x_in, valid, stripe, x, y);
    slot.side[39] = valid;
    slot.side[38:27] = 12'(y);
    slot.side[26:25] = valid ? 2'(clamp(y, 0, 2)) : 2'd0;
    slot.side[24:23] = valid ? 2'(clamp(height[stripe] - 1 - y, 0, 2)) : 2'd0;
    resolve(5, 5, x_in, valid, stripe, x, y);
    slot.side[22] = valid;
    slot.side[21:13] = 9'(x);
    slot.side[12:1] = 12'(y);
    slot.side[0] = stripe[0];
    {fs_fcap_valid, fs_fcap_y, fs_fcap_top, fs_fcap_bottom, fs_flt_valid, fs_flt_x, fs_flt_y, fs_flt_ctx} <= slot.side;

    census_queue.push_back(slot);

    @(posedge clk);
    fs_go <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  function automatic int pick_gap();
    int roll = $urandom_range(0, 99);
    if (roll < 75) return 0;
    if (roll < 95) return $urandom_range(1, 3);
    return $urandom_range(4, 20);
  endfunction

  task automatic run_row();
    for (int x_in = 0; x_in < WIDTH; x_in++) begin
      run_slot(x_in, pick_gap());
    end
    current_row++;
    if (previous >= 0) begin
      previous_row++;
      if (previous_row > height[previous] + 5) previous = -1;
    end
  endtask

  // CENSUS CHECK
  logic [47:0] held_census_left;
  logic [9:0]  held_luma_c;
  logic        census_seen;

  always @(posedge clk) begin : census_check
    slot_t       slot;
    int          s;
    int          x;
    int          y;
    logic [47:0] expected_left;
    logic [47:0] expected_right;
    if (core_rst) begin
      census_seen <= 1'b0;
    end else if (c7_go) begin
      if (census_queue.size() == 0) begin
        fail("c7_go without a slot");
      end else begin
        slot = census_queue.pop_front();
        slot.start = go_cycles.pop_front();
        if (cycle - slot.start != CENSUS_LATENCY) fail($sformatf("c7_go latency %0d", cycle - slot.start));
        if (c7_valid !== slot.valid) fail("c7_valid");
        if (c7_side !== slot.side) fail("c7_side");
        if (slot.valid) begin
          s = slot.stripe;
          x = slot.x;
          y = slot.y;
          expected_left = census(s, x, y, 1'b0);
          expected_right = census(s, x, y, 1'b1);
          checked_census++;
          if (c7_x !== 9'(x) || c7_y !== 12'(y) || c7_ctx !== s[0]) fail($sformatf("c7 position %0d,%0d", x, y));
          if (c7_field !== slot.field || c7_field_up !== slot.field_up || c7_parity !== s[0]) fail("c7 fields");
          if (c7_census_left !== expected_left) fail($sformatf("census left s%0d (%0d,%0d) got %h expected %h", s, x, y, c7_census_left, expected_left));
          if (c7_census_right !== expected_right) fail($sformatf("census right s%0d (%0d,%0d) got %h expected %h", s, x, y, c7_census_right, expected_right));
          if (c7_luma_c !== 10'(luma(s, x, y, 1'b0))) fail($sformatf("luma c (%0d,%0d)", x, y));
          if (c7_luma_l !== 10'(luma(s, x - 1, y, 1'b0))) fail($sformatf("luma l (%0d,%0d)", x, y));
          if (c7_luma_ul !== 10'(luma(s, x - 1, y - 1, 1'b0))) fail($sformatf("luma ul (%0d,%0d)", x, y));
          if (c7_luma_u !== 10'(luma(s, x, y - 1, 1'b0))) fail($sformatf("luma u (%0d,%0d)", x, y));
          if (c7_luma_ur !== 10'(luma(s, x + 1, y - 1, 1'b0))) fail($sformatf("luma ur (%0d,%0d)", x, y));
        end
        slot.start = cycle;
        cost_queue.push_back(slot);
      end
      held_census_left <= c7_census_left;
      held_luma_c <= c7_luma_c;
      census_seen <= 1'b1;
    end else if (census_seen) begin
      if (c7_census_left !== held_census_left || c7_luma_c !== held_luma_c) fail("census output changed between strobes");
    end
  end

  // COST CHECK
  logic [95:0] held_cost;
  logic [5:0]  held_base;
  logic        cost_seen;

  always @(posedge clk) begin : cost_check
    slot_t       slot;
    int          s;
    int          x;
    int          y;
    int          row;
    int          row_up;
    int          base;
    int          d;
    int          expected;
    logic [47:0] code_left;
    bit          expect_error;
    if (!core_rst && err_parity) begin
      parity_pulses++;
      if (!fc_go) fail("err_parity outside fc_go");
    end
    if (core_rst) begin
      cost_seen <= 1'b0;
    end else if (fc_go) begin
      if (cost_queue.size() == 0) begin
        fail("fc_go without a slot");
      end else begin
        slot = cost_queue.pop_front();
        if (cycle - slot.start != COST_LATENCY) fail($sformatf("fc_go latency %0d", cycle - slot.start));
        if (fc_valid !== slot.valid) fail("fc_valid");
        if (fc_side !== slot.side) fail("fc_side");
        if (slot.valid) begin
          s = slot.stripe;
          x = slot.x;
          y = slot.y;
          row = coarse_row(s, y);
          row_up = coarse_row(s, y - 1);
          base = window_base(row, x / 2);
          code_left = census(s, x, y, 1'b0);
          expect_error = !s[0] && (y == PARITY_ROW || y == PARITY_UP_ROW);
          checked_cost++;
          if (fc_x !== 9'(x) || fc_y !== 12'(y) || fc_ctx !== s[0]) fail($sformatf("fc position %0d,%0d", x, y));
          if (fc_base !== 6'(base)) fail($sformatf("fc_base (%0d,%0d) got %0d expected %0d", x, y, fc_base, base));
          if (x > 0 && fc_base_l !== 6'(window_base(row, (x - 1) / 2))) fail($sformatf("fc_base_l (%0d,%0d)", x, y));
          if (y > 0 && fc_base_u !== 6'(window_base(row_up, x / 2))) fail($sformatf("fc_base_u (%0d,%0d)", x, y));
          if (x > 0 && y > 0 && fc_base_ul !== 6'(window_base(row_up, (x - 1) / 2))) fail($sformatf("fc_base_ul (%0d,%0d)", x, y));
          if (x < WIDTH - 1 && y > 0 && fc_base_ur !== 6'(window_base(row_up, (x + 1) / 2))) fail($sformatf("fc_base_ur (%0d,%0d)", x, y));
          for (int lane = 0; lane < 16; lane++) begin
            d = base + ((lane - base) & 15);
            expected = (x - d < 0) ? 63 : popcount(code_left ^ census(s, x - d, y, 1'b1));
            if (fc_cost[6*lane +: 6] !== 6'(expected)) fail($sformatf("cost s%0d (%0d,%0d) lane %0d d %0d got %0d expected %0d", s, x, y, lane, d, fc_cost[6*lane +: 6], expected));
          end
          if (fc_luma_c !== 10'(luma(s, x, y, 1'b0)) || fc_luma_l !== 10'(luma(s, x - 1, y, 1'b0)) ||
              fc_luma_ul !== 10'(luma(s, x - 1, y - 1, 1'b0)) || fc_luma_u !== 10'(luma(s, x, y - 1, 1'b0)) ||
              fc_luma_ur !== 10'(luma(s, x + 1, y - 1, 1'b0))) fail($sformatf("fc luma (%0d,%0d)", x, y));
          if (err_parity !== expect_error) fail($sformatf("err_parity (%0d,%0d) got %0b", x, y, err_parity));
        end else if (err_parity) begin
          fail("err_parity on an invalid slot");
        end
      end
      held_cost <= fc_cost;
      held_base <= fc_base;
      cost_seen <= 1'b1;
    end else if (cost_seen) begin
      if (fc_cost !== held_cost || fc_base !== held_base) fail("cost output changed between strobes");
    end
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge clk);

    // stripe 0 and the first three of its flush rows
    current = 0;
    current_row = 0;
    repeat (height[0] + 2) run_row();

    // stripe 1 joins at column 0 of flush row H+2
    previous = 0;
    previous_row = current_row;
    current = 1;
    current_row = 0;
    repeat (height[1] + 6) run_row();

    // stripe 2 after a gap
    repeat (50) @(posedge clk);
    current = 2;
    current_row = 0;
    previous = -1;
    repeat (height[2] + 6) run_row();

    repeat (40) @(posedge clk);

    if (census_queue.size() != 0 || cost_queue.size() != 0) fail("slots left in flight");
    if (checked_census != WIDTH * (height[0] + height[1] + height[2])) fail($sformatf("checked %0d census pixels", checked_census));
    if (checked_cost != checked_census) fail($sformatf("checked %0d cost pixels", checked_cost));
    if (parity_pulses != 4 * WIDTH) fail($sformatf("%0d parity pulses", parity_pulses));

    $display("census pixels %0d, cost pixels %0d, parity pulses %0d", checked_census, checked_cost, parity_pulses);
    $display("latency fs_go to c7_go %0d, c7_go to fc_go %0d cycles", CENSUS_LATENCY, COST_LATENCY);
    if (errors != 0) begin
      $display("UNIT FAIL: %0d mismatches", errors);
      $fatal(1, "dpd_fine_tb failed");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
