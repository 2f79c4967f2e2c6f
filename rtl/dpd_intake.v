// Both input streams, stripe pairing and the start and descriptor of every fine and coarse slot.
module dpd_intake #(
  parameter LANES = 16
) (
  input  wire        clk,
  input  wire        core_rst,

  // FULL-RESOLUTION STREAM
  input  wire        fr_valid,
  output wire        fr_ready_q,
  input  wire [9:0]  fr_left,
  input  wire [9:0]  fr_right,
  input  wire        fr_sos,
  input  wire [1:0]  fr_stripe,

  // HALF-RESOLUTION STREAM
  input  wire        hr_valid,
  output wire        hr_ready_q,
  input  wire [9:0]  hr_left,
  input  wire [9:0]  hr_right,
  input  wire        hr_sos,
  input  wire [1:0]  hr_stripe,

  // SETTINGS QUEUE
  input  wire        enable,
  output wire        push_go,
  output wire [1:0]  push_stripe,
  output wire [13:0] push_base,
  input  wire [12:0] push_h,
  input  wire [1:0]  q_count,
  input  wire [1:0]  q_stripe,
  input  wire [13:0] q_base,
  input  wire [12:0] q_h,
  output wire        pair_go,
  output wire        pair_ctx,
  output wire        drop_go,

  // FLOW CONTROL
  input  wire        cd_row_done,
  input  wire        out_space_ok,

  // FINE SLOT
  output reg         fs_go,
  output reg  [8:0]  fs_x_in,
  output reg         fs_pix_valid,
  output reg  [9:0]  fs_left,
  output reg  [9:0]  fs_right,
  output reg         fs_cap_valid,
  output reg  [11:0] fs_cap_y,
  output reg  [1:0]  fs_cap_top,
  output reg  [1:0]  fs_cap_bottom,
  output reg         fs_cen_valid,
  output reg  [8:0]  fs_cen_x,
  output reg  [11:0] fs_cen_y,
  output reg         fs_cen_ctx,
  output reg  [2:0]  fs_cen_field,
  output reg  [2:0]  fs_cen_field_up,
  output reg         fs_cen_parity,
  output reg         fs_fcap_valid,
  output reg  [11:0] fs_fcap_y,
  output reg  [1:0]  fs_fcap_top,
  output reg  [1:0]  fs_fcap_bottom,
  output reg         fs_flt_valid,
  output reg  [8:0]  fs_flt_x,
  output reg  [11:0] fs_flt_y,
  output reg         fs_flt_ctx,

  // COARSE SLOT
  output reg         hs_go,
  output reg  [7:0]  hs_x_in,
  output reg         hs_pix_valid,
  output reg  [9:0]  hs_left,
  output reg  [9:0]  hs_right,
  output reg         hs_cap_valid,
  output reg  [10:0] hs_cap_y,
  output reg  [1:0]  hs_cap_top,
  output reg  [1:0]  hs_cap_bottom,
  output reg         hs_cen_valid,
  output reg  [7:0]  hs_cen_x,
  output reg  [10:0] hs_cen_y,
  output reg         hs_bcap_valid,
  output reg  [10:0] hs_bcap_y,
  output reg  [1:0]  hs_bcap_top,
  output reg  [1:0]  hs_bcap_bottom,
  output reg         hs_box_valid,
  output reg  [7:0]  hs_box_x,
  output reg  [10:0] hs_box_y,
  output reg  [2:0]  hs_box_field,
  output reg         hs_box_parity,

  // STATUS
  output wire        fine_active,
  output wire        coarse_active,
  output reg         err_fr_dropped,
  output reg         err_hr_dropped,
  output reg         err_sos_misplaced
);

  // FINE PASS
  wire        fine_start_held;
  wire [1:0]  fine_start_stripe;
  wire        fine_discard;
  wire        fine_ok;
  wire        fine_go;
  wire        fine_consume;
  wire [9:0]  fine_pix_left;
  wire [9:0]  fine_pix_right;
  wire [8:0]  fine_x;
  wire        fine_idle;
  wire        fine_pending;
  wire [13:0] fine_pending_base;
  wire        fine_spaced;
  wire        fine_discarding;
  wire        fine_misplaced;
  wire        fc_valid;
  wire [12:0] fc_row;
  wire [13:0] fc_left;
  wire [13:0] fc_global;
  wire [2:0]  fc_mod6;
  wire [13:0] fc_base;
  wire [13:0] fc_end;
  wire        fc_parity;
  wire        fc_ctx;
  wire        fp_valid;
  wire [12:0] fp_row;
  wire [13:0] fp_left;
  wire [13:0] fp_global;
  wire [2:0]  fp_mod6;
  wire [13:0] fp_base;
  wire [13:0] fp_end;
  wire        fp_parity;
  wire        fp_ctx;
  reg         fine_ctx_next;

  dpd_intake_pass #(
    .XW    (9),
    .YW    (13),
    .FLUSH (6),
    .HALF  (1),
    .SLOT  (64 / LANES)
  ) u_fine (
    .clk           (clk),
    .core_rst      (core_rst),
    .in_valid      (fr_valid),
    .in_ready_q    (fr_ready_q),
    .in_left       (fr_left),
    .in_right      (fr_right),
    .in_sos        (fr_sos),
    .in_stripe     (fr_stripe),
    .enable        (enable),
    .partner_started (q_count != 2'd0),
    .sos_misplaced (fine_misplaced),
    .start_held    (fine_start_held),
    .start_stripe  (fine_start_stripe),
    .start_claim   (pair_go),
    .start_discard (fine_discard),
    .claim_h       (q_h),
    .claim_base    (q_base),
    .claim_end     (q_base + {2'd0, q_h[12:1]}),
    .claim_ctx     (fine_ctx_next),
    .slot_ok       (fine_ok),
    .go            (fine_go),
    .consume       (fine_consume),
    .pix_left      (fine_pix_left),
    .pix_right     (fine_pix_right),
    .x             (fine_x),
    .active        (fine_active),
    .idle          (fine_idle),
    .pending       (fine_pending),
    .pending_base  (fine_pending_base),
    .discarding    (fine_discarding),
    .spaced        (fine_spaced),
    .cur_valid     (fc_valid),
    .cur_row       (fc_row),
    .cur_left      (fc_left),
    .cur_global    (fc_global),
    .cur_mod6      (fc_mod6),
    .cur_base      (fc_base),
    .cur_end       (fc_end),
    .cur_parity    (fc_parity),
    .cur_ctx       (fc_ctx),
    .prev_valid    (fp_valid),
    .prev_row      (fp_row),
    .prev_left     (fp_left),
    .prev_global   (fp_global),
    .prev_mod6     (fp_mod6),
    .prev_base     (fp_base),
    .prev_end      (fp_end),
    .prev_parity   (fp_parity),
    .prev_ctx      (fp_ctx)
  );

  // COARSE PASS
  wire        coarse_start_held;
  wire [1:0]  coarse_start_stripe;
  wire        coarse_ok;
  wire        coarse_go;
  wire        coarse_consume;
  wire [9:0]  coarse_pix_left;
  wire [9:0]  coarse_pix_right;
  wire [7:0]  coarse_x;
  wire        coarse_misplaced;
  wire        hc_valid;
  wire [11:0] hc_row;
  wire [12:0] hc_left;
  wire [13:0] hc_global;
  wire [2:0]  hc_mod6;
  wire        hc_parity;
  wire        hp_valid;
  wire [11:0] hp_row;
  wire [12:0] hp_left;
  wire [13:0] hp_global;
  wire [2:0]  hp_mod6;
  wire        hp_parity;
  reg  [13:0] coarse_next_base;
  wire        coarse_discarding;

  dpd_intake_pass #(
    .XW    (8),
    .YW    (12),
    .FLUSH (5),
    .HALF  (0)
  ) u_coarse (
    .clk           (clk),
    .core_rst      (core_rst),
    .in_valid      (hr_valid),
    .in_ready_q    (hr_ready_q),
    .in_left       (hr_left),
    .in_right      (hr_right),
    .in_sos        (hr_sos),
    .in_stripe     (hr_stripe),
    .enable        (enable),
    .partner_started (fine_start_held & (q_count == 2'd0)),
    .sos_misplaced (coarse_misplaced),
    .start_held    (coarse_start_held),
    .start_stripe  (coarse_start_stripe),
    .start_claim   (push_go),
    .start_discard (1'b0),
    .claim_h       (push_h[12:1]),
    .claim_base    (coarse_next_base),
    .claim_end     (14'd0),
    .claim_ctx     (1'b0),
    .slot_ok       (coarse_ok),
    .go            (coarse_go),
    .consume       (coarse_consume),
    .pix_left      (coarse_pix_left),
    .pix_right     (coarse_pix_right),
    .x             (coarse_x),
    .active        (coarse_active),
    .idle          (),
    .pending       (),
    .pending_base  (),
    .discarding    (coarse_discarding),
    .spaced        (),
    .cur_valid     (hc_valid),
    .cur_row       (hc_row),
    .cur_left      (hc_left),
    .cur_global    (hc_global),
    .cur_mod6      (hc_mod6),
    .cur_base      (),
    .cur_end       (),
    .cur_parity    (hc_parity),
    .cur_ctx       (),
    .prev_valid    (hp_valid),
    .prev_row      (hp_row),
    .prev_left     (hp_left),
    .prev_global   (hp_global),
    .prev_mod6     (hp_mod6),
    .prev_base     (),
    .prev_end      (),
    .prev_parity   (hp_parity),
    .prev_ctx      ()
  );

  // STRIPE PAIRING
  wire pair_look = fine_start_held & (q_count != 2'd0);
  wire pair_same = (q_stripe == fine_start_stripe);
  wire pair_ahead = (q_stripe == fine_start_stripe + 2'd1);

  assign pair_go = pair_look & pair_same;
  // With the reader's lead a stripe's hr_sos comes before its fr_sos, so an fr_sos that finds
  // the queue empty while the half-resolution stream drops a stripe body has lost its partner.
  wire pair_lost = fine_start_held & (q_count == 2'd0) & coarse_discarding & !coarse_start_held;

  // The mirror case: with the lead, the coarse pass waits for ring rows of the queue head only once that
  // stripe's fr_sos is due, so a head that holds them while the full-resolution stream drops a stripe body has
  // lost its partner. room_ok is computed two registers after low_row's inputs, so the test takes it only when
  // the fine pass was idle with no stripe pending and the queue held an entry on the two cycles before, and no
  // pop or pairing changed the head in them: room_ok then comes from the current head's base.
  reg  [1:0]  pop_settle;
  reg  [1:0]  orphan_ready; // the fine pass idle with the head as low row, one and two cycles ago
  reg         room_ok;      // ring room for the next coarse winner row

  wire orphan_state = fine_idle & !fine_pending & (q_count != 2'd0);
  wire pair_orphan = !room_ok & orphan_state & !fine_start_held & fine_discarding &
                     (orphan_ready == 2'b11) & (pop_settle == 2'd0);

  assign fine_discard = (pair_look & pair_ahead) | pair_lost;
  assign drop_go = (pair_look & !pair_same & !pair_ahead) | pair_orphan;
  assign pair_ctx = fine_ctx_next;

  always @(posedge clk) begin
    if (core_rst) begin
      pop_settle <= 2'd0;
      orphan_ready <= 2'd0;
    end else begin
      pop_settle <= {pop_settle[0], pair_go | drop_go};
      orphan_ready <= {orphan_ready[0], orphan_state};
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      fine_ctx_next <= 1'b0;
    end else if (pair_go) begin
      fine_ctx_next <= !fine_ctx_next;
    end
  end

  // SETTINGS PUSH
  assign push_go = coarse_start_held & (q_count != 2'd2);
  assign push_stripe = coarse_start_stripe;
  assign push_base = coarse_next_base;

  always @(posedge clk) begin
    if (core_rst) begin
      coarse_next_base <= 14'd0;
    end else if (push_go) begin
      coarse_next_base <= coarse_next_base + {2'd0, push_h[12:1]};
    end
  end

  // ERRORS
  always @(posedge clk) begin
    if (core_rst) begin
      err_fr_dropped <= 1'b0;
      err_hr_dropped <= 1'b0;
      err_sos_misplaced <= 1'b0;
    end else begin
      err_fr_dropped <= fine_discard;
      err_hr_dropped <= drop_go;
      err_sos_misplaced <= fine_misplaced | coarse_misplaced;
    end
  end

  // FINE LAG CLASSES
  wire        fcap_valid;
  wire [11:0] fcap_y;
  wire [1:0]  fcap_top;
  wire [1:0]  fcap_bottom;
  wire        fcen_own_valid;
  wire        fcen_own_prev;
  wire [2:0]  fcen_own_lag;
  wire        fcen_valid;
  wire [11:0] fcen_y;
  wire        ffcap_valid;
  wire [11:0] ffcap_y;
  wire [1:0]  ffcap_top;
  wire [1:0]  ffcap_bottom;
  wire        fflt_own_prev;
  wire        fflt_valid;
  wire [11:0] fflt_y;

  dpd_intake_lag #(.XW(9), .YW(13), .K(3), .CX(0), .R(3)) u_fine_cap (
    .clk (clk), .core_rst (core_rst), .x (fine_x),
    .cur_valid (fc_valid), .cur_row (fc_row), .cur_left (fc_left),
    .prev_valid (fp_valid), .prev_row (fp_row), .prev_left (fp_left),
    .own_valid (), .own_prev (), .own_lag (),
    .valid (fcap_valid), .y (fcap_y), .top (fcap_top), .bottom (fcap_bottom)
  );

  dpd_intake_lag #(.XW(9), .YW(13), .K(3), .CX(3), .R(3)) u_fine_cen (
    .clk (clk), .core_rst (core_rst), .x (fine_x),
    .cur_valid (fc_valid), .cur_row (fc_row), .cur_left (fc_left),
    .prev_valid (fp_valid), .prev_row (fp_row), .prev_left (fp_left),
    .own_valid (fcen_own_valid), .own_prev (fcen_own_prev), .own_lag (fcen_own_lag),
    .valid (fcen_valid), .y (fcen_y), .top (), .bottom ()
  );

  dpd_intake_lag #(.XW(9), .YW(13), .K(5), .CX(3), .R(2)) u_fine_fcap (
    .clk (clk), .core_rst (core_rst), .x (fine_x),
    .cur_valid (fc_valid), .cur_row (fc_row), .cur_left (fc_left),
    .prev_valid (fp_valid), .prev_row (fp_row), .prev_left (fp_left),
    .own_valid (), .own_prev (), .own_lag (),
    .valid (ffcap_valid), .y (ffcap_y), .top (ffcap_top), .bottom (ffcap_bottom)
  );

  dpd_intake_lag #(.XW(9), .YW(13), .K(5), .CX(5), .R(2)) u_fine_flt (
    .clk (clk), .core_rst (core_rst), .x (fine_x),
    .cur_valid (fc_valid), .cur_row (fc_row), .cur_left (fc_left),
    .prev_valid (fp_valid), .prev_row (fp_row), .prev_left (fp_left),
    .own_valid (), .own_prev (fflt_own_prev), .own_lag (),
    .valid (fflt_valid), .y (fflt_y), .top (), .bottom ()
  );

  // COARSE LAG CLASSES
  wire        hcap_valid;
  wire [10:0] hcap_y;
  wire [1:0]  hcap_top;
  wire [1:0]  hcap_bottom;
  wire        hcen_valid;
  wire [10:0] hcen_y;
  wire        hbcap_valid;
  wire [10:0] hbcap_y;
  wire [1:0]  hbcap_top;
  wire [1:0]  hbcap_bottom;
  wire        hbox_own_valid;
  wire        hbox_own_prev;
  wire [2:0]  hbox_own_lag;
  wire        hbox_valid;
  wire [10:0] hbox_y;

  dpd_intake_lag #(.XW(8), .YW(12), .K(2), .CX(0), .R(2)) u_coarse_cap (
    .clk (clk), .core_rst (core_rst), .x (coarse_x),
    .cur_valid (hc_valid), .cur_row (hc_row), .cur_left (hc_left),
    .prev_valid (hp_valid), .prev_row (hp_row), .prev_left (hp_left),
    .own_valid (), .own_prev (), .own_lag (),
    .valid (hcap_valid), .y (hcap_y), .top (hcap_top), .bottom (hcap_bottom)
  );

  dpd_intake_lag #(.XW(8), .YW(12), .K(2), .CX(2), .R(2)) u_coarse_cen (
    .clk (clk), .core_rst (core_rst), .x (coarse_x),
    .cur_valid (hc_valid), .cur_row (hc_row), .cur_left (hc_left),
    .prev_valid (hp_valid), .prev_row (hp_row), .prev_left (hp_left),
    .own_valid (), .own_prev (), .own_lag (),
    .valid (hcen_valid), .y (hcen_y), .top (), .bottom ()
  );

  dpd_intake_lag #(.XW(8), .YW(12), .K(4), .CX(2), .R(2)) u_coarse_bcap (
    .clk (clk), .core_rst (core_rst), .x (coarse_x),
    .cur_valid (hc_valid), .cur_row (hc_row), .cur_left (hc_left),
    .prev_valid (hp_valid), .prev_row (hp_row), .prev_left (hp_left),
    .own_valid (), .own_prev (), .own_lag (),
    .valid (hbcap_valid), .y (hbcap_y), .top (hbcap_top), .bottom (hbcap_bottom)
  );

  dpd_intake_lag #(.XW(8), .YW(12), .K(4), .CX(4), .R(2)) u_coarse_box (
    .clk (clk), .core_rst (core_rst), .x (coarse_x),
    .cur_valid (hc_valid), .cur_row (hc_row), .cur_left (hc_left),
    .prev_valid (hp_valid), .prev_row (hp_row), .prev_left (hp_left),
    .own_valid (hbox_own_valid), .own_prev (hbox_own_prev), .own_lag (hbox_own_lag),
    .valid (hbox_valid), .y (hbox_y), .top (), .bottom ()
  );

  // RING FIELDS
  function [2:0] field_minus;
    input [2:0] field;
    input [2:0] rows;
    begin
      if (field >= rows) begin
        field_minus = field - rows;
      end else begin
        field_minus = field + 3'd6 - rows;
      end
    end
  endfunction

  // Coarse rows of the census output row, counted back from the owner's input row
  wire [12:0] cen_row = fcen_own_prev ? fp_row : fc_row;
  wire [13:0] cen_global = fcen_own_prev ? fp_global : fc_global;
  wire [2:0]  cen_mod6 = fcen_own_prev ? fp_mod6 : fc_mod6;
  wire [2:0]  cen_lag_up = fcen_own_lag + 3'd1;
  wire [2:0]  cen_lag_up2 = fcen_own_lag + 3'd2;
  wire [2:0]  cen_back = cen_row[0] ? {1'b0, fcen_own_lag[2:1]} : {1'b0, cen_lag_up[2:1]};
  wire [2:0]  cen_back_up_raw = cen_row[0] ? {1'b0, cen_lag_up[2:1]} : {1'b0, cen_lag_up2[2:1]};
  wire        cen_first = (cen_row == {10'd0, fcen_own_lag});
  wire [2:0]  cen_back_up = cen_first ? cen_back : cen_back_up_raw;
  wire        cur_unstarted = (fc_row < {10'd0, fcen_own_lag});

  reg  [2:0]  next_cen_field;
  reg  [2:0]  next_cen_field_up;
  reg         next_cen_parity;
  reg         next_cen_ctx;
  reg         next_flt_ctx;
  reg  [8:0]  next_cen_x;
  reg  [8:0]  next_flt_x;
  reg         next_need_valid;
  reg  [13:0] next_need;
  reg         next_low_idle;
  reg  [13:0] next_low;

  always @(posedge clk) begin
    next_cen_field <= field_minus(cen_mod6, cen_back);
    next_cen_field_up <= field_minus(cen_mod6, cen_back_up);
    next_cen_parity <= fcen_own_prev ? fp_parity : fc_parity;
    next_cen_ctx <= fcen_own_prev ? fp_ctx : fc_ctx;
    next_flt_ctx <= fflt_own_prev ? fp_ctx : fc_ctx;
    next_cen_x <= fine_x - 9'd3;
    next_flt_x <= fine_x - 9'd5;
    next_need <= cen_global - {11'd0, cen_back};
    next_low_idle <= !fc_valid;
    if (fcen_own_valid) begin
      next_low <= cen_global - {11'd0, cen_back_up};
    end else if (cur_unstarted) begin
      next_low <= fc_base;
    end else begin
      next_low <= fc_end;
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      next_need_valid <= 1'b0;
    end else begin
      next_need_valid <= fcen_own_valid;
    end
  end

  wire [2:0]  box_mod6 = hbox_own_prev ? hp_mod6 : hc_mod6;
  wire [13:0] box_global = hbox_own_prev ? hp_global : hc_global;

  reg  [2:0]  next_box_field;
  reg         next_box_parity;
  reg  [13:0] next_box_row;
  reg  [7:0]  next_hcen_x;
  reg  [7:0]  next_box_x;

  always @(posedge clk) begin
    next_box_field <= field_minus(box_mod6, hbox_own_lag);
    next_box_parity <= hbox_own_prev ? hp_parity : hc_parity;
    next_box_row <= box_global - {11'd0, hbox_own_lag};
    next_hcen_x <= coarse_x - 8'd2;
    next_box_x <= coarse_x - 8'd4;
  end

  // COARSE ROWS WRITTEN
  reg  [13:0] rows_done;
  reg         need_ok;

  always @(posedge clk) begin
    if (core_rst) begin
      rows_done <= 14'd0;
    end else if (cd_row_done) begin
      rows_done <= rows_done + 14'd1;
    end
  end

  wire [13:0] need_margin = rows_done - next_need;

  always @(posedge clk) begin
    if (core_rst) begin
      need_ok <= 1'b0;
    end else begin
      need_ok <= !next_need_valid | (!need_margin[13] & (need_margin != 14'd0));
    end
  end

  assign fine_ok = out_space_ok & need_ok;

  // RING ROWS STILL READ
  // A slot's low row is applied one slot spacing after the slot starts, as at full rate, so a read of a row that
  // it releases is no longer in flight. It must not wait for the next slot to start, because a reader in
  // lockstep may hold that slot back until the coarse pass moves.
  reg  [13:0] slot_low;
  reg  [13:0] slot_low_late;
  reg  [13:0] low_row;

  wire [13:0] idle_low = fine_pending ? fine_pending_base : (q_count != 2'd0) ? q_base : coarse_next_base;

  always @(posedge clk) begin
    if (core_rst) begin
      slot_low <= 14'd0;
      slot_low_late <= 14'd0;
      low_row <= 14'd0;
    end else begin
      if (fine_go) begin
        slot_low <= next_low_idle ? idle_low : next_low;
      end
      if (fine_spaced) begin
        slot_low_late <= slot_low;
      end
      low_row <= fine_idle ? idle_low : slot_low_late;
    end
  end

  wire [13:0] room_margin = next_box_row - low_row;

  always @(posedge clk) begin
    if (core_rst) begin
      room_ok <= 1'b0;
    end else begin
      room_ok <= !hbox_valid | room_margin[13] | (room_margin < 14'd6);
    end
  end

  assign coarse_ok = room_ok;

  // FINE DESCRIPTOR
  always @(posedge clk) begin
    if (core_rst) begin
      fs_go <= 1'b0;
      fs_pix_valid <= 1'b0;
      fs_cap_valid <= 1'b0;
      fs_cen_valid <= 1'b0;
      fs_fcap_valid <= 1'b0;
      fs_flt_valid <= 1'b0;
    end else begin
      fs_go <= fine_go;
      if (fine_go) begin
        fs_pix_valid <= fine_consume;
        fs_cap_valid <= fcap_valid;
        fs_cen_valid <= fcen_valid;
        fs_fcap_valid <= ffcap_valid;
        fs_flt_valid <= fflt_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (fine_go) begin
      fs_x_in <= fine_x;
      fs_left <= fine_pix_left;
      fs_right <= fine_pix_right;
      fs_cap_y <= fcap_y;
      fs_cap_top <= fcap_top;
      fs_cap_bottom <= fcap_bottom;
      fs_cen_x <= next_cen_x;
      fs_cen_y <= fcen_y;
      fs_cen_ctx <= next_cen_ctx;
      fs_cen_field <= next_cen_field;
      fs_cen_field_up <= next_cen_field_up;
      fs_cen_parity <= next_cen_parity;
      fs_fcap_y <= ffcap_y;
      fs_fcap_top <= ffcap_top;
      fs_fcap_bottom <= ffcap_bottom;
      fs_flt_x <= next_flt_x;
      fs_flt_y <= fflt_y;
      fs_flt_ctx <= next_flt_ctx;
    end
  end

  // COARSE DESCRIPTOR
  always @(posedge clk) begin
    if (core_rst) begin
      hs_go <= 1'b0;
      hs_pix_valid <= 1'b0;
      hs_cap_valid <= 1'b0;
      hs_cen_valid <= 1'b0;
      hs_bcap_valid <= 1'b0;
      hs_box_valid <= 1'b0;
    end else begin
      hs_go <= coarse_go;
      if (coarse_go) begin
        hs_pix_valid <= coarse_consume;
        hs_cap_valid <= hcap_valid;
        hs_cen_valid <= hcen_valid;
        hs_bcap_valid <= hbcap_valid;
        hs_box_valid <= hbox_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (coarse_go) begin
      hs_x_in <= coarse_x;
      hs_left <= coarse_pix_left;
      hs_right <= coarse_pix_right;
      hs_cap_y <= hcap_y;
      hs_cap_top <= hcap_top;
      hs_cap_bottom <= hcap_bottom;
      hs_cen_x <= next_hcen_x;
      hs_cen_y <= hcen_y;
      hs_bcap_y <= hbcap_y;
      hs_bcap_top <= hbcap_top;
      hs_bcap_bottom <= hbcap_bottom;
      hs_box_x <= next_box_x;
      hs_box_y <= hbox_y;
      hs_box_field <= next_box_field;
      hs_box_parity <= next_box_parity;
    end
  end

endmodule
