`ifndef DPD_LANES
`define DPD_LANES 16
`endif

module dpd_sgm_tb;

  localparam int LANES = `DPD_LANES;
  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int HALVES = 16 / LANES;
  localparam int WIDTH = 512;
  localparam int SGM_LATENCY = (LANES == 8) ? 16 : 12;
  localparam int SELECT_LATENCY = 10;
  localparam int READ_PINS = 3;                          // read request at +2, on the macro pins a cycle later
  localparam int WRITE_PINS = (LANES == 8) ? 15 : 11;    // up path due at +10 or +14, on the pins a cycle later

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // STIMULUS
  logic         fc_go = 1'b0;
  logic         fc_valid = 1'b0;
  logic [8:0]   fc_x = '0;
  logic [11:0]  fc_y = '0;
  logic         fc_ctx = 1'b0;
  logic [95:0]  fc_cost = '0;
  logic [5:0]   fc_base = '0;
  logic [5:0]   fc_base_l = '0;
  logic [5:0]   fc_base_ul = '0;
  logic [5:0]   fc_base_u = '0;
  logic [5:0]   fc_base_ur = '0;
  logic [9:0]   fc_luma_c = '0;
  logic [9:0]   fc_luma_l = '0;
  logic [9:0]   fc_luma_ul = '0;
  logic [9:0]   fc_luma_u = '0;
  logic [9:0]   fc_luma_ur = '0;
  logic [39:0]  fc_side = '0;

  logic [7:0]   p1 [2] = '{8'd8, 8'd20};
  logic [7:0]   p2 [2] = '{8'd32, 8'd255};
  logic [7:0]   p2_edge [2] = '{8'd16, 8'd100};
  logic [9:0]   edge_thresh [2] = '{10'd64, 10'd300};
  logic [7:0]   conf_gain [2] = '{8'd16, 8'd255};

  // DEVICES UNDER TEST
  logic         sg_go;
  logic         sg_valid;
  logic [8:0]   sg_x;
  logic [11:0]  sg_y;
  logic         sg_ctx;
  logic [159:0] sg_sum;
  logic [5:0]   sg_base;
  logic [9:0]   sg_luma;
  logic [39:0]  sg_side;

  logic         se_go;
  logic         se_valid;
  logic [8:0]   se_x;
  logic [11:0]  se_y;
  logic         se_ctx;
  logic [5:0]   se_disp;
  logic [7:0]   se_conf;
  logic [9:0]   se_luma;
  logic [39:0]  se_side;

  dpd_sgm #(
    .LANES (LANES)
  ) u_sgm (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .fc_go            (fc_go),
    .fc_valid         (fc_valid),
    .fc_x             (fc_x),
    .fc_y             (fc_y),
    .fc_ctx           (fc_ctx),
    .fc_cost          (fc_cost),
    .fc_base          (fc_base),
    .fc_base_l        (fc_base_l),
    .fc_base_ul       (fc_base_ul),
    .fc_base_u        (fc_base_u),
    .fc_base_ur       (fc_base_ur),
    .fc_luma_c        (fc_luma_c),
    .fc_luma_l        (fc_luma_l),
    .fc_luma_ul       (fc_luma_ul),
    .fc_luma_u        (fc_luma_u),
    .fc_luma_ur       (fc_luma_ur),
    .fc_side          (fc_side),
    .ctx0_p1          (p1[0]),
    .ctx0_p2          (p2[0]),
    .ctx0_p2_edge     (p2_edge[0]),
    .ctx0_edge_thresh (edge_thresh[0]),
    .ctx1_p1          (p1[1]),
    .ctx1_p2          (p2[1]),
    .ctx1_p2_edge     (p2_edge[1]),
    .ctx1_edge_thresh (edge_thresh[1]),
    .sg_go            (sg_go),
    .sg_valid         (sg_valid),
    .sg_x             (sg_x),
    .sg_y             (sg_y),
    .sg_ctx           (sg_ctx),
    .sg_sum           (sg_sum),
    .sg_base          (sg_base),
    .sg_luma          (sg_luma),
    .sg_side          (sg_side)
  );

  dpd_select u_select (
    .clk            (clk),
    .core_rst       (core_rst),
    .sg_go          (sg_go),
    .sg_valid       (sg_valid),
    .sg_x           (sg_x),
    .sg_y           (sg_y),
    .sg_ctx         (sg_ctx),
    .sg_sum         (sg_sum),
    .sg_base        (sg_base),
    .sg_luma        (sg_luma),
    .sg_side        (sg_side),
    .ctx0_conf_gain (conf_gain[0]),
    .ctx1_conf_gain (conf_gain[1]),
    .se_go          (se_go),
    .se_valid       (se_valid),
    .se_x           (se_x),
    .se_y           (se_y),
    .se_ctx         (se_ctx),
    .se_disp        (se_disp),
    .se_conf        (se_conf),
    .se_luma        (se_luma),
    .se_side        (se_side)
  );

  // REFERENCE MODEL
  typedef struct {
    bit          valid;
    bit [8:0]    x;
    bit [11:0]   y;
    bit          ctx;
    bit [159:0]  sum;
    bit [5:0]    base;
    bit [9:0]    luma;
    bit [39:0]   side;
    bit [5:0]    disp;
    bit [7:0]    conf;
  } result_t;

  typedef struct {
    bit           valid;
    int           x;
    int           y;
    bit [127:0]   word [3];    // up, up-left and up-right path costs, byte l for low part l
    int           base;
    int           pred_base [4];
  } store_t;

  result_t expected_sg [$];
  store_t  store_plan [$];
  result_t expected_se [$];
  int      go_cycle [$];
  int      go_cycle_se [$];

  // Path costs by path (left, up, up-left, up-right), column and absolute disparity
  int cost_prev [4][WIDTH][64];
  int cost_cur [4][WIDTH][64];
  int base_prev [WIDTH];
  int base_cur [WIDTH];
  int luma_prev [WIDTH];
  int luma_cur [WIDTH];

  function automatic int lane_disp(int base, int lane);
    return base + ((lane - base + 64) % 16);
  endfunction

  function automatic int abs_diff(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic result_t model_pixel(int x, int y, int ctx, int costs [16]);
    result_t result;
    int      sum [64];
    int      pred_x;
    int      pred_base;
    int      pred_luma;
    bit      exists;
    int      m;
    int      step;
    int      term;
    int      t;
    int      d;
    int      best;
    int      second;
    int      best_k;
    int      margin;

    for (int dd = 0; dd < 64; dd++) sum[dd] = 0;

    for (int path = 0; path < 4; path++) begin
      case (path)
        0: begin exists = (x > 0); pred_x = x - 1; end
        1: begin exists = (y > 0); pred_x = x; end
        2: begin exists = (y > 0) && (x > 0); pred_x = x - 1; end
        default: begin exists = (y > 0) && (x < WIDTH - 1); pred_x = x + 1; end
      endcase
      if (exists) begin
        pred_base = (path == 0) ? base_cur[pred_x] : base_prev[pred_x];
        pred_luma = (path == 0) ? luma_cur[pred_x] : luma_prev[pred_x];
        m = 1 << 20;
        for (int dd = pred_base; dd < pred_base + 16; dd++) begin
          term = (path == 0) ? cost_cur[0][pred_x][dd] : cost_prev[path][pred_x][dd];
          if (term < m) m = term;
        end
        step = (abs_diff(luma_cur[x], pred_luma) > edge_thresh[ctx]) ? p2_edge[ctx] : p2[ctx];
      end
      for (int lane = 0; lane < 16; lane++) begin
        d = lane_disp(base_cur[x], lane);
        if (!exists) begin
          cost_cur[path][x][d] = costs[lane];
        end else begin
          t = m + step;
          for (int offset = -1; offset <= 1; offset++) begin
            int dq;
            dq = d + offset;
            if (dq >= pred_base && dq < pred_base + 16) begin
              term = (path == 0) ? cost_cur[0][pred_x][dq] : cost_prev[path][pred_x][dq];
            end else begin
              term = 255;
            end
            if (offset != 0) term += p1[ctx];
            if (term < t) t = term;
          end
          cost_cur[path][x][d] = (costs[lane] + t - m > 255) ? 255 : costs[lane] + t - m;
        end
        sum[d] += cost_cur[path][x][d];
      end
    end

    for (int lane = 0; lane < 16; lane++) begin
      result.sum[10*lane +: 10] = sum[lane_disp(base_cur[x], lane)];
    end

    best = 1 << 20;
    best_k = 0;
    for (int k = 0; k < 16; k++) begin
      if (sum[base_cur[x] + k] < best) begin
        best = sum[base_cur[x] + k];
        best_k = k;
      end
    end
    second = 1 << 20;
    for (int k = 0; k < 16; k++) begin
      if ((k > best_k + 1 || k < best_k - 1) && sum[base_cur[x] + k] < second) second = sum[base_cur[x] + k];
    end
    margin = ((second - best) * conf_gain[ctx]) >> 4;
    result.disp = base_cur[x] + best_k;
    result.conf = (margin > 255) ? 255 : margin;
    return result;
  endfunction

  // STIMULUS GENERATION
  // Stimulus changes on the falling edge. The unit gates its input bank on fc_go, and a change on the rising
  // edge reaches the flops and the clock gate a cycle apart in Verilator.
  int slot_count = 0;
  int check_count = 0;
  int error_count = 0;
  int extra_gap_count = 0;
  int move_count [2][3];
  int edge_base_count [2];          // bases at 0 and at 48
  int postponed_write_count [3];    // up, up-left, up-right

  function automatic store_t store_words(int x, int y);
    store_t plan;
    plan.valid = 1'b1;
    plan.x = x;
    plan.y = y;
    plan.base = base_cur[x];
    plan.pred_base[0] = (x > 0) ? base_cur[x-1] : 0;
    plan.pred_base[1] = (y > 0) ? base_prev[x] : 0;
    plan.pred_base[2] = (y > 0 && x > 0) ? base_prev[x-1] : 0;
    plan.pred_base[3] = (y > 0 && x < WIDTH - 1) ? base_prev[x+1] : 0;
    for (int path = 1; path < 4; path++) begin
      for (int part = 0; part < 16; part++) begin
        plan.word[path-1][8*part +: 8] = 8'(cost_cur[path][x][lane_disp(base_cur[x], part)]);
      end
    end
    return plan;
  endfunction

  function automatic void count_moves(int x, int y);
    int steps [3] = '{2, 16, 48};
    for (int kind = 0; kind < 3; kind++) begin
      if (x > 0 && abs_diff(base_cur[x], base_cur[x-1]) == steps[kind]) move_count[0][kind]++;
      if (y > 0 && abs_diff(base_cur[x], base_prev[x]) == steps[kind]) move_count[1][kind]++;
    end
    if (base_cur[x] == 0) edge_base_count[0]++;
    if (base_cur[x] == 48) edge_base_count[1]++;
  endfunction

  function automatic int clamp_base(int value);
    return (value < 0) ? 0 : (value > 48) ? 48 : value;
  endfunction

  function automatic int next_base(int x, int y);
    int pick;
    pick = $urandom_range(99);
    if (x == 0) return (pick < 30) ? 0 : (pick < 60) ? 48 : $urandom_range(48);
    if (pick < 45) return base_cur[x-1];
    if (pick < 55) return clamp_base(base_cur[x-1] + ($urandom_range(1) ? 2 : -2));
    if (pick < 62) return clamp_base(base_cur[x-1] + ($urandom_range(1) ? 16 : -16));
    if (pick < 68) return (base_cur[x-1] < 24) ? 48 : 0;
    if (pick < 80 && y > 0) return base_prev[x];
    if (pick < 85 && y > 0) return clamp_base(base_prev[x] + ($urandom_range(1) ? 16 : -16));
    if (pick < 88 && y > 0) return (base_prev[x] < 24) ? 48 : 0;
    return $urandom_range(48);
  endfunction

  function automatic int next_luma(int x);
    int value;
    if (x == 0) return $urandom_range(1023);
    value = luma_cur[x-1] + $urandom_range(400) - 200;
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // A slot task spends two falling edges on the strobe, so the wait covers the rest of the gap.
  // The extra gaps reach SLOT_CYCLES + 2, so that a later pixel's read can meet every one of the three writes.
  task automatic wait_slot();
    int gap;
    gap = SLOT_CYCLES;
    if ($urandom_range(9) == 0) begin
      gap += $urandom_range(1, SLOT_CYCLES + 2);
      extra_gap_count++;
    end
    repeat (gap - 2) @(negedge clk);
  endtask

  task automatic send_invalid();
    result_t result;
    @(negedge clk);
    fc_go <= 1'b1;
    fc_valid <= 1'b0;
    result.valid = 1'b0;
    result.x = 9'($urandom);
    result.y = 12'($urandom);
    result.ctx = 1'($urandom);
    result.base = 6'($urandom);
    result.luma = 10'($urandom);
    result.side = {8'($urandom), 32'($urandom)};
    fc_x <= result.x;
    fc_y <= result.y;
    fc_ctx <= result.ctx;
    fc_base <= result.base;
    fc_luma_c <= result.luma;
    fc_side <= result.side;
    fc_cost <= {32'($urandom), 32'($urandom), 32'($urandom)};
    fc_base_l <= 6'($urandom);
    fc_base_u <= 6'($urandom);
    fc_base_ul <= 6'($urandom);
    fc_base_ur <= 6'($urandom);
    expected_sg.push_back(result);
    expected_se.push_back(result);
    store_plan.push_back('{valid: 1'b0, x: 0, y: 0, word: '{default: '0}, base: 0, pred_base: '{default: 0}});
    slot_count++;
    @(negedge clk);
    fc_go <= 1'b0;
    wait_slot();
  endtask

  task automatic send_pixel(int x, int y, int ctx);
    result_t     result;
    int          costs [16];
    int          plane;
    logic [95:0] cost_bus;

    base_cur[x] = next_base(x, y);
    luma_cur[x] = next_luma(x);

    // Half the pixels carry a noisy plane so that the winner and runner-up are meaningful
    plane = $urandom_range(63);
    for (int lane = 0; lane < 16; lane++) begin
      if ($urandom_range(1)) begin
        costs[lane] = $urandom_range(63);
      end else begin
        costs[lane] = abs_diff(lane_disp(base_cur[x], lane), plane) * 3 + $urandom_range(6);
        if (costs[lane] > 63) costs[lane] = 63;
      end
      if ($urandom_range(19) == 0) costs[lane] = 63;
      cost_bus[6*lane +: 6] = 6'(costs[lane]);
    end

    count_moves(x, y);
    result = model_pixel(x, y, ctx, costs);
    result.valid = 1'b1;
    result.x = 9'(x);
    result.y = 12'(y);
    result.ctx = 1'(ctx);
    result.base = 6'(base_cur[x]);
    result.luma = 10'(luma_cur[x]);
    result.side = {8'($urandom), 32'($urandom)};

    @(negedge clk);
    fc_go <= 1'b1;
    fc_valid <= 1'b1;
    fc_x <= result.x;
    fc_y <= result.y;
    fc_ctx <= result.ctx;
    fc_cost <= cost_bus;
    fc_base <= result.base;
    fc_base_l <= (x > 0) ? 6'(base_cur[x-1]) : 6'($urandom);
    fc_base_u <= (y > 0) ? 6'(base_prev[x]) : 6'($urandom);
    fc_base_ul <= (y > 0 && x > 0) ? 6'(base_prev[x-1]) : 6'($urandom);
    fc_base_ur <= (y > 0 && x < WIDTH - 1) ? 6'(base_prev[x+1]) : 6'($urandom);
    fc_luma_c <= result.luma;
    fc_luma_l <= (x > 0) ? 10'(luma_cur[x-1]) : 10'($urandom);
    fc_luma_u <= (y > 0) ? 10'(luma_prev[x]) : 10'($urandom);
    fc_luma_ul <= (y > 0 && x > 0) ? 10'(luma_prev[x-1]) : 10'($urandom);
    fc_luma_ur <= (y > 0 && x < WIDTH - 1) ? 10'(luma_prev[x+1]) : 10'($urandom);
    fc_side <= result.side;
    expected_sg.push_back(result);
    expected_se.push_back(result);
    store_plan.push_back(store_words(x, y));
    slot_count++;
    @(negedge clk);
    fc_go <= 1'b0;
    wait_slot();
  endtask

  task automatic send_stripe(int rows, int ctx);
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        if ($urandom_range(24) == 0) send_invalid();
        send_pixel(x, y, ctx);
      end
      cost_prev = cost_cur;
      base_prev = base_cur;
      luma_prev = luma_cur;
      repeat ($urandom_range(3)) send_invalid();
    end
  endtask

  // CHECKERS
  int cycle = 0;
  int sg_latency_seen = -1;
  int se_latency_seen = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fc_go) begin
      go_cycle.push_back(cycle);
      go_cycle_se.push_back(cycle);
    end
  end

  task automatic fail(string what);
    error_count++;
    $display("MISMATCH %s at cycle %0d", what, cycle);
    if (error_count > 20) begin
      $display("UNIT FAIL");
      $fatal(1, "too many mismatches");
    end
  endtask

  always @(posedge clk) begin
    if (!core_rst && sg_go) begin
      result_t want;
      int      started;
      if (expected_sg.size() == 0) begin
        fail("sg_go without a slot");
      end else begin
        want = expected_sg.pop_front();
        started = go_cycle.pop_front();
        if (sg_latency_seen < 0) sg_latency_seen = cycle - started;
        if (cycle - started != SGM_LATENCY) fail($sformatf("sg_go latency %0d", cycle - started));
        if (sg_valid !== want.valid || sg_x !== want.x || sg_y !== want.y || sg_ctx !== want.ctx
            || sg_base !== want.base || sg_luma !== want.luma || sg_side !== want.side) begin
          fail($sformatf("sg position valid %0d x %0d y %0d (want %0d %0d %0d)", sg_valid, sg_x, sg_y, want.valid, want.x, want.y));
        end
        if (want.valid && sg_sum !== want.sum) begin
          for (int lane = 0; lane < 16; lane++) begin
            if (sg_sum[10*lane +: 10] !== want.sum[10*lane +: 10]) begin
              $display("  lane %0d got %0d want %0d", lane, sg_sum[10*lane +: 10], want.sum[10*lane +: 10]);
            end
          end
          fail($sformatf("sg_sum at x %0d y %0d base %0d", want.x, want.y, want.base));
        end
        check_count++;
      end
    end
  end

  always @(posedge clk) begin
    if (!core_rst && se_go) begin
      result_t want;
      int      started;
      if (expected_se.size() == 0) begin
        fail("se_go without a slot");
      end else begin
        want = expected_se.pop_front();
        started = go_cycle_se.pop_front();
        if (se_latency_seen < 0) se_latency_seen = cycle - started;
        if (cycle - started != SGM_LATENCY + SELECT_LATENCY) fail($sformatf("se_go latency %0d", cycle - started));
        if (se_valid !== want.valid || se_x !== want.x || se_y !== want.y || se_ctx !== want.ctx
            || se_luma !== want.luma || se_side !== want.side) begin
          fail($sformatf("se position x %0d y %0d", se_x, se_y));
        end
        if (want.valid && (se_disp !== want.disp || se_conf !== want.conf)) begin
          fail($sformatf("se at x %0d y %0d: disp %0d conf %0d, want %0d %0d", want.x, want.y, se_disp, se_conf, want.disp, want.conf));
        end
        check_count++;
      end
    end
  end

  // PREDECESSOR MASKS
  // Path half k of a slot meets the masks in cycle go+4+k, low half first with eight lanes. A mask bit is 1
  // exactly when its disparity (own, d-1 or d+1) lies outside the predecessor's window. Only paths with a
  // predecessor are checked.
  int mask_go = -100;
  bit mask_has [4];
  int mask_base;
  int mask_pred_base [4];
  bit mask_seen [4][2][16][3][2];    // path, half, lane, own/minus/plus, value

  function automatic bit outside(int disparity, int window_base);
    return disparity < window_base || disparity >= window_base + 16;
  endfunction

  task automatic check_masks();
    int step;
    int path;
    int half;
    int disparity;
    bit got;
    bit want;
    step = cycle - mask_go - 4;
    if (step >= 0 && step < 4 * HALVES && mask_has[step / HALVES]) begin
      path = step / HALVES;
      half = step % HALVES;
      for (int lane = 0; lane < LANES; lane++) begin
        disparity = lane_disp(mask_base, lane + LANES * half);
        for (int kind = 0; kind < 3; kind++) begin
          case (kind)
            0: got = u_sgm.mask_own[lane];
            1: got = u_sgm.mask_minus[lane];
            default: got = u_sgm.mask_plus[lane];
          endcase
          want = outside(disparity + ((kind == 1) ? -1 : (kind == 2) ? 1 : 0), mask_pred_base[path]);
          if (got !== want)
            fail($sformatf("mask %0d of path %0d lane %0d half %0d is %b for d %0d, window base %0d",
                           kind, path, lane, half, got, disparity, mask_pred_base[path]));
          mask_seen[path][half][lane][kind][want] = 1'b1;
        end
      end
    end
  endtask

  // PREVIOUS-ROW STORE
  // Every valid slot reads word x+1 of the three paths and writes word x. A write that falls in the cycle of a
  // read request on its own macro must come one cycle later, and no other access may reach a macro.
  // Macro order: up even, up odd, up-left even, up-left odd, up-right even, up-right odd
  typedef struct {
    bit         write;
    int         address;
    bit [127:0] data;
    int         x;
  } access_t;

  typedef struct {
    int         cycle;
    int         ram;
    access_t    access;
  } write_t;

  wire [5:0]   pc_ce = {u_sgm.u_pc_ur_odd.ce, u_sgm.u_pc_ur_even.ce, u_sgm.u_pc_ul_odd.ce,
                        u_sgm.u_pc_ul_even.ce, u_sgm.u_pc_up_odd.ce, u_sgm.u_pc_up_even.ce};
  wire [5:0]   pc_we = {u_sgm.u_pc_ur_odd.we, u_sgm.u_pc_ur_even.we, u_sgm.u_pc_ul_odd.we,
                        u_sgm.u_pc_ul_even.we, u_sgm.u_pc_up_odd.we, u_sgm.u_pc_up_even.we};
  wire [7:0]   pc_addr [6];
  wire [127:0] pc_wdata [6];

  assign pc_addr[0] = u_sgm.u_pc_up_even.addr;
  assign pc_addr[1] = u_sgm.u_pc_up_odd.addr;
  assign pc_addr[2] = u_sgm.u_pc_ul_even.addr;
  assign pc_addr[3] = u_sgm.u_pc_ul_odd.addr;
  assign pc_addr[4] = u_sgm.u_pc_ur_even.addr;
  assign pc_addr[5] = u_sgm.u_pc_ur_odd.addr;
  assign pc_wdata[0] = u_sgm.u_pc_up_even.wdata;
  assign pc_wdata[1] = u_sgm.u_pc_up_odd.wdata;
  assign pc_wdata[2] = u_sgm.u_pc_ul_even.wdata;
  assign pc_wdata[3] = u_sgm.u_pc_ul_odd.wdata;
  assign pc_wdata[4] = u_sgm.u_pc_ur_even.wdata;
  assign pc_wdata[5] = u_sgm.u_pc_ur_odd.wdata;

  access_t expected_access [longint];   // by cycle * 8 + macro
  write_t  pending_write [$];
  int      read_count = 0;
  int      write_count = 0;
  int      last_go = -1;
  int      exact_gap_count = 0;
  int      wide_gap_count = 0;

  function automatic longint access_key(int at, int ram);
    return longint'(at) * 8 + ram;
  endfunction

  always @(posedge clk) begin
    store_t  plan;
    access_t read;
    write_t  write;
    access_t want;
    longint  key;

    if (!core_rst) begin
      // The masks are checked first, because the next slot's strobe can come while this one's are still checked.
      check_masks();

      // new slot
      if (fc_go) begin
        if (last_go >= 0) begin
          if (cycle - last_go < SLOT_CYCLES) fail($sformatf("bench sent slots %0d cycles apart", cycle - last_go));
          else if (cycle - last_go == SLOT_CYCLES) exact_gap_count++;
          else wide_gap_count++;
        end
        last_go = cycle;
        plan = store_plan.pop_front();
        mask_go = cycle;
        mask_base = plan.base;
        mask_pred_base = plan.pred_base;
        mask_has[0] = plan.valid && plan.x > 0;
        mask_has[1] = plan.valid && plan.y > 0;
        mask_has[2] = plan.valid && plan.y > 0 && plan.x > 0;
        mask_has[3] = plan.valid && plan.y > 0 && plan.x < WIDTH - 1;
        if (plan.valid) begin
          for (int path = 0; path < 3; path++) begin
            read.write = 1'b0;
            read.address = ((plan.x + 1) % WIDTH) / 2;
            read.data = '0;
            read.x = plan.x;
            expected_access[access_key(cycle + READ_PINS, 2 * path + (plan.x + 1) % 2)] = read;
            write.cycle = cycle + WRITE_PINS + path;
            write.ram = 2 * path + plan.x % 2;
            write.access.write = 1'b1;
            write.access.address = plan.x / 2;
            write.access.data = plan.word[path];
            write.access.x = plan.x;
            pending_write.push_back(write);
          end
        end
      end

      // writes due on the pins
      for (int i = 0; i < pending_write.size(); i++) begin
        if (pending_write[i].cycle == cycle) begin
          if (expected_access.exists(access_key(cycle, pending_write[i].ram))) begin
            pending_write[i].cycle++;
            postponed_write_count[pending_write[i].ram / 2]++;
          end else begin
            expected_access[access_key(cycle, pending_write[i].ram)] = pending_write[i].access;
            pending_write.delete(i);
            i--;
          end
        end
      end

      // macro pins
      for (int ram = 0; ram < 6; ram++) begin
        key = access_key(cycle, ram);
        if (pc_ce[ram] === 1'b1) begin
          if (!expected_access.exists(key)) begin
            fail($sformatf("unexpected %s of store macro %0d address %0d", pc_we[ram] ? "write" : "read", ram, pc_addr[ram]));
          end else begin
            want = expected_access[key];
            if (pc_we[ram] !== want.write || pc_addr[ram] !== 8'(want.address)) begin
              fail($sformatf("store macro %0d: %s of address %0d, expected %s of %0d for x %0d", ram,
                             pc_we[ram] ? "write" : "read", pc_addr[ram], want.write ? "write" : "read", want.address, want.x));
            end else if (want.write && pc_wdata[ram] !== want.data) begin
              fail($sformatf("store macro %0d: write data of x %0d is %h, expected %h", ram, want.x, pc_wdata[ram], want.data));
            end
            if (want.write) write_count++;
            else read_count++;
          end
        end else if (pc_ce[ram] !== 1'b0) begin
          fail($sformatf("store macro %0d enable is %b", ram, pc_ce[ram]));
        end
        if (expected_access.exists(key)) begin
          if (pc_ce[ram] !== 1'b1) begin
            fail($sformatf("store macro %0d: no %s of x %0d", ram, expected_access[key].write ? "write" : "read", expected_access[key].x));
          end
          expected_access.delete(key);
        end
      end
    end
  end

  // SEQUENCE
  int mask_holes;

  initial begin
    repeat (5) @(negedge clk);
    core_rst <= 1'b0;
    repeat (3) @(negedge clk);

    send_stripe(4, 0);
    repeat (10) send_invalid();
    send_stripe(3, 1);
    send_stripe(2, 0);
    repeat (4) send_invalid();

    repeat (40) @(negedge clk);
    if (expected_sg.size() != 0 || expected_se.size() != 0) fail("slots without an output strobe");
    if (pending_write.size() != 0 || expected_access.size() != 0) fail("store accesses still expected at the end");

    // stimulus reach
    mask_holes = 0;
    for (int path = 0; path < 4; path++)
      for (int half = 0; half < HALVES; half++)
        for (int lane = 0; lane < LANES; lane++)
          for (int kind = 0; kind < 3; kind++)
            for (int value = 0; value < 2; value++)
              if (!mask_seen[path][half][lane][kind][value]) mask_holes++;
    if (mask_holes != 0) fail($sformatf("%0d mask values never seen by a lane", mask_holes));
    if (exact_gap_count == 0 || wide_gap_count == 0) fail("slots were not sent both at the least spacing and further apart");
    if (move_count[0][0] == 0 || move_count[0][1] == 0 || move_count[0][2] == 0
        || move_count[1][0] == 0 || move_count[1][1] == 0 || move_count[1][2] == 0) fail("a window move was never sent");
    if (edge_base_count[0] == 0 || edge_base_count[1] == 0) fail("a window end was never sent");
    if (postponed_write_count[0] == 0 || postponed_write_count[1] == 0 || postponed_write_count[2] == 0)
      fail("the store writes of a path never met a read");

    $display("lanes %0d, slots %0d (%0d at %0d cycles, %0d further apart), checks %0d", LANES, slot_count,
             exact_gap_count, SLOT_CYCLES, wide_gap_count, check_count);
    $display("latency fc_go to sg_go %0d cycles, fc_go to se_go %0d cycles", sg_latency_seen, se_latency_seen);
    $display("mask values seen %0d of %0d", 4 * HALVES * LANES * 3 * 2 - mask_holes, 4 * HALVES * LANES * 3 * 2);
    $display("store reads %0d, writes %0d, postponed writes of up, up-left, up-right %0d %0d %0d", read_count, write_count,
             postponed_write_count[0], postponed_write_count[1], postponed_write_count[2]);
    $display("base moves of 2, 16, 48 along rows %0d %0d %0d, between rows %0d %0d %0d; bases at 0 %0d, at 48 %0d",
             move_count[0][0], move_count[0][1], move_count[0][2], move_count[1][0], move_count[1][1], move_count[1][2],
             edge_base_count[0], edge_base_count[1]);
    if (error_count != 0) begin
      $display("UNIT FAIL (%0d mismatches)", error_count);
      $fatal(1, "mismatch");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
