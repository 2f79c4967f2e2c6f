`timescale 1ns / 1ps

module dpd_filter_tb;

  localparam int WIDTH = 512;
  localparam int STRIPES = 4;
  localparam int MAX_ROWS = 20;
  localparam int LATENCY = 13;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        se_go = 1'b0;
  logic        se_valid = 1'b0;
  logic [8:0]  se_x = '0;
  logic [11:0] se_y = '0;
  logic        se_ctx = 1'b0;
  logic [5:0]  se_disp = '0;
  logic [7:0]  se_conf = '0;
  logic [9:0]  se_luma = '0;
  logic [39:0] se_side = '0;
  logic [12:0] ctx0_h;
  logic [9:0]  ctx0_filt_edge;
  logic [7:0]  ctx0_filt_conf;
  logic [12:0] ctx1_h;
  logic [9:0]  ctx1_filt_edge;
  logic [7:0]  ctx1_filt_conf;
  wire         fl_go;
  wire         fl_valid;
  wire [8:0]   fl_x;
  wire [11:0]  fl_y;
  wire         fl_ctx;
  wire [7:0]   fl_disp;
  wire [7:0]   fl_conf;
  wire         fl_first;
  wire         fl_last_col;
  wire         fl_last;

  dpd_filter dut (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .se_go          (se_go),
    .se_valid       (se_valid),
    .se_x           (se_x),
    .se_y           (se_y),
    .se_ctx         (se_ctx),
    .se_disp        (se_disp),
    .se_conf        (se_conf),
    .se_luma        (se_luma),
    .se_side        (se_side),
    .ctx0_h         (ctx0_h),
    .ctx0_filt_edge (ctx0_filt_edge),
    .ctx0_filt_conf (ctx0_filt_conf),
    .ctx1_h         (ctx1_h),
    .ctx1_filt_edge (ctx1_filt_edge),
    .ctx1_filt_conf (ctx1_filt_conf),
    .fl_go          (fl_go),
    .fl_valid       (fl_valid),
    .fl_x           (fl_x),
    .fl_y           (fl_y),
    .fl_ctx         (fl_ctx),
    .fl_disp        (fl_disp),
    .fl_conf        (fl_conf),
    .fl_first       (fl_first),
    .fl_last_col    (fl_last_col),
    .fl_last        (fl_last)
  );

  // SCENE
  int         height [STRIPES] = '{16, 18, 20, 16};
  bit         stripe_ctx [STRIPES] = '{1'b0, 1'b1, 1'b0, 1'b1};
  int         filt_edge [STRIPES] = '{32, 10, 200, 60};
  int         filt_conf [STRIPES] = '{40, 128, 0, 20};
  logic [5:0] disp_mem [STRIPES][MAX_ROWS][WIDTH];
  logic [7:0] conf_mem [STRIPES][MAX_ROWS][WIDTH];
  logic [9:0] luma_mem [STRIPES][MAX_ROWS][WIDTH];

  task automatic make_scene();
    int base;
    for (int s = 0; s < STRIPES; s++) begin
      for (int y = 0; y < height[s]; y++) begin
        for (int x = 0; x < WIDTH; x++) begin
          if (x % 8 == 0 || $urandom_range(0, 15) == 0) begin
            base = $urandom_range(0, 1000);
          end
          disp_mem[s][y][x] = 6'($urandom_range(0, 63));
          conf_mem[s][y][x] = 8'($urandom_range(0, 255));
          luma_mem[s][y][x] = 10'(base + $urandom_range(0, 20));
          // flat, confident rows give full windows of the largest disparity
          if (s == 2 && y < 4) begin
            disp_mem[s][y][x] = 6'd63;
            conf_mem[s][y][x] = 8'd255;
            luma_mem[s][y][x] = 10'd512;
          end
        end
      end
    end
  endtask

  // INPUT ROWS
  typedef struct {
    int cur;
    int cur_row;
    int prev;
    int prev_row;
  } input_row_t;

  typedef struct {
    bit valid;
    int stripe;
    int y;
  } position_t;

  input_row_t input_rows [$];

  task automatic add_row(int cur, int cur_row, int prev, int prev_row);
    input_row_t row;
    row.cur = cur;
    row.cur_row = cur_row;
    row.prev = prev;
    row.prev_row = prev_row;
    input_rows.push_back(row);
  endtask

  // Stripe 1 joins at the third flush row of stripe 0, stripe 2 arrives after the flush of
  // stripe 1, and stripe 3 joins at the first flush row of stripe 2.
  task automatic make_rows();
    for (int y = 0; y < height[0] + 2; y++) begin
      add_row(0, y, -1, 0);
    end
    for (int j = 0; j < 4; j++) begin
      add_row(1, j, 0, height[0] + 2 + j);
    end
    for (int y = 4; y < height[1] + 6; y++) begin
      add_row(1, y, -1, 0);
    end
    for (int y = 0; y < height[2]; y++) begin
      add_row(2, y, -1, 0);
    end
    for (int j = 0; j < 6; j++) begin
      add_row(3, j, 2, height[2] + j);
    end
    for (int y = 6; y < height[3] + 6; y++) begin
      add_row(3, y, -1, 0);
    end
  endtask

  function automatic position_t resolve(input_row_t row, int lag);
    position_t p;
    p.valid = 1'b0;
    p.stripe = 0;
    p.y = 0;
    if (row.prev >= 0 && row.prev_row - lag < height[row.prev]) begin
      p.valid = 1'b1;
      p.stripe = row.prev;
      p.y = row.prev_row - lag;
    end else if (row.cur >= 0 && row.cur_row - lag >= 0 && row.cur_row - lag < height[row.cur]) begin
      p.valid = 1'b1;
      p.stripe = row.cur;
      p.y = row.cur_row - lag;
    end
    return p;
  endfunction

  function automatic int clamp(int v, int lo, int hi);
    return (v < lo) ? lo : (v > hi) ? hi : v;
  endfunction

  // REFERENCE
  typedef struct {
    bit valid;
    int x;
    int y;
    bit ctx;
    int disp;
    int conf;
    bit first;
    bit last_col;
    bit last;
  } result_t;

  result_t expected [$];
  longint  strobe_cycles [$];
  int      counts_seen [26];

  function automatic result_t reference(position_t p, int x);
    result_t result;
    int s = p.stripe;
    int centre_luma = luma_mem[s][p.y][x];
    int sum = 0;
    int count = 0;
    int recip;
    result.valid = p.valid;
    result.x = x;
    result.y = p.y;
    result.ctx = stripe_ctx[s];
    result.first = (x == 0 && p.y == 0);
    result.last_col = (x == WIDTH - 1);
    result.last = (x == WIDTH - 1 && p.y == height[s] - 1);
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        int ny = clamp(p.y + dy, 0, height[s] - 1);
        int nx = clamp(x + dx, 0, WIDTH - 1);
        int diff = int'(luma_mem[s][ny][nx]) - centre_luma;
        bit take = (dy == 0 && dx == 0) || ((diff <= filt_edge[s]) && (-diff <= filt_edge[s]) && (conf_mem[s][ny][nx] >= filt_conf[s]));
        if (take) begin
          sum += disp_mem[s][ny][nx];
          count++;
        end
      end
    end
    recip = (131072 + count) / (2 * count);
    result.disp = (sum * recip + 8192) >>> 14;
    result.conf = conf_mem[s][p.y][x];
    counts_seen[count]++;
    return result;
  endfunction

  // SLOT DRIVER
  task automatic drive_slot(input_row_t row, int x_in);
    position_t select_pos = resolve(row, (x_in < 3) ? 4 : 3);
    position_t capture_pos = resolve(row, (x_in < 3) ? 6 : 5);
    position_t filter_pos = resolve(row, (x_in < 5) ? 6 : 5);
    int select_x = (x_in + WIDTH - 3) % WIDTH;
    int filter_x = (x_in + WIDTH - 5) % WIDTH;
    logic [1:0] top = 2'($urandom_range(0, 3));
    logic [1:0] bottom = 2'($urandom_range(0, 3));
    result_t result;

    if (capture_pos.valid) begin
      top = 2'(clamp(capture_pos.y, 0, 2));
      bottom = 2'(clamp(height[capture_pos.stripe] - 1 - capture_pos.y, 0, 2));
    end

    if (filter_pos.valid) begin
      result = reference(filter_pos, filter_x);
    end else begin
      result = '{default: 0};
    end
    expected.push_back(result);

    @(posedge clk);
    se_go <= 1'b1;
    se_valid <= select_pos.valid;
    se_x <= 9'(select_x);
    se_y <= 12'(select_pos.y);
    se_ctx <= stripe_ctx[select_pos.stripe];
    if (select_pos.valid) begin
      se_disp <= disp_mem[select_pos.stripe][select_pos.y][select_x];
      se_conf <= conf_mem[select_pos.stripe][select_pos.y][select_x];
      se_luma <= luma_mem[select_pos.stripe][select_pos.y][select_x];
    end else begin
      se_disp <= 6'($urandom);
      se_conf <= 8'($urandom);
      se_luma <= 10'($urandom);
    end
    se_side <= {capture_pos.valid, 12'(capture_pos.y), top, bottom,
                filter_pos.valid, 9'(filter_x), 12'(filter_pos.y), stripe_ctx[filter_pos.stripe]};
    @(posedge clk);
    se_go <= 1'b0;
    repeat (2) @(posedge clk);
    if ($urandom_range(0, 9) == 0) begin
      repeat ($urandom_range(1, 6)) @(posedge clk);
    end
  endtask

  // The settings of a context change only when the stripe that takes it starts.
  task automatic load_context(int s);
    if (stripe_ctx[s]) begin
      ctx1_h = 13'(height[s]);
      ctx1_filt_edge = 10'(filt_edge[s]);
      ctx1_filt_conf = 8'(filt_conf[s]);
    end else begin
      ctx0_h = 13'(height[s]);
      ctx0_filt_edge = 10'(filt_edge[s]);
      ctx0_filt_conf = 8'(filt_conf[s]);
    end
  endtask

  // CHECKER
  int errors = 0;
  int pixels = 0;

  always @(posedge clk) begin
    if (se_go) begin
      strobe_cycles.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    if (!core_rst && fl_go) begin
      result_t want;
      longint started;
      if (expected.size() == 0) begin
        $display("ERROR: fl_go with no slot outstanding at cycle %0d", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        started = strobe_cycles.pop_front();
        if (cycle - started != LATENCY) begin
          $display("ERROR: latency %0d, expected %0d", cycle - started, LATENCY);
          errors++;
        end
        if (fl_valid !== want.valid) begin
          $display("ERROR: fl_valid %b, expected %b (x %0d y %0d)", fl_valid, want.valid, want.x, want.y);
          errors++;
        end else if (want.valid) begin
          pixels++;
          if (fl_x !== 9'(want.x) || fl_y !== 12'(want.y) || fl_ctx !== want.ctx
              || fl_disp !== 8'(want.disp) || fl_conf !== 8'(want.conf)
              || fl_first !== want.first || fl_last_col !== want.last_col || fl_last !== want.last) begin
            $display("ERROR: pixel (%0d, %0d) ctx %0d: got x %0d y %0d F %0d K %0d flags %b%b%b, expected F %0d K %0d flags %b%b%b",
                     want.x, want.y, want.ctx, fl_x, fl_y, fl_disp, fl_conf, fl_first, fl_last_col, fl_last,
                     want.disp, want.conf, want.first, want.last_col, want.last);
            errors++;
          end
        end
      end
      if (errors > 20) begin
        $display("UNIT FAIL: too many errors");
        $fatal(1);
      end
    end
  end

  // SEQUENCE
  initial begin
    automatic int total = 0;
    make_scene();
    make_rows();
    load_context(0);
    load_context(1);
    repeat (5) @(posedge clk);
    core_rst <= 1'b0;
    repeat (3) @(posedge clk);

    foreach (input_rows[i]) begin
      if (input_rows[i].cur >= 2 && input_rows[i].cur_row == 0) begin
        load_context(input_rows[i].cur);
      end
      for (int x_in = 0; x_in < WIDTH; x_in++) begin
        drive_slot(input_rows[i], x_in);
      end
    end
    repeat (LATENCY + 4) @(posedge clk);

    for (int s = 0; s < STRIPES; s++) begin
      total += height[s] * WIDTH;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d slots without output", expected.size());
      errors++;
    end
    if (pixels != total) begin
      $display("ERROR: %0d pixels out, expected %0d", pixels, total);
      errors++;
    end
    $display("pixels %0d, window counts 1..25 seen:", pixels);
    for (int c = 1; c <= 25; c++) begin
      $write(" %0d", counts_seen[c]);
    end
    $display("");
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
