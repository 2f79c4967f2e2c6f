`ifndef DPD_LANES
`define DPD_LANES 16
`endif

module dpd_intake_tb;

  localparam int LANES = `DPD_LANES;
  localparam int FINE_SLOT = (LANES == 8) ? 8 : 4;
  localparam int COARSE_SLOT = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst = 1'b1;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        fr_valid = 1'b0;
  logic        fr_ready_q;
  logic [9:0]  fr_left = '0;
  logic [9:0]  fr_right = '0;
  logic        fr_sos = 1'b0;
  logic [1:0]  fr_stripe = '0;
  logic        hr_valid = 1'b0;
  logic        hr_ready_q;
  logic [9:0]  hr_left = '0;
  logic [9:0]  hr_right = '0;
  logic        hr_sos = 1'b0;
  logic [1:0]  hr_stripe = '0;
  logic        enable = 1'b0;
  logic        push_go;
  logic [1:0]  push_stripe;
  logic [13:0] push_base;
  logic [12:0] push_h;
  logic [1:0]  q_count;
  logic [1:0]  q_stripe;
  logic [13:0] q_base;
  logic [12:0] q_h;
  logic        pair_go;
  logic        pair_ctx;
  logic        drop_go;
  logic        cd_row_done = 1'b0;
  logic        out_space_ok = 1'b1;
  logic        fs_go;
  logic [8:0]  fs_x_in;
  logic        fs_pix_valid;
  logic [9:0]  fs_left;
  logic [9:0]  fs_right;
  logic        fs_cap_valid;
  logic [11:0] fs_cap_y;
  logic [1:0]  fs_cap_top;
  logic [1:0]  fs_cap_bottom;
  logic        fs_cen_valid;
  logic [8:0]  fs_cen_x;
  logic [11:0] fs_cen_y;
  logic        fs_cen_ctx;
  logic [2:0]  fs_cen_field;
  logic [2:0]  fs_cen_field_up;
  logic        fs_cen_parity;
  logic        fs_fcap_valid;
  logic [11:0] fs_fcap_y;
  logic [1:0]  fs_fcap_top;
  logic [1:0]  fs_fcap_bottom;
  logic        fs_flt_valid;
  logic [8:0]  fs_flt_x;
  logic [11:0] fs_flt_y;
  logic        fs_flt_ctx;
  logic        hs_go;
  logic [7:0]  hs_x_in;
  logic        hs_pix_valid;
  logic [9:0]  hs_left;
  logic [9:0]  hs_right;
  logic        hs_cap_valid;
  logic [10:0] hs_cap_y;
  logic [1:0]  hs_cap_top;
  logic [1:0]  hs_cap_bottom;
  logic        hs_cen_valid;
  logic [7:0]  hs_cen_x;
  logic [10:0] hs_cen_y;
  logic        hs_bcap_valid;
  logic [10:0] hs_bcap_y;
  logic [1:0]  hs_bcap_top;
  logic [1:0]  hs_bcap_bottom;
  logic        hs_box_valid;
  logic [7:0]  hs_box_x;
  logic [10:0] hs_box_y;
  logic [2:0]  hs_box_field;
  logic        hs_box_parity;
  logic        fine_active;
  logic        coarse_active;
  logic        err_fr_dropped;
  logic        err_hr_dropped;
  logic        err_sos_misplaced;

  dpd_intake #(
    .LANES (LANES)
  ) u_dut (.*);

  // FAILURES
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("UNIT FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // STRIPE PLAN
  localparam int STRIPES = 18;

  // Stripe LATE_FR has its whole half-resolution stripe taken before ENABLE falls, and its fr_sos comes after.
  // Both streams then offer the next stripe, which neither may take until ENABLE is set again. Stripe LATE_HR
  // has its fr_sos taken and waiting for its partner when ENABLE falls.
  localparam int LATE_FR = 15;
  localparam int LATE_HR = 17;

  int  plan_h [STRIPES];
  bit  plan_lose_fr [STRIPES];
  bit  plan_lose_hr [STRIPES];
  int  plan_gap [STRIPES];       // idle cycles before the stripe on both streams
  bit  plan_stall [STRIPES];     // random valid gaps
  bit  plan_disable [STRIPES];   // ENABLE low for a while before the stripe
  bit  plan_lockstep [STRIPES];  // half-resolution beat (j, u) paired with full-resolution beat (2j-8, 4u)
  int  plan_hr_late [STRIPES];   // idle cycles before the half-resolution stripe, once its first beat is due
  bit  plan_hr_free [STRIPES];   // half-resolution rows not held back by the lead

  initial begin
    for (int s = 0; s < STRIPES; s++) begin
      plan_h[s] = (s % 3 == 1) ? 32 : 16;
      plan_lose_fr[s] = 1'b0;
      plan_lose_hr[s] = 1'b0;
      plan_gap[s] = 0;
      plan_stall[s] = 1'b0;
      plan_disable[s] = 1'b0;
      plan_lockstep[s] = 1'b0;
      plan_hr_late[s] = 0;
      plan_hr_free[s] = 1'b0;
    end
    plan_stall[3] = 1'b1;
    plan_stall[5] = 1'b1;
    plan_lose_hr[4] = 1'b1;
    plan_lose_fr[7] = 1'b1;
    plan_gap[8] = 60000;
    plan_disable[9] = 1'b1;
    plan_stall[10] = 1'b1;
    for (int s = 12; s < 15; s++) begin
      plan_h[s] = 16;
      plan_lockstep[s] = 1'b1;
    end
    plan_hr_late[13] = 8000;
    plan_hr_free[LATE_FR] = 1'b1;
  end

  function automatic bit paired_stripe(input int s);
    return !plan_lose_fr[s] && !plan_lose_hr[s];
  endfunction

  function automatic [9:0] pixel(input int s, input int row, input int col, input int side);
    return 10'((s * 97 + row * 29 + col * 3 + side * 511) & 1023);
  endfunction

  // ENABLE CLEARED BETWEEN STARTS
  localparam int START_LIMIT = 1000;
  localparam int IDLE_WINDOW = 2000;
  localparam int DISABLED_LIMIT = 200000;

  bit fr_late_hold = 1'b1;
  bit hr_late_hold = 1'b1;
  int late_phase = 0;
  int late_count = 0;

  // Last cycle with a queue entry, and last with an fr_sos waiting on an empty queue (model process).
  int q_busy_at = -100;
  int fr_waiting_at = -100;
  bit fr_start_open = 1'b0;

  // FULL-RESOLUTION DRIVER
  int fr_seq = 0;      // stripe being sent
  int fr_sent = 0;     // beats of it accepted
  int fr_wait = 0;
  bit fr_done = 1'b0;
  bit enable_prev = 1'b0;
  int hr_seq = 0;
  int hr_sent = 0;

  // LOCKSTEP ACROSS STRIPES
  // Rows are counted on into the next stripe and back into the previous one, as the reader sends them.
  function automatic bit hr_beat_taken(input int s, input int row, input int column);
    int index = s;
    int r = row;
    while (index < STRIPES && r >= plan_h[index] / 2) begin
      r = r - plan_h[index] / 2;
      index++;
    end
    if (index >= STRIPES || hr_seq > index) begin
      return 1'b1;
    end
    return (hr_seq == index) && (hr_sent > r * 256 + column);
  endfunction

  function automatic bit fr_beats_taken_before(input int s, input int row, input int column);
    int index = s;
    int r = row;
    while (r < 0) begin
      index--;
      if (index < 0) begin
        return 1'b1;
      end
      r = r + plan_h[index];
    end
    if (fr_seq > index) begin
      return 1'b1;
    end
    return (fr_seq == index) && (fr_sent >= r * 512 + column);
  endfunction

  function automatic bit fr_allowed();
    int row;
    int col;
    row = fr_sent / 512;
    col = fr_sent % 512;
    if (plan_lockstep[fr_seq] && row % 2 == 0 && col % 4 == 0) begin
      return hr_beat_taken(fr_seq, row / 2 + 4, col / 4);
    end
    return 1'b1;
  endfunction

  task automatic fr_present();
    int row;
    int col;
    row = fr_sent / 512;
    col = fr_sent % 512;
    fr_valid <= 1'b1;
    fr_left <= pixel(fr_seq, row, col, 0);
    fr_right <= pixel(fr_seq, row, col, 1);
    fr_sos <= (fr_sent == 0) && !plan_lose_fr[fr_seq];
    fr_stripe <= 2'(fr_seq);
  endtask

  always @(posedge clk) begin
    enable_prev <= enable;
    if (!core_rst && !fr_done) begin
      if (fr_valid && fr_ready_q) begin
        if (fr_sos && !enable && !enable_prev && cycle - q_busy_at > 2) begin
          fail("fr sos beat taken while ENABLE is 0 and the settings queue is empty");
        end
        fr_sent = fr_sent + 1;
        fr_valid <= 1'b0;
        if (fr_sent == plan_h[fr_seq] * 512) begin
          fr_seq = fr_seq + 1;
          fr_sent = 0;
          if (fr_seq == STRIPES) begin
            fr_done = 1'b1;
          end else begin
            fr_wait = plan_gap[fr_seq];
          end
        end
      end
      if (!fr_done && (!fr_valid || (fr_valid && fr_ready_q))) begin
        if (fr_wait > 0) begin
          fr_wait = fr_wait - 1;
          fr_valid <= 1'b0;
        end else if (!fr_allowed()) begin
          fr_valid <= 1'b0;
        end else if (fr_seq == LATE_FR && fr_sent == 0 && fr_late_hold) begin
          fr_valid <= 1'b0;
        end else if (plan_stall[fr_seq] && ($urandom % 4 == 0)) begin
          fr_valid <= 1'b0;
        end else begin
          fr_present();
        end
      end
    end
  end

  // HALF-RESOLUTION DRIVER
  // Row j of a stripe waits until full-resolution row 2j-8 of it has started.
  int hr_wait = 0;
  bit hr_done = 1'b0;

  function automatic bit hr_allowed();
    int row;
    row = hr_sent / 256;
    if (hr_seq == LATE_HR && hr_sent == 0 && hr_late_hold) begin
      return 1'b0;
    end
    if (hr_seq == LATE_FR + 1 && hr_sent == 0 && late_phase < 2) begin
      return 1'b0;
    end
    if (plan_lose_hr[hr_seq] || plan_hr_free[hr_seq]) begin
      return 1'b1;
    end
    if (plan_lockstep[hr_seq]) begin
      return fr_beats_taken_before(hr_seq, 2 * row - 8, 4 * (hr_sent % 256));
    end
    if (hr_seq < fr_seq) begin
      return 1'b1;
    end
    if (row < 4) begin
      return hr_seq <= fr_seq + 1;
    end
    return (hr_seq == fr_seq) && (fr_sent > (2 * row - 8) * 512);
  endfunction

  always @(posedge clk) begin
    if (!core_rst && !hr_done) begin
      if (hr_valid && hr_ready_q) begin
        if (hr_sos && !enable && !enable_prev && cycle - fr_waiting_at > 2) begin
          fail("hr sos beat taken while ENABLE is 0 and no full-resolution start waits for a partner");
        end
        hr_sent = hr_sent + 1;
        hr_valid <= 1'b0;
        if (hr_sent == plan_h[hr_seq] * 128) begin
          hr_seq = hr_seq + 1;
          hr_sent = 0;
          if (hr_seq == STRIPES) begin
            hr_done = 1'b1;
          end else begin
            hr_wait = plan_gap[hr_seq];
          end
        end
      end
      if (!hr_done && (!hr_valid || (hr_valid && hr_ready_q))) begin
        if (hr_wait > 0) begin
          hr_wait = hr_wait - 1;
          hr_valid <= 1'b0;
        end else if (!hr_allowed()) begin
          hr_valid <= 1'b0;
        end else if (hr_sent == 0 && plan_hr_late[hr_seq] > 0) begin
          hr_wait = plan_hr_late[hr_seq];
          plan_hr_late[hr_seq] = 0;
          hr_valid <= 1'b0;
        end else if (plan_stall[hr_seq] && ($urandom % 4 == 0)) begin
          hr_valid <= 1'b0;
        end else begin
          hr_valid <= 1'b1;
          hr_left <= pixel(hr_seq + 50, hr_sent / 256, hr_sent % 256, 0);
          hr_right <= pixel(hr_seq + 50, hr_sent / 256, hr_sent % 256, 1);
          hr_sos <= (hr_sent == 0) && !plan_lose_hr[hr_seq];
          hr_stripe <= 2'(hr_seq);
        end
      end
    end
  end

  // ENABLE
  // ENABLE drops while the full-resolution stream is between stripes before a marked one.
  int disable_left = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      enable <= 1'b0;
    end else if (cycle == 40) begin
      enable <= 1'b1;
    end else if (cycle > 40) begin
      if (late_phase != 0 && late_phase != 9) begin
        late_step();
      end else if (late_phase == 0 && fr_seq == LATE_FR && fr_sent == 0 && hr_seq > LATE_FR) begin
        enable <= 1'b0;
        late_phase = 1;
        late_count = 0;
      end else if (disable_left > 0) begin
        disable_left = disable_left - 1;
        enable <= (disable_left == 0);
      end else if (!fr_done && fr_sent == 0 && plan_disable[fr_seq] && enable) begin
        disable_left = 3000;
        plan_disable[fr_seq] = 1'b0;
        enable <= 1'b0;
      end
    end
  end

  // SOS BEATS SEEN BY THE DUT
  int fr_sos_seq = -1;
  int hr_sos_seq = -1;

  always @(posedge clk) begin
    if (fr_valid && fr_ready_q && fr_sos) begin
      fr_sos_seq <= fr_seq;
    end
    if (hr_valid && hr_ready_q && hr_sos) begin
      hr_sos_seq <= hr_seq;
    end
  end

  // After a failure ENABLE is set again, so that the run goes on to the next case.
  task automatic late_give_up(input string text);
    fail(text);
    enable <= 1'b1;
    fr_late_hold = 1'b0;
    if (late_phase < 5) begin
      late_phase = 5;
    end else begin
      hr_late_hold = 1'b0;
      late_phase = 9;
    end
  endtask

  task automatic late_step();
    late_count = late_count + 1;
    case (late_phase)
      1: if (late_count == 20) begin
        fr_late_hold = 1'b0;
        late_phase = 2;
        late_count = 0;
      end
      2: if (fr_sos_seq == LATE_FR) begin
        $display("fr_sos of stripe %0d taken %0d cycles after it was offered with ENABLE at 0", LATE_FR, late_count);
        late_phase = 3;
        late_count = 0;
      end else if (late_count > START_LIMIT) begin
        late_give_up($sformatf("fr_sos of stripe %0d not taken %0d cycles after it was offered with ENABLE at 0", LATE_FR, START_LIMIT));
      end
      3: if (fr_seq > LATE_FR && hr_seq > LATE_FR && !fine_active && !coarse_active) begin
        late_phase = 4;
        late_count = 0;
      end else if (late_count > DISABLED_LIMIT) begin
        late_give_up($sformatf("stripe %0d not finished %0d cycles into ENABLE at 0", LATE_FR, DISABLED_LIMIT));
      end
      4: if (fr_ready_q || hr_ready_q) begin
        late_give_up($sformatf("fr_ready %0d hr_ready %0d with ENABLE at 0 after stripe %0d, which neither stream has started",
                               fr_ready_q, hr_ready_q, LATE_FR + 1));
      end else if (late_count == IDLE_WINDOW) begin
        enable <= 1'b1;
        late_phase = 5;
        late_count = 0;
      end
      5: if (fr_sos_seq == LATE_HR) begin
        enable <= 1'b0;
        late_phase = 6;
        late_count = 0;
      end
      6: if (late_count == 20) begin
        hr_late_hold = 1'b0;
        late_phase = 7;
        late_count = 0;
      end
      7: if (hr_sos_seq == LATE_HR) begin
        $display("hr_sos of stripe %0d taken %0d cycles after it was offered with ENABLE at 0", LATE_HR, late_count);
        late_phase = 8;
        late_count = 0;
      end else if (late_count > START_LIMIT) begin
        late_give_up($sformatf("hr_sos of stripe %0d not taken %0d cycles after it was offered with ENABLE at 0", LATE_HR, START_LIMIT));
      end
      8: if (fr_done && hr_done && !fine_active && !coarse_active) begin
        enable <= 1'b1;
        late_phase = 9;
      end else if (late_count > DISABLED_LIMIT) begin
        late_give_up($sformatf("stripe %0d not finished %0d cycles into ENABLE at 0", LATE_HR, DISABLED_LIMIT));
      end
      default: ;
    endcase
  endtask

  // SETTINGS QUEUE STAND-IN
  int q_seq [$];
  int q_num [$];
  int q_basev [$];
  int q_hv [$];
  int next_base = 0;
  int pair_count = 0;
  int paired_at = -100;
  int pushed_at = -100;
  int fr_drops = 0;
  int hr_drops = 0;
  int orphan_drops = 0;
  int hr_drop_pulses = 0;
  bit seq_paired [STRIPES];

  assign push_h = 13'(plan_h[hr_sos_seq < 0 ? 0 : hr_sos_seq]);
  assign q_count = 2'(q_seq.size());
  assign q_stripe = (q_seq.size() > 0) ? 2'(q_num[0]) : 2'd0;
  assign q_base = (q_seq.size() > 0) ? 14'(q_basev[0]) : 14'd0;
  assign q_h = (q_seq.size() > 0) ? 13'(q_hv[0]) : 13'd0;

  // MODEL STRIPES
  // Records 0 to 2 are the fine pass's current, previous and pending stripe, 3 to 5 the coarse pass's.
  localparam int F_CUR = 0;
  localparam int F_PREV = 1;
  localparam int F_PEND = 2;
  localparam int H_CUR = 3;
  localparam int H_PREV = 4;
  localparam int H_PEND = 5;

  bit rec_valid [6];
  int rec_seq [6];
  int rec_num [6];
  int rec_h [6];
  int rec_row [6];
  int rec_base [6];
  int rec_ctx [6];
  int f_x = 0;
  int h_x = 0;

  initial begin
    for (int r = 0; r < 6; r++) begin
      rec_valid[r] = 0;
      rec_seq[r] = 0;
      rec_num[r] = 0;
      rec_h[r] = 16;
      rec_row[r] = 0;
      rec_base[r] = 0;
      rec_ctx[r] = 0;
    end
    for (int s = 0; s < STRIPES; s++) begin
      seq_paired[s] = 0;
    end
  end

  task automatic copy_rec(input int dst, input int src);
    rec_valid[dst] = rec_valid[src];
    rec_seq[dst] = rec_seq[src];
    rec_num[dst] = rec_num[src];
    rec_h[dst] = rec_h[src];
    rec_row[dst] = rec_row[src];
    rec_base[dst] = rec_base[src];
    rec_ctx[dst] = rec_ctx[src];
  endtask

  task automatic set_pend(input int dst, input int seq, input int h, input int base, input int ctx);
    rec_valid[dst] = 1;
    rec_seq[dst] = seq;
    rec_num[dst] = seq % 4;
    rec_h[dst] = h;
    rec_row[dst] = 0;
    rec_base[dst] = base;
    rec_ctx[dst] = ctx;
  endtask

  // The fine pass is idle from the cycle in which the model takes its last slot, later in this update.
  function automatic bit fine_last_slot();
    return fs_go && !rec_valid[F_PREV] && rec_row[F_CUR] == rec_h[F_CUR] + 5 && f_x == 511;
  endfunction

  task automatic queue_events();
    if (!core_rst) begin
      if (push_go) begin
        if (q_seq.size() >= 2) begin
          fail("push into a full queue");
        end
        if (push_stripe != 2'(hr_sos_seq)) begin
          fail($sformatf("push of stripe number %0d, expected %0d", push_stripe, hr_sos_seq % 4));
        end
        if (push_base != 14'(next_base)) begin
          fail($sformatf("push base %0d, expected %0d", push_base, next_base));
        end
        q_seq.push_back(hr_sos_seq);
        q_num.push_back(hr_sos_seq % 4);
        q_basev.push_back(next_base);
        q_hv.push_back(plan_h[hr_sos_seq]);
        set_pend(H_PEND, hr_sos_seq, plan_h[hr_sos_seq] / 2, next_base, 0);
        pushed_at = cycle;
        next_base = next_base + plan_h[hr_sos_seq] / 2;
      end
      if (pair_go || drop_go) begin
        if (q_seq.size() == 0) begin
          fail("pop from an empty queue");
        end else begin
          if (pair_go) begin
            if (q_seq[0] != fr_sos_seq) begin
              fail($sformatf("stripe %0d paired with settings of stripe %0d", fr_sos_seq, q_seq[0]));
            end
            if (pair_ctx != 1'(pair_count)) begin
              fail("pair context does not alternate");
            end
            set_pend(F_PEND, q_seq[0], q_hv[0], q_basev[0], pair_count % 2);
            seq_paired[q_seq[0]] = 1;
            pair_count++;
            paired_at = cycle;
          end else begin
            if (!plan_lose_fr[q_seq[0]]) begin
              fail($sformatf("queue entry of stripe %0d dropped, but its fr_sos was sent", q_seq[0]));
            end
            // An entry is dropped without a newer fr_sos only when the coarse pass waits for the ring rows it
            // holds, and the fine pass is idle.
            if (fr_sos_seq < q_seq[0]) begin
              if ((rec_valid[F_CUR] && !fine_last_slot()) || rec_valid[F_PEND]) begin
                fail($sformatf("queue entry of stripe %0d dropped while the fine pass runs", q_seq[0]));
              end
              orphan_drops++;
            end else if (q_num[0] == fr_sos_seq % 4 || q_num[0] == (fr_sos_seq + 1) % 4) begin
              fail("queue entry dropped against the pairing rule");
            end
            hr_drops++;
          end
          void'(q_seq.pop_front());
          void'(q_num.pop_front());
          void'(q_basev.pop_front());
          void'(q_hv.pop_front());
        end
      end
      if (err_fr_dropped) begin
        fr_drops++;
      end
      if (err_hr_dropped) begin
        hr_drop_pulses++;
      end
      if (fr_valid && fr_ready_q && fr_sos) begin
        fr_start_open = 1'b1;
      end else if (pair_go || err_fr_dropped) begin
        fr_start_open = 1'b0;
      end
      if (q_seq.size() != 0) begin
        q_busy_at = cycle;
      end else if (fr_start_open) begin
        fr_waiting_at = cycle;
      end
    end
  endtask

  // COARSE ROWS STAND-IN
  // A coarse row is complete some cycles after its last winner column starts.
  int rows_done_tb = 0;
  int rows_started = 0;
  int max_box_row = -1;
  int done_at [$];

  always @(posedge clk) begin
    cd_row_done <= 1'b0;
    if (done_at.size() > 0 && done_at[0] <= cycle) begin
      void'(done_at.pop_front());
      cd_row_done <= 1'b1;
      rows_done_tb++;
    end
  end

  // OUTPUT SPACE STAND-IN
  bit space_prev = 1'b1;

  always @(posedge clk) begin
    space_prev <= out_space_ok;
    out_space_ok <= !(plan_stall[fr_done ? 0 : fr_seq] && ($urandom % 8 == 0));
  end

  // RESOLUTION RULE
  // The results of the last resolve() call.
  bit res_valid;
  int res_y;
  int res_top;
  int res_bottom;
  int res_owner;

  task automatic resolve(input int cur, input int prev, input int lag, input int radius);
    res_valid = 0;
    res_y = 0;
    res_top = 0;
    res_bottom = 0;
    res_owner = cur;
    if (rec_valid[prev] && rec_row[prev] - lag < rec_h[prev]) begin
      res_valid = 1;
      res_owner = prev;
    end else if (rec_valid[cur] && rec_row[cur] - lag >= 0 && rec_row[cur] - lag < rec_h[cur]) begin
      res_valid = 1;
      res_owner = cur;
    end
    if (res_valid) begin
      res_y = rec_row[res_owner] - lag;
      res_top = (res_y < radius) ? res_y : radius;
      res_bottom = (rec_h[res_owner] - 1 - res_y < radius) ? rec_h[res_owner] - 1 - res_y : radius;
    end
  endtask

  function automatic int floor_half(int value);
    return (value >= 0) ? value / 2 : -((1 - value) / 2);
  endfunction

  function automatic int lag_at(int base_lag, int column_lag, int x);
    return (x < column_lag) ? base_lag + 1 : base_lag;
  endfunction

  // Steps a model of one pass into a slot, with the join or start that the DUT took.
  task automatic enter_slot(input int cur, input int prev, input int pend, input int x,
                            input bit pix_valid, input int pend_at, input string name);
    if (!rec_valid[cur]) begin
      if (!rec_valid[pend]) begin
        fail({name, " slot while idle with no stripe"});
      end else if (!pix_valid || x != 0) begin
        fail({name, " first slot of a stripe carries no pixel"});
      end
      copy_rec(cur, pend);
      rec_valid[pend] = 0;
    end else if (rec_row[cur] >= rec_h[cur]) begin
      if (pix_valid) begin
        if (x != 0) begin
          fail($sformatf("%s join at column %0d", name, x));
        end
        if (!rec_valid[pend]) begin
          fail({name, " flush slot takes a pixel with no stripe waiting"});
        end
        copy_rec(prev, cur);
        copy_rec(cur, pend);
        rec_valid[pend] = 0;
      end else if (x == 0 && rec_valid[pend] && pend_at <= cycle - 3) begin
        fail({name, " next stripe waiting but did not join at column 0"});
      end
    end else if (!pix_valid) begin
      fail({name, " input row slot without a pixel"});
    end
  endtask

  task automatic leave_slot(input int cur, input int prev, inout int x, input int cols, input int flush);
    x++;
    if (x == cols) begin
      x = 0;
      if (rec_valid[prev]) begin
        rec_row[prev]++;
        if (rec_row[prev] == rec_h[prev] + flush) begin
          rec_valid[prev] = 0;
        end
      end
      if (rec_valid[cur]) begin
        rec_row[cur]++;
        if (rec_row[cur] == rec_h[cur] + flush) begin
          rec_valid[cur] = 0;
        end
      end
    end
  endtask

  // RING READ MARGIN
  // Cycle of the last fine slot that read each coarse row, and the least distance from it to a coarse slot
  // whose winner goes to the same field six rows on.
  localparam int READ_MARGIN = 2 * FINE_SLOT + 3;

  int last_read [int];
  int least_margin = 1000000;

  // FINE SLOT CHECKS
  int last_fs = -100;
  int fine_slots = 0;
  int fine_least_gaps = 0;
  int fine_pixels = 0;
  int flt_pixels = 0;
  int fine_expect_pixel [STRIPES];
  int first_out [STRIPES];
  int last_out [STRIPES];

  initial begin
    for (int s = 0; s < STRIPES; s++) begin
      fine_expect_pixel[s] = 0;
      first_out[s] = -1;
      last_out[s] = -1;
    end
  end

  task automatic fine_slot();
    int row_need;
    int row_up;
    int owner;
    if (!core_rst && fs_go) begin
      if (cycle - last_fs < FINE_SLOT) begin
        fail($sformatf("fine slots %0d cycles apart", cycle - last_fs));
      end
      if (cycle - last_fs == FINE_SLOT) begin
        fine_least_gaps++;
      end
      last_fs = cycle;
      fine_slots++;
      if (!space_prev) begin
        fail("fine slot started without output space");
      end
      if (fs_x_in != 9'(f_x)) begin
        fail($sformatf("fs_x_in %0d, expected %0d", fs_x_in, f_x));
      end

      enter_slot(F_CUR, F_PREV, F_PEND, f_x, fs_pix_valid, paired_at, "fine");

      if (fs_pix_valid) begin
        if (fs_left != pixel(rec_seq[F_CUR], rec_row[F_CUR], f_x, 0) || fs_right != pixel(rec_seq[F_CUR], rec_row[F_CUR], f_x, 1)) begin
          fail($sformatf("fine pixel of stripe %0d row %0d col %0d lost or repeated", rec_seq[F_CUR], rec_row[F_CUR], f_x));
        end
        fine_pixels++;
        fine_expect_pixel[rec_seq[F_CUR]]++;
      end

      resolve(F_CUR, F_PREV, 3, 3);
      if (fs_cap_valid != res_valid || (res_valid && (fs_cap_y != 12'(res_y) || fs_cap_top != 2'(res_top) || fs_cap_bottom != 2'(res_bottom)))) begin
        fail($sformatf("fs_cap %0d y %0d %0d/%0d, expected %0d y %0d %0d/%0d", fs_cap_valid, fs_cap_y, fs_cap_top, fs_cap_bottom, res_valid, res_y, res_top, res_bottom));
      end

      resolve(F_CUR, F_PREV, lag_at(3, 3, f_x), 3);
      owner = res_owner;
      if (fs_cen_valid != res_valid) begin
        fail($sformatf("fs_cen_valid %0d, expected %0d at x %0d", fs_cen_valid, res_valid, f_x));
      end else if (res_valid) begin
        if (fs_cen_y != 12'(res_y) || fs_cen_x != 9'((f_x + 509) % 512) || fs_cen_ctx != 1'(rec_ctx[owner]) || fs_cen_parity != 1'(rec_num[owner])) begin
          fail($sformatf("fs_cen x %0d y %0d ctx %0d parity %0d, expected x %0d y %0d ctx %0d parity %0d", fs_cen_x, fs_cen_y, fs_cen_ctx, fs_cen_parity, (f_x + 509) % 512, res_y, rec_ctx[owner], rec_num[owner] % 2));
        end
        row_need = rec_base[owner] + res_y / 2;
        row_up = rec_base[owner] + floor_half(res_y - 1);
        if (fs_cen_field != 3'(row_need % 6)) begin
          fail($sformatf("fs_cen_field %0d, expected %0d", fs_cen_field, row_need % 6));
        end
        if (res_y > 0 && fs_cen_field_up != 3'(row_up % 6)) begin
          fail($sformatf("fs_cen_field_up %0d, expected %0d", fs_cen_field_up, row_up % 6));
        end
        if (row_need >= rows_done_tb) begin
          fail($sformatf("fine slot reads coarse row %0d before it is complete (%0d done)", row_need, rows_done_tb));
        end
        if ((res_y > 0 ? row_up : row_need) <= max_box_row - 6) begin
          fail($sformatf("fine slot reads coarse row %0d after row %0d has started in its field", row_up, max_box_row));
        end
        last_read[row_need] = cycle;
        if (res_y > 0) begin
          last_read[row_up] = cycle;
        end
      end

      resolve(F_CUR, F_PREV, lag_at(5, 3, f_x), 2);
      if (fs_fcap_valid != res_valid || (res_valid && (fs_fcap_y != 12'(res_y) || fs_fcap_top != 2'(res_top) || fs_fcap_bottom != 2'(res_bottom)))) begin
        fail($sformatf("fs_fcap %0d y %0d %0d/%0d, expected %0d y %0d %0d/%0d", fs_fcap_valid, fs_fcap_y, fs_fcap_top, fs_fcap_bottom, res_valid, res_y, res_top, res_bottom));
      end

      resolve(F_CUR, F_PREV, lag_at(5, 5, f_x), 2);
      if (fs_flt_valid != res_valid || (res_valid && (fs_flt_y != 12'(res_y) || fs_flt_x != 9'((f_x + 507) % 512) || fs_flt_ctx != 1'(rec_ctx[res_owner])))) begin
        fail($sformatf("fs_flt %0d x %0d y %0d ctx %0d, expected %0d x %0d y %0d ctx %0d", fs_flt_valid, fs_flt_x, fs_flt_y, fs_flt_ctx, res_valid, (f_x + 507) % 512, res_y, rec_ctx[res_owner]));
      end
      if (res_valid) begin
        flt_pixels++;
        if (first_out[rec_seq[res_owner]] < 0) begin
          first_out[rec_seq[res_owner]] = cycle;
        end
        last_out[rec_seq[res_owner]] = cycle;
      end

      leave_slot(F_CUR, F_PREV, f_x, 512, 6);
    end
  endtask

  // COARSE SLOT CHECKS
  int last_hs = -100;
  int coarse_pixels = 0;
  int coarse_least_gaps = 0;
  int coarse_slots = 0;

  task automatic coarse_slot();
    int row_global;
    if (!core_rst && hs_go) begin
      if (cycle - last_hs < COARSE_SLOT) begin
        fail($sformatf("coarse slots %0d cycles apart", cycle - last_hs));
      end
      if (cycle - last_hs == COARSE_SLOT) begin
        coarse_least_gaps++;
      end
      last_hs = cycle;
      coarse_slots++;
      if (hs_x_in != 8'(h_x)) begin
        fail($sformatf("hs_x_in %0d, expected %0d", hs_x_in, h_x));
      end

      enter_slot(H_CUR, H_PREV, H_PEND, h_x, hs_pix_valid, pushed_at, "coarse");

      if (hs_pix_valid) begin
        if (hs_left != pixel(rec_seq[H_CUR] + 50, rec_row[H_CUR], h_x, 0) || hs_right != pixel(rec_seq[H_CUR] + 50, rec_row[H_CUR], h_x, 1)) begin
          fail($sformatf("coarse pixel of stripe %0d row %0d col %0d lost or repeated", rec_seq[H_CUR], rec_row[H_CUR], h_x));
        end
        coarse_pixels++;
      end

      resolve(H_CUR, H_PREV, 2, 2);
      if (hs_cap_valid != res_valid || (res_valid && (hs_cap_y != 11'(res_y) || hs_cap_top != 2'(res_top) || hs_cap_bottom != 2'(res_bottom)))) begin
        fail($sformatf("hs_cap %0d y %0d %0d/%0d, expected %0d y %0d %0d/%0d", hs_cap_valid, hs_cap_y, hs_cap_top, hs_cap_bottom, res_valid, res_y, res_top, res_bottom));
      end

      resolve(H_CUR, H_PREV, lag_at(2, 2, h_x), 2);
      if (hs_cen_valid != res_valid || (res_valid && (hs_cen_y != 11'(res_y) || hs_cen_x != 8'((h_x + 254) % 256)))) begin
        fail($sformatf("hs_cen %0d x %0d y %0d, expected %0d x %0d y %0d", hs_cen_valid, hs_cen_x, hs_cen_y, res_valid, (h_x + 254) % 256, res_y));
      end

      resolve(H_CUR, H_PREV, lag_at(4, 2, h_x), 2);
      if (hs_bcap_valid != res_valid || (res_valid && (hs_bcap_y != 11'(res_y) || hs_bcap_top != 2'(res_top) || hs_bcap_bottom != 2'(res_bottom)))) begin
        fail($sformatf("hs_bcap %0d y %0d %0d/%0d, expected %0d y %0d %0d/%0d", hs_bcap_valid, hs_bcap_y, hs_bcap_top, hs_bcap_bottom, res_valid, res_y, res_top, res_bottom));
      end

      resolve(H_CUR, H_PREV, lag_at(4, 4, h_x), 2);
      if (hs_box_valid != res_valid) begin
        fail($sformatf("hs_box_valid %0d, expected %0d", hs_box_valid, res_valid));
      end else if (res_valid) begin
        row_global = rec_base[res_owner] + res_y;
        if (hs_box_y != 11'(res_y) || hs_box_x != 8'((h_x + 252) % 256) || hs_box_field != 3'(row_global % 6) || hs_box_parity != 1'(rec_num[res_owner])) begin
          fail($sformatf("hs_box x %0d y %0d field %0d parity %0d, expected x %0d y %0d field %0d parity %0d", hs_box_x, hs_box_y, hs_box_field, hs_box_parity, (h_x + 252) % 256, res_y, row_global % 6, rec_num[res_owner] % 2));
        end
        if (row_global > max_box_row) begin
          max_box_row = row_global;
        end
        if (last_read.exists(row_global - 6)) begin
          if (cycle - last_read[row_global - 6] < least_margin) begin
            least_margin = cycle - last_read[row_global - 6];
          end
          if (cycle - last_read[row_global - 6] < READ_MARGIN) begin
            fail($sformatf("coarse row %0d starts %0d cycles after a fine slot read row %0d", row_global,
                           cycle - last_read[row_global - 6], row_global - 6));
          end
        end
        if (hs_box_x == 8'd255) begin
          if (row_global != rows_started) begin
            fail($sformatf("coarse row %0d completes out of order, expected %0d", row_global, rows_started));
          end
          rows_started++;
          done_at.push_back(cycle + 12);
        end
      end

      leave_slot(H_CUR, H_PREV, h_x, 256, 5);
    end
  endtask

  // MODEL UPDATE
  // One process updates every model variable, so their order within a cycle is fixed.
  always @(posedge clk) begin
    queue_events();
    fine_slot();
    coarse_slot();
  end

  // ERROR PULSES
  int misplaced = 0;

  always @(posedge clk) begin
    if (!core_rst && err_sos_misplaced) begin
      misplaced++;
    end
  end

  // WATCHDOG
  // The longest planned pause is the 60000-cycle gap before stripe 8.
  int quiet = 0;

  always @(posedge clk) begin
    if (core_rst || fs_go || hs_go || (fr_done && hr_done)) begin
      quiet <= 0;
    end else begin
      quiet <= quiet + 1;
      if (quiet == 100000) begin
        $display("UNIT FAIL");
        $fatal(1, "no slot for %0d cycles: fr stripe %0d beat %0d, hr stripe %0d beat %0d", quiet, fr_seq, fr_sent,
               hr_seq, hr_sent);
      end
    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    core_rst <= 1'b0;
    wait (fr_done && hr_done);
    repeat (40000) @(posedge clk);

    for (int s = 0; s < STRIPES; s++) begin
      if (seq_paired[s] != paired_stripe(s)) begin
        fail($sformatf("stripe %0d paired %0d, expected %0d", s, seq_paired[s], paired_stripe(s)));
      end
      if (paired_stripe(s) && fine_expect_pixel[s] != plan_h[s] * 512) begin
        fail($sformatf("stripe %0d gave %0d fine pixels, expected %0d", s, fine_expect_pixel[s], plan_h[s] * 512));
      end
    end
    if (fr_drops != 1) begin
      fail($sformatf("%0d full-resolution drops, expected 1", fr_drops));
    end
    if (hr_drops != 1) begin
      fail($sformatf("%0d queue drops, expected 1", hr_drops));
    end
    if (orphan_drops != 1) begin
      fail($sformatf("%0d queue drops while the fine pass was idle, expected 1", orphan_drops));
    end
    if (hr_drop_pulses != hr_drops) begin
      fail($sformatf("%0d HR_DROPPED pulses for %0d queue drops", hr_drop_pulses, hr_drops));
    end
    if (misplaced != 0) begin
      fail("unexpected SOS_MISPLACED");
    end
    if (late_phase != 9) begin
      fail($sformatf("ENABLE cases stopped in phase %0d", late_phase));
    end
    if (rec_valid[F_CUR] || rec_valid[F_PREV] || fine_active || coarse_active) begin
      fail("passes still active at the end");
    end
    // Stripes 0 to 2 run back to back with every stream valid and the output always ready.
    $display("FIGURE cycles_per_pixel %0.3f", real'(last_out[1] - first_out[0]) / real'((plan_h[0] + plan_h[1]) * 512 - 1));
    if (real'(last_out[1] - first_out[0]) / real'((plan_h[0] + plan_h[1]) * 512 - 1) > real'(FINE_SLOT)) begin
      fail($sformatf("back-to-back stripes slower than %0d cycles a pixel", FINE_SLOT));
    end
    if (coarse_least_gaps == 0) begin
      fail($sformatf("no coarse slot came %0d cycles after the last", COARSE_SLOT));
    end
    $display("lanes %0d, fine slots %0d (%0d at %0d cycles), fine pixels %0d, output pixels %0d", LANES, fine_slots,
             fine_least_gaps, FINE_SLOT, fine_pixels, flt_pixels);
    $display("coarse slots %0d (%0d at %0d cycles), coarse pixels %0d, coarse rows %0d, cycles %0d", coarse_slots,
             coarse_least_gaps, COARSE_SLOT, coarse_pixels, rows_done_tb, cycle);
    $display("least distance from a fine read to a coarse slot of the same field %0d cycles (at least %0d)",
             least_margin, READ_MARGIN);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL");
    $fatal(1, "timeout at cycle %0d: fr stripe %0d beat %0d, hr stripe %0d beat %0d", cycle, fr_seq, fr_sent, hr_seq, hr_sent);
  end

endmodule
